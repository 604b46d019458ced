Release 1.6
===========

Run 043 is the release run from a fresh clone of commit 80ff708 with an empty build folder::

    make -j 3 signoff SIGNOFF_THREADS=4 R14_SIGNOFF_THREADS=4 R16_SIGNOFF_THREADS=7 SIGNOFF_ARGS=--release

It started at 02:19 UTC on 2026-12-26. The flows ran on their default 8 threads. The sign-offs run in three
lanes:

- release 1.6 alone;
- release 1.4, then 1.2;
- release 1.0, then 1.1 and 1.3.

Releases 1.6, 1.4 and 1.0 gave SIGNOFF PASS with the release bars. Their three targets ended with every own
check passing (release 1.6's at 05:59 UTC, 3 h 40 min after the start). The sign-offs of releases 1.1 and 1.2 were still running when
the session had to land, and release 1.3's had not started. The stop that lands this work ends them, so make
signoff did not end, and releases 1.1 to 1.3 have no verdict from this run.

Three earlier starts were stopped. In the first, the kernel ended release 1.6's sign-off (6.1 GB resident)
with 47 GB in use; each sign-off holds about 5 GB. The starts, by commit:

- 8670ca5: make -j 6 with all six side by side ran out of memory.
- 735bfbf: make -j 3 with release 1.6 listed first let release 1.2's and 1.3's sign-offs start before release
  1.6's.
- 578f4c3: make -j 3 with the shorter sign-offs waiting on the views of releases 1.6 and 1.4 did the same, since
  make gives free places to jobs queued earlier. Release 1.6 would have ended last.

Each of these three starts was stopped, its folder deleted and the clone made again. The lanes of commit
80ff708 fixed the order. Memory peaked at 46.4 GB at 04:58 UTC, while a second clone ran the sign-offs of releases 1.2 and
1.3 beside this run at lower priority. That clone was stopped at 05:07, before either verdict, and its runs
count for nothing.

Verdicts
--------

Excerpt of the run's log (the lock group is not applicable in a clone outside the project's place; signoff
lock in the working tree gave LOCK PASS)::

    SIGNOFF PASS orxeq_1_4: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS orxeq: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS orxeq_1_6: 31 passed; not applicable: lock, antenna, levels

=========== ============ ========= ========= ======== ==================
release     config       faults    record    goals    verdict at (UTC)
=========== ============ ========= ========= ======== ==================
1.0         orxeq        9 of 9    18 of 18  6 of 6   05:23
1.4         orxeq_1_4    14 of 14  19 of 19  15 of 15 05:17
1.6         orxeq_1_6    18 of 18  19 of 19  15 of 15 05:29
=========== ============ ========= ========= ======== ==================

Each report says release true and leaves no check out. The record group compared each release's figures with
runs/signoff.csv. Release 1.6's are run 041's: setup_slack_ns 0.05263, hold_slack_ns 0.011164, logic_power_mw
20.532 and power_mw 55.773. Release 1.6's faults took 3,354 s.

Checksums
---------

======================== ============================= ===================
file                     sha256 (first 12)             equal to
======================== ============================= ===================
release 1.0 netlist      43efa0fce0fe                  run 036
release 1.2 netlist      ca60586fc2f8                  run 036
release 1.2 GDS          36527b676d47                  run 036
release 1.3 netlist      ad6a32aa9200                  run 036
release 1.3 GDS          1df79b5115c4                  run 036
release 1.4 netlist      0d942364e0de                  run 036
release 1.4 GDS          471369e3ac23                  run 036
release 1.6 netlist      8c1e95ff41c7                  run 040
release 1.6 GDS          ed8ac958ae92                  run 040
======================== ============================= ===================

Run 040's values are those of its build in the working tree, the design that runs 041 and 044 read. The flows
of releases 1.2 and 1.3 ran to GDS in this clone, although their sign-offs gave no verdict.

Own checks
----------

From the run's log, for releases 1.0, 1.4 and 1.6:

- clock report: pass, 3 of 3;
- SLVT share: 1.0 3.94%, 1.4 6.16%, 1.6 6.37%;
- latency: 7 cycles, 3 of 3;
- floorplan check of the final DEF: passed, 3 of 3;
- scan flush through 8 chains: 3 of 3;
- four-state simulation of the RTL and the final netlist at seeds 1 to 3: 3 of 3;
- controller bench: 22 of 22 cases in each of its runs (RTL, cut and whole netlist; at 0.833 ns for 1.4 and
  1.6).

For releases 1.4 and 1.6 also:

- the spare check: PASS;
- buffers on scan links: 438 and 590, at most 1,124;
- worst paths: the output is byte for byte runs/035-release-1.4-worst-paths.txt and
  runs/041-release-1.6-worst-paths.txt (cmp).

For release 1.4 also the power by unit against release 1.3, the same table as run 035's (20.534 against 20.215
mW outside the SRAMs).

The layout pictures stay those of the designs with these checksums: runs/040-release-1.6-layout.png and
doc/layout.png (run 040), runs/035-release-1.4-layout.png (run 035).

For release 1.6 also the bench cases of the four mends on the final netlist: gain_at_release,
init_during_reset, continuous_withdrawn and close_events each end BENCH PASS.

For release 1.6 also the power by unit against release 1.4, which runs release 1.4's power group again. It gives
the same table as run 041: 20.533 against 20.534 mW outside the SRAMs, with the clock tree 0.276 mW lower and the
Kalman engine 0.194 mW higher.

CI
--

.ci/run on a clean clone of commit 80ff708, with an empty HOME and env -i, ran at lowest priority beside this
run and ended with status 0 after 1,714 s:

- design, bench 18 of 18, coverage and mutants passed;
- the placed netlist is EQUIVALENT to the RTL;
- the early sign-off's placement, constrained, sdc and exceptions passed;
- the floorplan checks passed with release 1.6's listed miss (utilization 55.2%), and their bad cases failed as
  they must;
- the spare check on the placed DEF passed, and its bad cases failed.
