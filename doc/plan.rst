ORXEQ specification
===================

ORXEQ is the back end of one observation receiver in the radio-unit DFE. It takes observed and reference
samples on clk_obs at 1.0625 GS/s, equalizes the observed samples with a widely linear FIR and sends them east
to DPD adaptation. A capture unit stores blocks of 256 reference and observed pairs. A Kalman engine on clk_kal
estimates the gain, phase and skew imbalance of the Q path for each of 64 contexts from these blocks, and writes
new taps back after every measurement update. Software controls the block over APB. The block is one flat level
in ASAP7 of about 50,000 cells (estimate) and eight SRAMs, signed off in the func, shift and capture modes at the
SS and FF corners. The ports, the register map and the outcome wherever requests meet are given in ORXEQ ports
and registers.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Unit
     - Clock
     - Contents
   * - ``ingress``
     - clk_obs
     - west input registers, gain announcement detection, reference pairing
   * - ``wl_fir``
     - clk_obs
     - transposed widely linear FIR, active and shadow coefficient registers, rounding, east output registers
   * - ``obs_regs``
     - clk_obs
     - register bank of the clk_obs domain
   * - ``tap_manager``
     - clk_obs
     - two tap SRAMs, prefetch, write arbitration, tap upload and readback
   * - ``capture``
     - clk_obs, clk_kal
     - two ping-pong banks of two SRAMs each, a glitch-free clock switch per bank, write and read sides
   * - ``kalman``
     - clk_kal
     - sequencer, 32 x 32 register file, FP32 FMA, measurement former, reciprocal seed, float to fixed, two state
       SRAMs, register bank of the clk_kal domain
   * - ``apb_regs``
     - pclk
     - APB3 slave, pclk registers, register handshakes to both fast domains, interrupt
   * - ``clock_ctrl``
     - all
     - one on-chip clock controller (OCC) each for clk_obs and clk_kal, the pclk test mux, reset synchronizers

SRAMs, clock gates, clock switches and synchronizers sit behind the wrappers ``sram_64x256``, ``sram_256x64``,
``sram_128x64``, ``clock_gate``, ``clock_switch`` and ``sync_bit``. Release 1.2 adds clock gates that synthesis
makes from register enables, outside any wrapper (section Release 1.2). The tap link from the Kalman engine to the
tap manager is one ``handshake``.

The parameter TAPS sets the complex taps per branch. The design accepts 3 to 6. The plan named 4, and the first synthesis set TAPS = 6, whose 47,510 logic cells
come nearest the planned 50,000 (run record First synthesis). The
sample rate and the latency of the newest tap do not depend on TAPS.

Formats
-------

- Samples are 12-bit two's complement I and Q. The equalized output is 16-bit two's complement.
- A coefficient is 12-bit signed with 10 fraction bits, so 1.0 is 1024. A complex tap is 24 bits,
  {imag[11:0], real[11:0]}.
- A tap word holds one branch of one context. Tap k sits in bits [24k+23:24k], and tap 0 is the newest (it
  multiplies x[n]). In the 256-bit SRAM word the bits above 24·TAPS are zero.
- A context is {bin[1:0], gain[3:0]}, numbered bin·16 + gain from 0 to 63. The context is also the tap SRAM
  address.
- Floating-point values are IEEE binary32 (FP32). Registers hold their raw bits.

A capture pair is one 64-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - obs_i
   * - [23:12]
     - obs_q
   * - [35:24]
     - ref_i
   * - [47:36]
     - ref_q
   * - [51:48]
     - gain index of the active context
   * - [63:52]
     - zero

Pairs 0 to 127 of a bank are in the bank's first ``sram_128x64`` at address = pair, and pairs 128 to 255 in the
second.

FIR
---

The FIR computes

``y[n] = sum over k = 0 .. TAPS-1 of h_k x[n-k] + g_k conj(x[n-k])``

with h the direct taps and g the conjugate taps. Per component, for each tap and sample x = x[n-k]:

- ``I += hr·xi - hi·xq + gr·xi + gi·xq``
- ``Q += hr·xq + hi·xi + gi·xi - gr·xq``

The sum is kept at full precision (28 bits cover TAPS = 6). It is rounded to nearest by adding 64 and shifting
right arithmetically by 7, then saturated to -32768 and 32767. A unit tap takes a full-scale input
(2047·1024/128 = 16,376) to half of the output range, which leaves 6 dB of headroom for the correction on peaks.
Samples with obs_valid low enter as zero.

We use the transposed form. The input sample is broadcast from the west to every tap, and the partial sums flow
east through one register per tap, from the oldest tap at the west edge to the newest at the east edge. Each tap
uses eight real 12 x 12 multipliers, four per branch. The stages of the newest tap are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock edge
     - Work
   * - I1
     - 1
     - input register at the west pins
   * - I2
     - 2
     - operand register at each tap, the west to east crossing
   * - M1, M2
     - 3, 4
     - products of both branches, combined per tap
   * - A1
     - 5
     - partial sum of tap 0
   * - R1
     - 6
     - rounding and saturation
   * - O1
     - 7
     - output register at the east pins

The input is sampled at edge 1 and the output register is loaded at edge 7, so the latency from the observed
pins to the equalized pins is 7 clk_obs cycles against the specification's limit of 9. The two spare stages are
kept for timing and must not be spent on anything else. eq_valid follows obs_valid with the same latency. It is
held low from reset until the first tap set after the reset has been swapped in.

Each tap has active and shadow coefficient registers for both branches. The tap manager loads the shadow
registers, and a swap copies every shadow register into its active register at once. The swap is timed so that
the flagged sample is the first whose products use the new set. Each product uses the set that was active when
its sample entered, so for TAPS - 1 outputs after a swap the sum mixes products of both sets.

Tap sets
--------

Each context has one word in each tap SRAM (``sram_64x256``, fakeram7_64x256), the direct taps in one and the
conjugate taps in the other. The temperature bin comes from the TEMP_BIN register and the gain index from
obs_gain.

The AGC announces a gain change by changing obs_gain at least 32 cycles before the first sample of the new state,
which it marks with obs_gain_change. The ingress compares obs_gain with its value in the previous cycle and
announces each change to the tap manager. The manager then reads both SRAMs at {bin, new gain} and loads the
shadow registers within 16 cycles. From the flagged sample on, the new set is in use. A change is pending from
its announcement until its flag.

The active context is the one applied at the last swap. It tags every capture, and TAP_STATUS reports it. The
current gain is the gain index of the active context. After reset it is obs_gain as registered by the ingress,
and the first registered value is not an announcement.

Some events load a set without a flag. The manager reads {bin, current gain}, loads the shadow registers and
swaps at the next sample boundary, which is the next clk_obs cycle because a sample slot passes every cycle.
These events are:

- release of the clk_obs reset,
- a TEMP_BIN write with no change pending,
- a TEMP_BIN write held during a pending change, once that change's flag has been applied,
- a tap write to the active context with no change pending, which loads the written word directly.

Tap words are written by the Kalman engine over the tap link and by APB upload. An engine word writes both SRAMs
at its context. An upload writes the branch selected in TAP_SELECT. Engine words are taken and dropped while
accept_engine_taps is 0. The manager serves one access to the SRAMs at a time, and a prefetch read wins over a
write. A write to the pending context also writes the shadow registers, so the flag always applies the newest
set. The outcome of every other meeting of requests is listed in ORXEQ ports and registers, section Where
requests meet.

A flag that comes before its prefetch has completed is applied as soon as the prefetch completes. Samples in
between use the old set, and the tap_late sticky bit and event are set. A flag with no change pending swaps
nothing.

Capture
-------

Each bank holds 256 pairs in two fakeram7_128x64. A capture starts on a CAPTURE_TRIGGER write, which sets a pending
request, or runs continuously while cap_continuous is set. With a bank free and both valids high, the next capture
takes its first pair at the third clk_obs edge after the edge of the previous capture's last pair. The write side
fills a free bank on clk_obs from the first cycle in which obs_valid and ref_valid are both high, one pair per
cycle for 256 consecutive cycles. The bank is tagged with the active context at the start of the capture. After the
256th pair cap_done pulses, the trigger request is cleared and the bank is handed to the Kalman engine.

The measurement needs 256 consecutive pairs. A cycle with either valid low during a capture, or a flag in any
of its cycles including the first, discards the capture. The discard is counted, and the capture restarts at the
next cycle with both valids high while the request stays pending. The reference is taken as time-aligned to the
observation upstream, but not as equal in gain or phase (see section Kalman engine).

The kit has no two-clock SRAM, so each bank has a glitch-free clock switch. The switch is two clock gates and an
OR, and each gate's enable is synchronized in its own clock. A gate may open only while the other side's enable,
synchronized into its own clock, is low, so clk_obs and clk_kal never reach the bank's SRAMs together. The
address and data muxes in front of the SRAMs change only while both clocks are stopped at the switch.

The clk_obs side is the only arbiter of the banks. It claims any bank whose synchronized clk_kal enable is low
and hands a full bank to the read side by a grant. The clk_kal side opens its gate only on a grant. If both banks
are full, the older is offered first. The read side sees rd_ready while a full bank is granted and switched, reads
pair p with rd_en and rd_addr = p, gets rd_data exactly 2 clk_kal cycles later and returns the bank with
rd_release. During its own reset the clk_kal side returns any bank it still holds. The read side closes its gate
at the fourth clk_kal edge after rst_kal_n falls, while the reset lasts, and the handover table
follows from there. A reset of one side therefore never takes a bank from the other, and a common reset released
in any order leaves both banks with the write side.

The handover is timed exactly apart from its two synchronizers, which take a signal at the second edge of their
own clock after it changes. In the table, edges are rising edges, and a pair's edge is the clk_obs edge that
samples it at the west pins. The engine's part, from rd_ready to rd_release, is given in section Schedule and
storage.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Edge
   * - grant of a full bank, with no other grant open
     - third clk_obs edge after the edge of the bank's last pair
   * - read side takes the grant, holding no bank and with the engine enabled
     - third clk_kal edge after the grant rises
   * - rd_ready rises
     - next clk_kal edge
   * - grant stays open until the write side sees the read side's gate open on it
     - third clk_obs edge after that gate opens (it opens at the clk_kal edge at which rd_ready rises)
   * - grant of a full bank waiting behind an open grant
     - fourth clk_obs edge after the read side's gate opens on the open grant
   * - read side closes its gate
     - second clk_kal edge after rd_release rises
   * - read side takes a grant that rose while it held a bank and before rd_release rose, with the engine enabled
     - second clk_kal edge after rd_release rises, the edge at which it closes the old bank's gate
   * - write side has the bank back
     - third clk_obs edge after the gate closes (the second edge for a bank that the engine held across a clk_obs
       reset)
   * - first pair of a capture that waits for a bank, both valids high
     - third clk_obs edge after the bank is back

In test_mode the SRAMs are disabled (ce low).

Kalman engine
-------------

Measurement model
~~~~~~~~~~~~~~~~~

The state of a context is theta = (g, phi, tau), the gain, phase and skew imbalance of the Q path against I, with
its symmetric 3 x 3 covariance P. With x the reference and y the observation, the first-order model of one pair is

``y_Q = (1+g) x_Q - phi x_I + tau dx_Q``, with ``dx_Q[n] = (x_Q[n+1] - x_Q[n-1])/2``.

The observation also differs from the reference by a common complex gain, the gain and phase of the loop. Left
in, the model would read it as imbalance (a 1 dB loop gain reads as g = 0.122). So before the updates of a bank
the measurement former reads the bank once and the engine solves for the I path's complex gain a by least
squares, from five sums over the bank. Each pair's reference is then scaled, x' = a·x. Each pair n from 1 to 254
gives one scalar measurement ``z = y_Q - x'_Q`` with ``h = (x'_Q, -x'_I, dx'_Q)``. The first and last pair of a
bank only feed the differences.

One measurement update adds the process noise q to the diagonal of P, forms u = P·h, the innovation
e = z - h·theta and S = R + h·u, takes s = 1/S, and updates K = u·s, theta += K·e and P -= K·u'.

FP32 rules
~~~~~~~~~~

The engine and the reference model follow the same rules and the same operation list, bit for bit.

- ``fma(a, b, c)`` is round-to-nearest-even of a·b + c with one rounding.
- A subnormal input is read as zero of the same sign. A subnormal result becomes zero of the same sign after
  rounding.
- Every NaN result is 0x7FC0_0000. Infinities follow IEEE 754 (inf·0 and inf - inf give NaN).
- An exact zero sum is +0 unless both addends are -0.
- A product alone is ``fma(a, b, +0)``, so a negative zero product gives +0.
- A negated operand is an exact sign flip.
- ``seed(x)`` gives NaN for NaN, ±inf for ±0 and ±0 for ±inf. Otherwise x = ±1.m·2^E, i is the top 7 bits of m,
  den = 257 + 2i, num = 131072 - 256·den and k = (2·num + den) div (2·den) in integers. The seed is
  ±(1 + k/256)·2^(-E-1), flushed to ±0 where -E-1 < -126. The table has 128 entries of 8 bits.
- ``recip(x)`` is ``y0 = seed(x)``, ``t = fma(-x, y0, 2)``, ``y1 = fma(y0, t, 0)``, ``t = fma(-x, y1, 2)``,
  ``y2 = fma(y1, t, 0)``.
- Float to fixed rounds x·1024 to the nearest integer, ties to even, and saturates to -2048 and 2047. NaN gives 0,
  +inf gives 2047 and -inf gives -2048.

Operation list
~~~~~~~~~~~~~~

For a bank tagged with context c, x is the reference and y the observation. In the sums, x and y are the raw
12-bit integers. In the updates, xI, xQ and yQ of a pair are the FP32 values of the integer times 2^-11, which
are exact. The operations run in the order given.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Step
     - Result
     - Operations
   * - Sums, once a bank
     - fii, fqq, fiq, fyi, fyq
     - SII = Σ xI·xI, SQQ = Σ xQ·xQ, SIQ = Σ xI·xQ, SYI = Σ yI·xI, SYQ = Σ yI·xQ over the 256 pairs, exact in
       32-bit signed integers, each converted to FP32 by round to nearest even
   * - Determinant
     - rdet
     - ``t1 = fma(fiq, fiq, 0)``, ``det = fma(fii, fqq, -t1)``, ``rdet = recip(det)``
   * - Loop gain
     - a_r, a_i
     - ``t2 = fma(fiq, fyq, 0)``, ``nr = fma(fyi, fqq, -t2)``, ``t3 = fma(fii, fyq, 0)``,
       ``ni = fma(fiq, fyi, -t3)``, ``a_r = fma(nr, rdet, 0)``, ``a_i = fma(ni, rdet, 0)``
   * - Scaled reference, pairs m = n-1, n, n+1
     - xpI[m], xpQ[m]
     - ``xpI = fma(a_r, xI, -fma(a_i, xQ, 0))``, ``xpQ = fma(a_r, xQ, fma(a_i, xI, 0))``
   * - Measurement, pair n = 1 .. 254
     - h0, h1, h2, z
     - ``d = fma(xpQ[n+1], 0.5, fma(xpQ[n-1], -0.5, 0))``, ``z = fma(yQ[n], 1, -xpQ[n])``, h0 = xpQ[n],
       h1 = -xpI[n], h2 = d
   * - Process noise
     - P00, P11, P22
     - ``Pii = fma(q, 1, Pii)``
   * - P·h
     - u0, u1, u2
     - ``ui = fma(Pi2, h2, fma(Pi1, h1, fma(Pi0, h0, 0)))`` with Pij = Pji
   * - Innovation
     - e
     - ``e = fma(-h2, th2, fma(-h1, th1, fma(-h0, th0, z)))``
   * - Innovation variance
     - S
     - ``S = fma(h2, u2, fma(h1, u1, fma(h0, u0, R)))``, then S = S_MIN where S < S_MIN (NaN stays NaN)
   * - Reciprocal
     - s
     - ``s = recip(S)``
   * - Kalman gain
     - K0, K1, K2
     - ``Ki = fma(ui, s, 0)``
   * - State
     - th0, th1, th2
     - ``thi = fma(Ki, e, thi)``
   * - Covariance
     - P00, P01, P02, P11, P12, P22
     - ``Pij = fma(-Ki, uj, Pij)``
   * - Tap parts, after a stored update
     - hg, gr, ph, tq
     - ``hg = fma(g, -0.5, 1)``, ``gr = fma(g, 0.5, 0)``, ``ph = fma(phi, 0.5, 0)``, ``tq = fma(tau, 0.25, 0)``

th0, th1 and th2 are g, phi and tau. q, R and S_MIN are the Q, R and S_MIN registers.

If any value computed for an update is infinite or NaN, the update writes neither state nor taps and
NONFINITE_COUNT increments. This includes the values of the reciprocal, a_r and a_i and the scaled pairs, so a bank
whose loop gain is not finite counts every one of its 254 updates. An update is dropped and counted in the same way
when S before the clamp is negative, or when P00, P11 or P22 of the new covariance is negative (-0 is not
negative). Both mean that P has lost positive definiteness in FP32, which the reference model showed once P_INIT
exceeds about 1e8 times R. Without this rule the clamp turns the negative S into S_MIN, the gain grows by about
2^24, and finite but saturated taps are written. No mark is kept for a context that has lost definiteness, and each
later update of it is dropped or stored by the same rules until software initializes it again. Otherwise the new
state is stored and UPDATE_COUNT increments. After the 254th update the engine returns the bank, pulses bank_done,
increments BANK_COUNT and sets GAIN_RE and GAIN_IM to a_r and a_i.

Tap formation
~~~~~~~~~~~~~

After every stored update the engine forms both tap words of the context from the new theta. With the center tap
c = floor((TAPS-1)/2), each part is converted by float to fixed and given as (real, imag):

.. list-table::
   :header-rows: 1

   * - Tap
     - Direct
     - Conjugate
   * - c - 1
     - (-tq, 0)
     - (tq, 0)
   * - c
     - (hg, ph)
     - (gr, ph)
   * - c + 1
     - (tq, 0)
     - (-tq, 0)
   * - others
     - (0, 0)
     - (0, 0)

This is h_c = 1 - g/2 + j·phi/2 and g_c = g/2 + j·phi/2, and the skew term uses the same central difference as
the measurement. The part -tq is the float tq negated before float to fixed, so it saturates to -2048, not -2047.
The words go to the tap manager over the tap link. A newer word replaces one that the link has not taken yet.

Schedule and storage
~~~~~~~~~~~~~~~~~~~~

The engine has one FMA of latency L = 5, pipelined with one issue per cycle and a bypass from its result to its
operands, a 32 x 32 register file and a sequencer that runs a static schedule from a microcode ROM. An update is
counted from the first cycle of its state load to the last cycle of its store. The longest chain is 13 FMA
latencies (process noise, three for u0, three for S, four for the reciprocal, K, then P) plus about 13 cycles
for the load, the store, the clamp and seed, and the issue of the last nine operations. That is 13·L + 13, about
78 cycles at L = 5 against the specification's limit of 96. The schedule as built takes 81 cycles, because the
scaled pairs are formed again in every update (unit bench of the engine, update length register). An update issues about 45 operations, so the scaled
pair n+1, the measurement and the tap parts of the previous update fit in its idle issue slots. The schedule is
static, so every update takes the same number of cycles. The datapath clock is gated while the engine is idle.

A bank takes exactly 23,194 clk_kal cycles from the rise of rd_ready to the rise of rd_release when its loop gain
is finite, its 254th update is stored and no command is taken during it. A bank whose 254th update is dropped has
no last tap words to send and takes 23,180 cycles, and one whose loop gain is not finite takes 320. A command taken
during a bank makes it longer.

State and covariance are held in two ``sram_256x64`` (A and B) at address {context, word}. With the nine floats
v0 to v8 = th0, th1, th2, P00, P01, P02, P11, P12, P22 and {high, low} halves:

.. list-table::
   :header-rows: 1

   * - Word
     - SRAM A
     - SRAM B
   * - 0
     - {v1, v0}
     - {v3, v2}
   * - 1
     - {v5, v4}
     - {v7, v6}
   * - 2
     - {0, v8}
     - 0
   * - 3
     - unused
     - unused

A load and a store take 3 cycles each. A store that has started always finishes, even when the clk_kal reset
asserts, because a partial store would leave a covariance that is not positive definite. INIT_COMMAND sets
theta = 0 and P = P_INIT·I for one or all contexts, and STATE_COMMAND copies a context's state to STATE_READ.
Both run between updates and never mix with one.

APB
---

The APB3 slave has 12 address bits, pready and pslverr, and runs on pclk. Addresses 0x000 to 0x0FF are pclk
registers in ``apb_regs``. Addresses 0x100 to 0x1FF go to the clk_obs register bank and 0x200 to 0x2FF to the
clk_kal bank, each over a four-phase handshake. In the domain the access is one cycle of reg_valid with
reg_write, reg_addr and reg_wdata, a write takes effect in that cycle and reg_rdata follows in the next. The
events tap_late, cap_discard, bank_done and update_nonfinite cross to pclk and set IRQ_STATUS bits. irq is the
OR of the enabled bits, from a flop.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Through
     - Reaches
   * - clk_obs
     - 0.941 ns (1.0627 GHz)
     - west
     - OCC
     - ingress, FIR, tap manager, clk_obs registers, capture write side
   * - clk_kal
     - 1.25 ns (800 MHz)
     - north
     - OCC
     - Kalman engine, capture read side
   * - pclk
     - 10 ns
     - south
     - test clock mux
     - APB slave and pclk registers
   * - scan_clk
     - 10 ns
     - south
     - both OCCs and the pclk mux
     - every flop in shift mode, the pclk domain in capture mode

clk_obs, clk_kal and pclk are asynchronous to each other. Every crossing has a set_max_delay no longer than the
faster clock's period and a set_false_path -hold.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Method
   * - register access
     - pclk
     - clk_obs, clk_kal
     - four-phase handshake, data held
   * - tap words
     - clk_kal
     - clk_obs
     - four-phase handshake, data held
   * - events
     - clk_obs, clk_kal
     - pclk
     - toggle, two-flop synchronizer, edge detect
   * - domain in reset
     - clk_obs, clk_kal
     - pclk
     - two-flop synchronizer
   * - bank enables and grant
     - clk_obs, clk_kal
     - the other
     - two-flop synchronizer, tag held stable while the bank is granted
   * - scan_en
     - scan_en pin
     - each OCC
     - two-flop synchronizer

A handshake data register has no reset and loads only while request and acknowledge are both low, so a reset of
the sender never changes a word that the receiver may still take. A word can be delivered twice when the
receiver resets after taking it but before the sender saw the acknowledge. Every use of the links is idempotent.

Each OCC passes its functional clock, passes scan_clk, or after scan_en falls gives exactly two full-width pulses
of its fast clock. No pulse is shorter than the fast half period at any change of mode. scan_en is synchronized
into the fast domain before it starts a burst. The OCC's own flops (that synchronizer and the pulse counter) run
on the ungated fast clock, so every mode's SDC creates clk_obs and clk_kal on their ports. They are clock
infrastructure, kept out of the chains and out of the domain skew figure, because no data path joins them to the
domain's flops.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the flops
     - SRAMs
   * - func
     - 0
     - 0
     - clk_obs, clk_kal, pclk
     - enabled
   * - shift
     - 1
     - 1
     - scan_clk at every flop, clock gates forced on
     - disabled
   * - capture
     - 1
     - 0
     - two clk_obs pulses (test_occ_sel = 0) or two clk_kal pulses (test_occ_sel = 1), scan_clk for the pclk
       domain
     - disabled

In shift mode the tester drives and strobes every port on scan_clk, so every port is timed against scan_clk with
the test pins' 4.0 ns budget and nothing is cut by a false path. The scan outputs are gated by test_mode.

Resets
------

rst_obs_n, rst_kal_n and rst_apb_n are asynchronous and active low. Each has a synchronizer in its own domain,
two flops with asynchronous clear followed by two plain flops, whose output is the domain's synchronous reset.
The plain flops clock the assertion too, so the reset reaches the D pins of the domain, and the SRAM controls
whose contents survive a reset, at a timed clock edge. The async clear is held off in test_mode, so scan controls
the rest. In test mode the flops with asynchronous clear are clocked out of reset and the reset pins have no effect,
and a domain's reset in capture is whatever the chains loaded into its two plain flops. A domain's reset asserts 2
to 3 cycles after its pin falls and releases 4 to 5 cycles after it rises.
Every other flop has a synchronous reset or none.

Each reset pin must stay low for at least 100 ns while all clocks run. The terms that set it:

.. list-table::
   :header-rows: 1

   * - Term
     - rst_obs_n
     - rst_kal_n
     - rst_apb_n
   * - assertion reaches the domain, 3 cycles
     - 2.8 ns
     - 3.8 ns
     - 30 ns
   * - a started state store finishes, 3 cycles
     -
     - 3.8 ns
     -
   * - the pclk side sees the domain in reset, 3 pclk cycles
     - 30 ns
     - 30 ns
     -
   * - the other side of each handshake returns to idle, 3 of its cycles
     - 30 ns
     - 30 ns
     - 3.8 ns
   * - longest sequence
     - 33 ns
     - 38 ns
     - 34 ns

100 ns leaves more than twice the longest sequence. A reset of one domain alone does the following.

rst_obs_n
   Clears the ingress, the FIR, the tap manager's control, the capture write side, the clk_obs register bank
   (TEMP_BIN returns to 0) and the clk_obs halves of the handshakes. The tap and capture SRAM contents are kept.
   Samples are ignored and eq_valid is low from the assertion until the first tap set after release is in. After
   release the manager loads {TEMP_BIN, obs_gain} without a flag. A bank held by the Kalman engine stays with
   it. A bank being filled, or full and not yet granted, is free again and its pairs are lost.

rst_kal_n
   Clears the Kalman engine, the capture read side, the clk_kal register bank (all settings return to their reset
   values, so KAL_CTRL.enable is 0) and the clk_kal halves of the handshakes. The state SRAM contents are kept,
   and a started store finishes first. A bank held by the engine returns to the write side unprocessed. A tap
   word in flight is delivered whole or not at all.

rst_apb_n
   Clears the APB slave, IRQ_ENABLE, IRQ_STATUS and the pclk halves of the handshakes. pready is low while the
   pclk side is in reset. The fast domains keep their registers and run on. Events during the reset are lost.

No port accepts a transfer while the logic behind it is in reset. An APB access to a domain in reset completes
with pslverr and has no effect.

Floorplan
---------

The outline is a rectangle 1.4 times as wide (east to west) as it is tall, and we size its core for 54%
utilization:

``core area = (cell area of the scan netlist + 5,961 um²) / 0.54``, ``width = sqrt(1.4 · core area)``

The plan's estimate of 5,800 um² of cells gave a core of 21,780 um², about 174.6 x 124.7 um. At TAPS = 6 the
scan netlist holds 7,384 um² of cells, so the core is 24,533 um² (186.19 x 131.76 um) and the die 190.51 x
136.08 um, which starts at 54.4% utilization (run record Placement at six taps).

The RTL was frozen with its content at commit 4f61ac5, once the full sign-off of the routed design (run record
Full sign-off of the routed design) had passed every check but the mutant score and the record. The final outline
is a die of 190.51 x 136.08 um (25,925 um²) and a core of 186.19 x 131.76 um (24,533 um²). The frozen RTL's scan
netlist holds 7,330 um² of cells. From the freeze on the die and core are fixed settings of the floorplan
(DIE_WIDTH_UM and DIE_HEIGHT_UM in the flow configuration, with the 2.16 um margin), and the floorplan stage only
prints the starting utilization against 54%. The floorplan check fails on a DEF with any other die or core. An
RTL change needs a reason from a report, a review or a failing test. The macros are:

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um²)
   * - fakeram7_64x256
     - tap SRAMs, direct and conjugate
     - 2
     - 33.25 x 46.80
     - 3,112
   * - fakeram_256x64
     - state SRAMs A and B
     - 2
     - 16.72 x 42.00
     - 1,404
   * - fakeram7_128x64
     - capture banks, two each
     - 4
     - 16.72 x 21.60
     - 1,445
   * - total
     -
     - 8
     -
     - 5,961

Every macro has its signal pins on M4 along one long edge, the west edge at R0. The regions follow the data flow:

- The FIR is a horizontal band through the middle, from the input registers at the west pins to the output
  registers at the east pins, with the taps in order from oldest (west) to newest (east). As placed, the FIR
  fills the west half of the core instead, beside its input pins and the tap SRAMs, and the placer orders its
  taps by their wiring rather than by age. The output registers stand at the FIR's east edge, about 100 um from
  the east pins, and the output paths cross the Kalman engine on M4 to M7 with the slack given in the integration
  notes, section Timing at the top. Fences for a band in tap order were not tried, because timing is met
  without them.
- The four capture SRAMs are in the north-west corner, between the west inputs and the Kalman engine. The Kalman
  engine takes the north band and its two state SRAMs the north-east corner.
- The two tap SRAMs are in the south band under the middle of the FIR, with their pins facing each other across
  the tap manager. The APB block is in the south-east, next to its pins.
- Macros stay at R0, MY, MX or R180 (their M4 pins need a horizontal edge direction), with pins facing the logic
  that uses them, flush with the core edge where a side touches it, and with halos that leave channels for their
  pins.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Count
   * - west
     - clk_obs, rst_obs_n, obs_*, ref_*
     - 57
   * - east
     - eq_*
     - 33
   * - north
     - clk_kal
     - 1
   * - south
     - pclk, rst_apb_n, rst_kal_n, apb_*, irq, scan_clk, scan_en, test_mode, test_occ_sel, scan_in, scan_out
     - 105

rst_kal_n enters on the south edge because the north edge carries clk_kal only. The south edge gives about
1.7 um per pin, so pin pitch sets no limit.

Power grid
----------

Signals use M1 to M7. The block's grid is M1 and M2 rails, pairs of M5 straps every 2.7 um, pairs of M6 straps
every 5.4 um, and pairs of M7 straps every 5.4 um that are the block's supply pins. M8 and M9 are left to the
chip's grid. Each macro gets M5 straps across its M4 supply pins. The static drop limit of 2% per rail is taken at
the typical corner with 3 mW added to each single-port SRAM (64x256 and 256x64) and 2 mW to each capture SRAM, 20
mW of macro power in all.

The chip's grid feeds the block's M7 pins, so the two drops add and the 2% is shared between the levels:

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Share of the supply
   * - chip grid
     - bumps
     - the block's M7 pins
     - 1.2% (8.4 mV)
   * - block grid
     - M7 pins
     - cell and macro supply pins
     - 0.8% (5.6 mV)

We derive the split from the chip's mesh. The block draws 55.8 mW at the typical corner, 2.15 W/mm² over its
25,925 um² (run 013). A mesh of 1.6 um straps on M8 and M9 with each rail's bumps 50 um apart, fed on the straps
under each pad, drops about 1.3% at 1.6 W/mm². Such a mesh drops in proportion to the current density and to
the square of the bump pitch, so over this block it would drop 1.75% and leave the block 0.25%, less than the
block's grid drops even when fed over the whole length of its pins (0.58%, run 010). The chip therefore gets
1.2%, which it keeps over the block with each rail's bumps about 41 um apart (50 um · √(1.2/1.3 · 1.6/2.15)),
and the block keeps 0.8%.

The block is measured with the chip's M8 straps below, fed only where they land on its M7 pins. Coordinates
are from the south-west corner of the die at R0.

- M8 runs east to west, across the M7 pins, which run north to south over the whole height of the block.
- The straps are 1.6 um wide. VDD and VSS alternate 10.8 um apart, so each net has a strap every 21.6 um.
- VDD straps are centred at y = 8.64 + 21.6·k um and VSS straps at y = 19.44 + 21.6·k um (k = 0 to 5). No row
  is then more than 19.44 um from a strap of either net.
- Each strap has vias to every M7 pin of its net that it crosses, and these crossings are the only feeds.

.. list-table::
   :header-rows: 1

   * - Net
     - M7 pins, centre x (um)
     - M8 straps, centre y (um)
     - Landings
   * - VDD
     - 4.832 + 5.4·i (i = 0 to 33)
     - 8.64, 30.24, 51.84, 73.44, 95.04, 116.64
     - 204
   * - VSS
     - 4.16 + 5.4·i (i = 0 to 34)
     - 19.44, 41.04, 62.64, 84.24, 105.84, 127.44
     - 210

Fed at these landings alone, the grid drops 0.72% on VDD and 0.59% on VSS (run 013), within the block's share. Its
first form, with M5 and M7 pairs every 5.4 and 10.8 um, dropped 1.06% and 0.83% (run 013). Its worst drops were in
the north corners, at the capture SRAMs and beside the state SRAMs, whose current ran up to 19.44 um along single
M7 straps to the last M8 strap of its net. Pairs on M7 every 5.4 um brought VDD to 0.94% (run 013), and the worst
point moved to the rows between the tap SRAMs, where a VDD strap on M5 stops at the direct SRAM's halo and the
rails ran 4.6 um to the next. M5 pairs every 2.7 um mend that, and the worst point is then the pin of the north
capture SRAM (5.03 mV).

Clock trees
-----------

clk_obs runs from its west pin on a buffered trunk to its OCC near the die center. The clk_kal OCC stands at the
south edge of the Kalman band, about 85 um up, so its trunk from the north pin is about 40 um. scan_clk enters at
the middle of the south edge and reaches the three controllers on branches of about 85 um, balanced for the shift
skew. Clock buffers and the controllers may be SLVT.

Trunk nets are those from a clock pin or a controller output down to the level above the leaves, and they are
routed on M4 to M7. Leaf nets drive register and SRAM clock pins and are routed like signals. The clock nets
carry these rules:

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Width
     - Spacing
   * - trunks in the upper half of the levels of the clk_obs, clk_kal and pclk trees, from the pins on
     - minimum
     - double, on every layer
   * - the other trunks, the scan_clk branches to the controllers among them
     - minimum
     - minimum
   * - leaves
     - minimum
     - minimum

The trunk rule is minimum width with double spacing. The clock plan first asked for double width too on M5 and M6,
but the kit's width tables allow 0.024, 0.12, 0.216 um and wider steps on M5, and 0.032, 0.16, 0.288 um and wider
steps on M6, so a double width of 0.048 or 0.064 um cannot be drawn. A rule of double width was drawn by the router
at minimum width and without the extra spacing (run record Clock trunk rule). The narrowest wide widths, 0.12 um on
M5 and 0.16 um on M6, met every clock limit on the trunks but cost 9 ps of setup and are five times the minimum, so
the trunks keep minimum width.

.. list-table::
   :header-rows: 1

   * - Insertion at SS (estimate)
     - Trunk or branch
     - Controller
     - Tree
     - Total
     - Margin to 350 ps
   * - func and capture
     - 60 ps
     - 65 ps
     - 200 ps
     - 325 ps
     - 25 ps
   * - shift
     - 80 ps
     - 65 ps
     - 200 ps
     - 345 ps
     - 5 ps

The tree figure was an estimate until the first trial tree. On the routed design at TAPS = 6 the insertion is at
most 257 ps at SS in every mode, controller included, and the skew at most 23 ps (run record Second full
sign-off, own clock report). Release 1.2, with a tree behind each of its bank gates, reaches 306 ps and
57 ps (run record Release 1.2 sign-off). Skew is at
most 80 ps per domain in every mode (in shift mode every flop is one domain), and registers on port paths stay
within 30 ps of the domain's mean. The capture SRAMs are sinks of both trees through their switches and are
balanced against the flops that address them.

Test
----

Eight scan chains of equal length (within one flop) use SDFHx cells. These have no asynchronous reset, so the RTL
uses synchronous resets after the synchronizers, and only the synchronizers keep asynchronous flops. A chain
keeps to one domain where it can, and a lockup latch (DLLx1) is placed wherever it crosses to another. Scan is
inserted by our own database script. Flops are swapped after the floorplan and the chains are stitched by location
after global placement. Clock gates are ICGx cells whose SE pin is driven by scan_en, the bank gates of release
1.2 included. The OCC flops and the
asynchronous synchronizer flops are not in a chain.

In release 1.1 the ECO took one flop out of chain 7, which now has 980 flops against 982 in the others. The
pattern length stays 982, so the chains are no longer equal within one flop but no pattern is longer.

Release 1.1 ECO
---------------

Release 1.1 changes the APB slave so that it answers every access (ORXEQ ports and registers, section APB). It
is made as a functional ECO on release 1.0's routed database, and release 1.0's RTL, constraints and flow
scripts are kept. The patched RTL drops the register that marked the first cycle after the APB reset and the
decode of penable. In release 1.0's netlist both fed one NAND2, whose output was one input of the AND4 that forms
the access strobe. The ECO therefore:

- ties that AND4 input to the net of one of its other inputs, which needs no new cell,
- connects the scan input of the flop after the removed register to the flop before it,
- removes the NAND2, the register and penable's input buffer, and fills their sites,
- routes again the nets that lost or gained a pin: the AND4 input's new net, the chain net, penable's port net,
  and the removed register's data, clock and scan enable nets.

This gives the ECO's bounds: no cell added, resized or moved, three removed, and nine nets changed (six routed
again, three removed). The timing passes after the edit found nothing to repair, in func and capture at both
corners and in shift for hold, so these bounds hold. Setup and hold slack may not fall more than 2 ps below
release 1.0's in any mode.

Release 1.2
-----------

Release 1.2 keeps release 1.1's function, ports, pins and outline and draws less power. It is built anew from
release 1.1's RTL (rtl/ with the patch in eco/) by the same flow in a folder of its own, with four changes:

- Synthesis turns the enable of every register bank of four bits or more into a kit clock gate (ICGx2 RVT), 289
  gates over 3,130 bits. The Kalman register file, state and tap words, the sequencer slots, the register
  copies of obs_regs and the APB link words get gates. Banks whose enables lie on a path with a timing
  exception (held handshake words, bank tags) keep their multiplexer, and 63 bits in sets under four bits stay
  ungated. No flop of the controllers or with an asynchronous reset is behind such a gate. 131 gates stand
  behind the Kalman datapath gate of the RTL, so their banks pass two gates in series.
- Each of these gates has its SE pin on scan_en, as the RTL's gates do, so every bank shifts in scan mode.
  Synthesis ties SE low, and the scan insertion script connects it. The gates keep their RVT cell, while the
  RTL's gates still take ICGx4 SLVT.
- Synthesis weighs switching and leakage beside the clock, and does not use the AND-OR cells (AO32, OA332 and
  their kin) that it would build with two inputs on one net, so no gate of the netlist has two inputs on one net.
- Every pin takes its layer and shape from release 1.1's abstract instead of the pin placer, and hold is
  repaired to 12 ps in the ECO to keep 6 ps at sign-off in every mode and corner.

The clock tree is built with a bound of 40 ps on skew. Without it the tree builder left clk_kal's registers 81 ps
apart at SS, since 131 banks pass two gates in series. The chains are stitched by location as before, 982 flops
six times and 981 twice (7,854 flops). The chain order differs from release 1.1's, so the patterns have to be
generated again. The non-SRAM power is held to at most 90% of release 1.1's 21.19 mW by a
goal of release 1.2's sign-off (run records Power breakdown of release 1.1 and Power levers for release 1.2).

Release 1.3
-----------

Release 1.3 is the 1.2 GHz speed grade of release 1.2: clk_obs runs at 0.833 ns in func, shift and capture,
and ports, pins, pin order, outline, macros, register map, function and the latency of 7 clk_obs cycles stay as
in release 1.2. clk_kal, pclk and scan_clk keep their periods, and port delays stay in absolute time (375 ps in
and 470 ps out leave 458 ps and 363 ps inside the block).

The constraints of every release are written from templates in constraints/src with the clock periods in
constraints/periods.toml. Each bound is a clock period or a sum with one:

.. list-table::
   :header-rows: 1

   * - Bound
     - Derived as
     - Releases 1.0 to 1.2
     - Release 1.3
   * - clk_obs period, resets into clk_obs, synchronizers, held words, bank muxes, lockup latches
     - clk_obs period
     - 941 ps
     - 833 ps
   * - rst_kal_n, request words into clk_kal, clk_kal scan gate
     - clk_kal period
     - 1,250 ps
     - 1,250 ps
   * - rst_apb_n, pclk test gate
     - pclk period
     - 10,000 ps
     - 10,000 ps
   * - test_occ_sel, scan ports in capture mode
     - 4,000 ps test pin budget plus the clk_obs period
     - 4,941 ps
     - 4,833 ps
   * - scan_en in the flow's constraints
     - half the scan_clk period
     - 5,000 ps
     - 5,000 ps

The FIR stages of release 1.3 differ from release 1.2's only at I2 and M1:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Release 1.3
   * - I2
     - operand registers (sample and enable)
     - Booth digits of the sample (negative, single, double), zero while the enable is low
   * - M1
     - Booth encoding, coefficient select in the swap cycle, partial products and a 13-row carry-save tree
     - partial products from the digit and coefficient registers and the 13-row carry-save tree
   * - coefficients
     - shadow and active sets, with the shadow selected in the swap cycle
     - shadow set and one coefficient register that loads the shadow's next value at the edge that starts
       the swap cycle, so that a write landing at that edge is used
   * - M2, A1, R1, O1
     - unchanged
     - unchanged

No register is added on the write path into the shadow registers or on the tap SRAM read data, so every
outcome where requests meet is release 1.2's. The flow places the ``eq_`` and obs_gain port registers beside their
pins, stitches the chains by domain and then by clock gate bank, and repairs setup to 80 ps at placement,
which leaves each FIR stage at most 680 ps of data there (run record Release 1.3 retiming and placement margin).

Release 1.4
-----------

Release 1.4 is release 1.3 laid out again with spare cells, so that a later change of a few registers and gates
can be made in the metal layers alone. RTL, ports, pins, pin order, outline, macros and their places, register
map, function, the latency of 7 cycles, clk_obs at 0.833 ns and every limit stay as in release 1.3. The chip
takes new GDS, timing models and SDCs with the same LEF.

Spare clusters stand on a grid of 10 x 7 points over the core (18.62 x 18.82 um, the pitch of 19 um rounded to
whole cells of the core). A point on a macro or its 2.16 um halo moves to the nearest side or corner of that box
that lies in the core and on no other macro, and is dropped only where a kept point stands within 10 um
(Manhattan). Each cluster holds 16 cells on the legal sites nearest its point, fixed there:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use in a metal-only change
   * - SDFHx1 (the chain's scan flop)
     - 2
     - new register
   * - ICGx2 (the design's clock gate)
     - 1
     - clock of the two flops, its enable the new register's load enable
   * - NAND2x1, NOR2x1
     - 2 each
     - decode and next-state logic
   * - AOI22x1, OAI22x1
     - 1 each
     - select between two sources
   * - XOR2x1
     - 1
     - compare, parity, polarity
   * - INVx2
     - 2
     - polarity
   * - BUFx2, HB1xp67
     - 1 each
     - drive a longer wire, fix hold
   * - TIELOx1, TIEHIx1
     - 1 each
     - tie the spares' inputs, constants for the change

The spare flops are live. A cluster belongs to the clock domain of most of the 16 scan flops nearest its point.
Its clock gate hangs on that domain's clock net ahead of the tree, with its enable tied low and its test enable
on scan_en, and clocks the two flops, whose D is tied low. The flops are stitched into their domain's chains
with the rest, so they shift in shift mode, hold still in func and capture, and are balanced by the tree and
repaired for hold like any flop. pclk's APB corner holds one grid cluster, so the flow adds one more cluster at
the pclk flop with the most pclk flops among its 16 nearest. The combinational spares take every input from
their cluster's tie cells (at most 16 pins a tie cell), leave their outputs open and are dont_touch.

A metal-only change on a clk_obs path adds a spare gate and up to 20 um of detour, 20 to 40 ps at SS, so the
FIR's area also gets SLVT logic clusters of seven cells (two INVx2, NAND2x1, NOR2x1, XOR2x1, BUFx2, TIELOx1):
halfway between each pair of neighbouring full clusters with a FIR square on either side (a square of the grid
where at least 30% of the registers are the FIR's), and next to any FIR register still more than 9 um from every
cluster. That keeps every FIR cell within 10 um of each logic kind, and every cell within 25 um of each kind of
the full cluster.

The spares are made after global placement, before the chains are stitched. With every pin fixed, the flow
skips the first global placement, so in releases 1.2 and 1.3 the chains were stitched before any cell had a
place. Release 1.4 stitches after global placement, by domain and bank as in release 1.3, and orders each bank's
run of a chain again once the tree is built: leaf by leaf, leaves under one tree buffer together, and from each
flop to the nearest one left. A flop with a fast clock to QN (any but RVT x1) takes a successor at least 5 um
away where its leaf has one. A link inside one leaf keeps its whole clock path in common, which the hold check
gives back in full (run record Scan-link trace and leaf order).

Release 1.4's mode constraints (constraints/1.4) are release 1.3's with two additions. In func and capture
the spare flops' outputs are held constant, since their gates are closed there and the scan input after each has
no path. In shift the spare gates' enables are taken as open, since scan_en opens them through the test enable,
so the spare flops are timed with their chains. A lockup latch keeps the flop that feeds it when the chains are
ordered again, and sign-off compares the final netlist with the placed one, which already holds the spares and
is proved equal to the RTL.

The setup reserve is kept at +40 ps at SS in func and capture. The ECO repairs setup to 45 ps on the flow's
extraction, which has read about 10 ps less than sign-off's. The tree's hold repair keeps the ECO's 12 ps instead
of 20 ps, because the scan links' hold at FF moved by under 2.2 ps (95% of links) from estimated to extracted
wires. Every register of an ``obs_`` or ``eq_`` port is moved to its pins after global placement, the gain
announcement included, which is six gates behind obs_gain counting its input buffer.

Release 1.5
-----------

Release 1.5 adds a sticky interrupt for a fast domain's reset and a revision field to release 1.4, and is made
as a change in the metal layers alone on release 1.4's routed database, with its spare cells. Ports, pins, pin
order, outline, cells and their places and sizes, fill, the other registers, the latency of 7 cycles, clk_obs at
0.833 ns and every limit stay as in release 1.4. The chip takes new metal and via masks, timing models and SDCs,
with the same LEF.

A reset of one fast domain alone clears its settings (section Resets), and DOMAIN_STATUS, which is live, is the
only sign of it. A reset of the minimum length between two polls of the driver left no trace in releases 1.0 to
1.4. Release 1.5 changes three pclk registers (ORXEQ ports and registers, section Registers):

- IRQ_STATUS[4] domain_reset, W1C. The pclk side holds DOMAIN_STATUS's two bits ORed as they were at the edge
  before, in one more register. Bit 4 is set at the pclk edge after DOMAIN_STATUS goes from showing a fast domain
  in reset to showing none, that is when both domains can be set up again. A reset of either domain of any legal
  length sets it once, since DOMAIN_STATUS shows a reset for at least 7 pclk cycles. Resets of both domains set
  it once or twice by their overlap (ORXEQ ports and registers, section Interrupt). A write of 1 to bit 4 clears it, and an event and a clear at one edge leave it set, as for bits 0 to 3.
  The bit is set when a reset ends, not while it lasts, so that a long reset raises one interrupt that software
  can clear and act on.
- IRQ_ENABLE[4], RW, the enable of bit 4. irq is high while any of the five enabled bits is set, one pclk cycle
  after the bit.
- CONFIG[7:4] REVISION, RO, reads 1. Releases 1.0 to 1.4 read 0 there, so software and test can tell the metal
  revisions apart.

rst_apb_n clears IRQ_STATUS[4], IRQ_ENABLE[4] and the register that holds DOMAIN_STATUS's last value, with the
other pclk registers. The outcome after the resets rise follows from three edges, each taken as the first edge
after its input changes, or one edge later where the change falls within the flops' setup or recovery time:

- E, the fifth rising pclk edge after rst_apb_n rises: the first edge at which the APB side acts, and at which
  pready can rise (4 to 5 pclk cycles, section Resets of ORXEQ ports and registers).
- R, the fourth rising edge of a fast domain's clock after its reset pin rises: the domain's reset ends.
- G, the second rising pclk edge after R: DOMAIN_STATUS stops showing that domain (with both domains in reset,
  the later of the two).

IRQ_STATUS[4] is set at edge G + 1 if G is E or later, and stays 0 if G comes before E. In pin times, with P the
pclk period (10 ns) and T the fast domain's clock period, a fast reset pin that rises at least 4P - 3T after
rst_apb_n (37.5 ns for rst_obs_n with clk_obs at 0.833 ns, 36.25 ns for rst_kal_n) sets the bit, and one that
rises less than 2P - 4T after it (16.7 ns and 15 ns), or before it, leaves it at 0. Between those the edges above
decide. After the three pins rise together, the fast domains' resets end long before E, so IRQ_STATUS[4] is 0.
In test mode the three registers hold what the chains loaded, as every pclk register does.

Software that sees bit 4 clears it, reads DOMAIN_STATUS until it shows no domain in reset, and then tells the
domain that was reset by its settings: KAL_CTRL.enable reads 0 after a clk_kal reset, and TEMP_BIN reads 0 after
a clk_obs reset. Where a setting cannot tell (TEMP_BIN already 0), it writes both domains' settings again, which
is harmless: TEMP_BIN, then Q, R, P_INIT and S_MIN, then KAL_CTRL.enable.

The RTL change is the patch in eco/1.5 on release 1.3's RTL: the two new bits and the last DOMAIN_STATUS value are
plain registers with the pclk domain's synchronous reset, the scheme of every pclk register, so the spare flops
build them. The bench change is a patch to a copy of the locked bench that keeps every check of it and changes
only the expected values that the new bits change.

The metal change is a scripted stage on release 1.4's final database. It takes three spare flops of the two pclk
clusters, moves each used cluster's clock gate enable from its tie-low to its tie-high net, builds the next
state of the three registers, the irq term and the read of bit 4 from spare gates of the pclk clusters and of
the full clusters within about 20 um of them, and routes the changed nets alone on M2 to M7. Each used flop keeps
its QN connection to the next scan input, so chains, their lengths and the lockup latches are release 1.4's, and
only the ATPG patterns are generated again. IRQ_ENABLE[4] takes pwdata, so it is a port register held to 30 ps
from the mean clock arrival: before the change, each pclk cluster's offset from the mean is taken on the built
tree (its gate's clock pin arrival plus the gate's arc), and IRQ_ENABLE[4] goes to the cluster nearer the mean.

Release 1.5's mode constraints are release 1.4's with the used flops and gates taken out of the spare patterns,
so that the new registers are timed in every mode like any other pclk register. The spare flop left free in a
used cluster loads its tied-low D at every pclk edge, and keeps its constant in func and capture.

Release 1.6
-----------

Release 1.6 is release 1.5's function with four rules of this specification met where release 1.5's RTL missed
them, laid out anew with release 1.4's flow settings, spare cells, pins and outline. Ports, pins, pin order,
outline, macros, register map, latency and clk_obs at 0.833 ns are release 1.5's, and so is the LEF. CONFIG[7:4]
REVISION reads 2, so software can tell release 1.6 from release 1.5.

The RTL is release 1.5's with the patch in eco/1.6:

- The unflagged reload at the end of a clk_obs reset takes the gain that ingress registered at the reset's last
  edge, the value with which the first announcement compares obs_gain (section Tap sets). A gain change with the
  sample of that edge is therefore loaded at release and not announced.
- The clk_kal reset clears P_INIT only once a started state store has ended, a few cycles into the reset, so every
  word of a store that the reset meets comes from the settings with which it started (section Schedule and
  storage). The words of an update store come from the register file, which the reset does not clear.
- A capture that has taken no pair ends with its request. cap_continuous set and cleared before the first pair,
  or a discard after cap_continuous was cleared, leaves no capture armed, and cap_busy is low (section Capture).
- Each event crossing to pclk holds its toggle until the toggle's copy on the pclk side returns through a
  synchronizer in the event's domain. Events that come meanwhile wait as one toggle, which is sent once the copy
  has returned, so a later event never undoes one that pclk has not yet taken. The four crossings share the
  module.

The mends need 13 flops in the fast domains: for each event crossing a two-flop return synchronizer and the
waiting flag, and one flag for the reload at release. Release 1.5's database has too few unused spare flops of
the right domain within the 20 um reach of a metal change: none for the tap_late crossing, and four for the two
clk_kal crossings, which need six. Release 1.6 is therefore laid out again by release 1.4's flow
(flow/config_1.6.mk), which also gives every spare cell back for a later metal-only change. Its mode constraints
are release 1.4's, since the spares are all unused again, and the new synchronizers fall under the existing
crossing constraints by their stage names.

Sizes and margins
-----------------

The planned cell split at TAPS = 4 was an estimate. The first synthesis counted 38,990 logic cells at TAPS = 4
and 47,510 at TAPS = 6 (about 21,500 for the FIR, 20,600 for the Kalman engine and 5,400 for the rest), so TAPS = 6
was chosen. The plan's split:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - FIR, 3,500 per tap and 3,000 for input, output and swap
     - 17,000
   * - Kalman engine
     - 20,000
   * - tap manager
     - 4,000
   * - capture
     - 3,000
   * - APB and registers
     - 3,000
   * - synchronizers and handshakes
     - 2,000
   * - clocks and test
     - 1,000
   * - total
     - 50,000

At TAPS = 3 or 6 the FIR changes by 3,500 cells a tap, giving about 46,500 or 57,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Limit
     - Margin
   * - clk_obs period
     - 0.941 ns, 1.0627 GS/s
     - 1.0625 GS/s
     - 0.02%
   * - latency, newest tap
     - 7 cycles
     - 9 cycles
     - 2 stages
   * - prefetch after announcement
     - at most 16 cycles
     - 32 cycles
     - 16 cycles
   * - update length, L = 5 (estimate)
     - about 78 clk_kal cycles
     - 96
     - about 18 cycles
   * - update length, L = 6 (estimate)
     - about 91 clk_kal cycles
     - 96
     - about 5 cycles
   * - update length, L = 7 (estimate)
     - about 104 clk_kal cycles
     - 96
     - fails
   * - FMA issue slots used per update (estimate)
     - about 45
     - about 78
     - about 33
   * - integer sums over a bank
     - 2^22 · 256 = 2^30
     - 32-bit signed
     - 1 bit
   * - reciprocal error after two steps
     - seed at most 0.46%, then about 5e-10
     - FP32 step 6e-8
     - two orders
   * - tap word bits
     - 24·TAPS, 96 at TAPS = 4, 144 at TAPS = 6
     - 256
     - 112 bits at TAPS = 6
   * - state words per context
     - 3
     - 4
     - 1 word

A bank takes about 29 us (section Schedule and storage), while the write side fills a bank in 256 clk_obs cycles
(241 ns). The engine sets the rate of banks, and the write side always has a free bank while the engine works on
the other. A tap word leaves about every 91 clk_kal cycles (114 ns), since a bank's
254 updates take 23,194 cycles. The tap link's round trip, with a wait of up
to 16 cycles behind a prefetch, is about 30 ns (estimate), so a word is replaced before it is sent only while the
clk_obs side is held in reset.

The port budgets of ORXEQ ports and registers, section Ports, leave inside the block, after the setup
uncertainty:

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - Budget
     - Left in the block
   * - observed and reference inputs
     - 941 ps
     - 375 ps
     - 536 ps, pin to I1 with setup
   * - equalized outputs
     - 941 ps
     - 470 ps
     - 441 ps, O1 clock to pin
   * - APB inputs
     - 10 ns
     - 4.0 ns
     - 5.7 ns
   * - APB outputs
     - 10 ns
     - 4.5 ns
     - 5.2 ns
   * - test pins and every port in shift mode
     - 10 ns
     - 4.0 ns
     - 5.7 ns

The budgets count from the mean clock arrival at the port registers, which stay within 30 ps of it.
