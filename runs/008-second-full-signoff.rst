Second full sign-off
====================

The fixes after the first full sign-off were built from the floorplan on
(commit 7f549be, with the capture constraints of commit b28148b) and ``make
signoff`` was run again. The sign-off itself took 21 minutes on 8 cores.

Cause and fix
-------------

- Each SRAM's clock buffer now takes the input of the nearest leaf at the
  deepest level of its tree. Before, state SRAM A hung on a shallow leaf at
  133 ps and state SRAM B on a leaf's output at 234 ps, against flops at 186 to
  197 ps.
- No chain ends on a held crossing word or a bank tag, and the bound on held
  response words in capture mode now ends at the APB registers. Capture setup
  went from -3.27 ns to +44 ps at SS.
- A buffer was added at each scan port in the stitching script, but the
  placer's buffer removal took it out again, so ``port_buffers`` still fails.
  The next run keeps those buffers from removal.

Verdict
-------

``SIGNOFF FAIL orxeq (not signed off): 19 passed; failed: bench, coverage,
mutants, gatesim, crossings, power, ir, electrical, goals, record``

Slack now passes in all 57 items: every mode at SS, TT and FF.

=========================== ============ ============
figure                      first run    second run
=========================== ============ ============
setup_slack_func_SS_ns      +0.0507      +0.0438
setup_slack_capture_SS_ns   -3.2662      +0.0438
setup_slack_shift_SS_ns     +0.5787      +0.5656
hold_slack_ns               +0.0071      +0.0099
hold_slack_func_FF_ns       +0.0173      +0.0161
clock_latency_ns            0.223        0.234
clock_skew_ns               0.030        0.023
port_skew_ns                0.014        0.011
clock_slew_ps               35.1         33.2
drc_violations              0            0
router_violations           0            0
placed_cells                53,445       52,303
cell_area_um2               7,898        7,784
utilisation_pct             56.9         56.4
wire_length_um              347,804      337,536
=========================== ============ ============

Failing lines
-------------

- electrical: ``port_buffers: 8 ports meet logic with no buffer or pad
  between: scan_out[0] ... and 3 more``.
- crossings: ``synchroniser/u_tap_link.request``, the bank switch's
  ``open_b`` reaches the capture SRAMs' ``ce_in``, and
  ``other/u_capture.u_write.select_kal``, ``open_b`` matches no crossing left.
- bench: 10 of 17 runs fail on the RTL (workload, registers, tap_write,
  capture, kalman, reset_alone, reset_min at two seeds, reset_transfer,
  state_store), for example ``STATE_READ 0 of context 5 is 0x3cb52ea7,
  expected 0x3d1f3455``. Coverage, mutants, gatesim, power, ir and the three
  bench goals fail from the same runs.
- record: runs/signoff.csv has no row for orxeq.

Own checks
----------

====================== ======= =============================================
check                  result  figure
====================== ======= =============================================
clock report           PASS    skew at most 23.1 ps, insertion at most
                               256.6 ps, port registers within 14.7 ps
SLVT share             PASS    4.37% of 52,303 cells
latency                PASS    7 cycles, constant
floorplan on final DEF PASS
four-state             PASS    RTL and final netlist, three seeds
OCC simulation         PASS    two pulses per trigger, none short
scan flush             FAIL    the chain tracer does not follow the inverter
                               pair on ``test_mode`` at the output gates
====================== ======= =============================================

The clock report's figures were taken on this design's final DEF and
extracted wires before the sign-off run.
