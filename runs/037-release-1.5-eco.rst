Release 1.5 spare-cell ECO
==========================

Run 037 makes release 1.5 in the metal layers on release 1.4's final database, as make rebuilds it (netlist
0d942364e0de, GDS 471369e3ac23, the checksums of run 035). It ran with commit 9886b33's flow scripts
(flow/spare_offsets.tcl, flow/spare_eco.tcl), in the working tree at commit 6538c85, on 8 threads::

    make RELEASE=1.5 eco

The stage takes under a minute: the offsets 3 s, the edit and routing 20 s, the final report and the GDS merge
30 s. The release 1.5 GDS is f8f6a8b52c1c and its netlist abd15c69b648 (sha256). The figures below are from the
sign-off's report on that design (build/signoff/orxeq_1_5_try1, a run of every group but the bench's and the
decks; drc and lvs passed in a run of their own), unless they name another source.

Clock offsets
-------------

Before the change, flow/spare_offsets.tcl times release 1.4 at SS in func on its final extraction. The timer
passes no edge through a spare gate whose enable is tied low, so each pclk cluster's arrival is its gate's
clock pin arrival plus the gate's rising arc:

========  ==========  ========  ===============================
cluster   clock pin   arc       offset from the pclk mean
========  ==========  ========  ===============================
spare_51  73.2 ps     26.3 ps   +2.8 ps
spare_62  73.5 ps     27.3 ps   +4.1 ps
========  ==========  ========  ===============================

The mean is 96.7 ps over 157 pclk registers. IRQ_ENABLE[4], which takes pwdata, went to spare_51_flop_0, and
IRQ_STATUS[4] and the last DOMAIN_STATUS value to spare_62_flop_0 and spare_62_flop_1, beside the other
IRQ registers. spare_51_flop_1 stays free. Both clusters are within 1.3 ps of each other, so the choice gains
little, and the own clock report after the change puts spare_51's flops +1.9 ps and spare_62's +3.6 ps from
the pclk mean at SS in func.

The change
----------

The stage finds every net from the registers and ports it serves and checks the cells between: the irq gate and
its APB reset term, DOMAIN_STATUS's two synchronizer outputs, IRQ_ENABLE[3]'s load enable and its inverse, the
W1C write of IRQ_STATUS from bit 3's clear, prdata[4]'s next state behind its hold buffer, the local read strobe
of prdata's load (the term with pwrite low), and pwdata[4], paddr[2], paddr[3] and paddr[4] past their input and
hold buffers. The gates come from the full clusters within 20 um of a pclk cluster (spare_4, spare_10, spare_49,
spare_51, spare_55 and spare_62), each the free one of its kind nearest the register it serves.

======== ===== ===================================================================
cluster  cells used
======== ===== ===================================================================
spare_62 11    flop_0 (IRQ_STATUS[4]), flop_1 (last DOMAIN_STATUS), gate, AOI22, OAI22, 2 NAND2, 2 NOR2, 2 INV
spare_51 2     flop_0 (IRQ_ENABLE[4]), gate
spare_4  5     OAI22, 2 NAND2, 2 INV
spare_55 6     AOI22, 2 NAND2, NOR2, 2 INV
spare_10 2     NAND2, INV
total    26    3 SDFHx1, 2 ICGx2, 2 AOI22x1, 2 OAI22x1, 7 NAND2x1, 3 NOR2x1, 7 INVx2
======== ===== ===================================================================

The last DOMAIN_STATUS value takes one AOI22 (its APB reset on both B inputs), IRQ_STATUS[4] six gates,
IRQ_ENABLE[4] two (the load term of bits 0 to 3 already holds the APB reset), irq four (bit 4's term ORed into
the term of bits 2 and 3) and prdata[4] eight. A local read can only address ID to IRQ_ENABLE, so paddr[4:2]
tells CONFIG (paddr[2] and not paddr[3]), IRQ_STATUS (both) and IRQ_ENABLE (paddr[4]) apart, and the new term is
ORed into the old next state ahead of its hold buffer. No HB1xp67 was needed: every new path holds at least
53.8 ps at FF. No cell was added, removed, moved or resized.

47 nets were routed again, on M2 to M7: the 21 new nets, the 14 nets that the gates tap, the three used flops'
QN nets, whose scan links stay, and the nine tie nets that lost or gained pins. The incremental detailed route
ended with 0 violations. The sign-off's frozen check counts 47 nets rerouted (goal at most 80) and 0 cells
added, removed, resized or moved, with ports, pins, pin order, outline and base layers equal to release 1.4's.
Wire grows by 364 um to 314,892 um, and vias by 218.

make gds_layers lists the GDS layers that differ from release 1.4's: M2 to M7 and V1 to V6, all metal or via.

.. image:: 037-release-1.5-eco.png

The APB corner of release 1.5 (make RELEASE=1.5 eco_image, x 130 to 175 um, y 0 to 60 um): the 47 nets in
green, the 26 used spares in yellow. The long runs to the south edge are the paddr, pwdata and reset nets,
which are routed again whole because they gained a pin.

Slack on the changed paths
--------------------------

Worst slack over the three modes at SS and FF at each changed endpoint, from the sign-off's timing of runs 035
(release 1.4) and 037 (release 1.5):

=====================================  ============  ===========  ============  ===========
endpoint                               setup, 1.4    hold, 1.4    setup, 1.5    hold, 1.5
=====================================  ============  ===========  ============  ===========
IRQ_ENABLE[4] (spare_51_flop_0/D)      held          held         +4885 ps      +60.3 ps
IRQ_STATUS[4] (spare_62_flop_0/D)      held          held         +5039 ps      +55.1 ps
last DOMAIN_STATUS (spare_62_flop_1/D) held          held         +9276 ps      +53.8 ps
irq                                    +9441 ps      +61.7 ps     +9330 ps      +65.7 ps
prdata[4]                              +593.1 ps     +38.6 ps     +485.6 ps     +60.7 ps
IRQ_ENABLE[3]                          +5019 ps      +41.0 ps     +4903 ps      +38.7 ps
IRQ_STATUS[3]                          +5039 ps      +55.3 ps     +5032 ps      +55.4 ps
=====================================  ============  ===========  ============  ===========

prdata[4]'s setup falls by 107 ps, because its next state now passes two more gates and the detour to spare_10,
16 um away. Its worst path is the clk_kal response, bounded to one pclk phase. The design's worst paths are
unchanged: setup +58.6 ps at SS in func and capture, hold +14.0 ps at FF in every mode, as in release 1.4.

Power, drop and clocks
----------------------

Logic power at the bench workload is 20.536 mW against release 1.4's 20.534 mW, and the total 55.777 mW
(typical corner, SRAM views typical only, so an estimate). The static drop stays at 0.72%. Sign-off's clock
skew is 25.2 ps (release 1.4: 25.1 ps) and its port skew 11.3 ps (9.6 ps).

Not checked here
----------------

The bench's runs, coverage, mutants and the netlist simulation, and the faults, ran in run 038 with the patched
bench. The stage's own timer cannot time the used flops, since it passes no edge through a gate whose enable is
a constant, so a hold fix would have been decided on the sign-off's figures. None was needed.
