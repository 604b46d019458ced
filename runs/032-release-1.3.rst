Release 1.3
===========

Run 032 is the release run of releases 1.0, 1.1, 1.2 and 1.3 from a fresh clone of commit 7ba5286 (the
commit that holds release 1.3's record) with an empty build folder::

    make -j 4 signoff SIGNOFF_THREADS=3 SIGNOFF_ARGS=--release

The four sign-offs ran side by side, each on 3 threads, each followed by the project's own checks; the flows
ran on their default 8 threads. make signoff ended with status 0 after 8,148 s.

Verdicts
--------

Excerpt of the run's log (the lock group is not applicable in a clone outside the project's place; signoff
lock in the working tree gave LOCK PASS, 0 of 5 locked files changed)::

    SIGNOFF PASS orxeq: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS orxeq_eco: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS orxeq_1_2: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS orxeq_1_3: 31 passed; not applicable: lock, antenna, levels

=========== ============ ========= ========= ======
release     config       faults    record    goals
=========== ============ ========= ========= ======
1.0         orxeq        9 of 9    18 of 18  6 of 6
1.1         orxeq_eco    10 of 10  18 of 18  17 of 17
1.2         orxeq_1_2    12 of 12  19 of 19  15 of 15
1.3         orxeq_1_3    12 of 12  19 of 19  15 of 15
=========== ============ ========= ========= ======

Release 1.3's goals, from its report::

    bench_eq_msps               1200.5 (at least 1200)
    bench_kalman_update_cycles  81 (at most 96)
    bench_latency_cycles        7 (at most 9)
    macro_area_um2              5961.3 (at least 5961)
    die_area_um2                25925 (at most 25925)
    ir_drop_pct                 0.72129 (at most 0.8)
    logic_power_mw              20.216 (at most 20.83)
    setup_slack_func_SS_ns      0.050643 (at least 0.01)
    setup_slack_capture_SS_ns   0.050643 (at least 0.01)
    hold_slack_func_FF_ns       0.017543 (at least 0.006)
    hold_slack_capture_FF_ns    0.017543 (at least 0.006)
    hold_slack_shift_FF_ns      0.017033 (at least 0.006)
    hold_slack_*_SS_ns          0.043283 (at least 0.006)

Every recorded figure of release 1.3 equals run 031's row in runs/signoff.csv (setup_slack_ns 0.050643,
hold_slack_ns 0.017033, power_mw 55.458, logic_power_mw 20.216, synth_cells 46,685). runs/signoff.csv was not
changed by the run.

Checksums
---------

======================== ============================= ===================
file                     sha256 (first 12)             equal to
======================== ============================= ===================
release 1.0 netlist      43efa0fce0fe                  run 016
release 1.2 netlist      ca60586fc2f8                  runs 022 and 027
release 1.2 GDS          36527b676d47                  runs 024 and 027
release 1.3 netlist      ad6a32aa9200                  run 030's build
release 1.3 GDS          1df79b5115c4                  run 030's build
======================== ============================= ===================

Release 1.3's netlist and GDS equal the build of commit 417b2b1 in the working tree, on which runs 030 and 031
were made. The GDS of releases 1.0 and 1.1 carry dates and are not compared.

Own checks
----------

Every own check passed on every release (from the run's log): clock report, SLVT share (1.0 and 1.1 3.94%, 1.2
4.21%, 1.3 6.21%), latency 7 cycles, floorplan check, scan flush through 8 chains, four-state simulation of RTL
and final netlist at seeds 1 to 3, and the controller bench with 22 of 22 cases on release 1.0's RTL and on the
cut and whole netlist of each release; for release 1.3 with clk_obs at 0.833 ns on the RTL, cut and whole
netlist, and the lockstep against release 1.2 at seeds 1 to 4 (0 mismatches) with both planted faults failing
(7,828 and 7,694 differing edges).

Release 1.3 is commit 7ba5286. Its views are in handoff/1.3 (rebuilt equal, rebuilt 11 of 11). In the run's
clone, make RELEASE=1.3 worst_paths WORST_SIGNOFF=build/signoff/orxeq_1_3 timed the final design on this run's
own extraction, and its output is byte for byte the committed 030-release-1.3-worst-paths.txt (cmp). The layout
picture is 030-release-1.3-layout.png, drawn from the same design (equal GDS checksum).
