Power breakdown of release 1.1
==============================

This record splits the power of release 1.1 (run 019, commit 7bf4f7e) by unit, group and cell role, before any
power change is made. Every figure is run 019's own: its power table per instance at the typical corner on the
bench's workload, its activity and its final netlist. The tables were printed by scripts/power_breakdown.py::

    python3 scripts/power_breakdown.py build/signoff/apb_eco build/flow/results/asap7/orxeq/apb_eco/6_final.v \
        --limits signoff/orxeq.limits.toml --liberty <the 15 TT libraries of sign-off's power step> \
        --flops <table of scripts/power_breakdown_clock.tcl>

The script fails if a file is missing, a line of the power table, activity or netlist does not parse, or the
rows do not add up to the sign-off's figures within 0.005 mW.

Sign-off total and the SRAM budget
----------------------------------

Sign-off reports 55.67 mW, but its power table per instance adds up to 35.67 mW. The difference is the fixed
budget of the limits' power.macro_mw, which sign-off adds for every SRAM on top of the SRAM model's own figure:
3 mW for each single-port SRAM (fakeram7_64x256 and fakeram_256x64, two of each) and 2 mW for each capture SRAM
with two clocks (fakeram7_128x64, four), 20.00 mW in all. The SRAM models themselves give 14.47 mW, so
macro_power_mw is 14.47 + 20.00 = 34.47 mW. Both SRAM figures are estimates, because the models have typical
views only and no measured power.

The power of everything but the SRAMs is therefore 55.67 - 34.47 = 21.19 mW, not the 35.7 mW that a first
reading of the table gives. Sign-off's own groups split it into 3.51 mW clock, 9.07 mW sequential and 8.62 mW
combinational. All shares below are of these 21.19 mW.

Power by unit
-------------

Registers and named cells go by their instance prefix. The 45,111 cells with flat names (combinational cells,
repair, hold and port buffers, remapped logic) take the unit of the nearest named cells in their fan-out, by
breadth-first search back from the named cells; a tie goes to the unit with most loads at that depth. The 101
cells whose fan-out reaches only output ports take the unit of the nearest named cells in their fan-in. The 8
cells left without a unit are ties with no power. Clock buffers and the clock OR gates without a unit prefix
form the clock tree row; the ICGs and clock muxes go by their prefix.

==================================== ======= ======== ========= ======= ======== =======
unit                                 cells   internal switching leakage total mW share
==================================== ======= ======== ========= ======= ======== =======
ingress                              282     0.172    0.049     0.000   0.221    1.0 %
FIR taps                             23,238  6.204    5.364     0.018   11.586   54.7 %
FIR sum and output                   240     0.146    0.129     0.000   0.275    1.3 %
tap manager                          1,988   0.055    0.008     0.000   0.063    0.3 %
capture                              1,075   0.215    0.021     0.001   0.236    1.1 %
Kalman engine                        22,283  3.612    0.687     0.008   4.307    20.3 %
APB (apb_regs, obs_regs, tap_link)   4,209   0.951    0.008     0.001   0.960    4.5 %
clock control                        176     0.070    0.017     0.000   0.087    0.4 %
clock tree                           323     1.191    2.255     0.009   3.455    16.3 %
scan ports and lockup latches        36      0.002    0.001     0.000   0.003    0.0 %
non-SRAM total                       53,850  12.617   8.539     0.037   21.194   100 %
SRAM models (estimate)               8       13.436   0.005     1.031   14.472
SRAM budget                          8                                  20.000
total                                                                   55.665
==================================== ======= ======== ========= ======= ======== =======

The rows add up to sign-off's 55.665 mW to the last digit. The FIR taps carry more than half of the non-SRAM
power, the Kalman engine a fifth and the clock tree a sixth.

Power by group and kind
-----------------------

The clock network is every cell that the clock pins of flops, latches, ICGs and SRAMs reach backwards through
buffers, inverters, ICG clock inputs and the clock OR gates, up to the ports clk_obs, clk_kal, pclk and
scan_clk. It holds 351 cells at 3.507 mW, which equals sign-off's clock group.

The part of flop power that belongs to the clock pin was measured by scripts/power_breakdown_clock.tcl. It loads
sign-off's libraries, database, TT extraction, port loads and activity in OpenROAD, and computes each flop's power
once with the workload and once with every pin but CLK set to no toggles (duty unchanged). What is left is the
flop's internal power from its clock pin alone, plus its leakage. This is an estimate: the clock pin's energy in
the libraries depends on the state of D and Q, which the still run keeps at their workload duty.

=========================================== ====== ======== ========= ======= ========
group                                       cells  internal switching leakage total mW
=========================================== ====== ======== ========= ======= ========
clock network: buffers, ICGs, OR gates      351    1.218    2.278     0.010   3.507
clock network: flop clock pins (estimate)   7,912  7.008    0.000     0.000   7.008
sequential: rest of flop power              7,912  1.189    0.867     0.006   2.062
combinational                               45,595 3.203    5.393     0.021   8.617
SRAM models (estimate)                      8      13.436   0.005     1.031   14.472
SRAM budget                                 8                                 20.000
total                                              26.053   8.544     1.069   55.665
=========================================== ====== ======== ========= ======= ========

The clock network is thus 10.52 mW, half of the non-SRAM power, and two thirds of it is in the flops' own clock
pins. The still run gave each flop's workload power equal to sign-off's table before the pins were set.

Cells by role
-------------

============================ ======= ======== ========= ======= ========
role                         cells   internal switching leakage total mW
============================ ======= ======== ========= ======= ========
flops and lockup latches     7,912   8.196    0.867     0.006   9.070
clock buffers                323     1.191    2.255     0.009   3.455
clock gates (ICG)            23      0.017    0.002     0.001   0.021
clock OR gates               5       0.009    0.021     0.000   0.031
repair buffers (rebuffer)    2,649   0.188    1.289     0.005   1.483
hold buffers                 3,586   0.103    0.033     0.001   0.136
port buffers (input, output) 187     0.024    0.095     0.000   0.119
two inputs on one net        9,168   0.407    0.331     0.003   0.742
remapped logic (remap)       1,970   0.048    0.082     0.002   0.132
other buffers and inverters  9,042   0.124    0.748     0.002   0.874
other logic                  18,534  2.309    2.815     0.008   5.131
ties                         459     0.000    0.000     0.000   0.000
filler, decap and tap        69,691  0        0         0       0
SRAM models (estimate)       8       13.436   0.005     1.031   14.472
============================ ======= ======== ========= ======= ========

The repair buffers (2,643 rebuffer and 6 load_slew cells) draw 1.48 mW, ten times the hold buffers, because they
sit on data nets that toggle at the sample rate. Their power is almost all switching of the nets they drive.

The hold buffers were inserted by four steps of the flow, which the flow logs and their numbering tell apart.
Connectivity gives a second reading: a buffer whose chain ends only at scan inputs (SI, lockup latches,
scan_out) is there for shift.

============================ ========== ======= =============== ========
step                         mode timed buffers end only at SI  power mW
============================ ========== ======= =============== ========
clock tree, hold repair      func       2,054   794             0.121
clock tree, shift balance    shift      269     7               0.003
global route, hold repair    func       223     76              0.007
ECO, hold repair             shift      1,040   5               0.005
total                                   3,586   882             0.136
============================ ========== ======= =============== ========

So 870 of the buffers from the functional steps repair paths that end only at scan inputs, which the flow's
constraints time in the functional mode too. The shift-mode buffers sit mostly on flop outputs that also feed
functional logic. In func mode the scan inputs see the flops' own toggles, so these buffers are not free.

The 9,168 gates with two inputs on one net are mostly AO32x1 (5,672), OA332x1 (1,878), AO332x1 (805) and OA331x1
(294), from synthesis's mapping. They draw 0.742 mW.

Clock gates
-----------

Flops behind a gate are counted through the clock buffers from its GCLK. The share of cycles open is the duty of
the gate's ENA pin on the workload, since the ICG latches ENA while the clock is low.

=========================================== ====== ===== ======= ========== ========== =========
gate                                        flops  SRAMs clock   tree mW    flop clock open
                                                         cells              pins mW
=========================================== ====== ===== ======= ========== ========== =========
u_clock_ctrl.u_occ_obs.u_fast_gate          3,351  6     155     1.839      3.406      99.99 %
u_clock_ctrl.u_occ_obs.u_scan_gate          3,351  6     155     1.839      3.406      0
u_clock_ctrl.u_occ_kal.u_fast_gate          4,360  6     163     1.599      3.534      99.99 %
u_clock_ctrl.u_occ_kal.u_scan_gate          4,360  6     163     1.599      3.534      0
u_clock_ctrl.u_pclk_mux.u_func_gate         151    0     6       0.010      0.018      99.97 %
u_clock_ctrl.u_pclk_mux.u_test_gate         151    0     6       0.010      0.018      0
u_kalman.u_datapath_gate                    2,598  0     53      0.792      1.881      78.45 %
u_capture.g_bank[0].u_switch.u_gate_a       0      2     4       0.039      0          0.76 %
u_capture.g_bank[0].u_switch.u_gate_b       0      2     4       0.039      0          78.29 %
u_capture.g_bank[1].u_switch.u_gate_a, _b   0      2     4       0          0          0
u_wl_fir.g_tap[0..5].u_tap.u_active_gate    48     0     1 to 2  0.000      0.000      0.27 %
u_wl_fir.g_tap[0..5].u_tap.u_shadow_gate    48     0     1 to 2  0.000      0.000      0.27 %
=========================================== ====== ===== ======= ========== ========== =========

Each controller's fast and scan gate drive the same tree through the OR of the clock mux, so their rows count
the same flops. The figures of a gate include those of gates behind it. The tap gates' ENA toggles at 5.8 M/s
but is high 0.27 % of the time, so the 576 tap coefficient flops draw almost no clock power.

The workload itself keeps obs_valid high 99.8 % of the time (81 k edges per second). The Kalman engine is busy
(u_kalman.u_sequencer.bank_active) 78.3 % of the time, which is the datapath gate's duty. Capture writes
(u_capture.u_write.armed and enable) are active 0.76 % of the time, and bank 1 of the capture buffer is never
clocked. The tap gates open 0.27 % of cycles. Only 50 of 7,912 flops sit behind no clock gate, but the two
fast gates of the controllers are open 99.99 % of the time, so for 7,711 flops the gating in use is that of the
Kalman datapath (2,598 flops) and the taps (576 flops).

Registers with an enable
------------------------

There are 3,631 $_DFFE_PP_ bits at 3.201 mW. Their enable is found as the select of the mux on D that feeds back
the flop's own output, taken back through buffers, when one net serves more than half of a bank's bits. This
found the select net for 30 of 125 banks. The duty printed is that of the select net, whose polarity was not
checked, so a duty near 1 can mean an enable that is almost never asserted. The largest banks:

=============================================== ===== ======== ============= ===========
bank                                            bits  flops mW clock pins mW select duty
=============================================== ===== ======== ============= ===========
u_kalman.u_datapath.u_regfile.entry[*].value[*] 1,024 0.755    0.742         not found
u_tap_link.held_data[*]                         294   0.283    0.283         0.9914
u_kalman.u_state.state_read[*]                  288   0.263    0.263         not found
u_obs_regs.readback[*][*]                       144   0.183    0.183         not found
u_obs_regs.stage[*][*]                          144   0.174    0.174         not found
u_kalman.u_taps.tap_conj[*]                     144   0.139    0.138         0.9914
u_kalman.u_taps.tap_direct[*]                   144   0.138    0.138         0.9914
u_kalman.u_former.totals[*]                     160   0.119    0.118         not found
u_kalman.u_former.values[*]                     160   0.118    0.118         not found
u_capture.u_write.write_data[*]                 64    0.080    0.080         not found
u_capture.u_read.rd_data[*]                     48    0.043    0.042         not found
u_apb_regs.u_obs_link.held_response[*]          32    0.041    0.041         0.0026
u_kalman.u_regs, 7 banks (s_min, q, r ...)      224   0.211    0.211         0.9984
other 106 banks                                 761   0.647    0.641
all                                             3,631 3.201    3.178
=============================================== ===== ======== ============= ===========

Almost all of the enable registers' power (3.18 of 3.20 mW) is their clock pins, because their data rarely
changes. The complete list of banks is printed by the script.

Savings these figures support
-----------------------------

All of these are estimates from run 019's table, and none was tried.

=============================================== ============ ==================================================
change                                          estimate mW  how it was estimated
=============================================== ============ ==================================================
clock gating of the enable banks                2.4 (at most clock-pin power of the DFFE bits (3.18 mW) times the
                                                3.2)         share of cycles closed. The Kalman register file
                                                             (0.74 mW) is left out of 2.4 since its write rate
                                                             is unknown and it is already behind a gate open 78 %
fewer or smaller clock buffers                  0.3 to 0.7   10 to 20 % of the 3.46 mW clock buffers, which
                                                             are 2.26 mW switching on their nets
fewer repair buffers on toggling nets           0.5          a third of the 1.48 mW of rebuffer cells
gates with two inputs on one net                0.2          about 30 % of their 0.74 mW, for one input pin and
                                                             a smaller cell each
downsizing after routing                        0.15         5 % of the 3.2 mW combinational internal power
fewer hold buffers                              at most 0.13 all hold buffers (0.136 mW), 0.005 mW of them from
                                                             the shift-mode ECO
Vt swap                                         below 0.04   non-SRAM leakage is 0.037 mW in all
=============================================== ============ ==================================================

The data path flops of the FIR taps and the Kalman datapath cannot be gated further on this workload, since
obs_valid is high 99.8 % and the Kalman engine is busy 78 % of the time.

Not done or not measured
------------------------

- No power was computed on a changed design. Every saving above is an estimate from run 019's table.
- The SRAM figures (14.47 mW of models and the 20 mW budget) are estimates from typical-only views. They are 62 %
  of the total and no change to the logic moves them.
- Glitch power is not in the activity, which comes from a simulation without cell delays.
- The enable of 95 of 125 DFFE banks, the 1,024-bit Kalman register file among them, was not found by the mux
  rule. Its enable duty is unknown.
- The polarity of the DFFE select nets was not checked against the RTL.
- The flop clock-pin split is an estimate that holds D and Q at their workload duty.
- The unit of a flat cell follows its nearest named load. A cell shared by two units is counted once, in the
  unit it reaches first.
