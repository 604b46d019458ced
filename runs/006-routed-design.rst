Routed design
=============

The placed design at six taps was taken to GDS: clock tree with setup and hold
repair at both corners, global route with its own repair, detailed routing on
M2 to M7, filler cells, the final report and the GDS merge, then the ECO stage.
The figures below come from the build at commit 8691bff. Timing is each mode
alone at each corner on the extracted wires of the final design, with 5% OCV.

Clock tree and repair
---------------------

The tree is built in SLVT buffers without the stage's own repair. The finishing
script then reads the constraints again with the tree built, so that port
delays count from the mean arrival at the registers and each capture bank has
a clock of each master, and repairs setup and hold at SS and FF with a hold
margin of 20 ps. That took 1,457 hold buffers and no setup change. The scan_clk
branches of the three controllers were then evened out in shift mode (one
buffer ahead of the clk_obs controller and four ahead of the pclk mux).

Global route had no overflow after two extra rounds (the first routes were
short by 6,322 tracks), with 19% of the routing resource used and the tightest
area at 87%. Its repair added 135 hold buffers, and setup was met by 25 ps on
the routed estimates, so detailed routing was started.

Cause and fix
-------------

- Detailed routing first ended with two M4 spacing faults at the corner where
  the two SRAMs of each capture bank abut (18.86, 112.32 and 45.58, 112.32).
  A pin there was hemmed in by the other half's obstruction. The halves of a
  bank now stand 2.16 um apart, and routing converged to no fault in six
  rounds.
- The flow's constraints hold ``scan_in`` constant, so the chain heads got no
  hold repair, and one head missed hold by 53 ps in shift mode. The shift
  balance now repairs hold in shift mode too. At a margin of 20 ps the
  extracted design still missed by 13 ps, because the placement estimate of
  scan_clk at the head was 33 ps early, so the margin there is 40 ps.
- The ECO stage first ran one pass for each mode, with setup and hold repair
  and a hold margin of 20 ps. In capture mode it chased a path that no repair
  can mend (see below) and in shift mode it added 1,921 hold buffers. It now
  runs the flow's constraints with setup and hold repair and shift mode with
  hold repair only, at a margin of 5 ps on extracted wires. The shift pass
  added 811 hold buffers, most of them on the tap SRAMs' write data, and left
  no hold miss.

Timing of the final design
--------------------------

======== ====== ========== ========== ============================
mode     corner setup ns   hold ns    note
======== ====== ========== ========== ============================
func     SS     +0.043     +0.044     clk_obs, FIR M1 stage
func     FF     +0.295     +0.016
capture  SS     -3.266     +0.044     one path to ``scan_out[0]``
capture  FF     -3.173     +0.016     the same path
shift    SS     +0.576     +0.032
shift    FF     +0.721     +0.007
======== ====== ========== ========== ============================

The capture miss is the last flop of chain 0, a held APB response word, into
``scan_out[0]``. The bound of one clk_obs period on held response words also
covers that port, whose output delay is 4.0 ns. Without it, capture meets by
43 ps at SS. No slew, capacitance or fanout limit is broken.

Layout
------

======================== ==============
figure                   value
======================== ==============
placed cells             53,445
cell area                7,898 um2
utilization              56.9%
SLVT share               4.23%
wire length              347,804 um
vias                     523,129
router faults            0
overflow                 0
======================== ==============

Insertion and skew
------------------

The clock report, on the final DEF with its extracted wires, failed:

======== ====== ========= ======= ============ ======== ===========
mode     corner clock     sinks   insertion    skew     port spread
======== ====== ========= ======= ============ ======== ===========
func     SS     clk_obs   3,352   209-247 ps   39 ps    4.2 ps
func     SS     clk_kal   4,361   134-235 ps   102 ps   -
func     SS     pclk      147     99-103 ps    4 ps     2.2 ps
func     FF     clk_obs   3,352   132-156 ps   24 ps    3.7 ps
func     FF     clk_kal   4,361   84-147 ps    64 ps    -
shift    SS     scan_clk  7,856   166-274 ps   109 ps   18.4 ps
shift    FF     scan_clk  7,856   101-165 ps   64 ps    9.3 ps
======== ====== ========= ======= ============ ======== ===========

Capture mode gives the func figures for both fast clocks. The clk_kal flops lie
within 186 to 197 ps of each other at SS. The spread comes from the two state
SRAMs: state A was fed from a shallow leaf near it and is clocked at 133 ps,
and state B from a leaf's output at 234 ps. The next run feeds each SRAM's
buffer from the input of the nearest leaf at the deepest level.

Not checked
-----------

The clock wires use the platform's layers and the root's default rule, not the
M5 and M6 double-width rule of the clock plan.
