# ORXEQ

ORXEQ is the observation equalizer of a radio-unit DFE, one block per group of eight transmit chains. It
equalizes the observed samples with a widely linear FIR at 1.0625 GS/s, captures reference and observed pairs in
ping-pong SRAM banks, and tracks the gain, phase and skew imbalance of each of 64 contexts with an FP32 Kalman
engine that writes new taps back after every update. Software controls it over APB. It is one flat block in
ASAP7 with eight SRAMs, taken to GDS and signed off in the func, shift and capture modes at SS and FF.

![Placed ORXEQ cells coloured by unit, with the macros and pins](doc/layout.png)

The picture shows the placed cells of release 1.0's final design by unit (make unit_image), which release 1.1 keeps: the FIR in the west half beside
its inputs and the tap SRAMs, the capture SRAMs in the north-west, the Kalman engine in the east with its state
SRAMs in the north-east, and the APB block at its south-east pins.

**Status: both releases signed off.** Release 1.0 is commit 9608bec, signed off with the release bars from a
fresh clone with an empty build folder (run 016, SIGNOFF PASS). Release 1.1 is commit 7bf4f7e, a functional ECO on
release 1.0's routed database, so that the APB slave answers every access, also one set up while the register
clock returns after test mode. From a fresh clone of 7bf4f7e with an empty build folder, `make -j 2 signoff
SIGNOFF_THREADS=7 SIGNOFF_ARGS=--release` gave SIGNOFF PASS with the release bars for both releases' configurations
(run 019). Releases are named by commit; the repository holds no tags. The RTL of release 1.0 is frozen at the
content of commit 4f61ac5, and release 1.1 adds the patches in eco/ to a copy of it. The SRAM views are typical
only, so slack on paths through the SRAMs and the macros' share of power and drop are estimates.

Release 1.0 figures come from the full sign-off of commit fbaf176 (run 015), whose design runs 016, 018 and 019
rebuilt with the same netlist checksum. Release 1.1 figures come from run 018 (commit f7c9078), whose design
run 019 rebuilt with the same netlist checksum and figures.

| Target | Limit | Release 1.0 (run 015) | Release 1.1 (run 018) |
|---|---|---|---|
| Setup at SS, 5% OCV, every mode | slack >= 0 | +19.9 ps func and capture, +581.9 ps shift | +19.9 ps func and capture, +581.9 ps shift |
| Hold at SS and FF, every mode | slack >= 0 | +10.0 ps (shift, FF), +14.8 ps (func and capture, FF) | +10.2 ps (shift, FF), +14.8 ps (func and capture, FF) |
| FIR throughput | >= 1062.5 MS/s | 1062.7 MS/s (bench run test=workload) | 1062.7 MS/s |
| Latency, observed pin to equalized pin | <= 9 cycles, constant | 7 cycles, constant (bench, own latency check) | 7 cycles, constant |
| One Kalman update | <= 96 clk_kal cycles | 81 cycles | 81 cycles |
| Cells | about 50,000 | 46,533 at synthesis (TAPS = 6), 53,861 placed | 46,692 at synthesis of the patched RTL (reference of the equivalence proof), 53,858 placed |
| SRAMs | eight | eight, 5,961 um² | unchanged |
| SLVT share | <= 25% of cells | 3.94% (own SLVT check) | 3.94% |
| Clock insertion, controller included, every mode | <= 350 ps | <= 261.4 ps (own clock report) | <= 261.4 ps |
| Clock skew per domain, every mode | <= 80 ps | <= 44.8 ps | <= 44.8 ps |
| Port registers against mean arrival | <= 30 ps | <= 22.7 ps | <= 22.7 ps |
| Static IR drop per rail | <= 2% (block's share 0.8%) | 0.72% VDD, 0.59% VSS at the chip's M8 landings | 0.72% VDD, 0.59% VSS |
| Outline 1.4:1, 54% start, fixed at freeze | 1.4:1, 54%, die <= 25,925 um² | die 190.51 x 136.08 um (25,925 um²), 54.2% at the floorplan | unchanged (frozen outline) |
| Signals on M1 to M7, M8 and M9 free | | signals on M2 to M7 | unchanged |
| Routing, DRC, LVS | clean | 0 router markers, 0 DRC markers beyond a stock block's, LVS passes | 0 router markers, 0 DRC markers beyond a stock block's, LVS passes |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% and 90% | 96.7% and 90% |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.7% of branches | 99.5% of lines, 98.7% of branches |
| Controllers: two pulses per trigger, none short | pass | pass on the RTL and the final netlist's cells, shortest pulse 470 ps (clk_obs) | pass on the ECO's netlist, cut and whole |
| Scan chains | 8, equal within one (1.1: none over 982) | 982 x 7 and 981, 7,855 flops, flush passes | 982 x 7 and 980, 7,854 flops, flush passes |
| ECO bounds | plan: 0 added, 3 removed, 0 resized, 0 moved, 9 nets; slack within 2 ps of 1.0 | | 0 added, 3 removed, 0 resized, 0 moved, 9 nets; ports, pins, pin order, outline, clock tree and placement frozen; slack as 1.0's or better |
| Hand-off views | rebuilt equal to committed | LEF, six models, three SDCs in handoff/ | LEF, six models, three SDCs in handoff/1.1 |

## What changed from 1.0 to 1.1

- The APB slave takes an access at the first edge that sees psel with pready low and none outstanding, so an
  access set up while the register clock returns after test mode is taken in its access phase. penable is no
  longer decoded. In release 1.0 an access set up in the first 5 pclk cycles after test_mode fell was never
  answered, and a bus master on the chip's APB would have stalled (ORXEQ ports and registers, section APB; review
  finding 22).
- The ECO removed three cells (the access register of the first cycle after reset, the gate that took it with
  penable, and penable's input buffer), tied the AND input of the old term to a neighbouring input and closed
  scan chain 7 past the removed register, which now holds 980 flops. No cell was added or moved (specification,
  section Release 1.1 ECO).
- The release 1.1 bench checks a read and a write set up in each pclk cycle 0 to 12 after test_mode falls, an
  access with rst_apb_n held into test mode, accesses to both fast domains outstanding at the fall, and prdata 0
  on every completed write. The same run fails on release 1.0's slave, kept as a planted fault of the release 1.1
  sign-off.
- Release 1.1 views are in handoff/1.1. The LEF is equal to 1.0's, and the models have no arcs on apb_penable.

## What changed from the plan

- The clock trunks carry double spacing at minimum width. The clock plan also asked for double width on M5 and
  M6, which the kit's width tables cannot draw (runs 009 and 012; specification, section Clock trees).
- The FIR is placed in the west half with its taps ordered by wiring, not as the planned band in tap order, and
  its output registers stand about 100 um from the east pins (specification, section Floorplan).

## Closed and open

Closed:

- Release 1.0: run 016 passes every check of the sign-off with the release bars, and run 019 passes it again on
  release 1.0's database rebuilt from an empty build folder, with the netlist checksum of run 016.
- Release 1.1: run 019 passes every check of the sign-off with the release bars, faults (10 of 10, the hang of
  release 1.0's slave among them), record, frozen and the 17 goals included. Run 018 had failed only on four
  faults' clean cases, which still held the chains equal within one.
- The project's own checks pass on both releases' final designs: clock insertion and skew, SLVT share, latency,
  floorplan check (and its failing cases), four-state simulation, scan flush through all eight chains, and
  controller simulation on the RTL (1.0) and on the ECO's netlist (1.1).
- The hold path into the direct tap SRAM's write data, which the own worst-path script read 8.4 ps lower than the
  sign-off, was traced to the script's timer taking two inputs of one gate on the same net as switching together.
  The script now times them one at a time as the sign-off does and reads +11.9 ps (run 017).
- The hand-off SDCs, written from the sign-off's own extraction, equal the sign-off's worst slack within
  0.001 ps in every mode. The committed ones, written from the flow's extraction, are within 1.6 ps (run 017).
- The clock report fails when the final design's extraction is missing, and its planted fault skews the final
  design's clock buffers and extracts them again.

Open: signoff/pending holds no row. These are the limits and findings outside the sign-off's checks:

- The SRAM views are typical only, so SRAM path slack, macro power and the drop are estimates. The chip grid's
  1.2% is scaled from a reference mesh, not simulated.
- Ports bounded without clock latency (resets, test_occ_sel, scan ports in capture mode) cannot be expressed in a
  timing model and are timed from the block's own figures.
- About 9,200 gates have two inputs on one net. Neither the sign-off nor the chip's timer takes such inputs as
  switching together; if they did, the hold slack into the direct tap SRAM in shift mode would be 3.5 ps (run 017).
- The release 1.1 bench checks the access with rst_apb_n held into test mode only when set up in cycle 0, though
  the interface document states cycles 0 to 6, and it never sees a test_mode fall taken at the seventh edge,
  since the simulation has no delays.
- Mutant survivors of release 1.1 (run 018), with the test that would catch each: 7 (the former's result valid
  four cycles early, a timing-only change; needs the bank's processing length stated exactly), and in the control
  draw 90 (no effect at any output) and 106 (a repeated clk_kal register write, which every register tolerates).
  Release 1.0's survivors 21 (prdata during a completed write) and 29 (the pclk test mux) are caught by the
  release 1.1 bench, which checks prdata on every write and every access after test mode.
- The controllers are simulated without delays. Pulse widths after the tree rest on the sign-off's pulse-width
  checks.
- The GDS checksum changes with every build, because its records carry the date of writing.
- CI runs release 1.0's bench, coverage and mutant checks. Release 1.1's bench runs in make signoff.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off command's lock, design, bench, coverage
and mutant checks, the flow through global placement with the floorplan check and its failing cases, the
equivalence proof of the placed netlist against the RTL, and the early sign-off on the placed DEF.

`make -j 2 signoff SIGNOFF_THREADS=7` rebuilds release 1.0 to GDS, ECO and views included, makes the release 1.1
ECO on its routed database (`make apb_eco`, views by `make apb_eco_views`), and signs off both side by side
(signoff/orxeq.toml and signoff/orxeq_eco.toml), each followed by the project's own checks. `SIGNOFF_ARGS` is
passed to both sign-off runs (`--release` for the release bars; `--record` renews runs/signoff.csv, and must run
apart from a release run). `make eco_src` writes the patched copy of the RTL and bench to build/eco/src. `make
views` writes release 1.0's hand-off views, and `make handoff_check` times them in a top made for the check. `make
occ-report` writes the controller report.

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
| flow/ | flow configuration and the floorplan, grid, scan, clock tree, timing ECO, release 1.1 ECO and view scripts |
| scripts/ | own checks and reports: floorplan, clock report, SLVT share, latency, scan flush, pin table, worst paths, unit picture |
| handoff/ | the committed hand-off views of release 1.0, and of release 1.1 in handoff/1.1: LEF, six Liberty models and three stand-alone SDCs |
| eco/ | the release 1.1 patches to the RTL and the bench |
| signoff/ | sign-off configurations of release 1.0 (orxeq.toml) and release 1.1 (orxeq_eco.toml), and the specification's limits |
| doc/ | specification, ports and registers, design review, integration notes, controller report |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | tool-specific scripts and notes |
