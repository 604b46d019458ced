Hold into the direct tap SRAM and hand-off constraints on sign-off's wires
==========================================================================

The design is the final design of release 1.0 (build/flow/results/asap7/orxeq/eco/6_final), and the sign-off is
the one of run 015 in build/signoff/full. During this work that folder was written again by a full sign-off of the
same design, which stopped before its report. Its extraction (SPEF sha256 0e1311a0...) and the worst slacks in its
timing reports were exactly those of run 015, and the single path below gave the same report on both. The
sign-off figures of the hand-off comparison are therefore taken from the worst lines of its timing reports
(timing/MODE/CORNER/sta.tsv), which are the figures that run 015's report holds.

Hold into the direct tap SRAM
-----------------------------

Run 015 left open why the worst-path excerpt read the shift hold path at FF from u_tap_link.held_data[33] to
u_tap_manager.u_direct_sram.u_macro/wd_in[33] at +3.5 ps, where sign-off reads +11.9 ps. We timed that path alone
(``report_checks -path_delay min -from`` its CLK ``-to`` the pin, ``-format full_clock_expanded -fields {slew cap
input_pins}``) with the script's loading in the router, with the same loading and the inputs of a gate timed one
at a time, with the script's loading in OpenROAD, and with sign-off's own libraries, layout, order of reading and
extraction in OpenROAD. Scripts and reports are in build/timing_trace.

=================================== ======================= =======================
element, ps                         script as it was        one input at a time
                                                            (sign-off)
=================================== ======================= =======================
launch clock at CLK                 112.60                  112.60 (112.50)
CLK -> QN, SDFHx1                   38.95 rise              37.95 fall (37.95)
_062959_ INVx1                      17.61 fall              19.91 rise (19.92)
_086826_ AO32x1                     A2 -> Y 20.96 fall      A3 -> Y 28.47 rise (28.48)
hold10337, hold10338 BUFx2          17.04, 17.66            16.70, 17.59
arrival at wd_in[33]                228.72                  237.16 (237.07)
capture clock at clk                167.26                  167.26 (167.21)
uncertainty, library hold           8.0, 50.0               8.0, 50.0
slack                               3.46                    11.90 (11.86)
=================================== ======================= =======================

The clock arrivals, the SRAM's hold of 50 ps from its typical view, the uncertainty, the derates and the
extraction are the same on both sides, so none of them is the cause. The difference is the AO32x1 _086826_,
whose A2 and A3 share the net _020381_. The router's timer by default takes two inputs on one net as switching
together. For a falling pair that shortens the A2 arc from 30.45 ps, as each input alone reads it, to 20.96 ps,
and the falling edge became the worst one. Timed one input at a time, the worst edge is the rising one through
A3. Sign-off's timer has no such term, and the script's loading in OpenROAD gives sign-off's 11.86 ps exactly::

    ARC A2 fall-at-sram slack 13.1086 ao32 A2->Y 30.4522    (one at a time)
    ARC A2 fall-at-sram slack  3.4636 ao32 A2->Y 20.9643    (switching together)
    ARC A3 rise-at-sram slack 11.8964 ao32 A3->Y 28.4718    (one at a time)

scripts/worst_paths.tcl now sources the router's timing setting from the tools folder, as the views script
does, so that it times gates as sign-off does. We ran the recipe of ``make worst_paths
WORST_SIGNOFF=build/signoff/full`` before and after, with its reports under build/timing_trace. Before, it
reproduced run 015's excerpt line for line. After, all 18 paths have sign-off's endpoints in sign-off's order.

=========================== ============ ============ ============
worst path, ps              sign-off     before       after
=========================== ============ ============ ============
func setup SS               19.9         19.4         19.8
func hold FF                14.8         14.7         14.7
shift setup SS              581.9        581.9        581.9
shift hold FF               10.0         3.5          9.6
wd_in[33] hold FF, shift    11.9         3.5          11.9
=========================== ============ ============ ============

Capture mode reads as func mode. The 0.4 ps left on paths from ports comes from the driving cell, whose
delay the router splits between the port and its net differently (scan_clk: 9.68 ps at the port and 10.47 ps on
its net, against 20.11 ps and none in OpenROAD). On the flow's own extraction the pin reads 16.4 ps, 4.5 ps more than on
sign-off's. That does not enter the 8.4 ps, because run 015 timed on sign-off's extraction.

Hold margin of the pin
----------------------

The integration notes ask hold inside the block to cover the 4 to 6 ps by which flat timing at the top read worse
than the block alone. wd_in[33] keeps 11.9 ps at FF in shift mode, so 5.9 ps remain after the worst of that
loss. In func and capture mode the pin has 61.8 ps. The chip's flat timing, like sign-off, times each input on
its own. If the speed-up of the two inputs switching together is real, the pin has 3.5 ps in shift mode, which
would be 2.5 ps short of 6 ps. Run 015 notes that the SRAM is disabled in test mode (ce low). With that term on,
no other hold endpoint in func or shift mode at FF falls under 6 ps.

Hand-off constraints on sign-off's wires
----------------------------------------

We ran the measure and write steps of ``make views`` (flow/handoff_sdc.tcl) with HANDOFF_SPEF set to sign-off's
SS.spef for the slow corner and FF.spef for the fast one, into build/timing_trace/handoff_ss_ff/sdc. The same
steps on the flow's SPEF wrote the committed files byte for byte, which confirms the recipe. Both sets were timed
on sign-off's extraction with ``make handoff_signoff HANDOFF_SIGNOFF=build/timing_trace/signoff_copy
HANDOFF_WORK=...`` (HANDOFF=build/timing_trace/handoff_ss_ff for the second):

======== ====== ====== ========== ============ ======= ============== =======
mode     corner check  sign-off   committed    diff    from sign-off  diff
                                  (flow refs)          wires
======== ====== ====== ========== ============ ======= ============== =======
func     slow   setup  19.920     19.920       0.000   19.920         0.000
func     fast   hold   14.783     14.783       0.000   14.783         0.000
capture  slow   setup  19.920     19.920       0.000   19.920         0.000
capture  fast   hold   14.783     14.783       0.000   14.783         0.000
shift    slow   setup  581.873    581.873      0.000   581.873        0.000
shift    fast   hold   10.004     8.446        -1.558  10.005         +0.001
======== ====== ====== ========== ============ ======= ============== =======

The committed constraints pass on this design at 1.558 ps at most. The 2.2 ps of the hand-off record belonged
to run 010's design, whose worst shift setup started at test_occ_sel. Here it is internal (fast_open to the
clock gate's ENA), so the reference does not enter it. The deviation left is shift hold at FF on a scan_in path,
and it is the extraction alone. The scan_clk reference's early arrival at FF is 116.559 ps on the flow's wires
(u_kalman.u_former.totals[11]) and 118.118 ps on sign-off's (u_kalman.u_regs.gain_im[9]), so the -min input
delay differs by 1.559 ps. Measured on sign-off's wires, the constraints agree with sign-off within 0.001 ps
in every mode and corner. Between the two extractions, the references move by up to 2.1 ps (func, slow, late
arrival 226.252 against 228.368 ps).

Not checked
-----------

- Sign-off's figures come from its timing reports. The rewritten sign-off folder has no report.json, so a small
  file with those figures stood in for it in the comparison (build/timing_trace/signoff_copy).
- Whether two inputs on one net switching together really speed up the AO32 arc was not checked, because we have
  no transistor-level model of the cell. The final netlist has about 9,200 gates with two inputs on one net,
  mostly AO32x1, OA332x1 and AO332x1 from synthesis. Sign-off bounds none of them.
- The TT corner, port groups on sign-off's wires and the timing models were not compared.
- ``make worst_paths`` itself was not run, because it writes under build/flow. Its recipe was run with the same
  commands and the reports written elsewhere.
