Release 1.4
===========

Run 036 is the release run of releases 1.0 to 1.4 from a fresh clone of commit 85be4da with an empty build
folder::

    make -j 5 signoff SIGNOFF_THREADS=3 SIGNOFF_ARGS=--release

The five sign-offs ran side by side, each on 3 threads, each followed by the project's own checks; the flows
ran on their default 8 threads. make signoff ended with status 0 after 7,983 s. A first start on commit 26dfd9e
was stopped after about 35 minutes, before any sign-off had ended, because run 035 had shown that its power
comparison of release 1.4 would fail (fixed in commit 85be4da); its folder was deleted and the clone made again.

Verdicts
--------

Excerpt of the run's log (the lock group is not applicable in a clone outside the project's place; signoff
lock in the working tree gave LOCK PASS, 0 of 5 locked files changed)::

    SIGNOFF PASS orxeq: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS orxeq_eco: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS orxeq_1_2: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS orxeq_1_3: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS orxeq_1_4: 31 passed; not applicable: lock, antenna, levels

=========== ============ ========= ========= ======
release     config       faults    record    goals
=========== ============ ========= ========= ======
1.0         orxeq        9 of 9    18 of 18  6 of 6
1.1         orxeq_eco    10 of 10  18 of 18  17 of 17
1.2         orxeq_1_2    12 of 12  19 of 19  15 of 15
1.3         orxeq_1_3    12 of 12  19 of 19  15 of 15
1.4         orxeq_1_4    14 of 14  19 of 19  15 of 15
=========== ============ ========= ========= ======

The record group of each release compared its figures with runs/signoff.csv; release 1.4's are run 035's
(setup_slack_ns 0.058625, hold_slack_ns 0.014007, logic_power_mw 20.534, power_mw 55.775).

Checksums
---------

======================== ============================= ===================
file                     sha256 (first 12)             equal to
======================== ============================= ===================
release 1.0 netlist      43efa0fce0fe                  run 032
release 1.2 netlist      ca60586fc2f8                  run 032
release 1.2 GDS          36527b676d47                  run 032
release 1.3 netlist      ad6a32aa9200                  run 032
release 1.3 GDS          1df79b5115c4                  run 032
release 1.4 netlist      0d942364e0de                  run 035
release 1.4 GDS          471369e3ac23                  run 035
======================== ============================= ===================

The GDS of releases 1.0 and 1.1 carry dates and are not compared.

Own checks
----------

Every own check passed on every release (from the run's log): clock report (5 of 5), SLVT share (1.0 and 1.1
3.94%, 1.2 4.21%, 1.3 6.21%, 1.4 6.16%), latency 7 cycles (5 of 5), floorplan check (5 of 5), scan flush
through 8 chains (5 of 5; 8,046 flops for release 1.4), four-state simulation of RTL and final netlist at seeds
1 to 3 (5 of 5), and the controller bench with 22 of 22 cases in each of its 13 runs; for release 1.3 the
lockstep against release 1.2 at seeds 1 to 4 (0 mismatches) with both planted faults failing (7,828 and 7,694
differing edges). For release 1.4 also the spare check (PASS), the bound on buffers on scan links (438, at most
1,124), the controller bench at 0.833 ns on the RTL, the cut and the whole netlist, the worst paths, whose
output is byte for byte runs/035-release-1.4-worst-paths.txt (cmp), and the power by unit against release 1.3,
the same table as run 035's (20.535 against 20.215 mW outside the SRAMs).

Release 1.4 is commit 85be4da. Its views are in handoff/1.4 (rebuilt 12 of 12, LEF equal to release 1.3's).
The layout picture is 035-release-1.4-layout.png and the picture of placed cells by unit doc/layout.png, both
drawn from run 035's design, whose GDS checksum this run's equals.

CI
--

CI moved to release 1.4 in commit c6be795. .ci/run on a clean clone of commit e50590c (the same inputs as
85be4da for every CI step) with an empty HOME and env -i ended with status 0 after 588 s: SIGNOFF PARTIAL with
design, bench (18 of 18), coverage and mutants passed; the placed netlist with its spares EQUIVALENT to the
RTL; the early sign-off's placement, constrained, sdc and exceptions passed; both floorplan checks passed and
their bad cases failed as they must; the spare check on the placed DEF passed and its two bad cases failed on
rule 1 at grid point (4, 3) and on rule 2 with 62 XOR2x1; the constraints equal their templates and the bad
case failed on the changed bound. CI builds release 1.4 on 4 threads, so its placement is not the release
build's.

After the Makefile's last change (commit 36afb64: the build folder made once, the trace target moved; no
recipe of CI changed), .ci/run on a clean clone of commit 428fe9a with an empty HOME and env -i ended with
status 0 after 660 s, with the same checks passed and the same bad cases failing.
