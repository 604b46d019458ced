ORXEQ design review
===================

The plan was reviewed before design work by readers who had no part in it and worked only from the requirements
and the plan. Each finding was shown with a concrete failing case, and the plan was fixed. Findings 1 to 16 come
from that review, grouped by ordinary operation, limits and errors, and budgets. Findings 17 to 21 come from a
second reading of the plan against the same documents. Finding 22 comes from the test_mode bench run of release
1.0 and is fixed in release 1.1. Findings 23 to 26 come from a review of release 1.2's clock gates by a reader
who did not make the change, and from the controller bench on release 1.2's netlist. Findings 27 to 32 come from a reading of the
plan for release 1.3, and findings 33 to 37 from a reading of the plan for release 1.4. The ORXEQ specification and ORXEQ ports and registers
carry every fix.

A finding stays open until the test or run that covers it has landed and passes. The model tests, the eleven bench
runs, the sign-off runs and the own scripts named below have landed. The bench runs pass on the RTL at commit
4f61ac5 and later, and the sign-off and script figures are those of the run records Second full sign-off and Sign-off
with the double clock rule. Finding 21 also led to a second rule: an update whose S or new diagonal of P is
negative is dropped and counted, because the reference model showed that FP32 loses the definiteness of P once
P_INIT exceeds about 1e8 times R.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 1 dB loop gain step that the reference does not follow reads as g = 0.122 and writes taps that create an
       image at -24 dB. A 1 degree loop phase gives an image at -41 dB.
     - high
     - Five sums per bank give the I path's complex gain, and each reference is scaled by it before z and h are
       formed.
     - model test_loop_gain_without_imbalance_keeps_unity_taps, bench run test=kalman (loop gain case, passes)
   * - 2
     - Dropping 6 bits maps a unit tap to full scale, so a peak corrected by g = -0.03 or phi = 0.02 saturates.
     - medium
     - Drop 7 bits, which leaves 6 dB of headroom.
     - model test_full_scale_with_imbalance_does_not_saturate, bench run test=fir with the fir_fullscale case
       (passes)
   * - 3
     - After rst_obs_n alone, or a bin write at a steady gain, the FIR keeps cleared or stale taps until the AGC
       moves.
     - medium
     - Reset release and a bin write load {bin, current gain} without a flag, and eq_valid stays low until the
       first set is in.
     - bench runs test=reset_alone and test=tap_write (pass)
   * - 4
     - A one-cycle valid gap inside a capture stretches the derivative or stores an invalid reference, which biases
       tau or corrupts theta and P.
     - medium
     - A cycle with either valid low discards the capture and counts it.
     - bench runs test=capture and test=registers, gap at pair 100 (pass)
   * - 5
     - Derivative weights chosen per TAPS give the skew correction a gain of 1.33 at TAPS = 6, or a false Q gain
       term at TAPS = 4, because the engine fits tau against the 3-point difference.
     - medium
     - The taps use the measurement's central difference, -tau/4 and +tau/4 at c-1 and c+1.
     - model test_skew_only_at_three_and_six_taps, bench run test=workload at TAPS = 6 (passes)
   * - 6
     - Taps written once a bank break the requirement that every update is followed by its write-back.
     - medium
     - Taps are formed and sent after every stored update, in the next update's idle slots, and a newer word
       replaces one not yet sent.
     - bench run test=workload, ENGINE_WORD_COUNT against UPDATE_COUNT (passes)
   * - 7
     - With a bank read by the engine, rst_obs_n alone either opens the clk_obs gate beside the open clk_kal gate
       or is taken by the reader as a release.
     - high
     - A gate opens only while the other side's synchronized enable is low, and a reset never takes a bank from
       the other side (see 18).
     - bench runs test=reset_alone and test=reset_transfer, capture unit bench at the SRAM clock pins (pass)
   * - 8
     - A clk_kal reset just after a tap request zeroes the data register before clk_obs samples it, so zero taps
       go live.
     - high
     - Handshake data registers have no reset and load only while request and acknowledge are both low.
     - bench runs test=reset_transfer and test=state_store, handshake unit bench with resets in every cycle (pass)
   * - 9
     - A legal write to the pending context at cycle 20 restarts the read, which then misses the flag at cycle 32.
       A reset during a pending change leaves the cleared shadow to be applied.
     - high
     - A write to the pending context also writes the shadow, a prefetch done after its flag applies at once and
       sets tap_late, and reset release reloads as in 3.
     - bench run test=tap_write (write at each cycle between announcement and flag) and test=reset_alone (pass)
   * - 10
     - In shift mode functional ports still reach scan flops, and a full false path drops a clocked port's hold
       check or leaves an asynchronous input unbounded.
     - medium
     - Every port is timed against scan_clk with the test pins' 4.0 ns budget in shift mode.
     - sign-off slack and constrained checks in shift mode (pass, run record Sign-off with the double clock rule)
   * - 11
     - R = 0 with an idle reference gives S = 0, then NaN in K, theta and P stored for the context, and undefined
       taps.
     - medium
     - S is clamped to S_MIN, an update with a value that is not finite writes nothing and is counted, and float
       to fixed maps NaN to 0 and infinities to the limits.
     - model tests test_zero_reference_with_zero_r_writes_nothing and
       test_huge_initial_covariance_is_finite_or_counted, bench run test=kalman (passes)
   * - 12
     - A clock gate and mux take about 63 ps at SS, not 40, and trees of this size reach 260 to 300 ps, so 350 ps
       insertion fails.
     - high
     - Controller budget 65 ps, SLVT clock cells, M5 and M6 clock wires, a trunk of at most 60 ps, and the tree
       figure taken from a trial tree.
     - own clock report on the routed design: insertion at most 257 ps, skew at most 23 ps (run record Second full
       sign-off)
   * - 13
     - scan_clk climbing 122 um to a controller at the north pin gives 351 to 374 ps in shift mode.
     - high
     - The clk_kal controller stands at the south edge of the Kalman band, so every scan_clk branch is about
       85 um, and the budget has a shift row.
     - own clock report in shift mode on the routed design (run record Second full sign-off)
   * - 14
     - rst_kal_n on the north edge breaks the rule that the north edge carries clk_kal only.
     - medium
     - rst_kal_n enters on the south edge.
     - floorplan check in CI, pin sides (passes)
   * - 15
     - The OCC's synchronizer and pulse counter run on the ungated clock, about 240 ps ahead of the domain's flops
       and not on scan_clk in shift mode.
     - medium
     - They are clock infrastructure, kept out of the chains and out of the skew figure with a written reason,
       and every mode creates clk_obs and clk_kal.
     - own clock report's list of exclusions and the scan flush's chain list (run records Trial clock tree and
       First full sign-off)
   * - 16
     - The cell split added to 46,000, and a 176 x 126 um core gives 53% utilization.
     - medium
     - Split restated to 50,000 and core to 21,780 um² (174.6 x 124.7 um), both restated from the first
       synthesis.
     - cell count at first synthesis (run record First synthesis), utilization in the floorplan check in CI
       (passes)
   * - 17
     - rst_kal_n falls during the store of context 13 word 2 (address 00110110). One address flop takes the reset
       and clears bit 4 while the write enable still samples 1, so context 9 word 2 is overwritten and stays
       corrupt. RTL simulation has no such skew and timing does not start at a reset pin.
     - high
     - Two plain flops follow each reset synchronizer, so assertion is clocked and timed, and their cycles count
       in the 100 ns minimum.
     - sign-off slack of the reset fanout in func mode (passes), bench run test=reset_min (passes)
   * - 18
     - Released together, both sides see the other's enable low and claim the same bank, so both clocks reach its
       SRAMs. Released clk_kal first, the engine claims both empty banks and the capture hangs.
     - high
     - The clk_obs side is the only arbiter. The clk_kal side opens its gate only on a grant and returns any bank
       it holds after its own reset.
     - bench runs test=reset_min at two seeds, resets released together and in each order (pass)
   * - 19
     - Gain 3 is active, obs_gain announces 5 at cycle 0 and the flag comes at cycle 200. A bin write at cycle 20
       loads {1, 5} at once, so samples of gain 3 are equalized with gain 5 taps until the flag.
     - medium
     - A bin write during a pending change is held until the flag has been applied, then loads {bin, current
       gain}.
     - bench run test=tap_write (passes)
   * - 20
     - Gain 3 is active, 5 is announced at cycle 0 and flagged at cycle 400. A capture from cycle 20 to 275 is
       tagged 5, so context 5 learns from gain 3 data and its taps are applied at the flag.
     - high
     - The active context is the one applied at the last swap. It tags the capture and fills the pair's gain
       index.
     - bench run test=capture, capture between announcement and flag (passes)
   * - 21
     - rst_kal_n stops a store after P00, leaving P00 = 0.0099 beside P01 = 0.9 and P11 = 1. A later h = (1, -1)
       gives S = -0.78, clamped to S_MIN, and the huge gain writes finite but wrong taps.
     - high
     - A store that has started finishes before the reset clears the store logic, and its 3 cycles count in the
       minimum length of rst_kal_n.
     - bench run test=state_store, rst_kal_n in each cycle of a store, and the Kalman unit bench (pass)
   * - 22
     - After in-field test, an APB access whose setup phase falls while the register clock moves from scan_clk
       back to pclk (cycles 0 to 4 after test_mode falls) is never answered, and the bus master stalls.
       Release 1.0 barred these cycles in the interface document only.
     - high
     - Release 1.1: the slave takes an access at the first edge that sees psel with pready low and none
       outstanding, in its access phase where the setup phase was missed. Made as a functional ECO on release
       1.0's routed database.
     - release 1.1 bench run test=test_mode, a read and a write set up in each cycle 0 to 12 after the fall, an
       APB reset held into test mode, and domain accesses outstanding at the fall (passes on 1.1, fails on 1.0's
       slave as a planted fault)
   * - 23
     - Release 1.2's placed netlist, with 283 bank gates behind the controllers' output ORs or the Kalman
       datapath gate, is proved against the RTL with the gates read as enables. The checker finds no relation
       between the registers and ends without an answer (exit 2), so CI fails.
     - high
     - The proof cuts the three controller output ORs in the RTL, the netlist and the synthesis stages, and
       takes their outputs as clock inputs. The controllers stay proved by their own bench.
     - make equivalence under RELEASE=1.2 (equivalent in 20 s); make equivalence_bad, with two gates' enables
       swapped, is found unequal
   * - 24
     - The chains are stitched by location, so neighbours in a chain often sit behind different bank gates. Of
       1,662 such links, 1,091 needed a hold buffer in shift mode, against 14 of 1,025 links inside one gate.
     - low
     - None in release 1.2. The buffers cost below 0.1 mW and shift hold holds its 6 ps margin. Stitching each
       gate's bank together is left open.
     - run record Release 1.2 sign-off, hold in shift at both corners
   * - 25
     - The specification still said that every clock gate sits behind the clock_gate wrapper, quoted release
       1.0's insertion and skew, and named no rule for which registers are gated.
     - low
     - The specification's section Release 1.2 states the gating rule, what stays ungated and why, the test
       enable, and release 1.2's clock figures.
     - ORXEQ specification, section Release 1.2
   * - 26
     - The controller bench on release 1.2's whole netlist expects the domain reset to stay low through a
       capture burst in test mode. The retiming flops behind the reset synchronizer are in a chain, so the shift
       ahead of the burst loads them from their chain neighbours, and in release 1.2's chain order the
       reset is asserted in one of ten runs of case "reset during a burst" (21 of 22 cases pass).
     - medium
     - The bench was wrong and the design is right. The specification (section Resets) holds the async clear
       off in test_mode, so in test mode the reset pin has no effect and a domain reset in capture is what the
       chains loaded into the retiming flops. The case now shifts the reset deasserted into both retiming flops
       of the domain through scan_in before each of its ten runs, at the chain places traced in the netlist,
       and requires the domain reset to stay deasserted through the burst while the pin falls and rises. The
       cut is loaded through its scan data nets in the same way. The design is unchanged.
     - make occ-final on the final netlists of releases 1.0, 1.1 and 1.2 at seeds 1, 2 and 3, cut and whole
       (passes, 22 cases); release 1.2's fault reset_clear_from_pin, with the hold flops cleared from the
       reset pin alone, fails the case in every run
   * - 27
     - A register on the write path into the shadow registers would land a write to the pending context,
       granted in the cycle after the flagged sample enters, after the swap.
     - high
     - Release 1.3 adds no register on that path. The coefficient register loads the shadow's next value.
     - lockstep simulation against release 1.2 (make lockstep), writes to the pending context at every offset
       from the announcement to the swap
   * - 28
     - The limits let the latency grow to 9 cycles, while the chip's alignment is fixed at 7.
     - high
     - The FIR keeps 7 stages. The bench fails on any other latency and the own latency check reads the netlist.
     - bench run latency, own latency check on release 1.3's final netlist (7 cycles)
   * - 29
     - A register on the tap SRAM read data lets a read word overwrite a write that lost arbitration to it, and
       moves the swap and the rise of eq_valid after a reset or a bin write.
     - high
     - Release 1.3 adds no register on the read data.
     - lockstep simulation with writes behind the prefetch of their context, bin writes and resets; its fault
       lockstep_stale_read_word fails it
   * - 30
     - The setup budgets stop at zero slack, so a stage built to 700 ps at placement routes short of +10 ps.
     - medium
     - At most 680 ps of data per FIR stage at placement, with setup repaired to 80 ps there; every clk_obs group
       has at least +94.8 ps at placement.
     - run record Release 1.3 retiming and placement margin (make RELEASE=1.3 placed_headroom)
   * - 31
     - A coefficient register loaded from the shadow's old value misses a write landing in the cycle before the
       swap.
     - medium
     - The coefficient register loads the shadow's next value.
     - lockstep simulation with a write landing in the cycle before the swap
   * - 32
     - A check of no pulse under 416 ps for both controllers would pass a 500 ps clk_kal pulse.
     - low
     - Each controller is held to the shorter phase of its own clock: 416 ps for clk_obs at 0.833 ns, 625 ps
       for clk_kal.
     - make signoff-1.3, the controller bench with +period_ns=0.833 on the RTL and on the cut and whole netlist
   * - 33
     - Inverting a clk_obs control signal in the FIR through a spare inverter up to 25 um away adds about 50 um
       of wire and one stage, 20 to 40 ps at SS, against +10 ps of routed setup on the worst paths.
     - high
     - Release 1.4 keeps +40 ps of routed setup at SS in func and capture, and the FIR's area has SLVT logic
       clusters that bring every FIR cell within 10 um of each of their kinds.
     - the release 1.4 sign-off goals on setup in func and capture; the spare check's 10 um bound on FIR cells
       (make spare_check RELEASE=1.4)
   * - 34
     - A spare flop for a new status bit near the APB pins needs a clock from the nearest leaf and a place in a
       chain made in metal: the chain grows by two, a link into a clk_obs chain needs a lockup latch, and the
       leaf link needs hold buffers.
     - medium
     - The spare flops are live in the base, clocked through their cluster's gate from their domain's clock
       and stitched into their domain's chains. Each domain has at least two clusters, pclk's APB corner
       included.
     - the scan flush through all eight chains with the 126 spare flops, the sign-off's clocks and slack groups
       (the spare flops are timed in shift; the own clock report gives them no figure), the spare check's
       domain rule (run 035)
   * - 35
     - With grid points inside macros and halos dropped, a cell beside a halo is about 29 um from a cluster
       and a channel between capture SRAMs gets none.
     - medium
     - A point on a macro or halo moves to the nearest side or corner of the box outside it, unless a kept point
       stands within 10 um.
     - the spare check on the final DEF: a complete cluster at every kept point and every functional cell
       within 25 um of each kind
   * - 36
     - The spare check's failing case cannot fail: with one interior cluster removed every cell is still within
       25 um of a neighbour, and a missing kind is only reported.
     - medium
     - The check requires a complete cluster within 5 um of every kept grid point and each kind's total equal
       to the clusters times the mix.
     - the faults spare_cluster_removed and spare_cell_removed of the release 1.4 sign-off, and make
       spare_check_bad
   * - 37
     - The chains are stitched after global placement, when there are no leaves to follow, so an order by
       leaf inside a bank cannot be made there.
     - low
     - The leaf order is made after the clock tree and before hold repair (flow/scan_reorder.tcl).
     - the scan-link counts before and after in the run record Scan-link trace and leaf order, and make
       signoff-1.4's bound of 1,124 buffers on scan links
   * - 38
     - With IRQ_STATUS[4] set at every edge at which DOMAIN_STATUS shows a domain in reset, a long clk_kal reset
       raises irq, every write that restores the domain ends with pslverr, and a write of 1 to bit 4 is
       overridden, so the handler is entered again for the whole reset.
     - medium
     - Bit 4 is set at the edge after DOMAIN_STATUS goes from showing a domain in reset to showing none, from one
       more register that holds DOMAIN_STATUS's last value, so a reset of any length raises one interrupt when
       both domains can be set up again.
     - the release 1.5 bench's cases domain_reset_irq (run after reset_alone): resets held for microseconds with
       the handler's clear while they last and its set-up sequence after them, and overlapping resets of both
       domains; the equivalence check of the final netlist against the patched RTL (run 038)
   * - 39
     - Release 1.4's skew, insertion and port register figures exclude every spare flop, and a used flop behind
       an ICGx2_R is about 10 ps later at SS than the flops behind the tree's ICGx4_SL, while IRQ_ENABLE[4] is a
       port register held to 30 ps and no cell can be resized.
     - medium
     - Each pclk cluster's offset from the mean is taken on the built tree before the change (the gate's clock
       pin arrival plus its arc: spare_51 +2.8 ps, spare_62 +4.1 ps at SS in func), and IRQ_ENABLE[4] goes to
       the nearer one. The own clock report counts the used flops in their domain in every mode and gives the
       unused ones in shift, both computed from the gate's clock pin and marked so.
     - the own clock report and the sign-off's port skew on release 1.5 (run 038)
   * - 40
     - The locked bench writes IRQ_ENABLE only with 0x0 to 0xF, and its reset sequence clears DOMAIN_STATUS before
       the APB side leaves reset, so an IRQ_ENABLE[4] without the pclk reset passes and the set side of the
       release order is never run.
     - medium
     - The bench runs rst_apb_n alone with bit 4 set and enabled, rst_apb_n released 40 ns or more before a fast
       reset pin, and the pins released around the boundary, where the specification gives the outcome from the
       clocks' edges.
     - the release 1.5 bench's cases domain_reset_irq and domain_reset_edges (run after reset_alone and
       reset_transfer), and the mutants on the patched RTL (run 038)
