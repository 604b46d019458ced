Release 1.3 sign-off after the ECO fix
======================================

Run 029 left shift hold at FF 0.66 ps short on three SRAM data pins. Reading the ECO script again showed the
cause: the step that lifts the case analysis of test_mode, scan_en and test_occ_sel to count slew set every
listed port back to 0, whatever the mode's constraints held. In the shift pass that timed scan_en and test_mode
low, so the hold repair looked at a functional mode and found nothing (RSZ-0033); in the flow pass it pinned
scan_en, which the flow's constraints leave free. The script now reads each port's case from the mode's
constraints and sets that value again (commit 417b2b1). The shift pass then rerouted 1,457 nets, as it had in
run 029's second build.

The design was rebuilt with make release-1.3 and make release-1.3-views, and signed off with
``signoff run signoff/orxeq_1_3.toml --out build/signoff/orxeq_1_3 -j 10``.

Results
-------

``SIGNOFF FAIL orxeq_1_3 (not signed off): 30 passed; failed: faults, record; not applicable: antenna, levels``

======================================== =================================== ===================================
figure                                   goal or limit                       run 030
======================================== =================================== ===================================
setup at SS, func and capture            at least +10 ps                     +50.6 ps
hold, worst of every mode and corner     at least +6 ps                      +17.0 ps (shift, FF)
logic power outside the SRAMs, typical   at most 20.83 mW                    20.22 mW (55.46 mW in all)
bench sample rate                        at least 1,200 MS/s                 1,200.5 MS/s
latency, Kalman update                   7 cycles, at most 96                7 cycles, 81 cycles
static IR drop                           at most 0.8%                        0.72%
clock skew, port skew                    80 ps, 30 ps                        37.1 ps, 21.3 ps
mutants (all, control)                   85%, 70%                            100%, 95%
coverage (lines, branches)               90%                                 99.5%, 98.8%
cells placed, at synthesis                                                   53,076, 46,685
======================================== =================================== ===================================

Every goal passes (15 of 15), and every check group passes but two:

- faults: 11 of 12. The clock fault still fails the clock report, but on release 1.3's tree the slower SRAM
  branch leaves the skew under 80 ps and moves shift-mode registers over 30 ps from the mean, so the report
  printed ``FAIL shift SS scan_clk: port register ...`` and not the skew line that the configuration expected.
  The configuration now expects that line (commit bb93a19), and
  ``signoff run signoff/orxeq_1_3.toml --only faults --out build/signoff/orxeq_1_3_faults`` on the same design
  then passed 12 of 12 faults (SIGNOFF PARTIAL, as for any --only run).
- record: runs/signoff.csv has no row for orxeq_1_3 yet. A run with --record was not made in this session.

make worst_paths RELEASE=1.3 WORST_SIGNOFF=build/signoff/orxeq_1_3 on the run's own extraction
(030-release-1.3-worst-paths.txt):

======================= ========== ==========
check                   run 029    run 030
======================= ========== ==========
func setup, SS          +50.6 ps   +50.6 ps
func hold, FF           not read   +17.5 ps
shift hold, FF          -0.7 ps    +16.2 ps
======================= ========== ==========

Own checks on the final design of commit 417b2b1, run by hand with the commands of make signoff-1.3:

- clock report on constraints/1.3: insertion at most 263.5 ps, skew at most 36.3 ps, port registers within
  22.2 ps of the mean, PASS;
- SLVT share 6.21% (53,076 cells); latency 7 cycles on the netlist; scan flush PASS on 8 chains of 990;
- four-state simulation of the final netlist PASS;
- controller bench at clk_obs 0.833 ns on the RTL, the cut and the whole netlist: 22 of 22 cases each, shortest
  pulses 416 ps (clk_obs) and 625 ps (clk_kal);
- lockstep against release 1.2, seeds 1 to 4, no mismatch; both planted faults caught;
- equivalence of the placed netlist with the RTL (make RELEASE=1.3 equivalence): EQUIVALENT, exit 0.

- floorplan check of the final DEF: passed.

Not run: the power breakdown by unit against release 1.2, and make
signoff-1.3 as one target. The layout picture is 030-release-1.3-layout.png.
