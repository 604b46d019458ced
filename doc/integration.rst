ORXEQ integration notes
=======================

ORXEQ is the observation equalizer of the radio-unit DFE. The chip has four instances, one per group of eight
transmit chains. Each is a flat hard block in ASAP7, a rectangle 1.4 times as wide (east to west) as it is tall,
that abuts the converter interface on its west edge and sends equalized samples to DPD adaptation, one region
away to the east. The block is signed off on its own in the func, shift and capture modes at the SS and FF
corners, and the top receives the views below.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed block with fill, cells and macros merged
   * - LEF
     - outline, pins, obstructions on M1 to M7 and the M7 supply pins
   * - Liberty
     - one model for each mode (func, shift, capture) at each corner (SS, FF), six in all
   * - netlist
     - the routed netlist with scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - one file for each of the three modes, with the clocks created on the ports of the same name
   * - controller simulations
     - for each OCC, the results showing exactly two full-width pulses per trigger at the functional frequency and
       no pulse shorter than the fast half period at any change of mode

make builds every view from a clean checkout of the repository.

Pins and loads
--------------

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Budget
   * - west
     - clk_obs, rst_obs_n, obs_*, ref_*
     - input delay 0 to 375 ps to clk_obs
   * - east
     - eq_*
     - output delay 0 to 470 ps to clk_obs, 10 fF
   * - north
     - clk_kal
     -
   * - south
     - pclk, rst_apb_n, rst_kal_n, apb_*, irq
     - input delay 0 to 4.0 ns, output delay 0 to 4.5 ns, to pclk
   * - south
     - scan_clk, scan_en, test_mode, test_occ_sel, scan_in[7:0], scan_out[7:0]
     - 0 to 4.0 ns to scan_clk

The block is timed with every input driven by BUFx4_ASAP7_75t_L and every other output loaded with 5 fF. The
top must drive the inputs at least as strongly and keep the loads at or below these. ORXEQ ports and registers,
section Ports, gives each port.

Power
-----

The block's supply pins are its M7 straps, which run north to south over the whole height of the block. M8 and
M9 are left free over the block for the chip's grid, which connects down to the M7 straps. Signals inside use
M1 to M7, so the top routes nothing across the block below M8.

The specification's static drop of 2% per rail is shared between the levels, because their drops add. The
chip's grid may drop 1.2% (8.4 mV) from the bumps to the block's M7 pins, and the block 0.8% (5.6 mV) from its
M7 pins to its cells, at the typical corner with 3 mW on each single-port SRAM and 2 mW on each capture SRAM.
The block draws 55.8 mW there, 2.15 W/mm² (run 013). With 1.6 um straps on M8 and M9, the chip keeps its 1.2%
over the block with each rail's bumps about 41 um apart. The ORXEQ specification, section Power grid, derives
the split.

The block's drop holds for these chip straps on M8, or for denser or wider ones:

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - direction
     - east to west, across the M7 pins
   * - width
     - 1.6 um
   * - pitch
     - 21.6 um for each net, VDD and VSS alternating 10.8 um apart
   * - VDD centres
     - y = 8.64, 30.24, 51.84, 73.44, 95.04 and 116.64 um
   * - VSS centres
     - y = 19.44, 41.04, 62.64, 84.24, 105.84 and 127.44 um
   * - edges
     - a strap of each net within 19.44 um of the north and of the south edge
   * - landings
     - vias at every crossing with an M7 pin of the strap's net

Coordinates are from the south-west corner of the die at R0. The M7 pins are 0.544 um wide and run from y = 0
to 136.08 um:

.. list-table::
   :header-rows: 1

   * - Net
     - Centre x (um)
     - Pins
     - Landings
   * - VDD
     - 4.832 + 5.4·i (i = 0 to 33)
     - 34
     - 204
   * - VSS
     - 4.16 + 5.4·i (i = 0 to 34)
     - 35
     - 210

Fed at these landings alone, the block drops 0.72% (5.03 mV) on VDD and 0.59% (4.12 mV) on VSS (run 013),
within its 0.8%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Pin
     - Frequency
     - Inside the block
   * - clk_obs
     - converter PLL
     - west
     - 1.0625 GHz (0.941 ns)
     - OCC, then the sample path and the capture write side
   * - clk_kal
     - system PLL
     - north
     - 800 MHz
     - OCC, then the Kalman engine and the capture read side
   * - pclk
     - APB
     - south
     - 100 MHz
     - test clock mux, then the APB registers
   * - scan_clk
     - tester
     - south
     - 100 MHz, test only
     - both OCCs and the pclk mux

The three functional clocks are asynchronous to each other, and every crossing between them is inside the
block. The controllers are part of the block, so the top delivers the raw clocks. The insertion delay from each
clock pin to the flops, controller included, is at most 350 ps, and the skew within each domain is at most
80 ps. The top balances its own trees against the block's insertion as the Liberty models give it.

Test
----

The block has eight scan chains from scan_in[7:0] to scan_out[7:0], of equal length within one flop, with lockup
latches wherever a chain changes domain. The test pins behave as follows:

- Shift mode is test_mode = 1 and scan_en = 1. Every flop then runs on scan_clk at 100 MHz with the clock gates
  forced on.
- Capture mode is test_mode = 1 and scan_en = 0. After scan_en falls, the OCC picked by test_occ_sel (0 for
  clk_obs, 1 for clk_kal) gives exactly two pulses of its functional clock, and the pclk domain captures on
  scan_clk. The burst ends within about 6 ns of scan_en falling (up to 3 fast cycles to synchronize scan_en, then
  two pulses), so one scan_clk period with scan_en low covers it (estimate, shown by the controller
  simulations).
- In func mode test_mode and scan_en are 0 and scan_out is held at 0. The functional constraints also take
  scan_clk, test_occ_sel and scan_in as 0, so the top must hold them low outside test.
- The chains hold 7,854 flops (982 x 6 and 981 x 2) with two lockup latches at TAPS = 6. The first shift pulse must
  come at least 50 ns after test_mode rises, and the functional clocks must run for a few hundred ns after
  test_mode and scan_en are set, because the controllers switch to scan_clk in their own clocks. The functional
  clocks resume about 10 cycles after test_mode falls.

The OCC flops and the asynchronous flops of the reset synchronizers are not in a chain. The SRAMs are disabled
while test_mode is high, so the patterns do not test them.

Resets
------

rst_obs_n, rst_kal_n and rst_apb_n are asynchronous and active low, one per domain. Each must stay low for at
least 100 ns while all clocks run. They may be asserted and released in any order and together, and each domain
can be reset alone while the others run. What a reset of one domain does is given in the ORXEQ specification,
section Resets.

Reset clears neither the tap SRAMs nor the state SRAMs, and their contents are undefined at power-up. The block
loads a tap set from the tap SRAMs when the clk_obs reset ends, so the software brings it up in this order:

#. Release the resets and wait until DOMAIN_STATUS reads 0.
#. Write Q, R, P_INIT and S_MIN, then INIT_COMMAND for all contexts, and wait until KAL_STATUS shows the init
   done.
#. Upload a direct and a conjugate tap word for every context that the AGC can select.
#. Write TEMP_BIN, which loads the set of the current context.
#. Set KAL_CTRL.enable, and start captures by trigger or by cap_continuous.

After a reset of the clk_obs domain alone, step 4 is repeated, because TEMP_BIN returns to 0. After a reset of
the clk_kal domain alone, steps 2 (without the init, whose state is kept) and 5 are repeated.

Latency and DPD alignment
-------------------------

The delay from the observed pins to the equalized pins is constant. A sample taken at clk_obs edge n is loaded
into the output register at edge n+6, which the specification counts as 7 cycles against its limit of 9.
eq_valid follows obs_valid with the same delay. The taps that the Kalman engine writes carry the signal through
the center tap c = floor((TAPS-1)/2), so the equalized signal lags the observed signal by 7 + c cycles, 9 at
TAPS = 6. DPD alignment uses this figure. It changes only with TAPS, or with taps uploaded over APB that put the
main tap elsewhere.

The AGC must change obs_gain at least 32 clk_obs cycles before it raises obs_gain_change with the first sample of
the new gain state.
