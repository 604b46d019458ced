Hand-off views
==============

We made the views that ``make views`` writes fit for the chip team and checked
them at a small top. The design is the one that the full sign-off of run 010
passed (DEF sha256 b11a5aa4...), unchanged since. The scripts are those of
commits 13c91f5 and a6639b0, and the committed views those of 0e9b6de.
The views were later written again from the design with the denser grid of
run 013 (commit 11cab98), which made the models differ from the block at APB
input setup. That cause and its fix are in the section on the grid below, and
the tables of the check top give the figures of the current views.

Hand-off constraints
--------------------

Each mode's constraints count the port budgets from the mean clock arrival at
the block's registers, which only the sign-off helper finds. ``make views`` now
times each mode at each corner once more with the helper, takes the register
it names and that register's early and late arrival, and writes
``orxeq_MODE.sdc`` with the budgets as plain delays, one per corner
(``orxeq_corner`` selects it). A comment above each group of delays names the
register and its arrivals. Only the branches for a built tree are kept, and
every exception keeps its reason. One bound needed more than a copy: in
capture mode scan_out is bounded from the fast clocks with
``-ignore_clock_latency``, which also drops the reference's arrival from the
output delay. The first version of the script kept the bound as it was, and
the comparison below found scan_out 251 ps too optimistic at SS. The bound now
takes the same arrival off (4941 ps becomes 4689.899 at SS and 4789.206 at FF).

On the final netlist and the flow's extracted wires, the hand-off constraints
and the mode's own constraints agree to 0.001 ps in every mode and corner, on
the worst setup and hold and on every port group (``make handoff_check``,
section constraints).

Against sign-off's own figures (``make handoff_signoff``, on the wires that
sign-off extracted for run 010):

======== ================ ============== ================ ============== ============
mode     setup SS, ps     hand-off       hold FF, ps      hand-off       flow wires
         sign-off                        sign-off                        setup / hold
======== ================ ============== ================ ============== ============
func     55.325           55.325         16.691           16.691         46.044 / 17.090
shift    570.373          572.597        12.772           12.286         579.082 / 11.795
capture  55.325           55.325         16.691           16.691         46.044 / 17.090
======== ================ ============== ================ ============== ============

Five of the six agree within 2 ps. Shift setup at SS is 2.224 ps over sign-off,
on the path from test_occ_sel, which starts at the scan_clk reference. The
references were taken on the flow's wires, the ones the chip team gets with the
views, and there the scan_clk registers arrive earlier: sign-off's nearest
register sits at 226.98 ps midway between early and late, ours at 224.70 ps.
The last column shows the larger effect of the two extractions on internal
paths (9.3 ps on the worst func path). The views would match sign-off exactly
only if they carried sign-off's extraction.

Timing models and the check top
-------------------------------

The six models are written one mode and corner a session, from the hand-off
constraints without ``set_driving_cell``, and read the kit's clock gates
without the condition on their test enable, as sign-off does. They came out
equal to the models before this change, apart from the header. Two builds of
the views from the same design gave the same LEF, models and constraints, byte
for byte (3.4 minutes each, three sessions side by side).

The check top (tests/top) holds orxeq by its LEF and the model of the mode and
corner. Its ports carry the block's clocks, case analysis, BUFx4_ASAP7_75t_L
drivers, loads, derates, budgets and port exceptions, taken from the hand-off
constraints. The drivers are driving cells, as in the block's constraints, and
not cell instances: a BUFx4 instance adds its whole delay of about 20 ps to the
clock, where the block counts only the part that the load adds. Its port
groups are compared with the block's flat timing on the flow's wires, from
which the models were written.

The models' clock-to-output arcs carry no derate, while their setup and hold
arcs do. The chip must therefore derate the orxeq instance as it derates its
own cells (early 0.95, late 1.05), as the check top does through the hand-off
constraints. Without the derates the top read eq setup 24 ps and hold 19 ps
better than the block at SS, and the inputs within 2 ps of the derated top. The tolerance is 8 ps. The
largest difference outside bounded rows is 6.6 ps, the worst west input hold
at SS, where the model gives the input one pin capacitance in place of the
extracted port net and the top's driver is 10 ps faster. The other rows lie
within 4.2 ps, the error of table lookup over input transition and load. The
top is never more optimistic than 6.6 ps in hold.

Worst differences over the three modes, top minus block, in ps:

========= ============== ============== ============== ==============
group     setup SS       hold SS        setup FF       hold FF
========= ============== ============== ============== ==============
obs, ref  -0.1 to +1.8   +4.1 to +6.6   0.0 to +2.7    -1.8 to +1.7
eq        -2.6 to -0.1   0.0 to +1.9    -3.5 to -0.1   0.0 to +2.7
apb in    0.0 to +2.4    -3.2 to -0.2   +0.1 to +3.1   -4.0 to -0.3
apb out   -3.2 to -0.7   0.0 to +2.4    -4.2 to -0.6   +0.2 to +3.2
scan      -3.2 to -2.8   -2.4 to +2.6   -3.7 to -3.2   -3.5 to +3.2
test      bounded        no path        bounded        no path
========= ============== ============== ============== ==============

Setup under a bound that ignores clock latency is printed but not judged
(resets in func, test_occ_sel in shift and capture, scan_in and scan_out in
capture). A model holds the block's clock latency inside its check and output
arcs, so the top cannot drop it: at SS the top reads the reset bound 188 ps
looser and scan_out 183 ps tighter than the block. These ports must be timed
at the chip against the block's own figures. The check fails with the slow
model at the fast corner (``make handoff_check_bad``: west input hold -31.9 ps
against +17.6, eq setup 211 ps short).

::

    func     slow   west_in   hold       40.043     46.616    6.573
    func     fast   apb_in    setup    5326.130   5326.180    0.050
    capture  fast   apb_in    setup    5316.770   5319.846    3.076
    capture  slow   scan_out  setup     514.012    325.447 -188.565 bounded
    HANDOFF CHECK PASS

Models of the denser grid
-------------------------

With the grid of run 013 (M5 pairs every 2.7 um, M7 pairs every 5.4 um) and
the views of commit 11cab98, ``make handoff_check`` failed on APB input setup
at FF. The top read 11.6 ps less slack than the block in func mode and 8.6 ps
less in capture and shift. Every other row stayed within 6.6 ps.

On both sides the worst path starts at apb_paddr[0], and the port looks the
same from outside. Its net carries 0.922 fF (0.341 fF of wire and the pin of
the first hold buffer), which is also the model's pin capacitance. The BUFx4
driving cell takes 0.85 ps in the block and 0.75 ps at the top, with a slew of
6.55 and 6.58 ps, and the wire to the buffer adds under 0.1 ps. Inside the block
the pin reaches u_apb_regs.sent after 348 ps of data path. At the top the
model's setup arc to pclk (fall, at a pclk slew of about 10 ps and a data slew
of 6.58 ps) gave 331.0 ps, 11.7 ps more than the block's data delay less its
clock arrival plus the register's setup.

The models hold the timing of the session that writes them, and that session
reads some gates differently from OpenSTA, which times the block in sign-off
and in this check. Timed there, apb_paddr[0] has its worst path to
u_apb_regs.prdata[26], through _080482_ (INVx6 on a net of 45.7 fF with 18 ps of
wire and 83.6 ps of slew at the far end) into the OA332x1 _084526_. The router
takes inputs of one gate that carry one signal as switching together and adds
11.0 ps to that arc (11.6 ps derated). OpenSTA times each input alone and reads
the same arc as 38.4 ps. The long net on this path came with the denser grid.

The views are now written with inputs of a gate timed one at a time, so that
the models read gates as sign-off does. The router's setting for this stands
in the tools folder, and flow/views.tcl sources it. The LEF and the hand-off
constraints came out unchanged, and only the six models changed. Top minus
block, in ps:

============= ========== ========== ==========
APB inputs    func       capture    shift
============= ========== ========== ==========
setup FF      -11.630    -8.610     -8.610
after         +0.050     +3.076     +3.076
setup SS      -4.403     -2.031     -2.031
after         +0.023     +2.391     +2.390
hold FF       -0.317     -4.077     -4.077
after         -0.257     -4.019     -4.019
============= ========== ========== ==========

The 8 ps tolerance stands, since its reasoning above holds once both sides
time gates alike. The largest difference is again the west input hold at SS
(6.6 ps). ``make handoff_signoff`` was not run again, because it needs the
wires of a full sign-off of this design.

Rebuilt views
-------------

``signoff run signoff/orxeq.toml --only rebuilt`` passed 10 of 10 items: the
committed LEF, six models and three constraint files equal those in
build/flow/views. It passed again after the models were written with gate
inputs timed one at a time.

Regenerating the views
----------------------

Once the closure's final design is built, the committed views are written
again and checked with:

::

    make views
    cp build/flow/views/orxeq.lef handoff/
    cp build/flow/views/lib/*.lib handoff/lib/
    cp build/flow/views/sdc/*.sdc handoff/sdc/
    tclsh tests/top/make_top.tcl handoff/orxeq.lef tests/top/orxeq_top.v
    make handoff_check handoff_check_bad
    signoff run signoff/orxeq.toml --only rebuilt --out build/signoff/handoff-rebuilt

``make handoff_signoff`` follows the full sign-off of that design. The check
top changes only if the ports do.

Open
----

- Shift setup at SS on sign-off's wires is 2.2 ps over the 2 ps limit, from the
  two extractions (above).
- The views' key in the Makefile hashes the views scripts and the
  constraints, but not the router's setting in the tools folder. After a
  change to that setting alone, the views stamp must be removed by hand.
- The committed views must be written again from the final design of the
  closure, and the check top again if the ports change.
- The check compares slack at port groups only. A gate inside the block
  whose inputs carry one signal is timed without the switching term by
  sign-off, the models and the check alike, so none of them bounds that
  effect.
