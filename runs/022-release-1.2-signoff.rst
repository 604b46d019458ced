Release 1.2 sign-off
====================

Run 022 is a fresh clone of 3c79a89 with an empty build folder, built with make apb_eco and signed off with
``make signoff-1.2 SIGNOFF_ARGS=--record``::

    SIGNOFF PASS orxeq_1_2: 30 passed; not applicable: lock, antenna, levels, record

The goals passed: logic power (power_mw - macro_power_mw) under 19.07 mW, setup at least 10 ps and hold at least
6 ps. Own checks: clock report, SLVT share 4.21%, latency 7 and the other own checks passed; the controller bench
on the whole netlist failed one case (listed miss, review finding 26), so make ended with status 2. A first
attempt on eeafa6f failed only the clean case of a fault, because the own clock report read clk_kal skew 81.2 ps
at SS; the tree was then bounded at 40 ps (ae7204f), giving 57 ps. Run 023, a fresh clone of ae7204f, gave
SIGNOFF PASS with the release bars for releases 1.0 (netlist sha256 43efa0fc...) and 1.1, exit 0. The run of
release 1.2 with the release bars was started and did not finish in this session. Worst paths are in
022-release-1.2-worst-paths.txt.

Release run 024
---------------

A fresh clone of b282348 (run 022's record added) with an empty build folder, built with make apb_eco and make
release-1.2-views and signed off with ``make signoff-1.2 SIGNOFF_ARGS=--release``::

    SIGNOFF PASS orxeq_1_2: 31 passed; not applicable: lock, antenna, levels
    PASS  faults       11 of 11 items passed
    PASS  record       19 of 19 items passed

The final netlist (sha256 ca60586fc2f877e5...) and the GDS written without dates (sha256 36527b676d470e17...) have
the checksums of run 022 and of the working build, so a rebuild compares by checksum. The controller bench on the
whole netlist keeps its listed miss (tb/pending), so make signoff-1.2 ends with a non-zero status.
