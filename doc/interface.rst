ORXEQ ports and registers
=========================

ORXEQ takes observed and reference samples at the west edge, gives equalized samples at the east edge and is
controlled over APB at the south edge, where the test pins also sit. The north edge carries clk_kal only. This
document gives what is seen at these ports and in the registers. The arithmetic and the formats behind them are
in the ORXEQ specification, which we cite by section.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 14 40

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Timing budget
   * - clk_obs
     - in
     - 1
     - west
     -
     - clock, 0.941 ns
   * - rst_obs_n
     - in
     - 1
     - west
     -
     - asynchronous, active low
   * - obs_i, obs_q
     - in
     - 12 each
     - west
     - clk_obs
     - input delay 0 to 375 ps
   * - obs_valid
     - in
     - 1
     - west
     - clk_obs
     - input delay 0 to 375 ps
   * - obs_gain
     - in
     - 4
     - west
     - clk_obs
     - input delay 0 to 375 ps
   * - obs_gain_change
     - in
     - 1
     - west
     - clk_obs
     - input delay 0 to 375 ps
   * - ref_i, ref_q
     - in
     - 12 each
     - west
     - clk_obs
     - input delay 0 to 375 ps
   * - ref_valid
     - in
     - 1
     - west
     - clk_obs
     - input delay 0 to 375 ps
   * - eq_i, eq_q
     - out
     - 16 each
     - east
     - clk_obs
     - output delay 0 to 470 ps, 10 fF
   * - eq_valid
     - out
     - 1
     - east
     - clk_obs
     - output delay 0 to 470 ps, 10 fF
   * - clk_kal
     - in
     - 1
     - north
     -
     - clock, 1.25 ns
   * - pclk
     - in
     - 1
     - south
     -
     - clock, 10 ns
   * - rst_apb_n, rst_kal_n
     - in
     - 1 each
     - south
     -
     - asynchronous, active low
   * - apb_paddr
     - in
     - 12
     - south
     - pclk
     - input delay 0 to 4.0 ns
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - south
     - pclk
     - input delay 0 to 4.0 ns
   * - apb_pwdata
     - in
     - 32
     - south
     - pclk
     - input delay 0 to 4.0 ns
   * - apb_prdata
     - out
     - 32
     - south
     - pclk
     - output delay 0 to 4.5 ns
   * - apb_pready, apb_pslverr
     - out
     - 1 each
     - south
     - pclk
     - output delay 0 to 4.5 ns
   * - irq
     - out
     - 1
     - south
     - pclk
     - output delay 0 to 4.5 ns
   * - scan_clk
     - in
     - 1
     - south
     -
     - clock, 10 ns, test only
   * - scan_en, test_mode, test_occ_sel
     - in
     - 1 each
     - south
     - scan_clk
     - input delay 0 to 4.0 ns
   * - scan_in
     - in
     - 8
     - south
     - scan_clk
     - input delay 0 to 4.0 ns
   * - scan_out
     - out
     - 8
     - south
     - scan_clk
     - output delay 0 to 4.0 ns

Every input is driven by BUFx4_ASAP7_75t_L and every output drives 5 fF unless the table says otherwise. The
budgets count from the mean clock arrival at the port registers. They apply in func and capture mode, and in
capture mode the APB ports are timed against scan_clk, which clocks the pclk domain there. In shift mode every
port is timed against scan_clk with input and output delays of 0 to 4.0 ns. In func mode test_mode and scan_en
are held at 0 and scan_out is 0.

Sample path
-----------

The west inputs are sampled on every rising edge of clk_obs, one complex sample per cycle. A sample with obs_valid
low enters the FIR as zero. ref_i, ref_q and ref_valid are used only by the capture, which pairs them with the
observed sample of the same cycle.

A sample taken at edge n appears on eq_i and eq_q from edge n+6, where the output register loads it, and a receiver
on clk_obs captures it at edge n+7. We count this as 7 cycles, one for each register stage. The delay is constant.
eq_valid is obs_valid delayed the same way. It is low from the clk_obs reset until the first tap set after release
has been swapped in. eq_i and eq_q carry meaning only while eq_valid is high. The output equation, rounding and
saturation are in the specification, section FIR. Each product uses the tap set that was active when its sample
entered.

The AGC announces a gain change by changing obs_gain to the next gain index. The announcement is the first cycle in
which obs_gain differs from its value in the previous cycle. obs_gain_change is high for one cycle with the first
sample of the new state, which is the flag. The flag must come at least 32 cycles after its announcement (flag
cycle minus announcement cycle at least 32), and obs_gain must hold the new index from the announcement on. The tap
manager has the new set ready within 16 cycles of the announcement, or within 32 when an unflagged load was in
progress at the announcement. A flag that keeps the 32 cycles is therefore never late, and a flag in the same cycle
as its announcement always is. The flag acts whether or not obs_valid is high in its cycle.

Unflagged loads (a clk_obs reset release, a TEMP_BIN write, a tap write to the active context with no change
pending) swap within 32 clk_obs cycles of their cause, unless a change is pending.

APB
---

The slave is APB3 on pclk with 12 address bits, pready and pslverr. It takes an access at the first register
clock edge that sees psel high while pready is low and no access is outstanding. Normally that is the edge that
ends the setup phase, and penable is not decoded. A pclk register access completes in the cycle after it is taken,
and every access completes within 12 pclk cycles of the edge that takes it. An access to 0x100 to 0x1FF or 0x200
to 0x2FF crosses to the clk_obs or clk_kal domain and waits for the answer there. prdata is 0 in every cycle except
the one that completes a read without pslverr, so a completed write shows prdata 0.

In test mode the registers run on scan_clk. When test_mode falls, their clock stops and returns on pclk at the
sixth rising pclk edge after the fall, or at the seventh when the fall comes too close to the first edge for the
synchronizer to take it there. An access whose setup phase begins before that edge is taken there, in its access
phase. Every access is therefore answered. The table gives the outcome for an access to a pclk register whose
setup phase is cycle k, where cycle 0 ends at the first rising pclk edge after the fall and edge n ends cycle n-1.
With the fall taken at the seventh edge, the register clock returns at edge 7, so an access set up in cycles 0 to
6 is taken there and completes at edge 8. The second row then holds from cycle 7 on.

.. list-table::
   :header-rows: 1

   * - Setup phase in cycle k
     - Taken at edge
     - pready high in cycle
     - Access completes at edge
   * - 0 to 5
     - 6
     - 6
     - 7
   * - 6 to 12
     - k + 1
     - k + 1
     - k + 2

A domain access is taken at the same edge and then takes as long as at any other time. In release 1.0 the slave
decoded penable, and an access whose setup phase fell in cycles 0 to 4 was never answered.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - address 0x300 to 0xFFF, or paddr[1:0] not zero
     - pslverr, no effect, prdata 0
   * - to a domain that is in reset, as DOMAIN_STATUS shows it
     - pslverr, no effect, prdata 0
   * - read of a WO register
     - prdata 0, no error
   * - write to an RO register, or to a field marked RO
     - ignored, no error
   * - an unlisted address inside 0x014 to 0x0FF
     - pslverr, no effect, prdata 0
   * - an unlisted address inside 0x100 to 0x2FF
     - reads 0, write ignored, no error

Registers
---------

Every register is 32 bits, and bits not listed read 0. RW is read and write, RO read only, WO write only and W1C
write one to clear. "RO, write clears" means that any write sets the counter to 0. Counters wrap.

pclk registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4F52_5851
     - [31:0] 0x4F52_5851
   * - 0x004
     - CONFIG
     - RO
     - TAPS + 0x20
     - [3:0] TAPS, [7:4] REVISION (release 1.6 reads 2, release 1.5 reads 1, releases 1.0 to 1.4 read 0)
   * - 0x008
     - DOMAIN_STATUS
     - RO
     - live
     - [0] clk_obs domain in reset, [1] clk_kal domain in reset
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] tap_late, [1] cap_discard, [2] bank_done, [3] update_nonfinite, [4] domain_reset (release 1.5)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [4:0] one enable per IRQ_STATUS bit ([4] from release 1.5)

clk_obs registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100
     - OBS_CTRL
     - RW
     - 0x0000_0001
     - [0] accept_engine_taps, [1] cap_continuous
   * - 0x104
     - TEMP_BIN
     - RW
     - 0
     - [1:0] temperature bin
   * - 0x108
     - CAPTURE_TRIGGER
     - WO
     - 0
     - [0] write 1 to request one capture
   * - 0x10C
     - CAPTURE_STATUS
     - RO
     - 0
     - [0] cap_busy, [2:1] cap_owner
   * - 0x110
     - CAPTURE_COUNT
     - RO, write clears
     - 0
     - [15:0] banks completed
   * - 0x114
     - DISCARD_COUNT
     - RO, write clears
     - 0
     - [15:0] captures discarded
   * - 0x118
     - TAP_STATUS
     - RO, [16] W1C
     - 0
     - [5:0] active_context, [8] change_pending, [16] tap_late
   * - 0x11C
     - TAP_SELECT
     - RW
     - 0
     - [5:0] upload_context, [8] upload_branch (0 direct, 1 conjugate)
   * - 0x120
     - TAP_COMMAND
     - WO
     - 0
     - [0] write the staged word to the SRAM, [1] read the SRAM word into TAP_READBACK
   * - 0x124
     - TAP_COMMAND_STATUS
     - RO
     - 0
     - [0] upload_busy
   * - 0x128
     - ENGINE_WORD_COUNT
     - RO, write clears
     - 0
     - [15:0] engine words written to the SRAMs, one for each engine word (both branches)
   * - 0x140 + 4k, k = 0 to 5
     - TAP_STAGE k
     - RW
     - 0
     - [23:0] tap k as {imag[11:0], real[11:0]}, reads 0 and ignores writes for k >= TAPS
   * - 0x160 + 4k, k = 0 to 5
     - TAP_READBACK k
     - RO
     - 0
     - [23:0] tap k of the last readback, 0 for k >= TAPS

- cap_busy is high while a capture request is pending or a bank is being filled. Bit b of cap_owner is high while
  the Kalman engine holds bank b.
- active_context is {bin, gain} of the set applied at the last swap, numbered bin·16 + gain. change_pending is
  high from an announcement until its flag. tap_late is sticky and is set by a late flag.
- TEMP_BIN reads back the written value at once. The set for the new bin follows as described in section Where
  requests meet.
- A TAP_COMMAND write copies the staged TAP_STAGE words to the SRAM of upload_branch at upload_context, or copies
  that SRAM word into TAP_READBACK. upload_busy is high until the command is done, and for a write to the active
  context with no change pending until the set has been swapped in.

clk_kal registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x200
     - KAL_CTRL
     - RW
     - 0
     - [0] enable, process full banks
   * - 0x204
     - Q
     - RW
     - 0
     - FP32 process noise, added to the diagonal of P in every update
   * - 0x208
     - R
     - RW
     - 0
     - FP32 measurement noise
   * - 0x20C
     - P_INIT
     - RW
     - 0
     - FP32 initial diagonal of P
   * - 0x210
     - S_MIN
     - RW
     - 0x3380_0000
     - FP32 lower clamp of S, 2^-24 at reset
   * - 0x214
     - INIT_COMMAND
     - WO
     - 0
     - [5:0] context, [8] all contexts. Sets theta = 0 and P = P_INIT·I.
   * - 0x218
     - KAL_STATUS
     - RO
     - 0
     - [0] bank in progress, [1] init busy, [2] state read busy
   * - 0x21C
     - UPDATE_MAX_CYCLES
     - RO, write clears
     - 0
     - [7:0] longest update in clk_kal cycles, saturating at 255
   * - 0x220
     - UPDATE_COUNT
     - RO, write clears
     - 0
     - [31:0] updates stored
   * - 0x224
     - NONFINITE_COUNT
     - RO, write clears
     - 0
     - [31:0] updates dropped as not finite, or with a negative S or diagonal of P
   * - 0x228
     - BANK_COUNT
     - RO, write clears
     - 0
     - [31:0] banks processed
   * - 0x22C
     - GAIN_RE
     - RO
     - 0
     - FP32 a_r of the last bank
   * - 0x230
     - GAIN_IM
     - RO
     - 0
     - FP32 a_i of the last bank
   * - 0x234
     - STATE_COMMAND
     - WO
     - 0
     - [5:0] context whose state is copied to STATE_READ
   * - 0x240 + 4i, i = 0 to 8
     - STATE_READ i
     - RO
     - 0
     - FP32 g, phi, tau, P00, P01, P02, P11, P12, P22 in order of i

The update length is counted from the first cycle of the state load to the last cycle of the store. A bank whose
loop gain is not finite adds 254 to NONFINITE_COUNT. The values of GAIN_RE, GAIN_IM and STATE_READ follow the
operation list in the specification, section Kalman engine. STATE_READ is valid once state read busy is low.

An access to a clk_kal register is sent at the pclk edge after the one that takes it. Its synchronizer takes it at
the second clk_kal edge after that, and the access acts at the second clk_kal edge after the synchronizer, at that
edge alone. A write therefore sets or clears a register at exactly one clk_kal edge, and a counter keeps every
event that it counts at a later edge. BANK_COUNT counts a bank at the first clk_kal edge after the engine returns
it (rd_release rises, specification, section Schedule and storage).

Interrupt
~~~~~~~~~

Each event sets its IRQ_STATUS bit within 4 pclk cycles. irq is high while any enabled bit is set, one pclk
cycle after the bit. Events of one kind that come closer together than 3 pclk cycles can set the bit once for
all of them, and at least one of them always sets it. The counters, not IRQ_STATUS, give the number of events.

From release 1.5, IRQ_STATUS[4] domain_reset is set at the pclk edge after DOMAIN_STATUS goes from showing a fast
domain in reset (either bit set) to showing none. The pclk side keeps DOMAIN_STATUS's two bits ORed from the edge
before in one more register for this. A reset of one domain, or of both with pins low together for at least
2T_K - 3T_O (T_K and T_O the clk_kal and clk_obs periods, 0 ns at the rated periods) plus the flops' setup and
recovery times, of any legal length, sets bit 4 once, when both domains can be set up again, so a long reset raises one
interrupt at its end. Resets of both domains that overlap for less can let DOMAIN_STATUS show none between them
and set bit 4 twice.
A write of 1 to bit 4 while a reset lasts clears what an earlier reset set, and the bit is set again when the
reset ends. An event and a clear at one edge leave the bit set. Bit 4 does
not say which domain was reset. Software clears it, reads DOMAIN_STATUS until it reads 0, and tells the domain by
its settings: KAL_CTRL.enable reads 0 after a clk_kal reset and TEMP_BIN reads 0 after a clk_obs reset. Where a
setting cannot tell (TEMP_BIN already 0), software writes both domains' settings again: TEMP_BIN, then Q, R,
P_INIT and S_MIN, then KAL_CTRL.enable.

Resets
------

A reset of one domain alone clears what the specification lists in section Resets, where the minimum length of
each reset pin is given. At the ports this shows as follows.

- During the clk_obs reset the west inputs are ignored and eq_valid is low. DOMAIN_STATUS[0] is set within 3
  pclk cycles of the domain's reset and clears within 3 pclk cycles of its release, which comes 4 to 5 clk_obs
  cycles after rst_obs_n rises. TEMP_BIN is 0 afterwards, so software writes it again.
- The clk_kal reset shows in DOMAIN_STATUS[1] in the same way. All clk_kal registers return to their reset
  values, so software sets Q, R, P_INIT and S_MIN again and then sets KAL_CTRL.enable.
- During the APB reset pready is low. An access held in its access phase then completes normally once pready
  rises, 4 to 5 pclk cycles after rst_apb_n rises. A domain write that the domain had already performed before
  the reset is then performed a second time (for example a second CAPTURE_TRIGGER, INIT_COMMAND or counter
  clear), because the reset clears the slave's record of it. IRQ_STATUS and IRQ_ENABLE are 0 afterwards and irq
  is low.
- An APB reset held into test mode ends on the returned register clock. With rst_apb_n rising before the
  test_mode fall or within 1 ns after it, an access set up in cycles 0 to 6 after the fall completes at edge 8
  (section APB gives the edges), or at edge 9 when the fall is taken at the seventh edge, with its data and
  pslverr low. A reset pin that rises after test_mode falls has been low for
  less than the minimum length with the clocks running, so it can still clear IRQ_STATUS and IRQ_ENABLE after
  that access has completed. A write then holds only if rst_apb_n rose before the fall.

An access in the first pclk cycle after a fast domain's reset pin rises completes with pslverr, because
DOMAIN_STATUS still shows the domain in reset. Software reads DOMAIN_STATUS before it accesses a domain after a
reset.

From release 1.5, the APB reset also clears IRQ_STATUS[4], IRQ_ENABLE[4] and the register that holds
DOMAIN_STATUS's last value. Whether a fast reset that overlaps the APB reset sets IRQ_STATUS[4] follows from three
edges, each the first edge after its input changes, or one edge later where the change falls within the flops'
setup or recovery time:

- E, the fifth rising pclk edge after rst_apb_n rises, the first at which the APB side acts (pready can rise);
- R, the fourth rising edge of the fast domain's clock after its reset pin rises, at which its reset ends (the
  domain's flops act on the release at the edge after R, 4 to 5 cycles after the pin rises);
- G, the second rising pclk edge after R, at which DOMAIN_STATUS stops showing that domain (with both domains in
  reset, the later of the two).

Bit 4 is set at edge G + 1 if G is E or later, and stays 0 if G comes before E. With P the pclk period and T the
fast clock's: a fast reset pin rising at least 4P - 3T after rst_apb_n (37.5 ns for rst_obs_n, 36.25 ns for
rst_kal_n) sets bit 4; one rising less than 2P - 4T after it (16.7 ns, 15 ns), or before it, leaves bit 4 at 0;
the edges decide in between. The three pins rising together leave bit 4 at 0. A fast reset alone, with the APB
side running, always sets bit 4 when it ends. In test mode the three registers hold what the chains loaded.

Where requests meet
-------------------

Tap sets
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - tap write (engine word or upload) against a prefetch read
     - The prefetch is served first. The write waits and then completes.
   * - engine word and upload in the same cycle
     - Served one after the other, order free. Each SRAM word then holds one of the two written words whole.
   * - write to the active context, no change pending
     - SRAM written, the set loaded into the shadow registers and swapped at the next sample boundary, as if
       flagged without a gain change.
   * - write to the active context while a change is pending
     - Only the SRAM is written. The FIR keeps its set until the flag applies the pending one.
   * - write to the pending context
     - SRAM and shadow registers written, so the flag applies the newest set. A write that waited behind the
       prefetch of the same context lands after it and overwrites the shadow.
   * - write to any other context
     - Only the SRAM is written.
   * - engine word while accept_engine_taps is 0
     - Taken and dropped. Nothing is written and ENGINE_WORD_COUNT stays.
   * - flag 32 or more cycles after its announcement
     - The flagged sample is the first whose products use the new set.
   * - flag that comes early, before the prefetch has completed
     - The new set is swapped in when the prefetch completes, and samples until then use the old set. The
       tap_late sticky bit and event are set.
   * - flag with no change pending
     - Nothing is swapped, the current set stays.
   * - announcement repeated with the same index while pending
     - Nothing restarts.
   * - announcement changed again while pending (a second index before the flag)
     - The read restarts for the newest index and the flag applies that set. It is late if the restarted read has
       not completed by the flag.
   * - announcement while an unflagged load is in progress
     - The unflagged load swaps first, then the prefetch starts. Both fit in 32 cycles.
   * - TEMP_BIN write with no change pending
     - {new bin, current gain} is loaded and swapped at the next sample boundary.
   * - TEMP_BIN write during a pending change
     - Held until the flag has been applied, then {bin, gain of the new state} is loaded and swapped. Of several
       writes in that time the last one is used, with one load.
   * - TEMP_BIN write while the load of an earlier TEMP_BIN write is in progress
     - The load restarts with the newest bin.
   * - TAP_COMMAND readback against a write to the same word
     - Order free. TAP_READBACK holds the word before or after the write.
   * - TAP_COMMAND written while upload_busy is high
     - Ignored.
   * - TAP_COMMAND with bits [0] and [1] both set
     - The write is done first, then the readback, which returns the word written.
   * - TAP_SELECT or TAP_STAGE written while upload_busy is high
     - The change may or may not reach the SRAM. Software waits for upload_busy low.

Capture banks
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - flag in any cycle of a capture, its first included
     - The capture is discarded, DISCARD_COUNT increments and cap_discard is raised. It restarts at the next cycle
       with both valids high, and the request stays pending.
   * - either valid low during a capture (a gap at pair 100, say)
     - Discarded in the same way.
   * - capture between an announcement and its flag
     - Kept if no flag falls inside. It is tagged with the active context, which is the old state until the flag.
   * - CAPTURE_TRIGGER while a request is pending or a capture is running
     - Merged into that request, one capture in all.
   * - request while no bank is free
     - Waits until the engine returns a bank.
   * - cap_continuous cleared during a capture
     - That capture completes, and no new one starts without a trigger.
   * - both banks full
     - The older is offered to the engine first.
   * - rst_kal_n while the engine holds a bank
     - The bank returns to the write side unprocessed. Updates already stored stay stored.
   * - rst_obs_n while the engine holds a bank
     - The engine keeps the bank and its tag until it returns it. A capture in progress is dropped without being
       counted.
   * - rst_obs_n after a full bank's grant has risen, before the read side takes it
     - The bank is the engine's if the read side takes the grant by the second clk_kal edge after the reset
       clears it. Otherwise the bank is free again and its pairs are lost.
   * - rst_kal_n while a full bank is granted and the engine has not taken it
     - The bank stays granted, and the engine takes it once KAL_CTRL.enable is set again. A bank on which the read
       side has already opened its gate returns to the write side unprocessed.
   * - both resets, released together or in either order
     - Both banks are with the write side. No bank is ever clocked by both clocks.

Tap link
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a tap word replaced before it was sent
     - Only the newest word waiting is sent. The tap SRAMs see a subsequence of the words formed, which always
       ends with the last one.
   * - rst_kal_n during a transfer
     - The word is delivered whole or not at all.
   * - rst_obs_n during a transfer
     - The word is delivered after the release, or delivered twice where the clk_obs side had taken it. Both
       deliveries write the same word.

Kalman engine
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - INIT_COMMAND or STATE_COMMAND during a bank
     - Taken after the update in progress ends. The command and the next update come in either order, but never
       mix.
   * - INIT_COMMAND or STATE_COMMAND while the same command is busy
     - Ignored.
   * - STATE_COMMAND while an init is busy, or the reverse
     - Served in the order written.
   * - Q, R, P_INIT or S_MIN written during a bank
     - May take effect inside an update. Software changes them while KAL_CTRL.enable and KAL_STATUS[0] are low.
   * - KAL_CTRL.enable cleared during a bank
     - The bank in progress completes, and no new bank is taken.

Registers with two sources
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - IRQ_STATUS bit, or TAP_STATUS tap_late, set by an event and cleared by a write in the same cycle
     - The bit stays set.
   * - counter incremented and cleared in the same cycle
     - Order free. The counter reads 0 or 1 afterwards.
   * - UPDATE_MAX_CYCLES cleared as an update ends
     - Order free. It reads 0 or that update's length.
   * - state of a context written by an update and by INIT_COMMAND
     - Never mixed, as in section Kalman engine above.
   * - domain register read or written from APB while its domain enters reset
     - pslverr where DOMAIN_STATUS shows the reset no later than the domain's answer arrives, and a normal answer
       otherwise, in which case a read shows the value from before the reset. A write that ends with pslverr
       may or may not have taken effect.
   * - IRQ_STATUS[4] written with 1 while DOMAIN_STATUS shows a domain in reset (release 1.5)
     - The bit clears, and is set again when DOMAIN_STATUS shows none.
   * - one domain's reset ending while the other's lasts (release 1.5)
     - No event. Bit 4 is set once, at the edge after DOMAIN_STATUS shows neither domain in reset.
