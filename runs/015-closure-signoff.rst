Closure sign-off from an empty build
====================================

The design of commit fbaf176 was built from an empty build folder to GDS, ECO and views included, and signed
off in full with ``make signoff SIGNOFF_ARGS=--record`` (60 minutes on 8 threads, flow 6 of them). Since run 010
the outline is a fixed setting, the grid has M5 pairs every 2.7 um and M7 pairs every 5.4 um (run 013), the
drop is taken at the chip's M8 landings alone, the hand-off views are committed and compared, the benches have
the test_mode run and the corner cases of the Kalman engine, and eight planted faults check the project's own
checks.

Verdict
-------

``SIGNOFF FAIL orxeq (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels,
record``

The record check wrote the 16 figures into runs/signoff.csv. The one failing item was the project's, not the
design's::

    error clock_skewed: the command fails without the fault: FAIL clock report

The fault ran the clock report on placement estimates, because its skewed DEF has no extraction, and on the
clean copy too. On estimates the final design reads 82.0 ps of shift skew at SS, over the 80 ps limit, where its
extracted wires give 44.8 ps. The fault now reports the final design on its SPEF, as make signoff does, and
removes the SPEF with the planted DEF. ``signoff run signoff/orxeq.toml --only faults`` then passed 8 of 8 items
in 497 s (commit 45d99d0). Every own check of make signoff passed: clock report, SLVT share, latency, floorplan,
scan flush, four-state simulation and the OCC simulation.

Figures
-------

=========================== ============ ============ ============
figure                      run 010      run 015      limit
=========================== ============ ============ ============
setup_slack_func_SS_ns      +0.0553      +0.0199      0
setup_slack_capture_SS_ns   +0.0553      +0.0199      0
setup_slack_shift_SS_ns     +0.5704      +0.5819      0
setup_slack_func_FF_ns      +0.3044      +0.2934      0
hold_slack_func_FF_ns       +0.0167      +0.0148      0
hold_slack_shift_FF_ns      +0.0128      +0.0100      0
clock_latency_ns            0.235        0.229
clock_skew_ns               0.032        0.027
port_skew_ns                0.017        0.022        0.030
power_mw                    55.8         55.7
ir_drop_pct                 0.58         0.72         2, goal 0.8
mutants, all / control      76.7 / 75    90 / 90      85 / 70
coverage, lines / branches  99.5 / 98.7  99.5 / 98.7  90
bench_eq_msps               1062.7       1062.7       1062.5 least
bench_latency_cycles        7            7            9
bench_kalman_update_cycles  81           81           96
drc_violations              0            0            0
router_violations           0            0            0
placed_cells                52,957       53,861
utilisation_pct             56.3         56.6
wire_length_um              346,266      351,448
die_area_um2                25,925       25,925       25,925
=========================== ============ ============ ============

The drop of run 010 was taken over the whole length of the M7 pins, that of run 015 at the 204 VDD and 210 VSS
landings of the chip's straps. The denser M5 straps take signal tracks, which cost 35 ps of setup on the FIR
adders. The SRAMs have typical views only, so paths through them, their power and the drop are estimates.

Worst paths
-----------

From ``make worst_paths WORST_SIGNOFF=build/signoff/full``, which times each mode one corner a session on the
sign-off run's own extraction. Capture mode has the same six paths and figures as func mode.

func, setup at SS::

    1  slack 19.4 ps  u_wl_fir.g_tap[2].u_tap.m1_i_from_i_carry[6] -> u_wl_fir.g_tap[2].u_tap.m2_i[24]
       clocks  clk_obs at 227.6 ps -> clk_obs at 194.5 ps
       cell    125.3 ps  _065343_ (FAx1_ASAP7_75t_R CI -> SN)
    2  slack 27.7 ps  (same start) -> u_wl_fir.g_tap[2].u_tap.m2_i[25], same largest cell
    3  slack 30.0 ps  u_wl_fir.g_tap[1].u_tap.m1_q_from_q_sum[6] -> u_wl_fir.g_tap[1].u_tap.m2_q[25]
       cell    131.4 ps  _054246_ (FAx1_ASAP7_75t_R CI -> SN)

func, hold at FF::

    1  slack 14.7 ps  u_wl_fir.g_tap[4].u_tap.shadow[47]/QN -> u_wl_fir.g_tap[3].u_tap.shadow[19]/SI
       cell    38.8 ps  SDFHx1_ASAP7_75t_L CLK -> QN, wire 1.8 ps
    2  slack 16.9 ps  obs_gain[1] -> u_ingress.announce_gain[1], input buffer 27.0 ps, wire 16.9 ps
    3  slack 17.4 ps  obs_valid -> u_ingress.x_valid, input buffer 22.8 ps

shift, setup at SS::

    1  slack 581.9 ps  u_clock_ctrl.u_occ_obs.fast_open -> u_occ_obs.u_fast_gate.u_icg/ENA (clk_obs)
    2  slack 605.4 ps  test_occ_sel -> u_clock_ctrl.u_occ_kal.u_select_sync.sync_stage1
    3  slack 617.6 ps  u_clock_ctrl.u_occ_obs.u_test_sync.sync_stage2 -> u_occ_obs.scan_allowed

shift, hold at FF::

    1  slack 3.5 ps   u_tap_link.held_data[33] -> u_tap_manager.u_direct_sram.u_macro/wd_in[33]
       clocks  scan_clk at 112.6 ps -> scan_clk at 167.3 ps
    2  slack 9.6 ps   scan_in[0] -> u_wl_fir.g_tap[0].u_tap.active[22]/SI, hold buffer 21.0 ps
    3  slack 10.5 ps  scan_in[3] -> u_wl_fir.g_tap[3].u_tap.operand_i[7]/SI

Causes, and what would be tried next:

- The setup paths are the second stage of the FIR's tap multipliers, a carry-save sum through a chain of full
  adders (FAx1, 125 to 131 ps each on the CI to SN arc) whose launch clock arrives 33 ps after the capture
  clock. Next would be useful skew on those launch registers or FAx1 in LVT; the SLVT share is 3.94% of 25%.
- The func hold paths are a scan link between neighbouring shadow registers, whose scan input is timed in
  every mode, and two west inputs at the low end of their budget (0 ps) behind one input buffer. They keep
  14.7 ps and more, and nothing is planned.
- The shift setup paths are controller enables with over half a fast period to spare.
- The shift hold path into the direct tap SRAM's write data reads 3.5 ps in this script and +11.9 ps in the
  sign-off's hold report (build/signoff/full/timing/shift/FF/hold.rpt, same start and end). Both take the
  SRAM's 50 ps hold from its typical view. We have not traced the 8.4 ps between them, so the script's figure
  stands as the worse one. The SRAM is disabled in test mode (ce low), so the pin's hold has no function in
  shift mode. Next would be a hold buffer on u_tap_link.held_data[*] in the ECO with the SRAM pins' margin set
  to 20 ps.

Sign-off's own worst figures are +19.9 ps setup (func and capture, SS) and +10.0 ps hold (shift, FF).

Not run
-------

The sign-off command was not run with --release here. Antenna rules do not exist in the kit, no block is frozen
and the design has no hardened partition, so those checks were not applicable.
