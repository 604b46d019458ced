First synthesis
===============

The whole RTL was synthesized at the slow corner with all three threshold
voltages, registers kept by name and polarity, and the flops without a scan twin
barred. A second build kept the units as modules, and the cells were counted per
unit instance. Buffers and ties are counted apart, as the logic count leaves
them out. The same build was repeated for every value of ``TAPS`` that the
architecture accepts.

Cells per unit
--------------

============== ======= ======= ======= =======
unit           TAPS 3  TAPS 4  TAPS 5  TAPS 6
============== ======= ======= ======= =======
wl_fir         10,693  13,926  17,975  21,463
kalman         20,888  20,162  20,490  20,557
tap_manager       558     966     801     919
capture           882     936     904     914
apb_regs          986     983     990     988
obs_regs          950   1,130   1,337   1,494
tap link          468     614     756     900
clock_ctrl        150     150     150     150
ingress           123     123     124     123
logic cells    35,698  38,990  43,529  47,510
buffers, ties      27      33      55      29
============== ======= ======= ======= =======

Logic cells include inverters (7,746 at ``TAPS`` = 4). Each tap adds about
3,500 cells to the FIR, about 150 to the tap link and 180 to the
observation registers.
The Kalman engine is close to its planned 20,000, while the FIR at four taps is
13,900 against the planned 17,000. The count nearest 50,000 is at ``TAPS`` = 6.

At ``TAPS`` = 4 the flat build has 39,540 cells, 6,745 registers and
11,422 um2 including the macros. Synthesis met its own estimate of the clk_obs
period with 11 ps to spare, on the FIR's M1 stage
(``operand_i`` to ``m1_q_from_i_sum``).

Not checked here: timing after layout, which is in the placement record.

Decision
--------

``TAPS`` was set to 6 in commit f098fc6, because its 47,510 logic cells come
nearest the planned 50,000. The cell split of the plan is restated from the
column for ``TAPS`` = 6: about 21,500 for the FIR, 20,600 for the Kalman
engine and 5,400 for the rest.
