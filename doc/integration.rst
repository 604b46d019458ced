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
     - Where
     - Content
   * - LEF
     - handoff/1.1/orxeq.lef (release 1.0: handoff/orxeq.lef)
     - outline, pins, obstructions on M1 to M7 and the M7 supply pins
   * - Liberty
     - handoff/1.1/lib/orxeq_MODE_CORNER.lib (release 1.0: handoff/lib)
     - one model for each mode (func, shift, capture) at each corner (slow is SS, fast is FF), six in all
   * - SDC
     - handoff/1.1/sdc/orxeq_MODE.sdc (release 1.0: handoff/sdc)
     - stand-alone constraints of each mode, with the port budgets written out as delays
   * - GDS, netlist, SPEF
     - make apb_eco_views for release 1.1 and make views for release 1.0, in the build folder
     - the routed block with fill, cells and macros merged; the routed netlist with scan chains stitched; the
       extracted parasitics. Their checksums are in the release record.
   * - controller simulations
     - ORXEQ controller report
     - for each OCC, two full-width pulses per trigger at the functional frequency and no short pulse at any
       change of mode

The committed views are written from the final design of each release, and every sign-off run of that release
compares them with the ones it rebuilds. The releases and the runs that made their views are named in the README.

Release 1.1 against 1.0
-----------------------

Release 1.1 changes only the APB slave's access decode, as a functional ECO on release 1.0's routed database.
For the chip this means:

- apb_penable is no longer read. Its pin stays where it was, and its timing arcs have gone from the models. Its
  load is now the pin and its wire alone (0.012 fF in the models, against 2.97 fF with the input buffer), and
  the top drives it as an APB3 master does.
- Every APB access is answered, also one set up while the register clock returns after test mode (ORXEQ ports
  and registers, section APB). The bar on the first 10 pclk cycles after test_mode falls has gone.
- The LEF is unchanged. Every cell and wire outside the APB block is release 1.0's, and the port budgets and
  clock arrivals of the tables below hold for both releases within the slack figures of the release record.
- Chain 7 lost the removed register and holds 980 flops, no longer inverted. The pattern length stays 982, so
  the chip's patterns must be generated again from the release 1.1 netlist.

Release 1.2 against 1.1
-----------------------

Release 1.2 has release 1.1's function, ports, pins and outline, and draws less power. It was laid out anew, so
for the chip:

- The LEF is equal to release 1.1's. Every pin has the layer and shape of release 1.1's abstract, and the
  sign-off's frozen check holds ports, pins, pin order and outline to release 1.1's final design.
- The timing models and hand-off SDCs are new (handoff/1.2). Port budgets and clock arrivals move within the
  slack figures of the release record; the tables below are release 1.0's.
- The chains hold 982 flops six times and 981 twice (7,854 flops), in a new order, so the chip's patterns must
  be generated again from the release 1.2 netlist. In scan shift every bank gate is held open by scan_en.
- The block draws 52.91 mW at the typical corner on the bench's workload (run 022), against 55.67 mW
  for release 1.1, of which 34.47 mW are the SRAMs' budgets and models (an estimate). At 0.7 V that is
  75.6 mA on each rail, against 79.5 mA. The block's drop at the chip's M8 landings is 0.72% (run 022).

Release 1.3 against 1.2
-----------------------

Release 1.3 is the 1.2 GHz speed grade of release 1.2: clk_obs runs at 0.833 ns in func, shift and capture, and
clk_kal (1.25 ns), pclk and scan_clk (10 ns) keep their periods. Function, register map and the latency of 7
clk_obs cycles are release 1.2's, so the DPD alignment in cycles and the software stay as they are; in time the
latency is now 5.83 ns. It was laid out anew, so for the chip:

- The LEF is equal to release 1.2's, and the sign-off's frozen check holds ports, pins, pin order and outline to
  release 1.2's final design. Macros stand in release 1.2's places.
- The timing models and hand-off SDCs are new (handoff/1.3), at the new clk_obs period. The port delays stay in
  absolute time, 375 ps in and 470 ps out against clk_obs, which leaves the block 458 ps and 363 ps. The eq_*
  output registers and obs_gain's announce register now stand beside their pins.
- Hold inside the block is met with +17.0 ps at FF in shift mode and +17.5 ps in func and capture mode, and
  setup with +50.6 ps at SS in func and capture (sign-off, runs 030 and 031).
- The chains hold 990 flops each (7,920 flops), stitched by clock domain and clock gate bank, in a new order, so
  the chip's patterns must be generated again from the release 1.3 netlist. Chains 3 and 7 have one lockup latch
  each, and no chain ends inverted (scan flush on the final netlist, run 031).
- The block draws 55.46 mW at the typical corner on the bench's workload at 1.2 GS/s (run 031), against
  52.91 mW for release 1.2 at 1.0625 GS/s, of which 35.24 mW are the SRAMs' budgets and models (an estimate).
  At 0.7 V that is 79.2 mA on each rail. The block's drop at the chip's M8 landings is 0.72% (run 031).
- With clk_obs at 0.833 ns the clk_obs controller's burst ends 9.6 ns after scan_en falls (controller bench on
  the RTL, run 031), within the 15 ns for which the test procedure below holds scan_en low.


Release 1.4 against 1.3
-----------------------

Release 1.4 is release 1.3 laid out again with spare cells for metal-only changes. Function, register map,
clocks and the latency of 7 clk_obs cycles are release 1.3's, and so are the pins. For the chip:

- The LEF is equal to release 1.3's (handoff/1.4/orxeq.lef), and the sign-off's frozen check holds ports, pins,
  pin order and outline to release 1.3's final design. Macros stand in release 1.3's places.
- The GDS, timing models and hand-off SDCs are new (handoff/1.4). The ``obs_`` port registers now stand at their
  pins, the gain announcement register included, which in release 1.3 stood 77 um from them.
- The timing models must replace release 1.3's in the chip's timing, since the port registers of ``obs_`` and the
  clock tree moved. The block's sign-off of run 035 gives +58.6 ps of setup at SS in func and capture (release
  1.3: +50.6 ps) and +14.0 ps of hold at FF in every mode (release 1.3: +17.0 ps). In capture mode scan_out[7]
  has no timing arc: chain 7 ends at the spare flop spare_51_flop_0, whose clock gate is off outside shift, so
  the output holds still there (constraints/1.4, capture mode).
- The chains hold 8,046 (1,006 six times and 1,005 twice) flops, the 126 spare flops included, in a new order, so the chip's patterns must be
  generated again from the release 1.4 netlist. Two lockup latches join domains, in chains 3 and 7 (scan flush of run 035).
- Power at the bench workload is 55.78 mW in all and 20.534 mW outside the SRAMs (release 1.3: 55.46 and
  20.216 mW; run 035, typical corner, SRAM models typical only, so an estimate).
- handoff/1.4/spares.csv lists the 1,645 spare cells (instance, cell, cluster, domain, place), written from the
  final DEF by scripts/spare_list.py.

Release 1.5 against 1.4
-----------------------

Release 1.5 adds IRQ_STATUS[4] domain_reset, IRQ_ENABLE[4] and CONFIG[7:4] REVISION (reads 1) to release 1.4, as
a change in the metal layers alone on release 1.4's routed database. Ports, pins, pin order, outline, cells and
their places and sizes, fill, the clocks and the latency of 7 clk_obs cycles are release 1.4's. For the chip:

- Masks: only metal and via layers change, M2 to M7 and V1 to V6 (make gds_layers, scripts/gds_layers.py, against
  release 1.4's GDS). The base layers, M1 and V0 are release 1.4's, and the sign-off's frozen check holds cells,
  places and fill (base_layers) to release 1.4's final database.
- The LEF is equal to release 1.4's (handoff/1.5/orxeq.lef). The GDS, the six timing models, the three hand-off
  SDCs and the netlist are new (handoff/1.5), and must replace release 1.4's in the chip's timing.
- Software: IRQ_STATUS[4] is set when DOMAIN_STATUS goes from showing a fast domain in reset to showing none, so
  a reset of rst_obs_n or rst_kal_n that the chip applies alone is no longer lost between polls. The handler
  clears bit 4, waits for DOMAIN_STATUS to read 0 and sets up the domain that was reset, or both (ORXEQ ports and
  registers, section Interrupt). CONFIG[7:4] tells release 1.5 (1) from 1.0 to 1.4 (0). After the three resets
  rise together, bit 4 is 0. The outcome when rst_apb_n rises during a fast reset is in section Resets there.
- Test: chains, their lengths, their order and the lockup latches are release 1.4's. Three spare flops now hold
  the new registers (spare_51_flop_0, spare_62_flop_0 and spare_62_flop_1) and their gates are enabled, so the
  capture response of those flops and of spare_51_flop_1 changes, and the ATPG patterns must be generated again
  from the release 1.5 netlist. scan_out[7], at the end of chain 7 behind spare_51_flop_0, now has a timing arc
  in capture mode.
- handoff/1.5/spares.csv marks the 26 spares that release 1.5 uses (column used). The unused ones stay for the
  next change.

Release 1.6 against 1.5
-----------------------

Release 1.6 is release 1.5's function with four faults of release 1.5's RTL mended, laid out anew with release
1.4's flow settings and spare cells. Ports, pins, pin order, outline, macros, register map, clocks and the
latency of 7 clk_obs cycles are release 1.5's. For the chip:

- Masks: every layer changes, since cells, their places, fill and the spare cells' places are new. The LEF is
  equal to release 1.5's (handoff/1.6/orxeq.lef), and the sign-off's frozen check holds ports, pins, pin order and
  outline to release 1.4's final design, which release 1.5 keeps.
- The GDS, the six timing models, the three hand-off SDCs and the netlist are new (handoff/1.6) and must replace
  release 1.5's in the chip's timing. The block's sign-off of run 041 gives +52.6 ps of setup at SS in func and
  capture (release 1.5: +58.6 ps) and +11.2 ps of hold at FF in shift mode and +12.6 ps in func and capture
  (release 1.5: +14.0 ps).
- Software: CONFIG[7:4] reads 2. A gain change in the last cycle of a clk_obs reset is loaded at release, a
  clk_kal reset during INIT_COMMAND leaves every context with its old or its initialized state, cap_continuous
  set and cleared before a pair arms no capture, and two events of one kind within one pclk period set their
  IRQ_STATUS bit (specification, section Release 1.6).
- Test: the chains are stitched anew, 8,062 flops (1,008 six times and 1,007 twice) with the 126 spare flops
  and two lockup latches, in chains 3 and 7 (scan flush of run 040), so the ATPG patterns must be generated
  again from the release 1.6 netlist. Chain 7 ends at the spare flop spare_17_flop_0, whose gate is off outside
  shift, so as in release 1.4 scan_out[7] has no timing arc in capture mode (constraints/1.6, capture mode).
- Power at the bench workload is 55.77 mW in all and 20.532 mW outside the SRAMs (release 1.5: 55.78 and
  20.536 mW; run 041, typical corner, SRAM models typical only, so an estimate).
- handoff/1.6/spares.csv lists the 1,673 spare cells of the new layout (63 full clusters and 95 FIR logic
  clusters), all unused.

Metal-only changes on releases 1.4 and 1.6
------------------------------------------

Releases 1.4 and 1.6 are bases for changes made in the metal layers alone, with the same spare scheme in
places of their own (handoff/1.4/spares.csv, handoff/1.6/spares.csv). The next release's sign-off keeps the base
layers frozen against the base's routed database, so a change may only reconnect cells that are already placed.
The spares stand in 63 full clusters on a grid of about 19 um, each of two SDFHx1 flops, an ICGx2 clock
gate, two NAND2x1, two NOR2x1, AOI22x1, OAI22x1, XOR2x1, two INVx2, BUFx2, HB1xp67, TIELOx1 and TIEHIx1, and in
91 (release 1.4) or 95 (release 1.6) SLVT logic clusters in the FIR (two INVx2, NAND2x1, NOR2x1, XOR2x1, BUFx2, TIELOx1). Every cell is within
25 um of a spare of each kind of the full cluster, and every FIR cell within 10 um of each kind of the logic
cluster.

A spare register takes a cluster of its clock domain (the domain column of the list):

- The cluster's clock gate already hangs on the domain's clock tree, with ENA on the cluster's tie-low net and SE
  on scan_en, and clocks both flops. Move ENA to the new register's load enable, or to the cluster's tie-high
  net for a register that loads every cycle.
- Move the flop's D from the tie-low net to the new next-state logic. SDFHx1 has only QN, so the register's
  output is inverted. Take it from the QN net, which also feeds the next flop's SI in the chain, and keep that
  connection.
- The flops are already in their domain's chains, between the neighbours that the netlist shows, so the chain
  lengths and lockup latches do not change. Generate the patterns again from the changed netlist.
- A cluster's two flops share the gate and so the load enable. A second register with another enable takes
  another cluster.

For gates, move the inputs off the tie nets onto the signals and connect the output, which is open. Keep the
unused inputs of a gate on its tie nets. In the FIR take the SLVT logic cluster nearest the cells that change.
The base keeps at least 40 ps of setup at SS in func and capture, which covers one spare gate and about 20 um of
detour each way, and HB1xp67 is there for a hold fix, since no cell can be added or resized.


Pins are on M4 on the west and east edges and on M5 on the north and south edges. Positions are from the
south-west corner of the die at R0, along the edge, as scripts/pin_table.py prints them from the final DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - west
     - rst_obs_n
     - M4
     - y 4.04
   * - west
     - clk_obs
     - M4
     - y 49.45
   * - west
     - obs_gain_change, obs_gain[3:0], ref_valid, obs_valid
     - M4
     - y 51.56 to 59.24
   * - west
     - obs_i, obs_q, ref_i, ref_q (12 bits each)
     - M4
     - y 82.00 to 86.51
   * - east
     - eq_i[15:0]
     - M4
     - y 55.21 to 58.48
   * - east
     - eq_q[15:0]
     - M4
     - y 71.63 to 75.76
   * - east
     - eq_valid
     - M4
     - y 85.93
   * - north
     - clk_kal
     - M5
     - x 95.34
   * - south
     - scan_en, test_mode, test_occ_sel, scan_in[7:0], scan_out[7:0]
     - M5
     - x 11.44 to 47.92
   * - south
     - scan_clk
     - M5
     - x 97.16
   * - south
     - apb_pwdata, rst_kal_n, pclk, apb_paddr, rst_apb_n, apb_pwrite, apb_pready, apb_psel, apb_pslverr,
       apb_penable, apb_prdata, irq
     - M5
     - x 145.45 to 188.27

The block is timed with every input driven by BUFx4_ASAP7_75t_L and every output loaded with 5 fF, eq_* with
10 fF. The top must drive the inputs at least as strongly and keep the loads at or below these. ORXEQ ports and
registers, section Ports, gives each port.

The budgets count from the mean clock arrival at the block's port registers, which the hand-off SDCs write out as
delays for each corner. The slack left inside the block at each budget, from the block's timing on the delivered
SPEF (run 015), is:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup at SS, func
     - Hold at FF, func
     - Hold at FF, shift
   * - obs_*, ref_* in
     - 375 ps to clk_obs
     - 144 ps
     - 17.6 ps
     - 17.5 ps
   * - eq_* out
     - 470 ps to clk_obs
     - 159 ps
     - 73 ps
     - 74 ps
   * - apb_* in
     - 4.0 ns to pclk
     - 4.91 ns
     - 39.5 ps
     - 16.9 ps
   * - apb_* out
     - 4.5 ns to pclk
     - 4.97 ns
     - 65 ps
     - 79 ps
   * - scan_in, scan_out
     - 4.0 ns to scan_clk
     - 5.5 ns (shift)
     -
     - 11.0 ps, 74.6 ps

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
80 ps. The top balances its own trees against the block's insertion as the Liberty models give it. Measured
from the pins on the delivered SPEF (own clock report, run 015), latest and earliest arrival at the flops are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - SS, latest / earliest (ps)
     - FF, latest / earliest (ps)
   * - clk_obs
     - func, capture
     - 261.0 / 221.5
     - 174.9 / 141.8
   * - clk_kal
     - func, capture
     - 230.0 / 185.2
     - 151.8 / 112.1
   * - pclk
     - func
     - 92.2 / 89.0
     - 57.5 / 54.7
   * - scan_clk
     - shift (every flop)
     - 261.4 / 216.6
     - 169.4 / 129.7
   * - scan_clk
     - capture (pclk domain)
     - 245.2 / 242.0
     - 149.0 / 146.3

Timing at the top
-----------------

- Each hand-off SDC holds the port delays of both corners. Set orxeq_corner to slow or fast before reading it,
  or it stops with an error.
- The models' clock-to-output arcs carry no derate. Derate the orxeq instance as the top's own cells (5% OCV),
  or the eq_* outputs read about 20 ps better than the block's own timing.
- Models are written from constraints without driving cells, so a port's delay does not contain the block's
  assumed driver. At every port group the check top agrees with the block's flat timing within the tolerance
  that the hand-off run record states.
- The reset inputs, test_occ_sel and the scan ports in capture mode are bounded in the block without clock
  latency. A timing model cannot remove the latency from those arcs, so the top times them against the block's
  own figures in the table above.
- Hold inside the block is met with +10.0 ps at FF in shift mode and +14.8 ps in func mode (sign-off, run
  015). Flat timing of a top with the block has read hold 4 to 6 ps worse than the block alone, which this
  margin covers.
- A flat timing of the top with the block must read the kit's six sequential libraries (asap7sc7p5t_SEQ_LVT,
  RVT and SLVT at SS and FF) with every line ``when : "(ENA) + (!ENA * SE)";`` deleted, as the block's view
  targets and its sign-off do in their own copies. In each file the line conditions the CLK to GCLK arc, the CLK
  pulse-width check and the internal power of the ten ICGx cells. With it, OpenSTA gives GCLK no rising arrival
  where ENA is tied high or SE is held at 1, so the flops behind that gate have no clock and their setup and
  hold are not checked, without an error. With the kit's own files the flops behind a spare gate whose ENA a
  metal change ties high are unclocked in every mode (in release 1.5, spare_51_flop_0, spare_62_flop_0,
  spare_62_flop_1 and spare_51_flop_1; release 1.6 ties none). In shift mode, whose SDC holds
  scan_en at 1, so is every flop behind a gate with SE on scan_en, which covers the bank gates, the RTL's gates
  in the FIR and the Kalman engine and every spare gate.

Test
----

The block has eight scan chains from scan_in[7:0] to scan_out[7:0], of equal length within one flop, with lockup
latches wherever a chain changes domain. A pattern runs in this order:

#. Set test_mode = 1 and test_occ_sel for the pattern (0 for clk_obs, 1 for clk_kal), with the functional clocks
   running. The controllers switch to scan_clk in their own clocks, so the first shift pulse must come at least
   50 ns after test_mode rises.
#. Shift with scan_en = 1. Every flop then runs on scan_clk at 100 MHz with the clock gates forced on.
#. Capture with scan_en = 0. After scan_en falls, the OCC picked by test_occ_sel gives exactly two pulses of its
   functional clock, and the pclk domain captures on scan_clk. The burst ends up to 10.8 ns (clk_obs) and
   14.4 ns (clk_kal) after scan_en falls, so scan_en must stay low for at least 15 ns, two scan_clk periods
   (ORXEQ controller report).
#. Shift out with scan_en = 1, which loads the next pattern.
#. Leave test with test_mode = 0. The functional clocks resume about 10 cycles after test_mode falls. In release
   1.1 an APB access set up in that time waits for the register clock and is answered (in release 1.0 none may
   start in the first 10 pclk cycles).

A trigger within about one fast cycle of a change of mode can go unseen and then gives no pulse, never one. If
scan_en rises before the controller has seen the capture, one scan_clk pulse can pass ahead of the burst. In
func mode test_mode and scan_en are 0 and scan_out is held at 0. The functional constraints also take scan_clk,
test_occ_sel and scan_in as 0, so the top must hold them low outside test.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops
     - Lockup latches
   * - 0 to 6
     - scan_in[0:6] to scan_out[0:6]
     - 982 each
     - one in chain 3
   * - 7
     - scan_in[7] to scan_out[7]
     - 980 in release 1.1, 981 in release 1.0
     - one

Chain 7 ends inverted against its scan input in release 1.0, the others are not (scan flush on the final netlist,
7,855 flops, run 015). In release 1.1 it holds 980 flops, 7,854 in all. Release 1.2's chains hold 982 flops six
times and 981 twice, and release 1.3's 990 each (7,920), with one lockup latch in chain 3 and one in chain 7. The removed register inverted, so no
chain of release 1.1 ends inverted, and the scan flush on the ECO's netlist passes through all eight chains. The OCC flops and the asynchronous flops of the reset synchronizers are not in a chain. The SRAMs are
disabled while test_mode is high, so the patterns do not test them.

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

Where the views come from
-------------------------

Release 1.0's views are those of commit 9608bec, built from an empty build folder and signed off with the
release bars (run 016, SIGNOFF PASS). Release 1.1's views are written from the ECO's final design (run 018),
and the release run is run 019. The figures in these notes come from the full sign-off of run 015, whose design
runs 016, 018 and 019 rebuilt with the same netlist. Release 1.1 keeps them within the slack of the release
records, except where the section Release 1.1 against 1.0 says otherwise. The release records give the
checksums of every view.

Open for the chip team
----------------------

- The SRAM views are typical only, so slack through the SRAMs, their power and the drop are estimates.
- The chip grid's 1.2% share of the drop is scaled from a reference mesh, not simulated at the top.
- The hand-off SDCs read sign-off's worst slack within 1.6 ps in every mode and corner, the difference being
  that of the delivered SPEF against sign-off's extraction. Written from sign-off's own extraction they agree
  within 0.001 ps (run 017).
- About 9,200 gates have two inputs on one net. Sign-off times such inputs one at a time. A timer that takes them
  as switching together reads the shift-mode hold into the direct tap SRAM at 3.5 ps instead of 11.9 ps (run 017).
