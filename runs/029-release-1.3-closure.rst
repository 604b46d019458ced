Release 1.3 closure
===================

Release 1.3's layout (make release-1.3, with the retiming and placement margin of run 028) was signed off with
``signoff run signoff/orxeq_1_3.toml --out build/signoff/orxeq_1_3`` three times, each time after a scripted ECO
change. The design, frozen pins and outline, rebuilt views (LEF equal to release 1.2's), LVS, crossings,
constraints and the bench at 0.833 ns passed in every run.

Runs
----

=========== ===================================================== ======================== ==========================
build       ECO                                                   electrical (slew, SS)    slack
=========== ===================================================== ======================== ==========================
1 (568ce73) hold repaired only where it fails                      9 pins at 419 ps (320)   hold shift FF -0.66 ps
2 (4a628d1) hold repaired under 12 ps, slew bound 320 ps           9 pins at 419 ps (320)   57 of 57 pass
3 (38c28a6) as 2, slew counted on test_mode, scan_en, test_occ_sel 19 of 19 pass            hold shift FF -0.66 ps
=========== ===================================================== ======================== ==========================

Slew. The nine pins are the loads of test_mode's buffer, an INVx1 driving 26 fF over about 100 um. Every mode
holds test_mode by case analysis, and the flow's timer gives a constant net no slew, so neither the placement
repair nor the ECO saw it, while sign-off checks every net. The ECO now lifts the case on these ports while it
counts and repairs slew (ECO_CONSTANT_PORTS), which cleared the check in build 3.

Hold. Sign-off finds three endpoints at shift FF short by at most 0.66 ps:

::

   fail hold/shift/FF: -0.000657 ns (at least 0), u_tap_link.held_data[144]$_DFFE_PP_/QN to
   u_tap_manager.u_conj_sram.u_macro/wd_in[0]; 3 of 16494 endpoints miss, by 0.000978 ns in all

The flow's extraction shows 1.7 ps of shift hold, and its hold repair with a 12 ps margin reports no violation
(RSZ-0033), so in build 3 the ECO's shift pass changed nothing. In build 2 the same pass rerouted 1,457 nets
and sign-off's hold passed. A fourth attempt put a delay cell ahead of every endpoint that the flow's timer shows
under 12 ps; it found none, and was taken out again. The difference between the flow's and sign-off's
extraction at these SRAM data pins is the cause that remains. The next attempt is an ECO round on sign-off's own
parasitics (parasitics/FF.spef), which was not made in this session.

Sign-off report of build 3 (excerpt)
-----------------------------------

::

   PASS  rebuilt      11 of 11 items passed
   PASS  frozen       4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        56 of 57 items passed
   PASS  crossings    12 of 12 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  goals        14 of 15 items passed
           fail hold_slack_shift_FF_ns: -0.000657 (at least 0.006)

The faults and record groups had not reported when the run was stopped at the end of the session, so the run has
no verdict line. make worst_paths RELEASE=1.3 WORST_SIGNOFF=build/signoff/orxeq_1_3, on the run's own extraction,
gives +50.6 ps of func setup at SS (FIR taps, M1) and the same -0.7 ps of shift hold at FF
(029-release-1.3-worst-paths.txt). The layout picture of build 3 is 029-release-1.3-layout.png (placed cells by
unit; the eq_ registers stand at the east pins).

Other figures of build 3 are in the README's release 1.3 column. Release 1.3 is not signed off.
