Equivalence of the placed netlist
=================================

The placed netlist, with its 6,689 scan flops, two lockup latches and the
buffers of placement and repair, was proved equal to the RTL with ``scan_en``
held at 0 and ``scan_out`` taken off both sides. The eight SRAMs were compared
at their pins. The proof took 11 s of wall time on 8 threads.

Cause and fix
-------------

The first jobs ended without an answer, both on the placed netlist and on the
synthesized one, with the search naming 33 points around the measurement
former's integer to float conversion. The reference findings list x where the
RTL reads past the end of a word: ``totals`` in the measurement former,
``pairs`` and ``sums`` in the datapath, and ``state_read`` in the Kalman
registers. An x of the reference that must match whatever it holds cannot be
proved. With ``golden_x: dont_care``, as the reference findings ask, the same
netlist is proved equal.

=============================== ================ ==========
job                             synthesized      placed
=============================== ================ ==========
x of the reference free         no answer        no answer
x of the reference don't care   equal, 2 min     equal, 11 s
=============================== ================ ==========

The four reads past a word's end should still be closed in the RTL, so that the
stricter job passes too.

Not checked
-----------

The proof holds in functional mode only. Glitches on clocks and resets are not
looked for, and the scan path is left to the scan shift simulation.
