Release 1.3 record run and power against release 1.2
=====================================================

Run 031 signs off release 1.3 as one target with the figures recorded, on the design of run 030 (the build of
commit 417b2b1, unchanged up to commit 3575570: no input of the flow changed, and make -q RELEASE=1.3
release-1.3 release-1.3-views found nothing to do). It ran in the working tree at commit 3575570 as::

    make signoff-1.3 SIGNOFF_ARGS=--record SIGNOFF_THREADS=10 THREADS=10

The target runs the sign-off on signoff/orxeq_1_3.toml and then the project's own checks on the same design.
A first start was stopped after 2 minutes: a rebuild of release 1.2's ECO in the same build folder (make
RELEASE=1.2 release-1.2-views, needed after the ECO script's change in commit 417b2b1) had removed the final
DEF that the frozen check of release 1.3 compares against, and the check could not read it. The run was
started again once that rebuild had ended; release 1.2's rebuilt netlist and GDS keep run 027's checksums
(ca60586f..., 36527b67...).

Sign-off
--------

``SIGNOFF PASS orxeq_1_3: 31 passed; not applicable: antenna, levels, record``

Every group passed: faults 12 of 12 (the clock fault now fails the report on the port-register line that the
configuration expects), goals 15 of 15, frozen 4 of 4, rebuilt 11 of 11. The record group wrote 17 figures to
runs/signoff.csv (commit 7ba5286), the first rows of orxeq_1_3:

====================== ===========
figure                 run 031
====================== ===========
setup_slack_ns         0.050643
hold_slack_ns          0.017033
logic_power_mw         20.2163
power_mw               55.4576
bench_eq_msps          1200.48
period_ns              0.833
synth_cells            46685
cell_area_um2          7754.66
wire_length_um         312107
timed_endpoints        49717
excepted_endpoints     5590
====================== ===========

The figures equal run 030's, since the design is the same.

Own checks
----------

From the same target's log, on build/flow-1.3's final design:

- clock report on constraints/1.3: PASS, insertion at most 263.5 ps (shift, SS), skew at most 36.3 ps, port
  registers within 22.2 ps of the mean;
- SLVT share 6.21% of 53,076 cells: PASS; latency 7 cycles, constant: PASS; floorplan check: passed;
- scan flush: 8 chains of 990 flops, 7,920 of 7,920 stitched, 1,024 checks, PASS;
- four-state simulation, RTL and final netlist, seeds 1 to 3: PASS;
- controller bench with clk_obs at 0.833 ns: 22 of 22 cases on the RTL, the cut and the whole netlist, shortest
  pulses 416 ps (clk_obs) and 625 ps (clk_kal);
- lockstep against release 1.2, seeds 1 to 4: 0 mismatches over 230,353 to 233,293 clk_obs edges each; the
  planted faults late_swap and stale_read_word end with 7,828 and 7,694 differing edges, as they must.

The target left no failure mark. Its exit status was not captured in this run; run 032, the release run,
records the status of make signoff.

Power by unit against release 1.2
---------------------------------

Release 1.2's power was taken again on its rebuilt design with
``signoff run signoff/orxeq_1_2.toml --only power --out build/signoff/p12 -j 4``: 52.908 mW, run 022's figure.
Both designs were split by scripts/power_breakdown.py (sign-off folder, final netlist, the limits and the 18
typical-corner libraries of sign-off's power step), and the two tables set side by side by::

    python3 scripts/power_compare.py p12.txt p13.txt --old-msps 1062.5 --new-msps 1200 --old-name 1.2 --new-name 1.3

'1.2 scaled' is release 1.2's power times 1200 / 1062.5, its power at release 1.3's sample rate with the same
energy per sample, as the goal on logic power takes it (18.44 mW x 1200 / 1062.5 = 20.83 mW). The SRAM rows
are estimates on typical-only models, and the SRAM budget is a fixed figure of the limits, which does not
scale with the clock.

==================================  =========  =========  =======  ==========  =======  ============
unit                                1.2 cells  1.3 cells  1.2      1.2 scaled  1.3      new - scaled
==================================  =========  =========  =======  ==========  =======  ============
ingress                             333        292          0.234    0.264       0.228   -0.036
FIR taps                            22441      23961       11.824   13.354      13.037   -0.317
FIR sum and output                  229        258          0.250    0.282       0.242   -0.040
tap manager                         1656       1469         0.037    0.042       0.042   +0.000
capture                             1059       1023         0.099    0.112       0.127   +0.015
Kalman engine                       21710      21227        2.379    2.687       2.455   -0.232
APB (apb_regs, obs_regs, tap_link)  3788       3665         0.409    0.462       0.432   -0.030
clock control                       175        186          0.080    0.090       0.091   +0.001
clock tree                          856        945          3.123    3.527       3.561   +0.034
scan chain ports and lockups        42         42           0.004    0.005       0.000   -0.005
no unit                             8          8            0.000    0.000       0.000   +0.000
SRAMs, models                       8          8           14.471   16.344      15.241   -1.103
SRAMs, budget                       8          8           20.000   22.588      20.000   -2.588
outside the SRAMs                                          18.439   20.825      20.215   -0.610
total                                                      52.908   59.755      55.458   -4.297
==================================  =========  =========  =======  ==========  =======  ============

Power by group, mW (power_breakdown.py):

========================================== ============= =============
group                                      release 1.2   release 1.3
========================================== ============= =============
clock network: buffers, gates, clock logic 3.168 (884)   3.615 (973)
sequential: flops                          6.268 (7,912) 7.302 (7,978)
combinational                              9.000         9.300
repair buffers (rebuffer and load slew)    1.200 (2,015) 1.558 (2,041)
hold buffers                               0.121 (3,402) 0.207 (3,034)
========================================== ============= =============

What the tables show:

- Outside the SRAMs release 1.3 draws 20.215 mW, 0.61 mW under release 1.2 scaled to its sample rate: about 3%
  less energy per sample, within the goal of 20.83 mW.
- The FIR taps have 1,520 more cells (the Booth digit registers at I2 and each tap's coefficient register)
  and still draw 0.32 mW less than release 1.2 scaled. The split does not give the cause, and it is not a
  saving in glitches, which sign-off's activity (a simulation without cell delays) leaves out.
- Flop power rises more than the clock (7.302 against 6.268 x 1200 / 1062.5 = 7.079 mW), with 66 more flops. The clock
  tree has 89 more cells and rises with the clock (3.561 against 3.527 mW).
- Repair buffers draw 0.36 mW more, which goes with the 80 ps setup margin at placement. There are 368 fewer
  hold buffers (3,034 against 3,402), yet they draw 0.09 mW more: by the mode that needs them, release 1.3 has
  1,526 functional ones (0.082 mW) and 1,508 for scan shift (0.125 mW), against 2,349 (0.098 mW) and 1,053
  (0.023 mW) in release 1.2. The shift buffers sit on the links from each flop's output to the next flop's
  scan input, which toggle with the flop in the functional workload; which links the added ones sit on was not
  traced.
- The SRAM models rise by 5% (14.471 to 15.241 mW). By instance in sign-off's table, the two tap SRAMs rise with
  clk_obs (2.988 to 3.358 mW each), the two Kalman state SRAMs stay at 2.28 mW each on clk_kal, and the two
  capture SRAMs in use rise from 1.836 to 1.851 mW each.

CI
--

CI moved to release 1.3 in commit 3575570: make ci builds release 1.3's sources and runs its bench, coverage and
mutant checks (11 threads) beside its flow to placement, the equivalence proof, the early sign-off and the
floorplan checks (4 threads). .ci/run on a clean clone of 3575570 with an empty HOME and env -i ended with
status 0 after 626 s (SIGNOFF PARTIAL with lock, design, bench, coverage and mutants passed; EQUIVALENT; the
early sign-off's placement, constrained, sdc and exceptions passed; both floorplan checks passed and their bad
cases failed as they must). The placed DEF of that run, built on 4 threads, has the same checksum as the one
built on 8 threads in the working tree (eba3020a...).
