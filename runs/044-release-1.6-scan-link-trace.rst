Release 1.6 scan-link trace
===========================

Release 1.6 has 590 buffers on scan links, counted by scripts/scan_links.py on the final netlist, against 438
in release 1.4 (run 041's own checks). This record traces them. Run 044 is ``make RELEASE=1.6 scan_link_trace``
and ``make RELEASE=1.4 scan_link_trace`` in the working tree at commit 5544436, on run 040's design (release
1.6, the build of commit 22d0a68's flow inputs) and run 035's design (release 1.4), 3 threads each, 6 s each.
It measures only; nothing in the design changes.

Summary
-------

From ``scan_links.py --trace`` (build/flow-1.6/scan_link_trace/summary.txt and its release 1.4 twin)::

    release 1.6                    count  buffered  buffers  inverters
    inside a bank, same leaf        7497       292      292         98
    inside a bank, other leaf        191        83       86         10
    between banks, same leaf          35         8        9          2
    between banks, other leaf        329       177      203         12

    release 1.4                    count  buffered  buffers  inverters
    inside a bank, same leaf        7452       174      174        114
    inside a bank, other leaf        219        59       59         20
    between banks, same leaf          22         1        1          0
    between banks, other leaf        343       188      204         26

The rise (118 buffers) is on same-leaf links inside a bank, the kind that the leaf order of release 1.4 made
short. The clock arrivals are not the cause: in both releases every same-leaf link inside a bank has its hold
skew between -5 and +5 ps, and the links between banks carry about as many buffers as before (212
against 205).

Cause
-----

The trace's table by launch flop shows it: same-leaf links inside a bank launched by an SLVT flop of drive 2
or more are 317 in release 1.6 against 72 in release 1.4, and carry 186 buffers against 14. Counted by the
launching cell over all links (the trace's launch_cell and buffers columns, summed per cell):

======================= ======= ========= ============== ========== ====================
launch cell             release links     links buffered buffers    median clock-to-Q
======================= ======= ========= ============== ========== ====================
SDFHx1 RVT              1.4     6,416     212            228        39.1 ps
SDFHx1 RVT              1.6     5,897     192            215        39.3 ps
SDFHx1 SLVT             1.4     296       152            152        31.4 ps
SDFHx1 SLVT             1.6     284       111            111        32.0 ps
SDFHx4 SLVT             1.4     3         1              1          36.0 ps
SDFHx4 SLVT             1.6     202       196            203        25.2 ps
======================= ======= ========= ============== ========== ====================

The clock-to-Q is the trace's launch_delay at FF. Release 1.6 has 202 SDFHx4 SLVT scan flops, 199 of them in the
Kalman engine: the FMA's carry-save sum and carry registers (36 each), the operation former's totals (35), low
products (34), high products (18) and reference and observation samples (24), s_min (8), the datapath's
last result (6) and two more. Each launches in about 25 ps, and 196 of the 202 links they launch needed a hold buffer in
shift mode. These 203 buffers are the whole rise and more; the other launch cells carry 50 fewer buffers than
in release 1.4 (387 against 437).

Where they come from: the synthesised netlist and the placed netlist before timing repair hold no x4 scan flop
(counted in 3_3_place_gp.odb, 3_4_place_resized.odb and 3_5_place_dp.odb of run 040's build). The placement's
setup repair (stage 3_6) made them, resizing 26,619 cells (6,917 up, 11,148 threshold swaps) to reach its
margin, against 23,665 (6,132 up) in release 1.4's build, where it made three. The repair's worst slack at
placement was +95.4 ps in release 1.6 and +99.2 ps in release 1.4, both with no violating endpoint. Release 1.6's
synthesis already maps more flops to LVT than release 1.4's (279 LVT x1 and 119 LVT x2 against 197 and 35),
from the same constraints; the mends add 13 flops, so the difference comes from the tools' different choices on a
slightly different netlist, which this record does not trace further.

What it costs and what could be done
------------------------------------

The design meets hold in shift mode at FF with +11.2 ps (run 041), and the count stays under the bound of 1,124
that make signoff-1.6 checks. The buffers and the larger flops cost area and power, whose share was not
measured on its own here. A later layout could keep the placement repair from SDFHx4 SLVT scan flops (a
do-not-use entry for the repair stage) and measure the Kalman engine's setup slack and the scan-link count
again; release 1.6's layout is signed off and is not changed for it.
