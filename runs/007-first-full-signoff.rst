First full sign-off
===================

``make signoff`` was run on the routed design of the previous record (commit
b3d1ea0, the ECO stage's final DEF and GDS). It runs the sign-off command in
full, in func, shift and capture at SS, TT and FF, on 8 cores, and then the
project's own checks. The sign-off took 23 minutes, and the whole target 25.

Verdict
-------

``SIGNOFF FAIL orxeq (not signed off): 18 passed; failed: bench, coverage,
mutants, gatesim, crossings, power, ir, slack, electrical, goals, record``

Placement, grid, macros, routing, DRC, LVS, parasitics, corners, clocks, sdc,
exceptions, constrained, equiv and rtl passed. The router's checker found no
fault, and the kit's deck no marker beyond those of a stock block.

Failing lines
-------------

======================== ===================================================== ==================
check                    line of the report                                     owner
======================== ===================================================== ==================
electrical               port_buffers: 8 ports meet logic with no buffer or     layout
                         pad between: ``scan_out[0]`` to ``scan_out[7]``
slack                    output_setup/capture/SS: -3.2662 ns,                   layout and
                         ``u_apb_regs.u_obs_link.held_response[9]`` to          constraints
                         ``scan_out[0]`` (TT -3.2065, FF -3.1742)
crossings                synchroniser/u_tap_link.request: ``open_b`` of bank    constraints
                         switch 1 reaches the SRAMs' ``ce_in``, no flip-flop
crossings                other/u_capture.u_write.select_kal: ``open_b`` of      constraints
                         each bank switch matches no crossing left
bench                    run/test=workload: STATE_READ 0 of context 5 is        bench
                         0x3cb52ea7, expected 0x3d1f3455
coverage, mutants        the workload run fails on the RTL                       bench
gatesim                  synth and final: the same workload failure              bench
power, ir                the workload fails on the final netlist, so no         bench
                         activity and no drop
goals                    no figure bench_eq_msps, bench_latency_cycles,         bench
                         bench_kalman_update_cycles
record                   runs/signoff.csv has no row for orxeq                  sign-off record
======================== ===================================================== ==================

Figures
-------

=========================== ============
figure                      value
=========================== ============
setup_slack_func_SS_ns      +0.0507
setup_slack_func_FF_ns      +0.3082
setup_slack_shift_SS_ns     +0.5787
setup_slack_capture_SS_ns   -3.2662
hold_slack_ns               +0.0071 (shift, FF)
hold_slack_func_FF_ns       +0.0173
clock_latency_ns            0.223
clock_skew_ns               0.030
port_skew_ns                0.014
clock_slew_ps               35.1
drc_violations              0
router_violations           0
utilisation_pct             56.9
cell_area_um2               7,898
die_area_um2                25,925
=========================== ============

Own checks
----------

- Clock report: FAIL. clk_kal skew 101.6 ps at SS in func and capture, and
  scan_clk skew 108.6 ps at SS in shift, both over 80 ps (see the routed
  design's record for the cause).
- SLVT share: PASS, 4.23% of 53,445 cells.
- Latency: PASS, 7 cycles, constant, against 9.
- Floorplan check on the final DEF: PASS.
- Scan flush: FAIL. The chain tracer stopped at chains 1 to 4, whose output
  gates take ``test_mode`` through a buffer and an inverter pair that timing
  repair added, and which the tracer does not follow.
- Four-state run: PASS on the RTL and on the final netlist, at three seeds.
- OCC simulation: PASS, 110 bursts, shortest pulses 470 ps (clk_obs) and
  625 ps (clk_kal).

Fixes that followed
-------------------

The scan ports now get a buffer each in the stitching script, which the flow's
port buffering skips on ports held by case analysis. No chain ends on a held
crossing word or a bank tag, because the bound of such a word to its receiving
clock then also covers ``scan_out``. Each SRAM's clock buffer is fed from the
input of the nearest leaf at the deepest level. The bound on held response
words in capture mode still covers any path from them to an output port, and
should name register endpoints only.
