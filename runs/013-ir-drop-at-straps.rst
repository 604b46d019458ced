IR drop at the chip's straps
============================

The drop of 0.58% in run 010 was taken with every M7 pin held at the supply over
its whole length. The chip feeds those pins only where its M8 straps land, so
we measured the block again with ``power.sources`` at the landings alone. The
chip's straps assumed are those of the specification, section Power grid: 1.6
um wide on M8, east to west, each net every 21.6 um, VDD at y = 8.64 + 21.6·k
and VSS 10.8 um above. The block's share of the 2% is 0.8%.

The layout measured first is the routed and ECO'd design of commit 19d12e6. The
two trial builds differ from it only in ``flow/pdn.tcl`` and went through the
whole flow from the floorplan. Each was measured by::

    signoff run signoff/orxeq.toml --only grid,power,ir --out build/signoff/ir-straps -j 3

and the trials in build/signoff/ir-grid (routing and DRC added) and
build/signoff/ir-grid2 (routing, DRC and slack added).

Cause
-----

Fed at the 102 VDD and 108 VSS landings, the grid as built dropped 1.06% and
0.83%::

    drop/VDD  1.062 % (at most 2), 7.43 mV at clkbuf_sram_u_kalman_u_state_u_state_b_u_macro (168.858, 133.65)
    drop/VSS  0.827 % (at most 2), 5.79 mV at u_capture.g_bank[0].g_half[1].u_sram.u_macro (10.52, 98.976)

The voltage files put the worst drops in the two north corners, at the capture
SRAMs (7.09 mV on VDD) and beside the state SRAMs (7.43 mV). The last VDD strap
is 19.44 um below the north edge, and an M7 pin of 0.544 um has 0.74 ohm/um in
the sign-off's resistances, so the SRAMs' current and that of the top rows run
that far along single straps. Over the middle of the FIR the drop was 2 to 3
mV, about 1 mV more than with the pins fed over their length.

With M7 pairs every 5.4 um the north corners fell to 5.5 mV, but VDD still
dropped 0.94% (6.56 mV at 104.44, 48.87), now in the rows between the two tap
SRAMs. The VDD strap on M5 at x = 105.25 grazes the direct SRAM's halo and
stops at y = 51.5, so those rows, which hold the SRAM's clock buffer, run 4.6
um of rail to the strap at x = 99.85. M5 pairs every 2.7 um put a strap of each
net within about 2 um of every rail.

Result
------

======================== ========= ========= ========= =============
grid (M5 / M7 pitch)     VDD       VSS       power     setup at SS
======================== ========= ========= ========= =============
5.4 / 10.8 um, as built  1.06%     0.83%     55.8 mW   +55 ps (010)
5.4 / 5.4 um             0.94%     0.60%     55.9 mW   not run
2.7 / 5.4 um             0.72%     0.59%     55.7 mW   +20 ps
======================== ========= ========= ========= =============

The last grid meets the block's 0.8% (5.6 mV) on both rails, with 5.03 mV on
VDD at the pin of the north capture SRAM (10.52, 123.12) and 4.12 mV on VSS at
the other half of that bank. Routing (0 violations, 0 opens, 0 shorts), DRC
(258 rules, none broken) and the 57 slack items passed on it. Setup at SS is
35 ps less than run 010 and hold at FF 2.8 ps less (+10.0 ps in shift mode),
most likely because the extra M5 straps and their vias take signal tracks. The wire grew from 346,266 to
351,447 um. Its flow script is commit 203ef5e, and with it the block has 34
VDD and 35 VSS pins on M7, so 204 and 210 landings.

Not checked
-----------

The trial builds had no full sign-off: LVS, antennas, the clock and electrical
checks and our own checks (clock report, SLVT share, scan flush) were not run
on them. The chip's share is scaled from a mesh of the same kind, not
simulated. The SRAMs' power is Liberty's plus the budget of the specification,
so every drop here is an estimate.
