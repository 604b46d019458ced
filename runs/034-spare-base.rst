Spare base of release 1.4
=========================

This record describes the spare cells of release 1.4 as built by commit 62fed8a's flow (make release-1.4, 8
threads) and measured on its final DEF by scripts/spare_check.py and scripts/slvt_share.py, and by sign-off's
power in run 035. The build is the one that run 035 signs off.

Grid
----

The core runs from (2.160, 2.160) to (188.352, 133.920) um. A pitch of 19 um gives 10 columns and 7 rows at
18.619 x 18.823 um. Of the 70 points, 48 lie clear of the macros and their 2.16 um halos, 14 move to the nearest
side of the box that covers them and are kept, and 8 are dropped because a kept point stands within 10 um after
the move. pclk's APB corner holds one grid cluster, so one more cluster stands at the pclk flop with the most pclk
flops among its 16 nearest.

==================================  =====
clusters                            count
==================================  =====
full, at grid points                62
full, pclk's second                 1
full, per domain                    clk_obs 32, clk_kal 29, pclk 2
FIR logic, between full clusters    36 (29 FIR squares at global placement)
FIR logic, next to a FIR register   55 (registers more than 9 um from every cluster)
==================================  =====

Cells
-----

======================  ============  ======
kind                    full (x 63)   FIR (x 91)
======================  ============  ======
SDFHx1 (RVT)            126
ICGx2 (RVT)             63
NAND2x1                 126           91
NOR2x1                  126           91
AOI22x1, OAI22x1        63 each
XOR2x1                  63            91
INVx2                   126           182
BUFx2                   63            91
HB1xp67                 63
TIELOx1                 63            91
TIEHIx1                 63
total                   1,008         637
======================  ============  ======

The 1,645 spare cells are 3.1% of the 53,115 logic cells of the final DEF (51,470 functional) and take 189.0 um²,
0.82% of all cells' area and 2.41% of the functional and spare cells' area. The design area reported by the flow
rises from 13,812 um² (56%) in release 1.3 to 13,893 um² (57%): release 1.4 has 1,606 fewer functional cells
than release 1.3's 53,076, most of them hold buffers on scan links (run 033). The SLVT share is 6.16% (3,271
cells; release 1.3: 6.21%), of which the FIR's 637 spare cells are 1.2 points. The plan expected about 1,100 spares: the FIR clusters next to registers
beside macros and core edges, which the 10 um bound needs, account for most of the difference.

Distances
---------

Manhattan, between cell centres, on the final DEF (spare check rules 4 and 5):

================================================  ==========  ================================
bound                                             worst       cell
================================================  ==========  ================================
every functional cell to each full-cluster kind   19.548 um   a Kalman tap register to an ICGx2
(51,470 cells)                                                (limit 25)
FIR cells of the 27 FIR squares to each logic     9.774 um    _074605_ to a NOR2x1 (limit 10)
kind (21,133 cells)
================================================  ==========  ================================

Every kept grid point has a complete cluster within 5 um, each kind's total equals the clusters times the mix,
and every spare is fixed. The check also traced every spare gate to its domain's root, both flops of each
cluster into a chain, and every spare input to its own cluster's tie cells. It fails on the same DEF with the
cluster of point (4, 3) removed and with one XOR removed (make spare_check_bad, and the faults
spare_cluster_removed and spare_cell_removed of run 035).

Power
-----

At the bench workload in run 035 (sign-off's power, typical corner, split by scripts/power_breakdown.py), the
1,645 spare cells draw 0.027 mW: 0.021 mW internal, most of it in the clock pins of the 63 spare clock gates,
which the tree clocks in every mode, and 0.006 mW leakage (0.1% of the power outside the SRAMs). The spares'
unit, with 22 more cells that the unit split gives it by fan-out or fan-in, draws 0.028 mW.

The clock tree draws 0.58 mW more than release 1.3's (4.138 against 3.561 mW) with about as many cells (938
against 945): it has 231 BUFx12f buffers against 107, and its skew fell from at most 36.3 to 22.9 ps (own clock
report). The tree's settings are release 1.3's; its sinks now include the 63 spare gates spread over the whole
core, in regions of the other domains' flops as well. Which of these made the tree builder take larger
buffers was not traced.

Open
----

- The FIR bound is met with 0.23 um to spare at its worst cell.
- Rule 6 (domains) accepts a cluster whose domain holds at least 4 of its 16 nearest scan flops. The grid
  clusters take the majority at global placement, and on the final DEF two of them stand where the other domain
  holds more of the 16 nearest flops: spare_35 at (9, 4), clk_obs, with 7 against clk_kal's 9, and spare_57 at
  (1, 4), clk_obs, with 6 against clk_kal's 10.
