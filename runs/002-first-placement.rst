First placement
===============

The flat netlist at ``TAPS`` = 4 was placed on the planned floorplan, with scan
flops swapped in after the floorplan, eight chains stitched after the first
global placement, and one round of timing repair after detailed placement. Each
mode was then timed alone at SS (0.63 V, 100 C) with 5% OCV, ideal clocks and
wires estimated from the placement.

Floorplan
---------

.. image:: 002-first-placement.png


The die is 181.44 x 129.60 um (1.400:1) and the core 177.12 x 125.28 um. The
scan netlist and the macros fill 54.6% of the core at the floorplan
(6,123 um2 of cells and 5,961 um2 of macros). The chains hold 837, 836 x 7
flops, 6,689 in all, with two lockup latches. The floorplan check passed at the
floorplan and after placement. After placement 42,267 cells take
12,286 um2 with the macros, and 3.5% of the cells are SLVT.

Cause and fix
-------------

The first placement of the whole RTL missed clk_kal by 349 ps and clk_obs by
281 ps. Every failing path ran into or out of a capture SRAM: the SRAMs sit
behind the clock switch of their bank and were clocked by both clk_obs and
clk_kal, so a read launched by clk_obs was checked against a clk_kal capture one
picosecond later. The remaining misses were the bank tags, which cross from
clk_obs to clk_kal and had no bound. The constraints now give each switch a
clock of each master and bound the tags as held words, after which every mode
meets.

Earlier, while the flow was brought up, the rewritten SDC that the flow passes
between stages was seen to lose every exception on the pins of the scan flops,
because the swap makes those flops anew. The placement stages now read the
constraints file itself.

================ ========== ==========
setup at SS      before     after
================ ========== ==========
func clk_obs     -0.281 ns  +0.028 ns
func clk_kal     -0.349 ns  +0.160 ns
func pclk        +4.911 ns  +4.986 ns
================ ========== ==========

Slack per mode
--------------

======== ========== ========= ========
mode     clock      setup ns  hold ns
======== ========== ========= ========
func     clk_obs    +0.028    +0.021
func     clk_kal    +0.160    +0.044
func     pclk       +4.986    +0.054
capture  clk_obs    +0.028    +0.021
capture  clk_kal    +0.160    +0.044
capture  scan_clk   +4.986    +0.055
shift    scan_clk   +4.439    +0.006
======== ========== ========= ========

No endpoint fails, so TNS is 0 in every mode.

Worst paths
-----------

- clk_obs, +28 ps: the FIR's M1 stage of tap 2, from ``active[26]`` through the
  Booth selects and the partial product adders to ``m1_q_from_q_sum[11]``.
  Taps 0 and 3 follow at +30 to +40 ps on the same stage.
- clk_kal, +160 ps: the Kalman sequencer's ``fetch_b`` into
  ``u_datapath.special``, and the measurement former's products.

Not checked
-----------

Clocks are ideal here, so hold is only a first look. No routing was run, so
there is no overflow or DRC figure.
