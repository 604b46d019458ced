Power levers for release 1.2
============================

Release 1.1 draws 21.194 mW outside the SRAMs (run 020). The goal for release 1.2 is at most 90% of that,
19.07 mW. The breakdown named the levers: clock gating of the registers with an enable (3,631 bits, 3.20 mW,
almost all of it clock-pin power), the clock tree (3.46 mW), the repair buffers (1.48 mW), the gates with two
inputs on one net (9,168 cells, 0.74 mW) and downsizing after routing. Each lever below was built on release 1.1's
RTL (rtl/ with the patch in eco/) with ``make RELEASE=1.2``, routed, and measured by the sign-off's own power
check on the routed design (``signoff run signoff/orxeq_1_2.toml --only power`` with ``-D flow=`` the build
folder), on the bench's unchanged workload at the typical corner. The flow reaches the routed design in two to
three minutes here, so each lever was judged on the routed design rather than at placement or after the clock
tree, and no power report was made at those stages. The logic power is power_mw - macro_power_mw; macro_power_mw
stayed 34.470 mW in every run, an estimate from the SRAMs' typical-only views.

Results
-------

======================================================= ========= ===== ======= ========== ============ ======
build                                                   power_mw  logic clock   sequential combinational flow
                                                                        mW      mW         mW           setup
======================================================= ========= ===== ======= ========== ============ ======
release 1.1, run 019                                    55.665    21.19 3.51    9.07       8.62         
A: clock gates on enable banks of 4 bits or more        53.904    19.43 3.12    6.44       9.87         +58 ps
B: A, AND-OR gates that synthesis ties barred           53.801    19.33 3.34    6.49       9.50         +52 ps
C: B, the same gates barred in repair too               not run                                         +23 ps
D: B, a power-recovery pass after routing               no change                                       +52 ps
E: B, clock buffers in LVT instead of SLVT              53.957    19.49                                 +46 ps
H: B, synthesis mapping weighted for power              52.979    18.51 3.26    6.36       8.89         +40 ps
======================================================= ========= ===== ======= ========== ============ ======

A. Synthesis turns the enable of every register bank of four bits or more into a clock gate (ICGx2 RVT, 283
gates over 3,082 bits), and the flow connects each gate's test enable to scan_en. Sequential power fell by 2.63
mW and the clock network by 0.39 mW, as the breakdown expected (about 2.4 mW). Combinational power rose by 1.25
mW: the repair after placement remapped more logic (3,843 cells against 1,970) and used more LVT cells in the
FIR taps (flat LVT cells 3.31 mW against 2.48), so the FIR taps gained 1.17 mW although their function did not
change. A alone saves 1.76 mW, short of the goal.

B. ASAP7's AO32x1 is smaller than its AO22x1, so synthesis builds AND-OR terms from AO32, OA332 and their kin
with two inputs on one net (7,840 in A). With these cells barred in synthesis none is left in the final netlist,
the cell area rises by 1.6%, and power falls by 0.10 mW. This also closes the open item of gates timed jointly.

C. Barring the same cells in the repair steps as well cost 29 ps of setup on the flow's extraction (the repair
uses them with inputs of their own), so it was dropped before any power run.

D. ``repair_timing -recover_power 100`` with a 30 ps setup margin on the routed design resized no cell and
removed no buffer (the router reported 0 resized and 0 removed), so the pass was taken out of the ECO.

E. The SLVT clock buffers take 15 to 20% more internal energy per edge than LVT ones in the kit's tables, but
with LVT buffers the tree builder needed more of them, and power rose by 0.16 mW against B. Dropped.

H. With the mapping weighted for power, synthesis made 289 gates over 3,130 bits, fewer repair buffers
followed (1,943 against 2,649 in release 1.1), and combinational power fell by 0.61 mW against B. H meets the
goal with 0.56 mW to spare and is release 1.2's flow, with two more settings taken from the review of the change:
every pin placed from release 1.1's abstract, and hold repaired to 12 ps in the ECO. Its sign-off figures are in
run 022.

Not done
--------

- The chains are stitched by location as in release 1.0. Flops behind different gates then meet in one chain,
  and the shift hold repair put about 1,100 buffers more on scan paths than inside one gate's bank (the review
  of the change counted 1,091 of 1,662 such links with a hold buffer). Stitching by gate first was not tried; the
  hold buffers of release 1.1 drew 0.136 mW in all, so the gain is below 0.1 mW.
- Gating the Kalman register file per entry by an RTL change was not needed once H met the goal.
- A power report with the workload's activity at placement or after the clock tree was not made.

Builds: A in build/flow-1.2 at 19:06, B in build/flow-1.2b, C and D in build/flow-1.2 at 19:37 and 19:58, E in
build/flow-1.2i, H in build/flow-1.2h, all on 2026-12-23 from the working tree of commits a19c181 to e01facd.
