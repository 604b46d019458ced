Full sign-off of the routed design
==================================

The layout went back to the platform's clock layers and kept the scan fixes of
the previous run: buffered scan ports and a ``test_mode`` buffer of their own
for the scan output gates. It was built from the netlist to GDS, ECO included,
at commit 078bc68 and signed off in full with ``make signoff`` (sign-off
24 minutes on 8 cores).

Verdict
-------

``SIGNOFF FAIL orxeq (not signed off): 27 passed; failed: mutants, record``

Every layout, timing and function check passed: placement, grid, macros,
routing, DRC, LVS, parasitics, corners, slack (57 items), clocks, sdc,
exceptions, constrained, electrical, crossings, equiv, rtl, bench, coverage,
gatesim, power, ir and the four goals.

Failing lines
-------------

- mutants: ``fail all: 76.667 % (at least 85), 23 of 30 caught (2 others
  proved equivalent, 1 set aside)``.
- record: ``runs/signoff.csv has no row for orxeq: run once with --record,
  and commit it``.

Figures
-------

=========================== ========== ============
figure                      value      limit
=========================== ========== ============
setup_slack_func_SS_ns      +0.0553    0
setup_slack_func_FF_ns      +0.3044    0
setup_slack_capture_SS_ns   +0.0553    0
setup_slack_shift_SS_ns     +0.5704    0
hold_slack_ns               +0.0128    0 (shift, FF)
hold_slack_func_FF_ns       +0.0167    0
clock_latency_ns            0.235
clock_skew_ns               0.032
port_skew_ns                0.017      0.030
clock_slew_ps               29.5       60
power_mw                    55.8
ir_drop_pct                 0.58       2
bench_eq_msps               1062.7     1062.5 least
bench_latency_cycles        7          9
bench_kalman_update_cycles  81         96
drc_violations              0          0
router_violations           0          0
placed_cells                52,957
cell_area_um2               7,757
utilisation_pct             56.3
wire_length_um              346,266
die_area_um2                25,925     190.51 x 136.08 um
=========================== ========== ============

The drop is taken with ideal supplies over the block's 51 VDD and 54 VSS pin
shapes on M7. The SRAMs have typical views only, so paths through them, their
power and the drop are estimates.

Own checks
----------

======== ====== ========= ======= ============ ======== ===========
mode     corner clock     sinks   insertion    skew     port spread
======== ====== ========= ======= ============ ======== ===========
func     SS     clk_obs   3,352   213-233 ps   20.3 ps  7.1 ps
func     SS     clk_kal   4,361   189-212 ps   23.3 ps  -
func     SS     pclk      148     89-93 ps     3.6 ps   2.2 ps
func     FF     clk_obs   3,352   135-150 ps   15.4 ps  6.0 ps
func     FF     clk_kal   4,361   117-133 ps   15.3 ps  -
shift    SS     scan_clk  7,857   229-266 ps   36.8 ps  20.4 ps
shift    FF     scan_clk  7,857   137-161 ps   23.8 ps  13.4 ps
capture  SS     scan_clk  148     249-252 ps   3.6 ps   2.0 ps
======== ====== ========= ======= ============ ======== ===========

Capture mode gives the func figures for both fast clocks. The controllers'
own flops are left out of the figures, and the capture SRAMs are listed
against both trees.

- Clock report: PASS, insertion at most 266 ps, skew at most 37 ps, port
  registers within 20.4 ps of the mean.
- SLVT share: PASS, 5.26% of 52,957 cells.
- Latency: PASS, 7 cycles, constant.
- Floorplan check on the final DEF: PASS.
- Four-state run: PASS on the RTL and on the final netlist, three seeds.
- OCC simulation: PASS, two full pulses per trigger, shortest pulses 470 ps
  (clk_obs) and 625 ps (clk_kal).
- Scan flush: FAIL, 0 of 7,855 scan flops traced. The chain tracer takes the
  output gate only as the cell that drives ``scan_out``, and each scan port
  now has its buffer there. With the tracer stepping over buffers first, all
  eight chains traced (982 x 7 and 981 flops).

Not checked
-----------

The mutant score and the sign-off record are open. The drop is taken over the
block's pins, not over the chip's bumps.
