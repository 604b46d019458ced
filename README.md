# ORXEQ

ORXEQ is the observation equalizer of a radio-unit DFE, one block per group of eight transmit chains. It
equalizes the observed samples with a widely linear FIR at 1.0625 GS/s, captures reference and observed pairs in
ping-pong SRAM banks, and tracks the gain, phase and skew imbalance of each of 64 contexts with an FP32 Kalman
engine that writes new taps back after every update. Software controls it over APB. It is one flat block in
ASAP7 with eight SRAMs, taken to GDS and signed off in the func, shift and capture modes at SS and FF.

![Placed ORXEQ cells coloured by unit, with the macros and pins](doc/layout.png)

The picture shows the placed cells of the final design by unit (make unit_image): the FIR in the west half beside
its inputs and the tap SRAMs, the capture SRAMs in the north-west, the Kalman engine in the east with its state
SRAMs in the north-east, and the APB block at its south-east pins.

**Status: signed off.** Release 1.0 is commit 9608bec (tag v1.0): from a fresh clone with an empty build folder,
`make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS with every release bar (run 016). The figures below come
from the full sign-off of commit fbaf176 (run 015, `make signoff` from an empty build folder), whose design run
016 rebuilt with the same netlist and figures, unless a row names another run. The RTL is frozen at the content of commit 4f61ac5.
The SRAM views are typical only, so slack on paths through the SRAMs and the macros' share of power and drop are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, every mode | slack >= 0 | +19.9 ps func and capture, +581.9 ps shift | 015 |
| Hold at SS and FF, every mode | slack >= 0 | +10.0 ps (shift, FF), +14.8 ps (func and capture, FF) | 015 |
| FIR throughput | >= 1062.5 MS/s | 1062.7 MS/s | 015, bench run test=workload |
| Latency, observed pin to equalized pin | <= 9 cycles, constant | 7 cycles, constant | 015, bench and own latency check on the final netlist |
| One Kalman update | <= 96 clk_kal cycles | 81 cycles | 015, bench run test=workload |
| Cells | about 50,000 | 46,533 cells at synthesis (TAPS = 6), 53,861 placed | 015 |
| SRAMs | eight | eight, 5,961 um² | 015 |
| SLVT share | <= 25% of cells | 3.94% | 015, own SLVT check |
| Clock insertion, controller included, every mode | <= 350 ps | <= 261.4 ps | 015, own clock report |
| Clock skew per domain, every mode | <= 80 ps | <= 44.8 ps | 015, own clock report |
| Port registers against mean arrival | <= 30 ps | <= 22.7 ps | 015, own clock report |
| Static IR drop per rail | <= 2% (block's share 0.8%) | 0.72% VDD, 0.59% VSS, fed at the chip's M8 landings | 015 |
| Outline 1.4:1, 54% start, fixed at freeze | 1.4:1, 54%, die <= 25,925 um² | die 190.51 x 136.08 um (25,925 um²), 54.2% at the floorplan | 015, floorplan check |
| Signals on M1 to M7, M8 and M9 free | | signals on M2 to M7, no supply or signal on M8 and M9 | 015 |
| Routing, DRC, LVS | clean | 0 router markers, 0 DRC markers beyond a stock block's, LVS passes | 015 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 90% | 015 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.7% of branches | 015 |
| Controllers: two pulses per trigger, none short | pass | pass on the RTL and on the final netlist's cells, shortest pulse 470 ps (clk_obs) | ORXEQ controller report, from 015 |
| Scan chains | 8, balanced | 982 x 7 and 981, 7,855 flops, flush passes | 015, own scan flush |
| Hand-off views | rebuilt equal to committed | LEF, six models and three SDCs equal | 015, rebuilt check |

## Closed and open

Closed:

- The release run 016 passes every check of the sign-off, faults and record included. Every design check of
  the sign-off also passes on the routed design of run 015: bench, coverage, mutants,
  gate simulation, size, equivalence, RTL match, structure, crossings, placement, macros, grid, routing, power,
  IR drop, DRC, LVS, corners, parasitics, slack in all three modes at SS, TT and FF, clocks, electrical,
  constraints, rebuilt views and goals. Its one failing item, a planted fault whose clean case ran the clock
  report on placement estimates, was mended before the release (8 of 8 faults pass in run 016).
- The project's own checks pass on the same design: clock insertion and skew, SLVT share, latency, floorplan
  check (and its failing cases, a wrong die among them), four-state simulation, controller simulation on the RTL
  and on the final netlist, scan flush through all eight chains, and the hand-off check top.
- RTL freeze at the content of commit 4f61ac5, with the outline fixed in the flow settings.
- The block's drop is measured where the chip's M8 straps land, within its 0.8% share of the 2% (integration
  notes, section Power).
- Hand-off views are committed in handoff/ and equal the rebuilt ones in every sign-off run. The stand-alone
  SDCs time the netlist as the mode's own constraints do.

Open: signoff/pending holds no row, since every sign-off check passes, so nothing below is a sign-off item. These
are the limits and findings outside its checks:

- The clock plan's double-width rule on M5 and M6 cannot be drawn, because the kit's width tables hold no
  double width there (runs 009 and 012). Trunks in the upper levels carry double spacing at minimum width.
- The SRAM views are typical only, so SRAM path slack, macro power and the drop are estimates. The chip grid's
  1.2% is scaled from a reference mesh, not simulated.
- The hand-off SDCs give sign-off's worst slack within 2 ps except shift setup at SS (2.2 ps), because the
  delivered SPEF and sign-off's extraction differ (run 014). Ports bounded without clock latency (resets,
  test_occ_sel, scan ports in capture mode) cannot be expressed in a timing model and are timed from the block's
  own figures.
- Mutant survivors, each with the test that would catch it: 7 (the former's result valid four cycles early, a
  timing change only; needs the bank's processing length stated exactly and measured), 21 (prdata during a
  completed write; needs prdata on writes specified), 29 (the pclk test mux, which differs only in the cycles
  where the design leaves an access unanswered), 106 (a repeated clk_kal register write, which every register
  tolerates), and 90 in the control draw (no effect at any output).
- An APB access that starts within 5 pclk cycles after test_mode falls is never answered. ORXEQ ports and
  registers, section APB, now bars accesses in the first 10 cycles.
- The FIR is placed in the west half with its taps ordered by wiring, not as the planned band in tap order, and
  its output registers stand about 100 um from the east pins (specification, section Floorplan).
- The worst shift-mode hold path, into the direct tap SRAM's write data, reads 3.5 ps in the own worst-path
  script and +11.9 ps in the sign-off. The 8.4 ps between them is not traced (run 015).
- The controllers are simulated without delays. Pulse widths after the tree rest on the sign-off's pulse-width
  checks.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command's lock, design, bench, coverage
and mutant checks, the flow through global placement with the floorplan check and its failing cases, the
equivalence proof of the placed netlist against the RTL, and the early sign-off on the placed DEF. `make signoff`
rebuilds every stage to GDS, ECO and views included, and runs the whole sign-off and the project's own checks
(`SIGNOFF_ARGS=--record` or `--release` is passed to the sign-off run). `make views` writes the hand-off views,
and `make handoff_check` times them in a top made for the check. `make occ-report` writes the controller report.

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Verilator and Python 3. The synthesis, place-and-route, simulation and equivalence tools, their
versions and which step each runs are described in tools/README.rst.

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| sram/ | behavioural models of the three SRAM macros |
| tb/ | the top-level testbench and the controller testbench |
| model/ | the bit-exact reference model and the vector generator |
| tests/ | vectors (cases/), unit benches (unit/), scan flush (scan/), four-state (fourstate/), controller (occ/), hand-off check top (top/) and planted faults (faults/) |
| constraints/ | the func, shift and capture constraints, and the flow's constraints |
| flow/ | flow configuration and the floorplan, grid, scan, clock tree, ECO and view scripts |
| scripts/ | own checks and reports: floorplan, clock report, SLVT share, latency, scan flush, pin table, worst paths, unit picture |
| handoff/ | the committed hand-off views: LEF, six Liberty models and three stand-alone SDCs |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, ports and registers, design review, integration notes, controller report |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | tool-specific scripts and notes |
