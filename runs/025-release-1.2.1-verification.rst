Verification for release 1.2.1
==============================

Release 1.2.1 keeps release 1.2's design and views and changes only its verification. Run 025 gathers the
checks made on the working build while the benches changed. The build in build/ was made anew at 7f33f4c (no
design file has changed since) with ``make eco views apb_eco apb_eco_views`` and ``make RELEASE=1.2 release-1.2-views``, and its
release 1.2 netlist (sha256 ca60586fc2f877e5...) and GDS (sha256 36527b676d470e17...) have run 022's checksums.
The sign-off runs 026 (--record) and 027 (--release) follow from fresh clones.

Coverage of release 1.2
-----------------------

The coverage check on release 1.2's own bench (a clone of b282348, ``signoff run signoff/orxeq_1_2.toml --only
coverage``) gives the figures that the README lacked::

    lines     99.475 % (at least 90), 1326 of 1333 covered
    branches  98.654 % (at least 90), 806 of 817 covered

Controller bench, case reset during a burst
-------------------------------------------

In test mode the hold flops of each reset synchronizer are clocked out of reset and the reset pins have no
effect, so a domain reset in capture is what the chains loaded into its two retiming flops (specification,
section Resets). On release 1.2's whole netlist the case had followed the chain neighbours of those flops and
failed in 1 of 10 runs. The bench now shifts the reset deasserted into both retiming flops of the domain
through scan_in ahead of each run, at the chain places that the extraction traces (release 1.2: clk_obs in
chain 0 with 189 and 190 flops ahead, clk_kal in chain 3 with 548 and 549; releases 1.0 and 1.1: chain 0 with
438 and 919, chain 3 with 747 and 746), and requires the domain reset low at the trigger and through the burst.
The cut of release 1.2 needed the load too: there the second retiming flop's scan input is the first one's
output, so a shift from a tied-low input left the reset asserted, and the old case passed only because the
pin fell during the burst.

``make occ-releases`` (RTL and the final netlists of releases 1.0, 1.1 and 1.2, cut and whole, seeds 1 to 3)::

    21 BENCH PASS
    21 Cases: 22 passed, 0 failed
    CASE|obs|reset during a burst|exactly 2 fast pulses, domain reset stays low|10|2 fast (10)|471|470|pass
    CASE|kal|reset during a burst|exactly 2 fast pulses, domain reset stays low|10|2 fast (10)|625|625|pass

Release 1.2's new fault reset_clear_from_pin clears the hold flops from the reset pin alone, without
test_mode's term. Planted by hand on the netlist, the cut fails the case in all ten runs::

    ERROR 43772.865 ns: reset during a burst: obs_rst asserted in test mode
    Cases: 20 passed, 2 failed
    BENCH FAIL

Inverting both loaded bits failed every run ("not deasserted at the trigger"), and inverting only the first
failed every run ("asserted in test mode"), so the load sets both flops.

APB reset held into test mode
-----------------------------

The release 1.1 bench now checks a read and a write set up in each pclk cycle 0 to 6 after test_mode falls,
with rst_apb_n released 1 ns before, at and 1 ns after the fall: 42 accesses where there were 6. Each must
complete at edge 8 with pslverr low, a read of ID with its value and a read of IRQ_ENABLE with 0, and a write
must hold where the release came first. All completed at edge 8. The sign-off's design and bench checks pass on
releases 1.1 and 1.2 (12 of 12 runs each), and release 1.0's slave still fails the test_mode run (16 errors,
the first "read of 0x000 set up in cycle 0 after test_mode fell 0.250 ns past a pclk edge: never answered").

A fall taken at the seventh edge (edge 9 with the reset held) cannot be placed in a simulation without delays.
The fall is taken at the first pclk edge at which the first flop of the test_mode synchronizer in the pclk mux
samples it low, and without a setup window any fall at least 1 ps before an edge is taken at that edge. Falls
1 ps before edge 1, in the time step of edge 1 and in the time step of the edge before all gave edge 7 for a
plain exit in cycle 0 and edge 8 with the reset held. A late take needs cell timing and a model of
metastability. What shows the outcome instead: test_mode reaches the pclk domain only through that
synchronizer and the reset synchronizer's clear, so a late take is the sequence of a fall between edges 1 and
2 counted from edge 1, which every exit of the bench is. Counted from the edge before the fall, accesses set up
in cycles 1 to 6 complete at edge 8 on a plain exit and at edge 9 with the reset held. The interface document
now states these edges for a fall taken at the seventh edge.

Mutant survivors
----------------

``signoff run signoff/orxeq_1_2.toml --only mutants``, before and after the new bench tests:

============== ================ ================ ================
draw           before           mutant 7 test    mutant 106 test
============== ================ ================ ================
all            96.7% (29 of 30) 100% (30 of 30)  100% (30 of 30)
control        90% (18 of 20)   90% (18 of 20)   95% (19 of 20)
============== ================ ================ ================

7 (all draw), kalman_former.v:107, 'convert_index == 3'd4' stuck at 1: the former's result is valid four
cycles early, so a bank returns four clk_kal cycles early. The specification now states a bank's length exactly
(23,194 clk_kal cycles from rd_ready to rd_release with every update stored) and the handover edge by edge. The
new end of the kalman run keeps one bank full behind the engine and one capture waiting, and gain flags in the
cycle before and in the cycle in which the capture must start must discard it exactly once. The mutant
discards twice ("started before cycle 259384, so the bank came back early"). Caught.

90 (control draw), kalman_former.v:125, capture_valid[1] stuck at 1. The equivalence checker proved the
mutated netlist equal to the mutated RTL (exit 0) but gave no answer against the RTL (exit 2, 160 points on the
five 32-bit sums without a partner; no distinguishing sequence found; 9 min 41 s, tools/mutant_proof.sh). The
argument that it changes no output under any sequence:

1. The sums are read only by the datapath, and the microcode reads them only in steps 0 to 7 of the loop-gain
   routine, in issued slots.
2. The converter is a two-stage pipeline without an enable, so the mutant only writes values[k] with the
   converted totals[k] of two cycles before, for k from 0 to 4.
3. A conversion writes all five words in the same slots in both designs. Afterwards convert_index stays at 4,
   so the mutant only rewrites values[4].
4. totals holds from the start of the conversion to the next START clear, and the read pipeline has drained,
   so the rewrite stores the same value.
5. The loop-gain routine starts after converted, which the mutant does not change, and ends before the next
   START. The mutant's writes to values[0] during a read or after a clk_kal reset are overwritten by the next
   conversion before any read.

106 (control draw), apb_link.v:64, '~issued' stuck at 1: the clk_kal strobe of a register access lasts three
cycles instead of one. Writes act in the first, clears and reads as of the third, so at the pins the mutant is a
link two clk_kal cycles slower for reads and clears, while the specification bounded an access only to 12 pclk
cycles. The interface document now states the clk_kal edge at which an access acts, at that edge alone, and the
edge at which BANK_COUNT counts a bank. The new check uses banks with a zero reference (320 cycles each, which
NONFINITE_COUNT confirms), places a BANK_COUNT clear one or two clk_kal edges before a bank is counted, and
expects the count kept. The mutant loses it ("bank counted just after a clear: register 0x228 reads 0x00000000,
expected 0x00000001"). Caught. If no bank fits the clear within 40 tries, the check fails.

With both tests the bench's twelve runs take 24.3 s together on release 1.2, 19.4 s on 1.0 and 23.3 s on 1.1,
under the check's 40 s, and the design and bench checks pass on all three (bench 18 of 18). With the mutant 7
test alone, releases 1.0 and 1.1 also passed coverage (lines 99.476% and 99.475%, branches 98.654%).

make -n signoff
---------------

In a fresh clone with no build folder, ``strace -f -e trace=execve make -n signoff`` exits 0 and starts only
make (6), sh, sha256sum, cut and sed, which compute the content keys. No flow, router, synthesis, simulation
or sign-off program runs, and no build folder is made. The flow's sub-makes in the ECO loops are called through
a variable, so make -n prints those lines rather than running them.

Open
----

- Mutant 90 stays a survivor of the draw: the argument above covers it, and the checker gave no answer.
- The bank lengths of 23,180 cycles (last update dropped) and 320 cycles (loop gain not finite) are stated but
  not tested.
