Release 1.0
===========

Release 1.0 is commit 9608bec. A fresh clone of that commit, with an empty build folder, was built to GDS and
signed off with ``make signoff SIGNOFF_ARGS=--release``, whose sign-off run is the release run, and then
``make views``, which had nothing left to do because make signoff builds the views first. The whole took 54
minutes on 8 threads.

Verdict
-------

``SIGNOFF PASS orxeq: 31 passed; not applicable: frozen, antenna, levels``

report.json gives ``release: true`` and no check left out. Faults passed 8 of 8 items and the record 18 of 18,
against the figures that run 015 wrote. The project's own checks of make signoff passed on the same design::

    PASS clock report: insertion, skew and port registers within limits
    PASS SLVT share 3.94% within the limit of 25%
    PASS latency 7 cycles, constant, bound 9
    check_floorplan: passed
    SCAN FLUSH PASS: 1024 checks on 8 chains
    Four-state rtl, seeds 1 to 3: PASS; four-state final, seeds 1 to 3: PASS
    OCC: Cases: 22 passed, 0 failed; BENCH PASS

Figures
-------

The build repeats run 015 exactly: the same netlist checksum and the same 16 recorded figures.

=========================== ============ ============
figure                      value        limit
=========================== ============ ============
setup_slack_ns              +0.0199      0 (func and capture, SS)
hold_slack_ns               +0.0100      0 (shift, FF)
power_mw                    55.7
ir_drop_pct                 0.72         2, goal 0.8
bench_eq_msps               1062.7       1062.5 least
bench_latency_cycles        7            9
bench_kalman_update_cycles  81           96
synth_cells                 46,533
cell_area_um2               7,833
die_area_um2                25,925       25,925
wire_length_um              351,448
mutants, all / control      90% / 90%    85% / 70%
=========================== ============ ============

Views
-----

SHA-256 of the views that make views wrote in the release build. The LEF, the six models and the three SDCs are
equal to the committed ones in handoff/. The GDS carries the date of its writing in its records, so its checksum
changes with every build while its shapes do not.

=============================== ====================================================================
view                            sha256
=============================== ====================================================================
orxeq.gds                       1b350c74ff6e386829c31ab0e6e05d4c697684800e70bfcd4ca1f00316154f1b
orxeq.v                         43efa0fce0fedd877c42006648fff0249ecd5ebf4c72ca4a075e14ff05252072
orxeq.spef                      5b696b204f59f4bad1ebc183c80f3a9bb125dc1b59f8dbe5870a58586cd5d743
orxeq.lef                       e0663845d1085bafc27d70d3d81b02c992a3d3545c225ae71cca4b9f9a8d1d63
lib/orxeq_func_slow.lib         c0553a9e021062bd1289c7a99323d51d7854853a8e03bc8cb9d9459509f948e1
lib/orxeq_func_fast.lib         47ac01ac31f2cfa0cfdef975e7b61a3e6c5aa614ea54d3a62dd4d5f719d8b90b
lib/orxeq_shift_slow.lib        33297639d81a0a20bb75049368499a0ecf13302390ab5920240bcf41e26854f6
lib/orxeq_shift_fast.lib        9f43e48786d06642024eeaf5d6eaace5d412180c7564450a0f8f8eaa71935691
lib/orxeq_capture_slow.lib      799ccea34f839f7dea6bb2846027976846356de03c183c4afc11559ee6f97103
lib/orxeq_capture_fast.lib      b3b96b10f71a674dfb1ea71005accdbb29a15d7b715b22a52c623848c56a4228
sdc/orxeq_func.sdc              a6c5c14dda8b755219760f51e8bd6fe0fb0bf251e83b985516a8587391484017
sdc/orxeq_shift.sdc             a7c9d2e2d151157140fe7bb6df2b74ca36f205427c15636298e2112c5a792157
sdc/orxeq_capture.sdc           47791da5c8bc3d3cb2d5216f20c75b3fb2f5c6a576103e390f78f35571239367
=============================== ====================================================================

The controller report was written from run 015, whose netlist has the same checksum. For the same reason the
worst paths in the run record Closure sign-off from an empty build, and the unit picture doc/layout.png (make
unit_image on that design), hold for this release.

Open
----

The release passes every bar of the sign-off. What stays open lies outside its checks and is listed in the
README: the clock plan's double-width rule, which the kit cannot draw, estimates that rest on typical-only SRAM
views, the 2.2 ps between the hand-off SDC and the sign-off at shift setup, five surviving mutants with the
tests that would catch them, and the shift hold path into the direct tap SRAM that the own script reads 8.4 ps
worse than the sign-off.
