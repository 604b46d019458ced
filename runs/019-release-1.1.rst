Release 1.1
===========

Release 1.1 is commit 7bf4f7e. A fresh clone of that commit, with an empty build folder, was built and signed off
with ``make -j 2 signoff SIGNOFF_THREADS=7 SIGNOFF_ARGS=--release``. The one command rebuilt release 1.0 to GDS
with its views, made the release 1.1 ECO on release 1.0's routed database with its views, and ran both sign-offs
side by side with the release bars, each followed by the project's own checks. The sign-off runs took about 50
minutes on 7 threads each.

Verdicts
--------

::

    SIGNOFF PASS orxeq: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS orxeq_eco: 31 passed; not applicable: lock, antenna, levels

Both report.json files give ``release: true`` and no check left out. The lock is not applicable in a clone
outside the project folder, and was compared in the project (LOCK PASS). Release 1.0's configuration passed its
faults (9 of 9) and its record (18 of 18) on the rebuilt database, whose netlist has the checksum of run 016
(43efa0fc...). Release 1.1's configuration passed its faults (10 of 10, the hang of release 1.0's slave under the
release 1.1 bench among them), its record (18 of 18, against run 018), its frozen check (7 of 7) and its 17
goals::

    goals cells_added pass 0 (at most 0)
    goals cells_removed pass 3 (at most 3)
    goals cells_resized pass 0 (at most 0)
    goals cells_moved pass 0 (at most 0)
    goals nets_rerouted pass 9 (at most 9)
    goals hold_slack_shift_FF_ns pass 0.010234 (at least 0.008004)

The project's own checks passed on both designs, and make signoff ended with status 0 after 70 minutes::

    release 1.0: clock report PASS, SLVT share 3.94%, latency 7 constant, check_floorplan passed,
                 SCAN FLUSH PASS (982 x 7 and 981), four-state rtl and final seeds 1-3 PASS,
                 controller bench on the RTL: 22 passed
    release 1.1: clock report PASS, SLVT share 3.94%, latency 7 constant, check_floorplan passed
                 (pattern length 982), SCAN FLUSH PASS (982 x 7 and 980), four-state on the patched RTL
                 and the ECO's netlist seeds 1-3 PASS, controller bench on the ECO's netlist, cut and
                 whole: 22 passed each

Slack before and after
----------------------

======================== ============= =============
worst slack              release 1.0   release 1.1
======================== ============= =============
setup, func/capture, SS  +19.92 ps     +19.92 ps
setup, shift, SS         +581.87 ps    +581.87 ps
hold, func/capture, FF   +14.78 ps     +14.78 ps
hold, shift, FF          +10.00 ps     +10.23 ps
======================== ============= =============

The three worst setup (SS) and hold (FF) paths of each mode on release 1.1's design, timed on this run's own
extraction (``make worst_paths ECO_RESULTS=build/flow/results/asap7/orxeq/apb_eco
WORST_SIGNOFF=build/signoff/apb_eco`` in the release build), are in 019-release-1.1-worst-paths.txt. The worst
are +19.8 ps setup in func and capture (FIR tap 2), +14.7 ps hold in func and capture (a tap shadow register's
scan input), and +10.4 ps hold in shift (scan_in[0] to FIR tap 0), against sign-off's +19.92, +14.78 and
+10.23 ps. No path through the APB block is among them.

Other figures of release 1.1 equal run 018's: 46,692 cells at synthesis of the patched RTL, 53,858 placed,
55.67 mW, 0.72% drop on VDD, mutants 96.7% and 90%.

Views of release 1.1
--------------------

SHA-256 of the views that make apb_eco_views wrote in this build. The LEF, models and SDCs are equal to
handoff/1.1 (rebuilt, 10 of 10), and the netlist and SPEF to run 018's. The GDS carries the date of its writing.

=============================== ====================================================================
view                            sha256
=============================== ====================================================================
orxeq.gds                       d36e12e76eede2e0fd07e79b6ff42ba1ae28d87d9b9ad49186b30ce8783dbf1f
orxeq.v                         e4d6a408155c132ebcf70e18d09c5c4ec88b2fa26cfa52a18134f9a35d33143d
orxeq.spef                      452b9347a23d06857ff188b51b5e8e9fa948bc1af05990b2eb92657240675c54
orxeq.lef                       e0663845d1085bafc27d70d3d81b02c992a3d3545c225ae71cca4b9f9a8d1d63
lib/orxeq_func_slow.lib         cbea3445cd20efe13dd99f80bc4f9de11b93d51f2e9415e2b574556b3dbd7a9c
lib/orxeq_func_fast.lib         c8d911e2b98b1e1155131f6604ce6fd0f0e4a69dd4f5591712ff645a1bb4b02a
lib/orxeq_shift_slow.lib        5e5c3316cf77584a9e61b462320b570ceb5fb6becb0bd11f7455bf2d0c5b1157
lib/orxeq_shift_fast.lib        c7ebcd08fc95f7c6d0ab0915fdac7d8347e966aeab5504e5933fc84fc593e2b2
lib/orxeq_capture_slow.lib      e97d8e2d4d5f254e4bf5203db792cc0a111a1200fd4cae1c4ea3b12d8cc6da70
lib/orxeq_capture_fast.lib      7085f89f95c2ad1a6285ce1cbef365ea90fbc62d014235ef8e10037827b33c39
sdc/orxeq_func.sdc              6e9adde58b02e3eda1a66b41783c8a6a9ca3eb277c5d362bfdb17c87e1e08d4d
sdc/orxeq_shift.sdc             1dc63727608d800851c63cc08edb0a187e5c86d01d97d01db8ccf65290f733ac
sdc/orxeq_capture.sdc           76a62667cb1142ca0d10fa634e20292d3bef3cb95fcfd500393389e6e8f39b80
=============================== ====================================================================

Release 1.0's views rebuilt equal to handoff/ (rebuilt, 10 of 10), with the netlist of run 016.

Open
----

The release passes every bar of the sign-off. What stays open lies outside its checks and is listed in the
README. The unit picture doc/layout.png is release 1.0's design; release 1.1 moved no cell.
