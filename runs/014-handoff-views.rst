Hand-off views
==============

We made the views that ``make views`` writes fit for the chip team and checked
them at a small top. The design is the one that the full sign-off of run 010
passed (DEF sha256 b11a5aa4...), unchanged since. The scripts are those of
commits 13c91f5 and a6639b0, and the committed views those of 0e9b6de.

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
within 4.7 ps, the error of table lookup over input transition and load. The
top is never more optimistic than 6.6 ps in hold.

Worst differences over the three modes, top minus block, in ps:

========= ============== ============== ============== ==============
group     setup SS       hold SS        setup FF       hold FF
========= ============== ============== ============== ==============
obs, ref  -0.4 to +2.7   +3.0 to +6.6   -0.2 to +3.4   -4.3 to 0.0
eq        -3.6 to -0.1   0.0 to +3.1    -4.4 to 0.0    0.0 to +3.6
apb       -4.4 to -0.7   -3.9 to +3.1   -4.6 to +1.4   -4.6 to +3.8
scan      -3.8 to -3.7   +0.5 to +3.2   -4.7 to -2.3   -2.7 to +3.8
test      bounded        no path        bounded        no path
========= ============== ============== ============== ==============

Setup under a bound that ignores clock latency is printed but not judged
(resets in func, test_occ_sel in shift and capture, scan_in and scan_out in
capture). A model holds the block's clock latency inside its check and output
arcs, so the top cannot drop it: at SS the top reads the reset bound 188 ps
looser and scan_out 183 ps tighter than the block. These ports must be timed
at the chip against the block's own figures. The check fails with the slow
model at the fast corner (``make handoff_check_bad``: west input hold -13.6 ps
against +22.8, eq setup 224 ps short).

::

    func     slow   west_in   hold       56.473     63.074    6.601
    shift    fast   scan_in   hold       11.795      9.105   -2.690
    capture  slow   scan_out  setup     523.548    340.780 -182.768 bounded
    HANDOFF CHECK PASS

Rebuilt views
-------------

``signoff run signoff/orxeq.toml --only rebuilt`` passed 10 of 10 items: the
committed LEF, six models and three constraint files equal those in
build/flow/views.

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
- The views' key in the Makefile hashes flow/views.tcl and the constraints,
  but not flow/handoff_sdc.tcl or flow/abstract.tcl. After a change to either,
  the views stamp must be removed by hand.
- The committed views must be written again from the final design of the
  closure, and the check top again if the ports change.
