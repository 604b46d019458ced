# ORXEQ

ORXEQ is the observation equalizer of a radio-unit DFE, one block per group of eight transmit chains. It
equalizes the observed samples with a widely linear FIR at 1.0625 GS/s, captures reference and observed pairs in
ping-pong SRAM banks, and tracks the gain, phase and skew imbalance of each of 64 contexts with an FP32 Kalman
engine that writes new taps back after every update. Software controls it over APB. It is one flat block in
ASAP7 with eight SRAMs, taken to GDS and signed off in the func, shift and capture modes at SS and FF.

![Routed ORXEQ block](doc/layout.png)

**Status: not signed off.** The figures below come from the full sign-off of commit 078bc68 (run 010), whose RTL,
constraints and testbench equal those of this commit, and from the runs named in each row (runs/runs.csv and the
run records in runs/). The RTL is frozen at the content of commit 4f61ac5. The SRAM views
are typical only, so slack on paths through the SRAMs and the macros' share of power and drop are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, every mode | slack >= 0 | +0.055 ns func and capture, +0.570 ns shift | 010 full sign-off |
| Hold at SS and FF, every mode | slack >= 0 | +0.013 ns (shift, FF), +0.017 ns (func, FF) | 010 |
| FIR throughput | >= 1062.5 MS/s | 1062.7 MS/s | 010, bench run test=workload |
| Latency, observed pin to equalized pin | <= 9 cycles, constant | 7 cycles, constant | 010, own latency check |
| One Kalman update | <= 96 clk_kal cycles | 81 cycles | 010, bench run test=workload |
| Cells | about 50,000 | 47,510 logic cells at first synthesis (TAPS = 6), 52,957 placed | 001, 010 |
| SRAMs | eight, >= 5,961 um² | eight, 5,961 um² | 010 |
| SLVT share | <= 25% of cells | 5.26% | 010, own script |
| Clock insertion, controller included, every mode | <= 350 ps | <= 266 ps | 010, own clock report |
| Clock skew per domain, every mode | <= 80 ps | <= 37 ps | 010, own clock report |
| Port registers against mean arrival | <= 30 ps | <= 20.4 ps | 010, own clock report |
| Static IR drop per rail | <= 2% | 0.58% | 010 |
| Outline 1.4:1, 54% start | 1.4:1, 54% | die 190.51 x 136.08 um, core 186.19 x 131.76 um, 54.2% | 010, floorplan check |
| Routing, DRC, LVS | clean | 0 router faults, 0 DRC markers beyond a stock block's, LVS passes | 010 |
| Mutants caught | 85% of 30, 70% of 20 in control | 76.7% and 75% | 010 (open) |
| Sign-off record | figures within 2% | 16 figures recorded in runs/signoff.csv | 011 recorded sign-off |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.7% of branches | 010 |
| Controllers: two pulses per trigger, none short | pass | pass, 110 bursts, shortest pulse 470 ps (clk_obs) | OCC simulation |
| Scan chains | 8, balanced | 982 x 7 and 981, 7,855 flops, flush passes | scan flush on the final netlist |

## Closed and open

Closed:

- Every sign-off check but two passes on the routed design of run 010: bench, coverage, gate simulation, size,
  equivalence, RTL match, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS,
  corners, parasitics, slack in all three modes at SS, TT and FF, clocks, electrical, constraints and goals.
- The project's own checks pass: clock insertion and skew, SLVT share, latency, floorplan check (and its failing
  case), four-state simulation, OCC simulation and the scan flush through all eight chains.
- RTL freeze, with the final outline stated in the specification, section Floorplan.

Open (signoff/pending):

- Mutants: 23 of 30 caught over the whole design (26 needed). The survivors sit in rounding corners of float to
  fixed and the FMA's sticky bit, the Kalman engine's integer-to-float converter, the pclk test mux, which the
  top-level bench never takes out of functional mode, and the arbitration of an APB upload against an engine
  word in the same cycle. They need better tests, not design changes.
- The clock plan's double-width, double-spacing rule on clock wires was tried (run 009) and taken out, because
  the tree was not balanced with the rule in view. The clock wires use the platform's rules.
- The IR drop is measured from the block's own M7 pins. The chip's bump positions are not known here.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command's lock, design, bench and mutant
checks, the flow through global placement with the floorplan check and its failing case, the equivalence proof
of the placed netlist against the RTL, and the early sign-off on the placed DEF. `make signoff` rebuilds every
stage to GDS, ECO included, and runs the whole sign-off and the project's own checks. `make views` writes the
hand-off views.

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Verilator and Python 3. The synthesis, place-and-route, simulation and equivalence tools, their
versions and which step each runs are described in tools/README.rst.

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| sram/ | behavioural models of the three SRAM macros |
| tb/ | the top-level testbench and the controller testbench |
| model/ | the bit-exact reference model and the vector generator |
| tests/ | vectors (cases/), unit benches (unit/), scan flush (scan/) and four-state (fourstate/) benches |
| constraints/ | the func, shift and capture constraints, and the flow's constraints |
| flow/ | flow configuration and the floorplan, grid, scan, clock tree, ECO and view scripts |
| scripts/ | own checks: floorplan, clock report, SLVT share, latency, scan flush |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | specification, ports and registers, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | tool-specific scripts and notes |
