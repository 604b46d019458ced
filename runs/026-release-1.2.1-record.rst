Release 1.2.1 record run
========================

Run 026 is a fresh clone of 3eb9a12 with an empty build folder, signed off with ``make -j 3 signoff
SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record``. The one command rebuilt release 1.0 with its views, the release 1.1
ECO with its views and release 1.2 with its views, and signed off all three, each followed by the own checks.
It took 100 minutes and ended with status 0. The commit holds the controller bench, the APB bench and the mutant
7 test of release 1.2.1; the mutant 106 test came after it and is in run 027.

Verdicts
--------

::

    SIGNOFF PASS orxeq: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS orxeq_eco: 30 passed; not applicable: lock, antenna, levels, record
    SIGNOFF PASS orxeq_1_2: 30 passed; not applicable: lock, antenna, levels, record

The record left runs/signoff.csv unchanged for all three configurations: no recorded figure moved. The final
netlists have the checksums of the releases (1.0 sha256 43efa0fce0fedd87..., 1.1 e4d6a408155c132e..., 1.2
ca60586fc2f877e5...), and release 1.2's GDS has run 022's (36527b676d470e17...). Release 1.2's faults passed 12
of 12, the new reset_clear_from_pin among them.

The own checks passed on every release: clock report, SLVT share (3.94%, 3.94%, 4.21%), latency 7 constant,
check_floorplan, SCAN FLUSH PASS (1024 checks on 8 chains), four-state rtl and final at seeds 1 to 3, and the
controller bench on release 1.0's RTL and on the cut and whole netlist of each release::

    Cases: 22 passed, 0 failed     (7 runs)
    BENCH PASS                     (7 runs)

Figures that moved with the benches
-----------------------------------

========================== ================ ================ ================
figure                     release 1.0      release 1.1      release 1.2
========================== ================ ================ ================
mutants, all, before       90%              96.7%            96.7%
mutants, all, run 026      93.3%            100%             100%
mutants, control           90%              90%              90%
coverage, lines            99.476%          99.475%          99.475%
coverage, branches         98.654%          98.654%          98.654%
placed cells               53,861           53,858           52,297
========================== ================ ================ ================

The "before" row is runs 016 and 022. The control draw of run 026 still shows survivors 90 and 106; run 027
has the test for 106.

Port paths and headroom
-----------------------

``make RELEASE=1.2 worst_paths WORST_SIGNOFF=build/signoff/orxeq_1_2`` timed release 1.2 on this run's own
extraction at each corner. The record, with the worst paths of each mode, the worst path of each port group in
every mode and corner, and the headroom of each clock and path group in func mode at SS, is in
026-release-1.2.1-worst-paths.txt.

The clk_obs FIR taps bind (+38.7 ps, the sign-off's worst setup), so release 1.2 would still meet timing at
902 ps in func mode; the Kalman FMA loop would meet 1,051 ps against clk_kal's 1,250 ps::

    Clock     Group                       Period (ps)  Slack (ps)  Data delay (ps)  Shortest (ps)
    clk_obs   FIR taps                          941.0        38.7            826.2          902.3
    clk_obs   other logic                       941.0       150.6            710.0          790.4
    clk_obs   tap manager and SRAM reads        941.0       164.0            684.2          777.0
    clk_obs   ports                             941.0       178.5            247.4          762.5
    clk_kal   other logic                      1250.0       113.2           1066.4         1136.8
    clk_kal   Kalman FMA loop                  1250.0       199.4            974.1         1050.6

In func mode at SS the port groups have +245.9 ps (obs_ and ref_ inputs), +178.5 ps (eq_ outputs) and over
4.8 ns (APB); the scan and test pins are held by case analysis there and timed in shift. The clk_kal ports row
is the recovery check of rst_kal_n at the synchronizer's clear, whose shortest bound (31.5 ps) lies below its
data delay because the recovery margin at the clear pin is negative; it does not limit a clock period.

Run 026 also ran ``make occ-releases``: 21 runs (RTL and cut and whole netlist of releases 1.0, 1.1 and 1.2, seeds
1 to 3), each ``Cases: 22 passed, 0 failed`` and ``BENCH PASS``.
