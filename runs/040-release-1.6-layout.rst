Release 1.6 layout
==================

Run 040 lays out release 1.6, release 1.5's RTL with the four mends of eco/1.6, by release 1.4's flow with its
spare cells, and judges it by a sign-off without the bench groups. It ran in the working tree with the flow
inputs of commit 22d0a68 (the same content keys: RTL patch, flow settings, constraints), the flow on its
default 8 threads::

    make release-1.6-views
    signoff run signoff/orxeq_1_6.toml --only size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals --out build/signoff/r16try1 -j 6

The flow went from synthesis to the ECO's GDS in 4 minutes and wrote the views in 6 more. Release 1.4 was
rebuilt beside it (make release-1.4-views) for the frozen check and the power comparison, with run 035's
netlist and GDS checksums (0d942364e0de, 471369e3ac23).

Why a new layout
----------------

The mends add 13 flops in the fast domains: a two-flop return synchronizer and a waiting flag for each of the
four event crossings, and the flag of the reload at release. A metal change reaches spares within 20 um of
the logic that changes (the reach of release 1.5's change). Unused spare flops of the right domain within
20 um (Manhattan) of each event toggle and register that changes, on handoff/1.5/spares.csv and release 1.5's
final DEF:

=================================== ======== ============== ================================
changed logic                       domain   flops needed   unused spare flops within 20 um
=================================== ======== ============== ================================
tap_late crossing                   clk_obs  3              0 (nearest 21.8 um)
cap_discard crossing                clk_obs  3              4
bank_done and update_nonfinite      clk_kal  6              4 (spare_25, spare_33)
capture armed                       clk_obs  0              2
current_gain and the reload flag    clk_obs  1              2
=================================== ======== ============== ================================

The tap_late crossing has none and the two clk_kal crossings, which stand 1 um apart, share four, so a
metal-only change cannot build the mends. The table comes from this computation on the two files (toggle and
register places read from the DEF's COMPONENTS)::

    flops = [row for row in spares.csv if row.cell starts with SDFH and row.used == "no"]
    count rows of the domain with |x - x0| + |y - y0| <= 20 for each place (x0, y0)

Placement and routing
---------------------

========================================= ============================ ===================
figure (flow's own reports)               release 1.4 (run 035 design) release 1.6
========================================= ============================ ===================
synthesis cells, registers                46,693, 7,976                47,778, 7,992
utilization before detailed placement     55.8%                        56.1%
clk_obs at placement, FIR taps (headroom) +99.2 ps                     +95.4 ps
clk_obs at placement, other logic         +195.1 ps                    +125.5 ps
clk_kal at placement, Kalman FMA loop     +255.3 ps                    +202.8 ps
global route violations                   0                            0
setup, hold at global route (estimate)    +27.2 ps, +12.3 ps           +28.8 ps, +12.0 ps
detailed route markers at the end         0                            0
setup after the ECO (flow's extraction)   +38.2 ps                     +34.9 ps
spare cells                               1,645                        1,673
========================================= ============================ ===================

The headroom rows are make RELEASE=1.6 placed_headroom and make RELEASE=1.4 placed_headroom (func at SS on
placed wires). Every clk_obs group has +95.4 ps or more at placement, above the +50 ps by which a layout is
judged before detailed routing; the FIR taps' worst path is u_wl_fir.g_tap[1].u_tap.single_q[3] to
m1_q_from_q_sum[10]. The clk_obs other-logic group's worst path runs from u_apb_regs.u_obs_link.reg_addr[5] to
u_obs_regs.reg_rdata[0], the register read mux, which the mends do not touch; its placement differs from
release 1.4's.

ECO lines of the flow::

    ECO flow: setup 34.9 ps, hold 11.4 ps, 0 slew and 0 capacitance violations
    ECO flow: 748 nets to route again
    ECO shift: setup 455.0 ps, hold -3.7 ps, 0 slew and 0 capacitance violations
    ECO shift: 1568 nets to route again

Sign-off without the bench
--------------------------

``SIGNOFF FAIL orxeq_1_6 (not signed off): 21 passed; failed: crossings, goals``

- crossings failed on the four new return synchronizers, from each event's toggle_late on pclk (scan_clk in
  capture mode) into u_toggle_back_sync.sync_stage1 in the event's domain, which had no [[crossing]] entry.
  signoff/orxeq_1_6.toml now lists them as a synchronizer scheme (commit 22d0a68); run 041 passes the group.
- goals failed only on the three bench figures, since the bench groups were left out.
- Timing: setup +52.6 ps (func and capture at SS), hold +11.2 ps; slack 57 of 57, clocks 21 of 21.
- Logic power 20.532 mW, power 55.773 mW in all (typical corner, SRAM views typical only, so an estimate).
- routing, drc, lvs, frozen (ports, pins, pin order, outline against release 1.4) and equiv passed.

Own checks
----------

Run on the same design, one by one, as make signoff-1.6 runs them:

- Clock report: insertion at most 274.1 ps (shift, SS), skew at most 31.5 ps (scan_clk in shift at SS), port
  registers within 16.4 ps of the mean (limits 350, 80 and 30 ps). The 126 spare flops get their shift figure
  apart, -8.5 to +11.9 ps from the mean at SS.
- SLVT share 6.37%, latency 7 cycles constant, spare check PASS (rules 1 to 7), 590 buffers on scan links (at
  most 1,124; release 1.4 has 438).
- Scan flush PASS: 8,062 flops, 1,008 six times and 1,007 twice, two lockup latches (chains 3 and 7).
- The four new bench cases on the final netlist (make netlist_bench with gain_at_release, init_during_reset,
  continuous_withdrawn and close_events): BENCH PASS each.

Picture
-------

040-release-1.6-layout.png is the routed design, M2 to M7 (make RELEASE=1.6 layout_image). doc/layout.png is
its placed cells by unit with the spare clusters (make RELEASE=1.6 unit_image).

Not checked in this run: the bench, coverage, mutants, gate simulation, faults, rebuilt views and record
groups, which run 041 covers.
