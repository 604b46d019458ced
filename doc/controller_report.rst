.. The part between the result markers is written by tests/occ/report.py (make occ-report).

ORXEQ clock controller report
=============================

The block has one on-chip clock controller (OCC) for clk_obs and one for clk_kal. In func mode each passes
its functional clock, in shift mode it passes scan_clk, and in test mode it answers scan_en falling with
exactly two full-width pulses of its fast clock. test_occ_sel picks the controller that answers (0 for
clk_obs, 1 for clk_kal), and the other one stays quiet. Each controller synchronizes test_mode, scan_en and
its select into its fast domain and drives two clock gates into an OR, one on the fast clock and one on
scan_clk. The fast gate opens only after the scan gate has been closed for six fast cycles, and the scan gate
opens a full fast cycle after the last fast pulse. No pulse at a change of mode is therefore shorter than the
fast half period (0.47 ns for clk_obs, 0.625 ns for clk_kal).

This report gives the simulations of both controllers at their functional frequencies, on the RTL and on
the cells of the final netlist, with the sign-off's gating and pulse-width slack of the same cells.

Testbench
---------

The controller testbench drives clk_obs at 0.941 ns, the period of the constraints (1.0627 GHz), as 471 ps
high and 470 ps low at its 1 ps resolution. clk_kal runs at 1.25 ns, and pclk and scan_clk at 10 ns, each
from a random phase. A trigger is scan_en falling in test mode. We check every edge of the three clock
outputs:

- a high pulse must last exactly the high phase of the fast clock or of scan_clk, so a shortened,
  stretched or merged pulse fails,
- no high or low pulse may be shorter than the fast half period,
- the counts of each case below.

A case gathers the runs of one mode change at one controller. Every run starts at a random phase of all
clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Stimulus
   * - functional
     - 200 ns in func mode
   * - func to shift
     - test_mode and scan_en rise together
   * - shift to capture
     - a trigger after six or more scan cycles of shift
   * - capture to shift
     - scan_en rises after the burst
   * - capture to func
     - test_mode falls after the burst
   * - trigger near func to shift
     - a trigger 0 to 12 fast cycles after test_mode and scan_en rise, in steps of a quarter cycle
   * - trigger near capture to shift
     - scan_en rises again 0 to 12 fast cycles after the trigger
   * - trigger near capture to func
     - test_mode falls 0 to 12 fast cycles after the trigger
   * - reset during a burst
     - on a netlist the chains first load the domain's two reset retiming flops with the reset deasserted;
       the domain's reset pin falls after the trigger and rises between the two pulses, and the domain reset
       must stay low
   * - random triggers
     - triggers after 3 to 8 scan cycles of shift, at either controller
   * - random mode changes
     - 400 changes of test_mode, scan_en and test_occ_sel at random times

The same bench also checks the reset synchronizers (assertion after 2 to 3 and release after 4 to 5 domain
clock edges) and the pulse widths of the pclk mux. A run ends on ``Cases: N passed, 0 failed`` and ``BENCH PASS``. Any error,
or a case without a run, ends it on ``BENCH FAIL``.

Runs
----

The RTL run simulates the controller RTL with the kit's models of the clock gates and ORs that it
instantiates. Two runs take the controllers' cells as the final netlist has them, with the kit's models.
The cut is the fan-in of the six controller outputs (three clocks and three domain resets), taken out of the
flat netlist by a script. It holds the controllers' flops, gates and ORs, the clock buffers in front of them,
the hold and port buffers and the reset synchronizers. The whole netlist runs as well, with the controller
outputs taken from its nets. Both are simulated under the RTL's module name, so the same testbench drives all
three. The final netlist keeps each register in its own polarity, so the domain reset is the complement of
its flop's QN pin.

The runs are without cell delays. They show the sequence of pulses and the widths that the gates pass,
while the widths after the tree and the margins at the gates are the sign-off's, quoted beside each table.
The fast gate's enable is timed as a clock gating check against the fast clock. The scan gate's enable comes
from the fast domain, so the constraints bound it to one fast period and cut its hold between the
asynchronous clocks. Its rows quote that bound.

``make occ-report`` runs the three simulations, the bad inputs, the pictures and the tables below, and
writes them into this document. OCC_SIGNOFF_RUN names the sign-off run to quote, and the target fails if that
run was made on another layout than the netlist simulated. ``make occ`` runs the RTL alone and is part of
``make signoff``.

Results
-------

.. results begin

Every run used seed 1 and the bench of commit ed496f6. The netlist runs simulate the final netlist (sha256
ca60586fc2f8) of run record Release 1.2.1 record run, whose design is that of commit 3eb9a12. The cut holds
246 cells. The chains lie outside it, so its 4 scan data nets, which lead into the reset retiming flops, are
inputs of the cut that the bench drives.

In test mode the hold flops of each reset synchronizer are clocked out of reset and the reset pins have no
effect, so a domain reset in capture is whatever the chains loaded into its two retiming flops. Ahead of every
run of case reset during a burst, the bench therefore shifts the reset deasserted into both retiming flops of
the domain under test, from scan_in in the whole netlist and from the scan data nets in the cut. In the whole
netlist the clk_obs domain's flops are in chain 0 with 189 and 190 flops ahead of them, and the clk_kal
domain's in chain 3 with 548 and 549. On the RTL the shift clocks them functionally, so both hold 0 without a
load.

clk_obs controller
~~~~~~~~~~~~~~~~~~

The bench ran clk_obs at 1.0627 GHz (0.941 ns) and scan_clk at 100 MHz. The netlist runs gave the same counts
and widths as the RTL run in every case.

.. list-table::
   :header-rows: 1
   :widths: 16 22 5 22 7 7 10

   * - Case
     - Expected
     - Runs
     - Pulses per run (runs)
     - Shortest high (ps)
     - Shortest low (ps)
     - RTL / cut / whole
   * - functional
     - one pulse per fast cycle
     - 1
     - 212 fast in 200 ns (1)
     - 471
     - 470
     - pass / pass / pass
   * - func to shift
     - fast pulses stop within 4 cycles, then every scan_clk pulse
     - 10
     - 3 fast, then scan_clk (10)
     - 471
     - 470
     - pass / pass / pass
   * - shift to capture
     - exactly 2 fast pulses one period apart
     - 20
     - 2 fast (20)
     - 471
     - 470
     - pass / pass / pass
   * - capture to shift
     - every scan_clk pulse, no fast pulse
     - 10
     - 5 scan (5), 6 scan (5)
     - 5000
     - 5000
     - pass / pass / pass
   * - capture to func
     - the fast clock again within 20 cycles
     - 10
     - fast clock after 10 cycles (10)
     - 471
     - 470
     - pass / pass / pass
   * - trigger near func to shift
     - fast tail of at most 4, then 2 or none
     - 48
     - 3 tail + 0 (3), 3 tail + 2 (45)
     - 471
     - 470
     - pass / pass / pass
   * - trigger near capture to shift
     - 2 or none, then every scan_clk pulse
     - 48
     - 0 fast (3), 1 scan, 2 fast (1), 2 fast (44)
     - 471
     - 470
     - pass / pass / pass
   * - trigger near capture to func
     - 2 or none, then the fast clock
     - 48
     - 2, then the fast clock (38), the fast clock (10)
     - 471
     - 470
     - pass / pass / pass
   * - reset during a burst
     - exactly 2 fast pulses, domain reset stays low
     - 10
     - 2 fast (10)
     - 471
     - 470
     - pass / pass / pass
   * - random triggers
     - exactly 2 fast pulses one period apart
     - 56
     - 2 fast (56)
     - 471
     - 470
     - pass / pass / pass
   * - random mode changes
     - no pulse shorter than the fast half period
     - 1
     - 400 changes (1)
     - 471
     - 470
     - pass / pass / pass

Each run ended on ``Cases: 22 passed, 0 failed`` and ``BENCH PASS``. The second pulse of a burst ended at most
10.8 ns after scan_en fell.

The sign-off timed the clk_obs controller's cells in the three modes at SS, TT and FF, from run record Release
1.2.1 record run. The worst slack of each check:

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 14

   * - Check
     - Pin
     - Worst slack
     - Mode, corner
   * - gating setup
     - u_occ_obs.u_fast_gate.u_icg/ENA
     - 562 ps
     - func, SS
   * - gating hold
     - u_occ_obs.u_fast_gate.u_icg/ENA
     - 155 ps
     - func, FF
   * - enable bound
     - u_occ_obs.u_scan_gate.u_icg/ENA
     - 758 ps
     - shift, SS
   * - enable hold
     - u_occ_obs.u_scan_gate.u_icg/ENA
     - not timed
     - every mode
   * - pulse width
     - u_occ_obs.shift_previous/CLK
     - 400 ps
     - func, SS

.. figure:: controller/obs_waveform.png
   :width: 100%

   The clk_obs controller in the whole netlist: the functional clock, shift, one capture trigger and shift
   again. The output obs_clk is drawn in red.

clk_kal controller
~~~~~~~~~~~~~~~~~~

The bench ran clk_kal at 800 MHz (1.25 ns) and scan_clk at 100 MHz. The netlist runs gave the same counts and
widths as the RTL run in every case.

.. list-table::
   :header-rows: 1
   :widths: 16 22 5 22 7 7 10

   * - Case
     - Expected
     - Runs
     - Pulses per run (runs)
     - Shortest high (ps)
     - Shortest low (ps)
     - RTL / cut / whole
   * - functional
     - one pulse per fast cycle
     - 1
     - 160 fast in 200 ns (1)
     - 625
     - 625
     - pass / pass / pass
   * - func to shift
     - fast pulses stop within 4 cycles, then every scan_clk pulse
     - 10
     - 3 fast, then scan_clk (10)
     - 625
     - 625
     - pass / pass / pass
   * - shift to capture
     - exactly 2 fast pulses one period apart
     - 20
     - 2 fast (20)
     - 625
     - 625
     - pass / pass / pass
   * - capture to shift
     - every scan_clk pulse, no fast pulse
     - 10
     - 5 scan (6), 6 scan (4)
     - 5000
     - 5000
     - pass / pass / pass
   * - capture to func
     - the fast clock again within 20 cycles
     - 10
     - fast clock after 10 cycles (10)
     - 625
     - 625
     - pass / pass / pass
   * - trigger near func to shift
     - fast tail of at most 4, then 2 or none
     - 48
     - 3 tail + 0 (3), 3 tail + 2 (45)
     - 625
     - 625
     - pass / pass / pass
   * - trigger near capture to shift
     - 2 or none, then every scan_clk pulse
     - 48
     - 0 fast (3), 1 scan, 2 fast (1), 2 fast (44)
     - 625
     - 625
     - pass / pass / pass
   * - trigger near capture to func
     - 2 or none, then the fast clock
     - 48
     - 2, then the fast clock (36), the fast clock (12)
     - 625
     - 625
     - pass / pass / pass
   * - reset during a burst
     - exactly 2 fast pulses, domain reset stays low
     - 10
     - 2 fast (10)
     - 625
     - 625
     - pass / pass / pass
   * - random triggers
     - exactly 2 fast pulses one period apart
     - 54
     - 2 fast (54)
     - 625
     - 625
     - pass / pass / pass
   * - random mode changes
     - no pulse shorter than the fast half period
     - 1
     - 400 changes (1)
     - 625
     - 625
     - pass / pass / pass

Each run ended on ``Cases: 22 passed, 0 failed`` and ``BENCH PASS``. The second pulse of a burst ended at most
14.4 ns after scan_en fell.

The sign-off timed the clk_kal controller's cells in the three modes at SS, TT and FF, from run record Release
1.2.1 record run. The worst slack of each check:

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 14

   * - Check
     - Pin
     - Worst slack
     - Mode, corner
   * - gating setup
     - u_occ_kal.u_fast_gate.u_icg/ENA
     - 828 ps
     - func, SS
   * - gating hold
     - u_occ_kal.u_fast_gate.u_icg/ENA
     - 176 ps
     - func, FF
   * - enable bound
     - u_occ_kal.u_scan_gate.u_icg/ENA
     - 1056 ps
     - shift, SS
   * - enable hold
     - u_occ_kal.u_scan_gate.u_icg/ENA
     - not timed
     - every mode
   * - pulse width
     - u_occ_kal.burst_delay[0]/CLK
     - 553 ps
     - func, SS

.. figure:: controller/kal_waveform.png
   :width: 100%

   The clk_kal controller in the whole netlist: the functional clock, shift, one capture trigger and shift
   again. The output kal_clk is drawn in red.

Where the sign-off's worst pulse width of a mode and corner lay in a controller, its report read:

- pulse_width/shift/SS: ``0.39959 ns (at least 0), u_clock_ctrl.u_occ_obs.shift_previous$_DFF_P_/CLK``
- pulse_width/shift/TT: ``0.43201 ns (at least 0), u_clock_ctrl.u_occ_obs.shift_previous$_DFF_P_/CLK``
- pulse_width/shift/FF: ``0.44558 ns (at least 0), u_clock_ctrl.u_occ_obs.shift_previous$_DFF_P_/CLK``

Bad inputs
~~~~~~~~~~

Each bad input must make the bench fail on its own check. Every one did:

.. list-table::
   :header-rows: 1
   :widths: 22 10 36 12 20

   * - Bad input
     - Run
     - First error
     - Failed cases
     - Closing lines
   * - ``+squeeze_ps=300``, one clk_obs burst pulse cut to 300 ps
     - RTL
     - ``ERROR 2347.967 ns: obs_clk high pulse of 0.3000 ns``
     - obs shift to capture
     - ``Cases: 21 passed, 1 failed``, ``BENCH FAIL``
   * - ``+extra_pulse``, one pulse forced onto kal_clk after a burst
     - RTL
     - ``ERROR 46148.762 ns: shift to capture: 3 fast pulses at kal_clk in 2 runs after scan_en fell, expected 2 in one``
     - kal shift to capture
     - ``Cases: 21 passed, 1 failed``, ``BENCH FAIL``
   * - ``+squeeze_ps=300``, one clk_obs burst pulse cut to 300 ps
     - cut
     - ``ERROR 2347.967 ns: obs_clk high pulse of 0.3000 ns``
     - obs shift to capture
     - ``Cases: 21 passed, 1 failed``, ``BENCH FAIL``
   * - ``+extra_pulse``, one pulse forced onto kal_clk after a burst
     - cut
     - ``ERROR 46268.762 ns: shift to capture: 3 fast pulses at kal_clk in 2 runs after scan_en fell, expected 2 in one``
     - kal shift to capture
     - ``Cases: 21 passed, 1 failed``, ``BENCH FAIL``
   * - ``+squeeze_ps=300``, one clk_obs burst pulse cut to 300 ps
     - whole netlist
     - ``ERROR 2347.967 ns: obs_clk high pulse of 0.3000 ns``
     - obs shift to capture
     - ``Cases: 21 passed, 1 failed``, ``BENCH FAIL``
   * - ``+extra_pulse``, one pulse forced onto kal_clk after a burst
     - whole netlist
     - ``ERROR 65168.762 ns: shift to capture: 3 fast pulses at kal_clk in 2 runs after scan_en fell, expected 2 in one``
     - kal shift to capture
     - ``Cases: 21 passed, 1 failed``, ``BENCH FAIL``

.. results end

Open points
-----------

- A trigger less than about one fast cycle after test_mode and scan_en rise, or one that scan_en takes back
  within about one fast cycle, can go unseen. It then gives no pulses, never one.
- When scan_en returns high before the controller saw it fall, one full scan pulse can pass before the two
  fast pulses, which then come while scan_en is high. The tester must hold scan_en low until the burst
  has ended.
- The simulations are without delays, so a pulse narrowed by the tree after layout is left to the
  sign-off's pulse-width check.
