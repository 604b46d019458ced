Releases 1.0 and 1.1 with the release bars
==========================================

Run 023 is a fresh clone of ae7204f with an empty build folder, made while release 1.2 was being signed off. It
rebuilt release 1.0 to GDS with its views and the release 1.1 ECO on its routed database, and ran both
sign-offs with the release bars, ``make -j 2 signoff-1.0 signoff-1.1 SIGNOFF_ARGS=--release``. Commit ae7204f
changes only release 1.2's configuration and the own clock report's skew bound against the commits of run 019,
so this run shows that the releases still pass after the release 1.2 work.

::

    SIGNOFF PASS orxeq      (release 1.0, release bars)
    SIGNOFF PASS orxeq_eco  (release 1.1, release bars)

The own checks of both releases passed and make ended with status 0. Release 1.0's final netlist has the
checksum of runs 016 and 019 (sha256 43efa0fc...). The sign-off figures equal runs 016 and 019, which the record
check compared.

What was not kept: the reports of this run stayed in its build folder, so the counts of passed items and the
own checks' lines are not quoted here. Runs 026 and 027 (release 1.2.1) repeat both sign-offs on the bench of
that release.
