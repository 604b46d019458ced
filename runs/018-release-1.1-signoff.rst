Release 1.1 ECO and its recorded sign-off
=========================================

Release 1.1 makes the APB slave answer every access, also one set up while the register clock returns from
scan_clk to pclk after test mode (review finding 22). It is a functional ECO on release 1.0's routed database,
made by ``make apb_eco`` and signed off with signoff/orxeq_eco.toml.

We cloned commit f7c9078 afresh, with an empty build folder, and ran ``make -j 2 signoff SIGNOFF_THREADS=7
SIGNOFF_ARGS="--release --record"``. The flow rebuilt release 1.0 (netlist sha256 43efa0fc..., that of run 016),
the ECO and both releases' views, and the own checks ran, but both sign-off runs stopped at once, because the
sign-off refuses to record in a release run. We then ran, in the same folder, ``signoff run
signoff/orxeq_eco.toml --record`` and ``signoff run signoff/orxeq.toml --release`` side by side on 6 threads
each. Release 1.0 passed (SIGNOFF PASS, 30 passed, faults 9 of 9, record 18 of 18). The release 1.1 run is this
record.

The ECO
-------

The change list compares the registers and read inputs of release 1.0's synthesized netlist with those of the
patched RTL's::

    REMOVED_REGISTERS u_apb_regs.reset_exit
    UNREAD_PORTS apb_penable
    registers 7911 -> 7910

The edit stage found the one gate that took both, and made the change the specification's section Release 1.1
ECO plans::

    APB ECO: _061421_/A now on net476
    APB ECO: u_apb_regs.pslverr$_DFFE_PP_/SI now on _000101_
    APB ECO: removing _061420_ (NAND2x1_ASAP7_75t_R)
    APB ECO: removing input475 (BUFx2_ASAP7_75t_R)
    APB ECO: removing u_apb_regs.reset_exit$_DFF_P_ (SDFHx1_ASAP7_75t_R)
    APB ECO: 6 nets to route again: _000101_ _018594_ apb_penable clknet_leaf_2__008808_ net3587 net476
    ECO flow: setup 9.8 ps, hold 15.4 ps, 0 slew and 0 capacitance violations
    ECO flow: nothing to repair, the design is passed on unchanged
    ECO shift: setup 579.7 ps, hold 7.8 ps, 0 slew and 0 capacitance violations
    ECO shift: nothing to repair, the design is passed on unchanged

The router's detailed pass took about a second, and six filler cells closed the freed sites. The timing passes
of the base flow's ECO, run on the result, found nothing to repair.

Verdict
-------

``SIGNOFF FAIL orxeq_eco (not signed off): 29 passed; failed: faults; not applicable: lock, antenna, levels,
record``

Every design check passed: bench (18 items), coverage, mutants, gate simulation, equivalence with the patched
RTL's netlist, RTL match, structure (apb_penable listed as unread), crossings, frozen, placement, routing, DRC,
LVS, power, IR drop, slack in every mode and corner, clocks, electrical, constraints, rebuilt views and the 17
goals. The faults check failed on 4 of 10 items, each because the clean case failed, not the planted one::

    error scan_open_input: the command fails without the fault: Chains: error, chain lengths differ by more than one
    error floorplan_bad_case: the command fails without the fault: check_floorplan: 1 failed

The ECO leaves chain 7 with 980 flops against 982, and the floorplan check and scan trace still held the chains
equal within one. Both now take the pattern length for release 1.1 (commits 82320e3 and 6cc5b27). The own
floorplan check of make signoff failed in this run for the same reason; the clock report, SLVT share, latency,
scan flush, four-state runs and the controller bench on the ECO's netlist (cut and whole, 22 cases each) passed.

Figures
-------

========================== ================ ================ ======================
figure                     release 1.0      release 1.1      bound
========================== ================ ================ ======================
setup, func and capture SS +19.92 ps        +19.92 ps        >= 17.92 ps
setup, shift SS            +581.87 ps       +581.87 ps       >= 579.87 ps
hold, func and capture FF  +14.78 ps        +14.78 ps        >= 12.78 ps
hold, shift FF             +10.00 ps        +10.23 ps        >= 8.00 ps
cells_added                                 0                <= 0
cells_removed                               3                <= 3
cells_resized                               0                <= 0
cells_moved                                 0                <= 0
nets_rerouted                               9                <= 9
placed cells               53,861           53,858
scan flops                 7,855            7,854
power                      55.67 mW         55.67 mW
IR drop VDD / VSS          0.72% / 0.59%    0.72% / 0.59%    <= 0.8%
mutants, all / control     90% / 90%        96.7% / 90%      >= 85% / 70%
coverage, lines / branches 99.5% / 98.7%    99.5% / 98.7%    >= 90%
========================== ================ ================ ======================

Release 1.0's column is run 016. The mutant survivors of release 1.1 are 7 (all) and 90 and 106 (control);
release 1.0's survivors 21 and 29 are caught by the release 1.1 bench. The sign-off figures were written to
runs/signoff.csv under orxeq_eco.

Views
-----

SHA-256 of the release 1.1 views that make apb_eco_views wrote. The LEF is equal to release 1.0's. The models
and SDCs are equal to handoff/1.1 (rebuilt, 10 of 10).

=============================== ====================================================================
view                            sha256
=============================== ====================================================================
orxeq.v                         e4d6a408155c132ebcf70e18d09c5c4ec88b2fa26cfa52a18134f9a35d33143d
orxeq.spef                      452b9347a23d06857ff188b51b5e8e9fa948bc1af05990b2eb92657240675c54
orxeq.gds                       8566bbf37feab16edf2c6659f1b0c1215b0d85b80e56a4c314b5f105a4158b4f
orxeq.lef                       e0663845d1085bafc27d70d3d81b02c992a3d3545c225ae71cca4b9f9a8d1d63
=============================== ====================================================================

Not checked here: the bench of this run is the one of commit f7c9078. The later bench patch (commit dc78422),
which checks the access after an APB reset held into test mode at its edge, ran in the release run 019.
