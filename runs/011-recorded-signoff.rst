Recorded sign-off
=================

The design of the full sign-off run (run 010) was signed off again with
``--record``, on every check but mutants, to write the main figures into
runs/signoff.csv. The RTL, constraints and testbench were those of commit
b723c7e, which equal the ones of run 010. The run took 14 minutes on 12 cores.

Verdict
-------

``SIGNOFF PARTIAL orxeq (not signed off): 27 passed; not applicable: antenna,
record; not run: mutants, frozen, rebuilt, levels, faults``

The 16 recorded figures include setup slack +0.055 ns, hold slack +0.013 ns,
55.8 mW, 46,533 synthesized cells and a die of 25,925 um2.

Capture bound on response words
-------------------------------

The run noted a false path inside one clock at the hold bound on held APB
response words in capture mode. The bound named every register that
``scan_clk`` reaches, and in capture mode the timer takes ``scan_clk``
through the controllers to every flop, response words included. The bound
now ends at the 32 ``prdata`` registers. On the final netlist in capture mode
at SS, setup to ``scan_out`` meets by 524 ps and every path from the response
words to ``prdata`` by 697 ps; the slack check passed 57 of 57 items with the
new file.

Not run
-------

Mutants were left out of the recording run, since their figures are not
recorded. Their result is that of run 010.

The narrower bound took the excepted endpoints from 4,694 to 4,438, so the
constraint figures were recorded again with ``--record --only
sdc,exceptions,constrained`` on the same design, and all three checks passed.
