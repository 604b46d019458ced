Release 1.6 sign-off and record
===============================

Run 041 signs off release 1.6, run 040's design, with every group and its figures recorded. It ran in the
working tree at commit 22d0a68 (the sign-off configuration with the return synchronizers listed, the flow and
constraints of release 1.6; later commits change no input of the flow or the bench) on 8 threads::

    signoff run signoff/orxeq_1_6.toml --out build/signoff/orxeq_1_6 -j 8 --record

Verdict
-------

``SIGNOFF PASS orxeq_1_6: 31 passed; not applicable: antenna, levels, record``

Every group passed, among them crossings 13 of 13 (the four return synchronizers listed), frozen 4 of 4 (ports,
pins, pin order and outline against release 1.4's final design), rebuilt 12 of 12 (LEF equal to release 1.5's,
six models, three SDCs and the list of spares equal to handoff/1.6), equiv 6 of 6, gatesim 24 of 24, bench 18
of 18, routing 6 of 6, drc 3 of 3 and lvs 7 of 7. The record group wrote 17 figures to runs/signoff.csv. The
bench's runs take 56 s in all, and the sign-off notes that over 40 s gate simulation and mutants slow down: the
whole run took 6,217 s to its mutants and 3,128 s for the faults, beside a CI run.

Figures
-------

Goals, from the run's report::

    bench_eq_msps               1200.5 (at least 1200)
    bench_kalman_update_cycles  81 (at most 96)
    bench_latency_cycles        7 (at most 9)
    macro_area_um2              5961.3 (at least 5961)
    die_area_um2                25925 (at most 25925)
    ir_drop_pct                 0.72129 (at most 0.8)
    logic_power_mw              20.532 (at most 20.83)
    setup_slack_func_SS_ns      0.05263 (at least 0.04)
    setup_slack_capture_SS_ns   0.05263 (at least 0.04)
    hold_slack_func_SS_ns       0.037387 (at least 0.006)
    hold_slack_func_FF_ns       0.012612 (at least 0.006)
    hold_slack_capture_SS_ns    0.037387 (at least 0.006)
    hold_slack_capture_FF_ns    0.012612 (at least 0.006)
    hold_slack_shift_SS_ns      0.037387 (at least 0.006)
    hold_slack_shift_FF_ns      0.011164 (at least 0.006)

Setup in shift mode is +461.4 ps at SS. Power at the bench workload is 55.773 mW in all (typical corner; the
SRAM views are typical only, so their share is an estimate), of which 20.532 mW outside the SRAMs and 3.915 mW
in the clock network. Sign-off's port skew is at most 11.6 ps. The static drop is 0.721% (5.05 mV). The bench
gives 1,200.5 MS/s, 81 clk_kal cycles for one update and a latency of 7 cycles. Coverage is 99.55% of lines and
98.79% of branches, and the mutants 100% of all and 95% of control (survivor 90, as in every release since
1.2.1).

======================= ================= ==========================================
figure                  release 1.5 (039) release 1.6 (041)
======================= ================= ==========================================
setup, func and capture +58.6 ps          +52.6 ps
hold, FF                +14.0 ps          +11.2 ps (shift), +12.6 ps (func, capture)
logic power             20.536 mW         20.532 mW
power in all            55.78 mW          55.773 mW
======================= ================= ==========================================

The worst setup path at SS in func runs from u_wl_fir.g_tap[4].u_tap.double_i[2] to m1_i_from_i_sum[11]
(+52.5 ps on the timer of make worst_paths), and the worst hold path at FF is obs_q[0] into u_ingress.x_q[0]
(+11.1 ps in shift, +13.3 ps in func). 041-release-1.6-worst-paths.txt holds every mode, corner and port group.

Faults
------

faults 18 of 18: release 1.4's fourteen, each failing on its line as in run 035, and the four new ones::

    gain_change_at_release_1_5  caught by bench:run/test=fir: BENCH FAIL gain_at_release, after: gain change 0
                                cycles from edge R of rst_obs_n: TAP_STATUS 0x00000004, expected active context 0
    init_cut_by_reset_1_5       caught by bench:run/test=test_mode: BENCH FAIL init_during_reset, after:
                                rst_kal_n 28 clk_kal cycles into INIT_COMMAND 0x100 ... context 20 holds ...
    continuous_armed_1_5        caught by bench:run/test=tap_write: BENCH FAIL continuous_withdrawn, after:
                                cap_continuous cleared 0 ns after it was set, valids low: cap_busy after the clear
    event_toggles_cancel_1_5    caught by bench:run/test=registers: BENCH FAIL close_events, after: discards 2
                                samples apart ... irq is 0 53.3 ns after the later event's sample

The four faults of the mends put release 1.5's module back into the copy's RTL and require the bench run that
carries the mend's case to fail. The same cases run by name on release 1.5's whole RTL with release 1.6's bench
(the file list of build/eco/src-1.5 with build/eco/src-1.6/tb/orxeq_tb.sv, at +period_ns=0.833) fail with
these first lines::

    gain_at_release:      gain change 0 cycles from edge R of rst_obs_n: TAP_STATUS 0x00000004, expected active
                          context 6 and change_pending 0 (676 errors)
    init_during_reset:    rst_kal_n 28 clk_kal cycles into INIT_COMMAND 0x100, P_INIT 0x3f000000 over 0x3c23d70a:
                          context 20 holds ... P00 0x3f000000 P01 0x00000000 ... P11 0x3f000000 ... (8 errors)
    continuous_withdrawn: cap_continuous cleared 0 ns after it was set, valids low: cap_busy after the clear:
                          register 0x10c reads 0x00000001, expected 0x00000000 (20 errors)
    close_events:         discards 2 samples apart, the first driven 2 clk_obs cycles after a pclk edge: irq is 0
                          53.3 ns after the later event's sample (74 errors)

Own checks
----------

Run on this design one by one, each as make signoff-1.6 runs it:

- Clock report, SLVT share, latency, scan flush, spare check and scan links: as in run 040 (insertion at most
  274.1 ps, skew at most 31.5 ps, port registers within 16.4 ps, SLVT 6.37%, 7 cycles, 8,062 flops, PASS, 590
  buffers).
- Floorplan check on the final DEF: passed. Four-state simulation of the RTL and the final netlist: PASS at
  seeds 1 to 3.
- Controller bench at 0.833 ns on the RTL (BENCH PASS) and on the cut and the whole final netlist (22 of 22).
- The four new bench cases on the final netlist (make netlist_bench): BENCH PASS each.
- Worst paths (make RELEASE=1.6 worst_paths WORST_SIGNOFF=build/signoff/orxeq_1_6): written to
  041-release-1.6-worst-paths.txt.
- Power by unit against release 1.4 (release 1.4's power taken again by signoff run signoff/orxeq_1_4.toml
  --only power, then scripts/power_breakdown.py and power_compare.py as make signoff-1.6 calls them):

  ============================ ======== ========
  unit, mW                     1.4      1.6
  ============================ ======== ========
  FIR taps                     12.906   12.934
  Kalman engine                2.304    2.498
  APB                          0.443    0.458
  clock tree                   4.138    3.862
  spare cells                  0.027    0.028
  outside the SRAMs            20.534   20.533
  ============================ ======== ========

  The clock tree draws 0.276 mW less than release 1.4's with 891 cells against 938, and the Kalman engine 0.194
  mW more with 21,205 cells against 20,567. The comparison is in build/power-1.6/compare.txt.

Not run: make signoff-1.6 as one target (its steps ran one by one, as listed), and the release run from a fresh
clone.
