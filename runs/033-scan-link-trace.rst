Scan-link trace and leaf order
==============================

Release 1.3 has 1,731 buffers on scan links, counted by scripts/scan_links.py through buffers and the inverter
pairs that repair builds (1,645 by the count that stops at an inverter), against 1,143 in release 1.2 (1,124).
They draw 0.125 mW in the functional workload against 0.023 mW (run 031). This record traces them, fixes what the
chain order can fix, and gives the counts of release 1.4's layouts. All designs were built from commit a29d915's
flow or the commits named below, with 8 threads.

Trace
-----

scripts/scan_link_trace.tcl times every link in shift mode at FF on the final design's own extraction and
writes its banks, leaves, clock arrivals, the skew that the hold check sees, the launch cell, the wire and the
hold slack. ``scan_links.py --trace`` sums the table up. Release 1.3 (the build of commit 417b2b1, equal to run
032's GDS):

============================  =====  ========  =======
links                         count  buffered  buffers
============================  =====  ========  =======
inside a bank, same leaf      6,153       863      865
inside a bank, other leaf     1,456       672      684
between banks                   301       172      182
============================  =====  ========  =======

The difference in clock arrival between launch and capture is not the cause: every link lies within 10 ps, and
same-leaf links with the capture clocked earlier carry about as many buffers (392 on 3,077) as those with it
clocked later (473 on 3,076). Two things are:

- Leaf hops. A link between two leaves loses the part of the clock path below their common buffer to the hold
  check's pessimism (2 to over 10 ps, mean 5.4 ps), so 47% of those links are buffered against 14% inside one
  leaf. Almost all hops are in the four large groups of ungated flops (2,330 clk_obs flops under 122 leaves, 1,188
  behind the Kalman datapath gate under 60, 542 clk_kal under 52, 148 pclk under 9), which the bank order treats
  as one bank each.
- Fast launch flops. Setup repair at 0.833 ns made 924 scan flops LVT x1 and 342 SLVT x1 (release 1.2: 97 and
  30). Same-leaf links launched by an SLVT x1 flop are buffered 69% of the time, by an RVT x1 flop 7%. About 80%
  of the rise from release 1.2 sits on links launched by faster flops.

One more finding: with every pin fixed, the flow skips its first global placement, so the chains of releases 1.2
and 1.3 were stitched before any cell had a place, in netlist order within each bank.

Fix
---

Release 1.4 stitches after global placement, and flow/scan_reorder.tcl orders each bank's run of a chain again
once the tree is built and before hold repair: leaf by leaf, leaves under one tree buffer together, from each flop
to the nearest one left. A flop with a fast clock to QN (any but RVT x1) takes a successor at least 5 um away
where its leaf has one. The chains keep their members, banks and lockup latches.

The tree's hold repair kept 20 ps of margin to cover the gap between estimated and extracted wires. On release
1.4's layout with the leaf order (build C below) the scan links' hold slack at FF moved by under 2.2 ps from the
tree's estimate to the extraction for 95% of the 8,034 links (median 0.0 ps), and every link ended at 12 ps or
more before the ECO. The tree's hold margin is therefore the ECO's 12 ps, and the ECO repairs a link that ends
below it.

Counts
------

Each build is a full layout of release 1.4 in build/flow-1.4.

=======================================================  =============  ================  =============  =====
build                                                    inside a bank  of them, leaf to  between banks  total
                                                                        another leaf
=======================================================  =============  ================  =============  =====
release 1.3 (417b2b1)                                    1,549          684               182            1,731
A: leaf order by arrival, 36 FIR logic clusters          988            60                228            1,216
B: leaves grouped by tree buffer, 5 um fast-flop rule    790                              234            1,024
C: as B with 91 FIR logic clusters                       1,088                            237            1,325
D: as C with the tree's hold margin at 12 ps             468                              209            677
1.4 of c9fbc59: as D with the ECO's setup at 45           281            72                202            483
release 1.4 (62fed8a, run 035's design)                  233            59                205            438
=======================================================  =============  ================  =============  =====

Build A and the last two were traced link by link, the others counted from the netlist. Commit 62fed8a keeps
the spare flops inside their domain's run and the lockup latches' feeders in place (commit 7348e05), which moved
the placement again; its trace is ``make RELEASE=1.4 scan_link_trace`` on run 035's design. Build C shows that the
count moves by a few hundred with the placement alone, which is why the margin was changed as well as the order.

In release 1.4 the same-leaf links inside a bank carry 174 buffers, 154 of them on links launched by SLVT flops
(140 by SLVT x1), and the links between leaves inside a bank fell from 1,456 to 219, with 59 buffers. The links
between banks keep about as many as in release 1.3 (205 against 182): 204 of them sit on links between leaves,
193 of those on links whose hold check sees 5 ps of skew or more. make signoff-1.4 holds the count to at most 1,124
(release 1.2's) with scan_links.py --max-buffers.

The hold buffers that scan shift needs (396 by scripts/power_breakdown.py's roles, which count a buffer by the
mode whose check it serves) draw 0.020 mW in the functional workload (run 035), against 1,508 and 0.125 mW in
release 1.3.

Not done
--------

The order does not remove buffers on links launched by fast flops; only setup repair chooses those cells.
Builds B, C and D were counted from their netlists only, not traced.
