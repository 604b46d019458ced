Release 1.5 sign-off and record
===============================

Runs 038 and 039 sign off release 1.5, the design that run 037 made (netlist abd15c69b648, GDS f8f6a8b52c1c),
in the working tree. Run 038 ran at commit e8f35ef with its figures recorded, on 11 threads::

    signoff run signoff/orxeq_1_5.toml --record --out build/signoff/orxeq_1_5 -j 11

and the target's own checks ran beside it (make signoff-1.5, 3 threads). Run 039 ran the whole sign-off again at
commit 6ca4a76, after one fault's command was corrected, on 10 threads (build/signoff/orxeq_1_5_pass).

Run 038
-------

``SIGNOFF FAIL orxeq_1_5 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record``

Every other group passed, and the record group wrote 17 figures to runs/signoff.csv (commit 6ca4a76). The fault
clock_spef_missing failed without its fault: its command ran the clock report on release 1.0's constraints,
under which the report can no longer compute the unused spare flops in shift ('FAIL shift SS: 122 unused spare
flops get no computed arrival from their gate'). The command now names the release's constraints, as make
signoff's clock report does, in the configurations of releases 1.4 and 1.5, where the same command failed the
same way on release 1.4's design. The other 15 faults passed, among them irq_without_domain_reset (the bench run
domain_reset_irq on the final netlist fails with the irq gate's bit 4 term taken out: 'BENCH FAIL
domain_reset_irq', 61 errors) and gds_cell_moved (the layer list fails on 13 base layers with one NAND2x1 moved
by a site).

Figures of run 038 (goals from its report)::

    bench_eq_msps               1200.5 (at least 1200)
    bench_kalman_update_cycles  81 (at most 96)
    bench_latency_cycles        7 (at most 9)
    cells_added, removed,       0, 0, 0, 0 (at most 0 each)
      resized, moved
    nets_rerouted               47 (at most 80)
    logic_power_mw              20.536 (at most 20.83)
    setup_slack_func_SS_ns      0.058623 (at least 0.04)
    setup_slack_capture_SS_ns   0.058623 (at least 0.04)
    hold_slack_func_SS_ns       0.03707 (at least 0.006)
    hold_slack_func_FF_ns       0.014007 (at least 0.006)
    hold_slack_capture_SS_ns    0.03707 (at least 0.006)
    hold_slack_capture_FF_ns    0.014007 (at least 0.006)
    hold_slack_shift_SS_ns      0.03707 (at least 0.006)
    hold_slack_shift_FF_ns      0.014007 (at least 0.006)
    ir_drop_pct                 0.72143 (at most 0.8)

The bench passes its 12 runs (the sign-off allows at most 12, so the domain reset cases run after reset_alone and
reset_transfer), coverage is 99.55% of lines and 98.77% of branches, and the mutants are caught at 100% and 95%,
the survivor being number 90 of the control draw, as in releases 1.3 and 1.4. The netlist simulation passes 24 of
24 runs. equiv proves the final netlist equal to the patched RTL synthesized again with the 123 unused spare
flops added (8,102 registers). frozen holds ports, pins, pin order, outline and base layers to release 1.4's
final DEF, and rebuilt finds handoff/1.5 equal to the built views and the LEF equal to release 1.4's. Setup in
shift is +462.4 ps at SS. Sign-off's clock skew is 25.2 ps and its port skew 11.3 ps. synth_cells (47,405)
counts the equivalence reference, the patched RTL's 47,228 cells with the unused spare flops and gates.

Own checks
----------

On build/flow-1.5's final design (make signoff-1.5 with the sign-off folder of run 037 at first, then the worst
paths and the power split again on run 038's folder, since the target's first step had emptied run 037's):

- clock report on constraints/1.5: PASS, insertion at most 265.1 ps (shift, SS), skew at most 23.0 ps, port
  registers within 13.8 ps of the mean. The four flops of spare_51 and spare_62 are counted in pclk (scan_clk in
  shift and capture) with computed arrivals, +1.9 ps and +3.6 ps from the pclk mean at SS in func. The 122 unused
  spare flops in shift arrive 237.6 to 262.4 ps, -12.2 to +10.4 ps from the mean (computed);
- SLVT share 6.16%: PASS; latency 7 cycles, constant: PASS; floorplan check: passed;
- scan flush: 8 chains, 1,024 checks, PASS; four-state, RTL and final netlist, seeds 1 to 3: PASS;
- spare check: PASS, 26 spares used in five clusters, rule 7 consistent;
- 438 buffers on scan links (at most 1,124): PASS;
- controllers at 0.833 ns: 22 of 22 on the RTL, the cut and the whole netlist;
- bench runs domain_reset_irq and domain_reset_edges on the final netlist (make netlist_bench): BENCH PASS;
- GDS layers against release 1.4: PASS, M2 to M7 and V1 to V6;
- worst paths (runs/038-release-1.5-worst-paths.txt): setup +58.7 ps at SS in func, hold +14.0 ps at FF, the same
  FIR paths as release 1.4;
- power by unit against release 1.4: every unit equal within 0.001 mW, the spare cells 0.028 mW against 0.027.
  The 26 used spares are still counted as spare cells.

Run 039
-------

``SIGNOFF PASS orxeq_1_5: 32 passed; not applicable: antenna, levels``

Every group passed with run 038's figures: faults 16 of 16 (clock_spef_missing now fails only on its missing
extraction, 'extraction missing'), record 19 of 19 against run 038's rows, goals 20 of 20, frozen 5 of 5,
rebuilt 12 of 12, equiv 6 of 6, gatesim 24 of 24, bench 18 of 18, drc 3 of 3 and lvs 7 of 7. Release 1.4's
faults pass with the same correction (signoff run signoff/orxeq_1_4.toml --only faults), and its views, rebuilt
because the spare scripts are in their key, still equal handoff/1.4 (--only rebuilt, 12 of 12).

CI
--

.ci/run on a clean clone of commit 52f51bd (the CI target moved to release 1.5), with an empty HOME and env -i,
ran at a lower priority beside run 038 and ended with status 0 after 890 s. The later commits change the
sign-off configurations' fault commands, the records and the documents, which CI does not run. On a clean clone
of commit f8042f4, with the machine otherwise idle, it ended with status 0 after 842 s.

Not checked
-----------

The decks ran on 56 of the die's 280 windows, as in every sign-off without the release bars. No fresh clone with
an empty build folder has been built for release 1.5 yet (the release run of make signoff takes over two hours).
