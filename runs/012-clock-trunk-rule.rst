Clock trunk rule
================

We tried the clock plan's rule of double width and double spacing on M5 and M6
once more, this time on the trunk nets alone: every clock net from a clock pin
or a controller output down to the level above the leaves. Leaf nets kept the
default rule. Three builds were made from commit 916d969, each from the placed
design through the ECO stage:

- base: the flow as committed, for comparison.
- 012: the planned rule, ``create_ndr -width {M5:M6 *2} -spacing {M5:M6 *2}``.
- 012b: the narrowest wide widths that the kit allows,
  ``create_ndr -width {M5 0.12 M6 0.16} -spacing {M5:M6 *2}``.

In 012 and 012b the tree builder's own rule (double spacing on the upper half of
the levels) was left off, and the trunks were asked to keep to M5 and M6 with
``set_routing_layers -clock M5-M6`` before the tree was built. Once the tree was
built, a walk from the four clock ports through buffers, clock gates and the
controllers' ORs gave the rule to each net whose loads were all such cells
(93 nets), and the tree builder evened out the tree again with the rule in
place. In 012 it found nothing to gain and kept the tree. The shift balance gave
its new nets the rule too. These script changes are not committed.

Cause
-----

The planned rule cannot be drawn in this kit. The width tables of the
technology LEF allow 0.024, 0.12, 0.216 um and wider steps on M5, and 0.032,
0.16, 0.288 um and wider steps on M6. A double width (0.048 and 0.064 um) is
not among them. In 012 the router wrote every M5 and M6 segment of the ruled
nets as TAPER, that is at minimum width and spacing (772 um on M5 and 1,056 um
on M6). One trunk of clk_kal in the two routed DEFs:

::

    012   NEW M6 TAPER ( 140508 87248 ) ( 146940 * )
    012b  NEW M6 ( 140496 87248 ) ( 146940 * )

012 therefore met every clock limit without the rule being in the layout. It
even loses the double spacing that the tree builder's rule gives the upper
levels in the base build. The rule of the run record Sign-off with the double
clock rule (twice the width from M4 to M7) meets the same tables on all four
layers, so its wires were most likely drawn at minimum width as well. Its logs
are gone, so this is not confirmed, but the 32 ps of that run cannot be laid on
wider wires.

The wire estimate does not follow a rule either. The router prices clock trunks
by the layers they are routed on, and ``set_wire_rc -clock`` reaches the leaves
alone. It counts a rule's width only in the session that created the rule, and
never raises the capacitance. The tree's own evening-out saw the rule's
resistance, while the shift balance and both clock reports, each in a session
of its own, saw no rule at all. Summed over the 89 ruled trunk nets:

=============================================== ============ ============
89 ruled trunk nets, sum over nets              R (kohm)     C (pF)
=============================================== ============ ============
012b, estimate without the rule's width         79.8         0.529
012b, estimate with double width                53.6         0.529
012b, estimate with 012b widths                 37.9         0.529
012, extracted (drawn at minimum width)         83.0         0.438
012b, extracted (drawn wide)                    54.9         0.653
=============================================== ============ ============

012b's wide trunks thus have 24% more capacitance than any estimate, and 45%
more resistance than the tree builder assumed while it evened out the tree.

Clock figures
-------------

Own clock report (``scripts/clock_report.tcl``): the largest insertion, the
largest skew of any domain and the worst port register offset from the mean,
in ps. At the tree stage it reads the placed DEF with its estimate; on the
final design it reads the extracted SPEF. Limits: 350, 80 and 30 ps.

============= ================= ================= =================
tree stage    base              012               012b
============= ================= ================= =================
func SS       261.5 33.5  8.9   265.5 33.2  5.8   284.3 33.6  6.8
func FF       175.3 27.1  6.3   172.8 29.2  5.7   181.4 29.5  5.9
shift SS      298.6 33.5 18.6   298.6 33.2 17.7   304.8 40.0 18.1
shift FF      195.3 28.1 13.5   196.6 29.7 13.5   196.4 29.6 13.0
capture SS    272.2 33.5  9.2   272.3 33.2  5.8   284.3 33.6  6.8
capture FF    175.3 27.1  6.3   172.8 29.2  5.7   181.4 29.5  5.9
============= ================= ================= =================

============= ================= ================= =================
final design  base              012               012b
============= ================= ================= =================
func SS       233.2 23.3  7.1   237.2 25.8  4.0   269.0 20.8  4.4
func FF       150.3 15.4  6.0   149.0 18.9  2.0   162.1 14.4  3.2
shift SS      265.6 36.8 20.4   264.4 37.9 20.1   285.9 40.4 20.4
shift FF      161.0 23.8 13.4   161.9 24.3 12.2   172.4 27.5 14.2
capture SS    252.1 23.3  7.1   246.2 25.8  6.2   269.0 20.8  4.4
capture FF    152.8 15.4  6.0   150.3 18.9  3.0   162.1 14.4  3.2
============= ================= ================= =================

Each cell gives insertion, skew and port offset. Every report ended ``PASS
clock report: insertion, skew and port registers within limits``. The tree
stage's ``make clocks`` agreed: at most 288.0, 289.7 and 294.9 ps of insertion
and 28.5, 29.8 and 35.8 ps of skew (shift SS) for base, 012 and 012b.

Timing, routing and faults
--------------------------

Worst setup and hold slack of all clocks in ps, from ``make cts_timing`` at the
tree stage and ``make final_timing`` on the final design, and the setup slack of
global route, which found no hold miss. On the final design capture equals func
at both corners.

================= ============ ============ ============
setup / hold      base         012          012b
================= ============ ============ ============
tree, func SS     +6 / +44     +43 / +45    +33 / +45
tree, func FF     +256 / +20   +260 / +12   +263 / +8
tree, shift SS    +508 / +41   +506 / +41   +503 / +35
tree, shift FF    +683 / -15   +681 / -15   +677 / -15
tree, capture SS  +6 / +42     +43 / +40    +33 / +40
tree, capture FF  +256 / +9    +260 / +8    +263 / +8
global route      +31          +38          +25
final, func SS    +42 / +41    +58 / +40    +33 / +41
final, func FF    +297 / +17   +306 / +16   +298 / +16
final, shift SS   +574 / +41   +566 / +32   +552 / +41
final, shift FF   +723 / +15   +722 / +15   +723 / +11
================= ============ ============ ============

The shift hold miss at the tree stage is the known gap of the placement
estimate at the chain heads, the same in all three, and the ECO's shift pass
repairs it. Global routing ended without overflow in all three. Detailed
routing and the ECO's reroute ended with no violation in all three. In 012b the
worst func path at SS ends at the direct tap SRAM (+33 ps), and one wide M5 wire
of clk_kal ends within half a spacing of the north edge beside its pin, which a
top that abuts the block there would have to keep clear.

Decision
--------

The planned rule stays open, because the kit's width tables have no double
width on M5 or M6. The narrowest wide widths that they hold (012b) are drawn
and meet every clock limit, at 9 ps of setup at SS against base and with the
edge wire above. They are five times the minimum width and the estimate does
not follow them, so they are not taken in without a change of the plan. The
flow keeps the tree builder's double spacing on the upper half of the levels.

Not checked
-----------

The sign-off command was not run on 012 or 012b, so the kit's DRC deck, LVS and
sign-off timing were not run on either. The router's own fault count is the
only DRC figure. A rule of double spacing at minimum width on every trunk, the
part of the planned rule that can be drawn, was not tried.
