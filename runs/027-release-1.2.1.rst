Release 1.2.1
=============

Release 1.2.1 is commit 6f03a39. Run 027 is a fresh clone of that commit with an empty build folder, built and
signed off with ``make -j 3 signoff SIGNOFF_THREADS=5 SIGNOFF_ARGS=--release``. The one command rebuilt releases
1.0, 1.1 and 1.2 with their views and signed off all three with the release bars, each followed by the own
checks. Its design and views are release 1.2's: the final netlist (sha256 ca60586fc2f877e5...) and the GDS
(36527b676d470e17...) have run 022's checksums, and releases 1.0 (43efa0fce0fedd87...) and 1.1
(e4d6a408155c132e...) have theirs.

::

    SIGNOFF PASS orxeq: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS orxeq_eco: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS orxeq_1_2: 31 passed; not applicable: lock, antenna, levels
    PASS  record       18 of 18 / 18 of 18 / 19 of 19 items passed
    PASS  faults       9 of 9 / 10 of 10 / 12 of 12 items passed

The lock is not applicable in a clone outside the project folder and was compared in the project (LOCK PASS).
Release 1.2's faults include reset_clear_from_pin, which the controller bench fails as it must.

============================ ================ ================ ================
figure                       release 1.0      release 1.1      release 1.2
============================ ================ ================ ================
mutants, all                 93.3% (28 of 30) 100% (30 of 30)  100% (30 of 30)
mutants, control             95% (19 of 20)   95% (19 of 20)   95% (19 of 20)
coverage, lines              99.476%          99.475%          99.475%
coverage, branches           98.654%          98.654%          98.654%
============================ ================ ================ ================

The remaining control survivor of releases 1.1 and 1.2 is mutant 90, which changes no output (run 025).

Own checks
----------

make signoff ended with status 0 after 75 minutes. The own checks passed on every release::

    clock report: insertion, skew and port registers within limits     (3 releases)
    SLVT share 3.94%, 3.94%, 4.21%; latency 7 cycles, constant, bound 9 (3 releases)
    check_floorplan: passed; SCAN FLUSH PASS: 1024 checks on 8 chains  (3 releases)
    Four-state rtl and final, seeds 1 to 3: PASS                       (3 releases)
    controller bench, RTL and cut and whole netlist of each release:
    Cases: 22 passed, 0 failed; BENCH PASS                             (7 runs)

CI (.ci/run with an empty HOME and a bare environment) passed on a clean clone of 6f03a39 in 1,049 s, with only
mutant 90 left as a survivor of the control draw.

After the sign-off the same clone ran ``make occ-releases`` (21 runs, each ``Cases: 22 passed, 0 failed``) and
``make RELEASE=1.2 worst_paths WORST_SIGNOFF=build/signoff/orxeq_1_2``, whose record equals run 026's line for
line past its header, so 026-release-1.2.1-worst-paths.txt stands for this run. The layout picture
(doc/layout.png) is release 1.2's, whose design this release keeps.
