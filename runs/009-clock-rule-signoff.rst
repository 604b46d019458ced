Sign-off with the double clock rule
===================================

The clock plan asks for clock wires at double width and spacing. This run gave
every clock net a rule of twice the width and spacing from M4 up, kept the
trunks on M5 and above, and also carried two scan fixes: the scan port buffers
are kept from the placer's buffer removal, and the scan output gates take
``test_mode`` from a buffer of their own on a net that timing repair leaves
alone. It was built from a clean stage at commit e765acc and signed off in
full with ``make signoff`` (33 minutes in all).

Global route had no overflow and met setup by 15 ps on its estimates.
Detailed routing, the ECO's reroute and the sign-off's own checker found no
fault.

Verdict
-------

``SIGNOFF FAIL orxeq (not signed off): 24 passed; failed: bench, coverage,
mutants, gatesim, record``

Every layout and timing check passed: placement, grid, macros, routing, DRC,
LVS, parasitics, corners, slack (57 items), clocks, sdc, exceptions,
constrained, electrical (the scan ports now have their buffers), crossings,
equiv, rtl, power, ir and the three bench goals.

=========================== ============ ============
figure                      second run   this run
=========================== ============ ============
setup_slack_func_SS_ns      +0.0438      +0.0677
setup_slack_func_FF_ns      +0.3091      +0.3026
setup_slack_shift_SS_ns     +0.5656      +0.5708
hold_slack_ns               +0.0099      +0.0149
clock_latency_ns            0.234        0.220
clock_skew_ns               0.023        0.040
port_skew_ns                0.011        0.009
clock_slew_ps               33.2         29.8
power_mw                    -            56.70
ir_drop_pct                 -            0.64
bench_eq_msps               -            1062.7
bench_latency_cycles        -            7
bench_kalman_update_cycles  -            81
drc_violations              0            0
utilisation_pct             56.4         56.8
=========================== ============ ============

Failing lines
-------------

- bench: ``run/test=capture``, ``CAPTURE_STATUS cap_owner after the bank:
  register 0x10c reads 0x00000004, expected 0x00000000``. Coverage and
  gatesim (final netlist) fail on the same run.
- mutants: with no mutant on, the workload run fails on the RTL as Yosys
  reads it (``UPDATE_COUNT moved by 0, expected 254``).
- record: runs/signoff.csv has no row for orxeq.

Own checks
----------

- Clock report: FAIL. Skew stayed within 80 ps (clk_kal 56.1 ps, scan_clk
  54.5 ps at SS), but in shift mode at SS 32 scan flops of the tap words
  (``u_tap_link.held_data``, ``u_kalman.u_taps.tap_conj`` and ``tap_direct``)
  are 31.2 to 32.0 ps from the mean, over the 30 ps for port registers. With
  the double rule the tree's estimate no longer matches its wires: those flops
  and the two state SRAMs (251 and 253 ps) come 40 to 50 ps after the bulk of
  clk_kal (197 to 220 ps).
- SLVT share: PASS, 6.40% of 53,782 cells.
- Latency, floorplan check, four-state run and OCC simulation: PASS.
- Scan flush: FAIL. The chain tracer takes the output gate only as the cell
  that drives ``scan_out``, and the port buffer now stands between them.

Decision
--------

The rule gained 24 ps of setup but cost the port-register spread in shift
mode. It is taken out again, and the layout goes back to the platform's clock
layers, which met every own clock figure in the second run. A rule that the
tree builder sees while it balances remains open.
