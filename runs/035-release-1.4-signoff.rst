Release 1.4 sign-off and record
===============================

Run 035 builds release 1.4 and signs it off with its figures recorded. It ran in the working tree at commit
62fed8a (the flow, constraints and sign-off configuration of release 1.4; the later commits up to the release
change no input of the flow) with an empty build folder::

    make -j 2 signoff-1.4 SIGNOFF_ARGS=--record SIGNOFF_THREADS=10

The target built release 1.3 and release 1.4 side by side (the frozen check compares against release 1.3's
final design), the flows on their default 8 threads, then ran the sign-off on signoff/orxeq_1_4.toml and the
project's own checks on the same design. Release 1.3's rebuilt netlist and GDS keep run 032's checksums
(ad6a32aa9200, 1df79b5115c4, sha256). Release 1.4's final netlist is 0d942364e0de and its GDS 471369e3ac23.

Placement
---------

The headroom table at placement (make RELEASE=1.4 placed_headroom, func at SS on placed wires, on this run's
3_place.odb) gives every clk_obs group +99.2 ps or more, against the +50 ps the layout is judged by before
detailed routing (the FIR taps +99.2 ps, ports +150.9 ps, other logic +195.1 ps, the rest over +220 ps), and
every clk_kal group +210.9 ps or more.

Sign-off
--------

``SIGNOFF PASS orxeq_1_4: 31 passed; not applicable: antenna, levels, record``

Every group passed, among them faults 14 of 14 (the clock fault fails on 'FAIL func SS clk_obs: skew', the
spare faults on rule 1 at grid point (4, 3) and on rule 2 with 62 XOR2x1), frozen 4 of 4 (ports, pins, pin
order and outline: 0 changes against release 1.3), rebuilt 12 of 12 (LEF equal to release 1.3's, six models,
three SDCs and the list of spares equal to handoff/1.4), equiv 6 of 6 (8,115 registers of the final netlist
against the placed netlist with its spares), routing 6 of 6 (0 violations, 0 shorts, 0 opens), drc 3 of 3
(0 judged markers) and lvs 7 of 7. The record group wrote 17 figures to runs/signoff.csv (commit 26dfd9e).

Goals, from the run's report::

    bench_eq_msps               1200.5 (at least 1200)
    bench_kalman_update_cycles  81 (at most 96)
    bench_latency_cycles        7 (at most 9)
    macro_area_um2              5961.3 (at least 5961)
    die_area_um2                25925 (at most 25925)
    ir_drop_pct                 0.72143 (at most 0.8)
    logic_power_mw              20.534 (at most 20.83)
    setup_slack_func_SS_ns      0.058625 (at least 0.04)
    setup_slack_capture_SS_ns   0.058625 (at least 0.04)
    hold_slack_func_SS_ns       0.03701 (at least 0.006)
    hold_slack_func_FF_ns       0.014007 (at least 0.006)
    hold_slack_capture_SS_ns    0.03701 (at least 0.006)
    hold_slack_capture_FF_ns    0.014007 (at least 0.006)
    hold_slack_shift_SS_ns      0.03701 (at least 0.006)
    hold_slack_shift_FF_ns      0.014007 (at least 0.006)

Setup in shift mode is +461.1 ps at SS. Power at the bench workload is 55.775 mW in all (typical corner; the
SRAM views are typical only, so their share is an estimate). Sign-off's port skew is at most 4.7 ps on clk_obs
in func and capture and 9.6 ps on scan_clk in shift (at most 41.65 ps). The static drop is 0.721% on VDD and
0.588% on VSS. The recorded synth_cells (51,215) counts the placed netlist that sign-off judges as synthesis
output, with its spares and its stitched chains; synthesis itself gives 46,685 cells, as for release 1.3.

Own checks
----------

The target's own checks ran after the sign-off. The clock report and the floorplan check could not write their
output: they write into the build folder of release 1.0 (build/flow), which this run had not built, and the
step's failure mark could not be written either, so make stopped after the four-state simulation with status 2.
Commit c6be795 makes the sign-off targets create that folder. The rest of the target's steps were then run
again in the same tree, on the same design and the run's sign-off folder, with the same commands (a make file
that includes the project's and holds the target's remaining lines), and the power split by unit failed once
more: scripts/power_compare.py found a row 'no unit' in release 1.3's table (8 cells) that release 1.4's
(0 cells) left out. scripts/power_breakdown.py now writes that row in every table (commit 85be4da), and
the split and the comparison were run again. Results, on build/flow-1.4's final design:

- clock report on constraints/1.4: PASS, insertion at most 264.6 ps (shift, SS), skew at most 22.9 ps (shift,
  SS), port registers within 13.8 ps of the mean (shift, SS; 4.6 ps on clk_obs in func at SS). The 126 spare
  flops have no figure in any mode: the timer takes their gates' tied-low enable as a constant, and the report
  counts them apart (sign-off's clocks group times them in shift);
- SLVT share 6.16% of 53,115 cells: PASS; latency 7 cycles, constant: PASS; floorplan check: passed;
- scan flush: 8 chains, 1,006 flops six times and 1,005 twice, 8,046 of 8,046 stitched, two lockup latches
  (chains 3 and 7), 1,024 checks, PASS;
- four-state simulation, RTL and final netlist, seeds 1 to 3: PASS;
- spare check on the final DEF: PASS (record of run 034);
- buffers on scan links: 438, at most 1,124: PASS (233 inside banks, 205 between);
- controller bench with clk_obs at 0.833 ns: 22 of 22 cases on the RTL, the cut and the whole netlist;
  shortest pulses 416 ps (clk_obs) and 625 ps (clk_kal);
- worst paths on the sign-off's extraction: runs/035-release-1.4-worst-paths.txt (make RELEASE=1.4 worst_paths
  WORST_SIGNOFF=build/signoff/orxeq_1_4). The worst setup path in func and capture at SS is a FIR tap's
  coefficient register to its multiplier's first stage, +58.7 ps; the worst hold path at FF is a scan link in
  tap 3, +14.0 ps.

Run 036, the release run from a fresh clone, runs all of these in one make call.

Power by unit against release 1.3
---------------------------------

Release 1.3's power was taken again on its rebuilt design with ``signoff run signoff/orxeq_1_3.toml --only
power`` (55.458 mW, run 031's figure), both designs split by scripts/power_breakdown.py and set side by side by
scripts/power_compare.py (both at 1,200 MS/s). SRAM rows are estimates on typical-only models.

==================================  =========  =========  =======  =======  ========
unit                                1.3 cells  1.4 cells  1.3      1.4      1.4 - 1.3
==================================  =========  =========  =======  =======  ========
ingress                             292        296          0.228    0.238   +0.010
FIR taps                            23961      23135       13.037   12.906   -0.131
FIR sum and output                  258        250          0.242    0.231   -0.011
tap manager                         1469       1551         0.042    0.041   -0.001
capture                             1023       1036         0.127    0.120   -0.007
Kalman engine                       21227      20556        2.455    2.304   -0.151
APB (apb_regs, obs_regs, tap_link)  3665       3488         0.432    0.443   +0.011
clock control                       186        167          0.091    0.084   -0.007
spare cells                         0          1667         0.000    0.028   +0.028
clock tree                          945        938          3.561    4.138   +0.577
scan chain ports and lockups        42         31           0.000    0.002   +0.002
no unit                             8          0            0.000    0.000   +0.000
SRAMs, models                       8          8           15.241   15.241   +0.000
SRAMs, budget                       8          8           20.000   20.000   +0.000
outside the SRAMs                                          20.215   20.535   +0.320
total                                                      55.458   55.775   +0.317
==================================  =========  =========  =======  =======  ========

By role: hold buffers 1,984 cells and 0.109 mW (release 1.3: 3,034 and 0.207 mW), of which those that scan
shift needs 396 and 0.020 mW (release 1.3: 1,508 and 0.125 mW); repair buffers 1,856 and 1.294 mW (2,041 and
1.558 mW); clock buffers 649 and 4.053 mW (656 and 3.474 mW); spare cells 1,645 and 0.027 mW.

What the tables show:

- Outside the SRAMs release 1.4 draws 20.535 mW, 0.32 mW more than release 1.3 and 0.30 mW under the goal of
  20.83 mW.
- The rise is the clock tree's (+0.58 mW), with about as many cells but 231 BUFx12f against 107 (record of run
  034). Its cause was not traced.
- The scan-link hold buffers for shift fall by 0.105 mW and the repair buffers by 0.26 mW; the FIR taps and
  the Kalman engine, with fewer cells, draw 0.28 mW less.
- The spares themselves draw 0.028 mW.

Layout
------

runs/035-release-1.4-layout.png is the routed design (M2 to M7, make RELEASE=1.4 layout_image), and
doc/layout.png its placed cells by unit with the spare clusters drawn (make RELEASE=1.4 unit_image).

Open
----

- The clock tree's 0.58 mW rise against release 1.3 is measured, not explained.
- The own clock report gives no figure for the spare flops in shift mode, where their gates are open; only
  sign-off's clocks and slack groups time them there.
