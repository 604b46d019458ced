Placement at six taps
=====================

The flow was run again through placement with ``TAPS`` = 6, which gives
47,510 synthesized logic cells, the count nearest the planned 50,000. The RTL
was at the commit that clears the state writer after three cycles of reset.
The outline comes from the measured area at 54% and 1.4:1, as in the first
placement, and every mode was timed alone at SS with 5% OCV, ideal clocks and
wires estimated from the placement.

Floorplan
---------

The scan netlist holds 7,384 um2 of cells and 5,961 um2 of macros. The core is
186.19 x 131.76 um and the die 190.51 x 136.08 um (1.400:1), so the core starts
at 54.4% utilization. The chains hold 982 x 6 and 981 x 2 flops, 7,854 in all,
with two lockup latches. After placement and its timing repair 49,907 cells
take 13,698 um2 with the macros (56%), and 3.5% of the cells are SLVT. The
floorplan check passed at the floorplan and after placement: outline, halos,
pin sides, macro orientation, chains, supplies and layers.

Slack per mode
--------------

======== ========== ========= ========
mode     clock      setup ns  hold ns
======== ========== ========= ========
func     clk_obs    +0.043    +0.020
func     clk_kal    +0.087    +0.053
func     pclk       +4.876    +0.053
capture  clk_obs    +0.043    +0.020
capture  clk_kal    +0.087    +0.053
capture  scan_clk   +4.876    +0.057
shift    scan_clk   +4.490    -0.006
======== ========== ========= ========

Both fast clocks meet with margin, against the bound of -47 ps on clk_obs and
-62 ps on clk_kal, so nothing in the RTL or the floorplan had to change. TNS is
0 in every mode. The shift hold figure is a chain head behind its ``scan_in``
pin with ideal clocks, which the clock tree stage repairs.

============== ============== ==============
figure         four taps      six taps
============== ============== ==============
logic cells    38,990         47,510
placed cells   42,267         49,907
area with SRAMs 12,286 um2    13,698 um2
clk_obs setup  +0.028 ns      +0.043 ns
clk_kal setup  +0.160 ns      +0.087 ns
============== ============== ==============

Worst paths
-----------

- clk_obs, +43 ps: the FIR's M1 and M2 stages of taps 1, 3 and 5, from the
  Booth partial products (``m1_i_from_i_carry``, ``m1_q_from_i_sum``) into
  ``m2_i`` and the M1 sums.
- clk_kal, +87 ps: the measurement former's ``high_products`` and the FMA's
  third stage (``s3_magnitude``).

Equivalence
-----------

The placed netlist was proved equal to the RTL with every x of the reference
free, in 16 s on 8 threads. The padded Kalman selects removed the need to treat
an x of the reference as don't care.

Not checked
-----------

Clocks are ideal here, so hold is a first look only. Routing is in the record
of the routed design.
