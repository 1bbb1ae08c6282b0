Alloa-CFR specification
=======================

Alloa-CFR is a crest factor reduction engine for the signal generator of an amplifier tester, in IHP SG13G2 at
122.88 MHz. It takes one complex sample (16-bit I and Q, two's complement, full scale ±32,767) in every cycle of
``clk``, lowers the waveform's peak-to-average ratio in four identical peak-cancellation stages, clips what is left,
and hands the sample to the predistorter exactly 1,145 cycles later. The design has two levels: four copies of the
hardened partition ``cfr_stage`` placed in a row, and the top ``cfr_top``, which holds the input gain, the final
clipper, the event counters, the first node of the register ring and everything between the partitions.

The ports, registers, ring packets and reset behaviour are specified in the interface specification (Alloa-CFR
interface). This document gives the function, the arithmetic, the pipeline and the physical plan.

Data path
---------

Every cycle is a sample slot. A slot whose valid bit is low is an empty slot: its I and Q are zero at every register
of the chain, and its valid bit travels with it. Nothing in the chain stalls and no port has back-pressure, so the
chain latency is a count of register stages and never depends on the data or the configuration.

.. table:: Register stages from ``smp_in_*`` to ``smp_out_*``

   ===================================  ========  ==========================================================
   Segment                              Stages    Registers
   ===================================  ========  ==========================================================
   Input gain                           4         input register, multiplier (2), launch register
   Hop, top to stage 0                  1         ``u_hop0``, next to stage 0's west edge
   Stage 0 to stage 3                   4 x 280   pins to pins, both port registers included
   Hops between stages                  3 x 1     ``u_hop1`` to ``u_hop3``, one in each channel
   Hop, stage 3 to top                  1         ``u_hop4``, next to stage 3's east edge
   Clipper                              16        input register to output register (``smp_out_*``)
   Chain                                1,145     the specification's limit is 1,150
   ===================================  ========  ==========================================================

A sample captured by the input register at rising edge *k* of ``clk`` is captured by the output register at edge
*k* + 1,144 and is seen on ``smp_out_*`` from then until edge *k* + 1,145. The chain latency is 1,145 cycles. A hop,
port register to port register, is two cycles: the sending partition's output register, the station, and the
receiving partition's input register.

The observation bus of the predistorter is a separate path of exactly four register stages from ``obs_in`` to
``obs_out``, one 72-bit station (``cfr_obs_station``) in each partition, halfway across its logic band. Its latency
is four cycles.

Number formats
--------------

.. table:: Formats

   ===============  =========  ====================================================================
   Quantity         Format     Notes
   ===============  =========  ====================================================================
   I, Q samples     s16        symmetric, ±32,767; 0x8000 never appears in a valid I
   Gain             u16 Q2.14  0x4000 is unity
   Threshold T, Tc  u16        1 to 32,767
   Pulse tap        s16 Q1.15  I in bits 31:16 of a table word, Q in bits 15:0
   Error e          s16        same scale as the samples
   Power P          u31        I² + Q², at most 2,147,352,578
   ===============  =========  ====================================================================

Every rounding adds half an LSB and shifts right arithmetically (round half up). Every saturation is symmetric to
±32,767. The shorthand ``sat(v)`` below is ``min(max(v, -32767), 32767)`` and ``>>>`` is an arithmetic right shift.

Multipliers and squarers
------------------------

Every product is formed in two cycles by ``cfr_mult`` (a x b) or ``cfr_square`` (a²). In the first cycle the partial
products are reduced to two carry-save rows, which are registered on ``clk``. In the second the two rows are added
into the product register on ``product_clk``. ``rst_n`` clears both registers, so a product reads zero after a reset.
The error former and the allocators drive the two clocks from different gates. The product is exact: it equals
a x b (or a²) for every operand, within the product's width.

.. table:: Parameter sets

   ==============  ==========================  ==================================================================
   Module          Operands                    Instances
   ==============  ==========================  ==================================================================
   ``cfr_mult``    17 x 16, signed x signed    complex multiplier of each allocator (three)
   ``cfr_mult``    16 x 16, unsigned           error former: B = T x m16, A = T x Y0
   ``cfr_mult``    16 x 17, unsigned           error former: D = (B >> 16) x C3
   ``cfr_mult``    16 x 17, signed x unsigned  error former: I x f, Q x f
   ``cfr_mult``    16 x 16, signed x unsigned  input gain (two)
   ``cfr_square``  16, signed                  I² and Q² of the peak detector and of the clipper
   ``cfr_square``  16, unsigned                T² of the peak detector
   ==============  ==========================  ==================================================================

The error former's five multipliers stand in each stage and in the clipper.

``cfr_mult`` is a radix-4 Booth multiplier. One operand is recoded into digits from -2 to +2, three bits a digit
with one bit of overlap. It is the operand that gives fewer digits, which is the signed one where the other is
unsigned, since an unsigned operand takes a zero above its top bit: a 16-bit signed operand gives eight digits, a
16-bit or 17-bit unsigned one nine. Each digit selects 0, M or 2M of the other operand (M, sign-extended by one bit)
and inverts the row for a negative digit. The +1 that completes the negation sits two columns below the next row's
partial product, in that row. Each row's sign bit is inverted, and one constant row makes up for all the inversions,
so that no row is sign-extended. The constant row also takes the last digit's +1. The digit rows and the constant
row, nine or ten, are reduced to two rows three at a time, with a full adder in a column where all three rows can
be nonzero and a half adder where two can: four levels for nine rows and five for ten.

``cfr_square`` is a folded squarer. a² is the sum of every bit a_i at column 2i and of every pair a_i a_j (i < j) once,
at column i + j + 1, that is at twice its weight. For 16 bits that is 136 partial product bits against the 256 of a
multiplier, each an AND gate. The pairs of a_i stand in one row with a_i, from column 2i to column i + 16, and rows i
and i + 9 never overlap, so the 16 rows fit in nine, reduced in four levels. Where a is signed, the pairs with the
sign bit a_15 weigh -2^(i + 16): they are inverted, and the constant 2^31 + 2^16 makes up for the inversion. Its
2^31 fills the empty top column of the first row, and its 2^16 is taken by leaving a_0 a_15 as it is and adding its
inverse one column higher.

Input gain
----------

``cfr_input_gain`` multiplies I and Q by the gain register (``GAIN``): ``y = sat((x * g + 2^13) >>> 14)``. The input
register zeroes I and Q of an empty slot. The multiplier's operands are the input register and the gain register as
they stand in the same cycle, so a gain write takes effect from one sample to the next, with no partial sample.

Stage partition
---------------

A stage takes the sample through its input port register and then two ways. The delay line writes it into the
two-port SRAM and returns it 277 cycles after the input register held it. In parallel the detector qualifies peaks,
the error former computes the peak error for every slot, the arbiter hands qualified peaks to the allocators, and
each allocator plays its copy of the cancellation pulse, scaled by the peak's error, so that the pulse's centre tap
meets the peak sample at the subtractor.

Look-ahead pipeline
~~~~~~~~~~~~~~~~~~~

Times are in cycles after the input port register holds sample *n* (t0). Every product in the stage and in the top
takes two cycles (see multipliers and squarers): operands from registers at *t*, two carry-save rows registered at
*t* + 1 and the product at *t* + 2.

.. table:: Stage pipeline for sample *n*

   ==========  ===========================================================================================
   Cycle       Register contents
   ==========  ===========================================================================================
   t0          input port register: valid, I, Q (zero when empty)
   t1, t2      squarers: carry-save rows, then I² and Q²
   t3          P = I² + Q²
   t4          normaliser: s, idx, m16 (see the reciprocal square root)
   t5          table: Y0 and the table index; B = T x m16 first cycle; T of t4 held for A
   t6          B; A = T x Y0 first cycle, from the held T; C3 from the index of t5
   t7          A; D = (B >> 16) x C3 first cycle; P[n] > T² with T² of T at t4
   t8          D; A delayed; window comparisons of P[n] against P[n-4] to P[n+4]; threshold test of t7
   t9          K = A + (A >> 1) - D, clamped at 0; qualified-peak flag q
   t10         f = 65,536 - min(K >> (15 - s), 65,535)
   t11, t12    error multiplier: carry-save rows, then I x f and Q x f
   t13         e = (x f + 2^15) >>> 16
   t14         q, cleared where e was zero in I and Q, and e at the arbiter; the grant is decided in this cycle
   t15         queue entry written, evt_peak and evt_overflow registers
   t15 + j     SRAM address register holds tap j, for j from 255 - C to 255 + C
   t16 + j     SRAM read; DOUT valid at the end of the cycle
   t17 + j     tap capture register at the macro's DOUT pins, no logic between; e of the pulse beside it
   t18 + j     complex multiplier: tap sum h_I + h_Q, carry-save rows
   t19 + j     the three real products k1, k2 and k3
   t20 + j     sums: k1 - k3 = h_I e_I - h_Q e_Q and k1 + k2 = h_I e_Q + h_Q e_I
   t21 + j     allocator product ``p = sat((sum + 2^14) >>> 15)``
   t22 + j     canceller: sum of the allocators' products
   t277        delay line capture register holds sample *n*
   t278        difference ``sat(x - sum)``, zero for an empty slot
   t279        output port register
   ==========  ===========================================================================================

Tap *j* of the pulse for the peak at sample *n* meets sample *n* - 255 + *j* at the canceller (cycle *t22 + j* in the
peak's time is cycle t277 in that sample's time). The centre tap, *j* = 255, meets the peak itself. For C = 255 the
first product reaches the subtractor 22 cycles after the peak's input register, which is the look-ahead the delay
line provides. The stage's latency is therefore 280 register stages, pin to pin.

Peak detector
~~~~~~~~~~~~~

``cfr_peak_detect`` forms P = I² + Q² for every slot (zero for an empty slot) and qualifies sample *n* as a peak when
all of these hold:

- P[n] > T², with T² formed by a ``cfr_square`` from the threshold register;
- P[n] > P[n - k] for k = 1 to W;
- P[n] >= P[n + k] for k = 1 to W.

The earlier sample wins a tie. W is the window register (1 to 4). The comparisons always use P[n - 4] to P[n + 4], so
the decision is taken at one fixed depth whatever W is. After a reset the history holds P = 0.

Each slot is qualified and cancelled with one threshold, the T that the register holds at the slot's t4. B reads T
at t4, and the error former holds that T beside Y0 for A a cycle later. T² of t4 is ready at t6, where the detector
compares it with P[n] and registers the result for the window decision at t8. A posted ``THRESH`` write that applies
in cycle *w* (T new from *w* on) therefore gives the old T to every slot whose t4 comes before *w* and the new T to
the rest.

Reciprocal square root and error former
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfr_error_form`` computes, for every slot, ``e = x (1 - T / abs(x))``, speculatively: only a qualified peak uses it.
``cfr_rsqrt`` holds the normaliser and the table and ``cfr_error_form`` the rest. All quantities are unsigned
integers unless noted.

1. Normalise. z is the number of leading zeros of P as a 32-bit word, s = min(z >> 1, 15), and
   M = (P << 2s) mod 2^32. For P >= 1, M >= 2^30. idx = M >> 26 (6 bits) and m16 = M >> 16.
2. Table. Y0 = round(2^15 / sqrt((idx + 0.5) / 64)) and C3 = round(Y0³ / 2^31) for idx = 16 to 63; entries 0 to 15,
   which only P = 0 reaches, hold 0. Y0 is 16 bits (at most 64,535) and C3 is 17 bits (at most 125,157). Y0 / 2^15 is
   the first estimate y0 of 1 / sqrt(m), m = M / 2^32, and C3 / 2^15 is y0³ / 2.
3. Newton step, folded into the threshold. One step gives y1 = 1.5 y0 - m y0³ / 2, so
   T y1 = (A + A / 2 - D) / 2^15 with A = T x Y0, B = T x m16 and D = (B >> 16) x C3. K = A + (A >> 1) - D, clamped at 0.
4. Ratio. Since 1 / sqrt(P) = y1 2^(s - 16), the ratio T / abs(x) in Q0.16 is g = min(K >> (15 - s), 65,535).
5. Error. f = 65,536 - g (17 bits) and e = (x f + 2^15) >>> 16 for I and Q. abs(e) < abs(x), so e needs no saturation.

Folding the threshold into the Newton step removes two multipliers from the serial path: the table lookups run
beside B and A, and only D waits for a product. C3 is looked up from the index registered beside Y0, one cycle later,
where D needs it. The error is ready at t13.

For T = 10,000 and x = (20,000, 0): z = 3, s = 1, idx = 23, m16 = 24,414, Y0 = 54,076, C3 = 73,635,
A = 540,760,000, B = 244,140,000, D = 3,725 x 73,635 = 274,290,375, K = 536,849,625, g = 32,766 (exactly 32,768),
f = 32,770 and e = (10,001, 0), one LSB from the exact 10,000. The reference model prints this case.

Allocator arbiter
~~~~~~~~~~~~~~~~~

A qualified peak whose e is zero in both I and Q is no peak. The flag register of t14 takes q AND (e != 0) from the
flag and the error former's output registers at t13, so such a peak gets no grant, raises no event and passes
uncancelled, which leaves its sample as it was, since its pulse would have been zero. A peak with e zero in I alone,
or in Q alone, is a peak.

``cfr_alloc_arbiter`` sees the qualified-peak flag and e at t14. Allocator *a* is free when both hold:

- its last grant was decided at least 2C + 1 cycles before, with C as it stands in that cycle (an age counter, reset
  to 511 and saturating there);
- fewer than three of its queue entries are occupied.

When the stage is enabled, a qualified peak goes to the lowest-numbered free allocator, using the flags as they stand
in that cycle, and the grant updates them for the next cycle. A qualified peak with no free allocator is passed on
uncancelled. ``evt_peak`` is a one-cycle pulse for every peak of an enabled stage and ``evt_overflow`` one
for every such peak that found no free allocator. A disabled stage grants nothing and raises no event.

Allocator
~~~~~~~~~

``cfr_allocator`` holds a queue of three granted pulses (e and the grant's time), the single-port SRAM with its copy
of the pulse table, a tap counter and one pipelined complex multiplier. A queue entry is occupied from the cycle
after its grant until the cycle in which its last tap's address is registered. For the peak granted in cycle t14 of
sample *n*, tap *j* is in the address register at t15 + *j*, for *j* from 255 - C to 255 + C, so the pulse starts
255 - C cycles after the queue entry is written (for C = 255, in the same cycle). Grants of one allocator are at least
2C + 1 cycles apart and each pulse has 2C + 1 taps, so its pulses never overlap and one multiplier serves them. The e
of each pulse travels down the address, read and multiply pipeline beside its tap, so a pulse that starts in the cycle
after another ends is scaled by its own error.

Three entries cover every C from 51 to 255. An entry is occupied for 256 + C cycles after its grant, and grants come
at most every 2C + 1 cycles, so at most ceil((256 + C) / (2C + 1)) entries are needed: 3 at C = 51 (307 against 103,
so the fourth grant, 309 cycles after the first, finds the first entry free) and 2 at C = 255. C = 50 would need a
fourth entry, which is why the HALFLEN register refuses values under 51.

The product is ``p = sat((h e + 2^14) >>> 15)`` for the real and imaginary parts, with h the tap and e the error, and
zero in cycles with no tap.

The complex product takes three real multipliers. With h = h_I + j h_Q and e = e_I + j e_Q, it forms
k1 = e_I (h_I + h_Q), k2 = h_I (e_Q - e_I) and k3 = h_Q (e_I + e_Q), so that k1 - k3 = h_I e_I - h_Q e_Q and
k1 + k2 = h_I e_Q + h_Q e_I. e stays constant for a whole pulse, so its difference and sum are formed as
``capture_error`` loads from ``read_error``, off the tap path, and only h_I + h_Q is added between the tap register and
the multipliers. The queue entries, ``entry_error`` and ``read_error`` keep e in 32 bits, and ``capture_error`` holds
e_I, e_Q - e_I and e_I + e_Q in 50. h_I + h_Q and e_I + e_Q lie in [-65,536, 65,534] and e_Q - e_I in
[-65,535, 65,535], so each multiplier is 17 x 16 bits, signed. \|k1\| and \|k3\| reach at most 2^31 and \|k2\| at most
2^31 - 2^15, within the 33-bit products. The real part lies within ±(2^31 - 2^15) and the imaginary part in
[-2^31 + 2^16, 2^31], so the 33-bit sums are exact and equal the four-product sums in every bit. The imaginary part
reaches 2^31 only when all four operands are -32,768.

An idle allocator stops its registers. Each register group has its own clock gate and loads only in the cycles
below. In any other cycle nothing reads the group, or what is read gives the same result as a register that loads
in every cycle. The SRAM itself is selected only in the cycles that read or write it, as in release 1.1.

.. table:: Allocator register enables (cycles for a tap fired in cycle *f*, the cycle before its address is registered)

   =============================================  ======================  =====================================================
   Registers                                      Clock gate              Enable
   =============================================  ======================  =====================================================
   ``now``, ``read_last``, ``write_slot``,        ``u_control_gate``      ``active``: a grant, an occupied entry, a table write
   ``head_slot``, ``valid``, ``linger``                                   or read, or ``mem_enable`` or ``read_last`` set
   queue entry *s*: ``stamp``, ``error``          ``gen_slot[s].u_gate``  a grant written to entry *s*
   ``wdata``                                      ``u_wdata_gate``        a table write
   ``tap`` (capture register, *f* + 3)            ``u_tap_gate``          ``read_last``: the cycle after any macro read, table
                                                                          reads included
   ``entry_error`` (*f* + 1)                      ``u_entry_gate``        a tap fired (``fire``)
   ``read_error`` (*f* + 2)                       ``u_read_gate``         ``tap_valid[0]``
   ``capture_error`` (*f* + 3)                    ``u_capture_gate``      ``tap_valid[1]``
   carry-save rows of the three                   ``u_partial_gate``      ``tap_valid[2]``
   multipliers (*f* + 4)
   products of the three multipliers (*f* + 5)    ``u_product_gate``      ``product_valid[0]``
   ``sum_i``, ``sum_q`` (*f* + 6)                 ``u_sum_gate``          ``product_valid[1]``
   ``product_i``, ``product_q`` (*f* + 7)         ``u_output_gate``       ``product_valid[2]`` or ``product_last``
   ``tap_valid``, ``product_valid``,              none                    every cycle, so that they clear
   ``product_last``
   ``address``, ``mem_enable``, ``mem_write``     none                    every cycle, with no reset (see clocks, resets and
                                                                          modes)
   =============================================  ======================  =====================================================

``mem_enable`` and ``read_last`` are part of ``active`` so that ``read_last`` returns to 0 after the last access.
``now`` stands still while the allocator is idle, which no tap sees, because a tap's index is the count since its own
grant and the counter runs in every cycle from a grant until the entry is free. The macro changes DOUT only on a read (a write does
not pass through), so the capture register holds what it would have loaded in any other cycle. The output register
loads once more after the last tap (``product_last`` is ``product_valid[2]`` one cycle later), so the product returns
to zero and holds zero until the next tap. The error and product stages of a cycle with no tap hold stale values,
which the valid bits keep away from the product. Every gate but ``u_wdata_gate`` is open while ``rst_n`` is low, and
every gate takes ``scan_en`` on its test enable.

Canceller
~~~~~~~~~

``cfr_canceller`` adds the allocators' products at full width (t22 + *j*, 17 bits for two allocators), subtracts the
sum from the delayed sample and saturates once (t278), and drives the output port register (t279). The sum itself is
not saturated: x = 10,000 against a sum of 50,000 gives -32,767. An empty slot leaves as an empty slot, with zero I and Q, whatever
the pulse held at that position.

Delay line
~~~~~~~~~~

``cfr_delay_line`` writes the input register's sample into port A of the two-port SRAM one cycle later, and reads it
back through port B into a capture register at the macro's DOUT pins at t277. The write and read addresses come from
one counter and differ by exactly 274 (mod 512) in every cycle, so the two ports never meet on one address. The word
is ``{I, Q}``, with an empty slot written as I = 0x8000 and decoded back to an empty slot after the capture register.
After a reset, a fill flag holds the read side at empty slots until the first word written after the reset comes back
(277 cycles), so stale or random SRAM words never leave as samples. The delay line is therefore a pure 277-cycle delay
of a history that is empty at reset.

Stage control
~~~~~~~~~~~~~

T, W, C and the pulse table are written only while the stage is disabled (``CTRL.enable`` = 0). Such a write is posted
into one clk-side holding register, which is applied once every allocator's queue is empty, so queued pulses finish
with the C and table they started with. A table write goes to every pulse copy in the same cycle. While a posted
write waits, another write of T, W, C or the table, and any write that sets ``enable``, is refused. Clearing
``enable`` is accepted at any time. A disabled stage grants no new peaks, lets queued pulses finish, and passes
samples with the same latency. Every stage leaves reset disabled, since its pulse copies keep whatever they held.

Error path clock gating
~~~~~~~~~~~~~~~~~~~~~~~

The error former computes e for every slot, but the stage uses e only for a qualified peak, which needs P > T². Its
registers from t4 to t13 therefore load only for a slot that can become a peak. In cycle t3 the detector flags a
candidate, ``{0, P} > T²``, from the power register of t3 and the T² register, which holds T² of T at t1. The flag
(``load``) travels beside the slot in ``load_pipe[4]`` to ``load_pipe[12]``, a register on ``clk``, and each stage
of the error former has its own clock gate, enabled by the flag of the slot one stage earlier. A stage thus loads
exactly when the slot it takes is flagged.

.. table:: Error former stages and their clocks

   =================  =================  ===========================================================================
   Gated clock        Enable             Registers
   =================  =================  ===========================================================================
   ``stage_clk[4]``   ``load``           normaliser (s, m16), sample at t4
   ``stage_clk[5]``   ``load_pipe[4]``   Y0, table index, carry-save rows of B, T held for A, s at t5, sample at t5
   ``stage_clk[6]``   ``load_pipe[5]``   B, carry-save rows of A, C3, s at t6, sample at t6
   ``stage_clk[7]``   ``load_pipe[6]``   A, carry-save rows of D, s at t7, sample at t7
   ``stage_clk[8]``   ``load_pipe[7]``   D, ``a_scaled``, s at t8, sample at t8
   ``stage_clk[9]``   ``load_pipe[8]``   K, s at t9, sample at t9
   ``stage_clk[10]``  ``load_pipe[9]``   f, sample at t10
   ``stage_clk[11]``  ``load_pipe[10]``  carry-save rows of I x f and Q x f
   ``stage_clk[12]``  ``load_pipe[11]``  I x f, Q x f
   ``stage_clk[13]``  ``load_pipe[12]``  e
   =================  =================  ===========================================================================

The sample's stages at t1 to t3 stay on ``clk``. Every gate is open while ``rst_n`` is low and takes ``scan_en`` on
its test enable. A held register keeps the values of the last slot that loaded it, so e of a slot that did not load
is stale, not zero, and it is never used: the arbiter reads e only with the peak flag, and so does the test that
clears the flag of a peak whose e is zero.

Every slot that the stage can flag must therefore have loaded its own e. The candidate test uses T of t1, while the
threshold test and the error former use T of t4 (see the peak detector), so while T is constant a flagged slot was a
candidate. A threshold load in cycle *w* (T new from *w* on) gives the candidate test the old T and the threshold
test the new T for the slots whose t3 falls in *w* - 1 to *w* + 1, and after a lowered T such a slot can be flagged
without having been a candidate. T loads only while the stage is disabled, and an enable write is refused while a
posted write waits, so the stage is disabled from the posted write's acceptance through cycle *w*, and the first
enabled cycle is *w* + 1 at the earliest. The error path is therefore held open while the stage is disabled and for
``OPEN_CYCLES`` cycles after it is enabled:

``load = candidate | ~enable | (open_count != 0)``

``open_count`` is loaded with ``OPEN_CYCLES`` while the stage is disabled (and by reset) and counts down to zero while
it is enabled. The slots whose t3 falls in *w* - 1 and *w* load because the stage is still disabled, so only the
slot whose t3 is *w* + 1 needs the window, and ``OPEN_CYCLES`` is 1 in ``cfr_stage``. The formal proof of the gating
(see the verification notes) passes with 1 and finds a flagged slot that never loaded with 0. While the stage runs,
the window is closed, so it costs nothing in operation.

Thresholds from stage to stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A peak that one stage leaves just above T is qualified again by a later stage with the same T. Its computed error is
zero for peaks up to about 2.8 LSB above T, not only under one LSB, because g is rounded down and e is rounded to the
nearest LSB: T = 16,650 and x = (-15,363, -6,426) give g = 65,534, f = 2 and e = (0, 0), against an exact error of
(-3, -1), and T = 11,500 with x = (9,679, 6,213) also gives e = (0, 0). Such a peak is dropped ahead of the arbiter
(see the allocator arbiter), so it takes no allocator from a real peak that follows, and every stage can use the
same threshold. Release 1.0 granted it: on the workload signal with T = 11,500 in all four stages, 10 of 19 grants of
stage 1 had e = 0, and 16 of 17 in stage 2 and all 17 in stage 3. On that signal release 1.0 counts 32, 20, 19 and 19
peaks and 5, 1, 2 and 2 overflows in stages 0 to 3, and ECO 1 counts 32, 10, 1 and 0 peaks and 5, 0, 0 and 0
overflows (the model on case ``same_threshold``).

Observation station
~~~~~~~~~~~~~~~~~~~

``cfr_obs_station`` is one 72-bit register, reset to zero. It does not look at the data.

Top
---

.. table:: Units of the top

   ======================================  ======================  ===============================================
   Unit                                    Module                  Place
   ======================================  ======================  ===============================================
   Input register, gain, launch register   ``cfr_input_gain``      west zone
   Hop stations (5)                        ``cfr_hop_station``     west zone, three channels, east zone
   Hard clipper                            ``cfr_clipper``         east zone
   Peak and overflow counters              ``cfr_counters``        west zone, event stations in the south strip
   Ring node 0 and top registers           ``cfr_ring_node``,      west zone
                                           ``cfr_top_regs``
   Reset synchronisers and distribution    ``cfr_reset_sync``      south strip
   ======================================  ======================  ===============================================

Clipper
~~~~~~~

``cfr_clipper`` limits abs(y) to Tc. It uses ``cfr_error_form`` with Tc in place of T, so its error is ready 13 cycles
after its input register, and in the next cycle it forms ``sat(y - e)`` when the clipper is enabled and P > Tc²,
else y. Since y - e = y Tc / abs(y), the output lies on the circle of radius Tc within the arithmetic's error. The
output register is the top's ``smp_out_*`` register. Tc is written only while the clipper is disabled.

The clipper's error former is gated in the same way as a stage's (see error path clock gating), with the clipper's
own comparison P > Tc² at t3 as the flag. The register ``over`` holds a copy of that comparison, and the clip
decision at t13 is the same comparison, so every clipped slot has loaded its own e whatever Tc did, and no open window
is needed. The sample's stages inside the clipper's error former stay on ``clk`` (``SAMPLE_GATED`` = 0), because
synthesis merges them with the clipper's own sample delay. Gated, they would be 224 registers of their own.

A clipped slot is judged and clipped with one Tc, because Tc changes only while the clipper is disabled and the
ring cannot enable it again before every slot that met the change has passed the clip decision. Tc changes by a
``CLIP_T`` write, which is refused while the clipper is enabled, or by a reset. The clipper's error former reads Tc
at t4, as a stage's does, but the comparison at t3 reads Tc² from the serial squarer, which builds the new square
over 16 cycles. For a ``CLIP_T`` write served in cycle *a* (Tc new from *a* + 1), the squarer holds a partial square
from *a* + 3 to *a* + 18, so the slots whose t3 falls there are compared with a Tc² that is not that of their Tc, and
they reach the clip decision at t13, in *a* + 13 to *a* + 28. A ``CLIP_CTRL`` write served in cycle *b* enables the
clipper from *b* + 1, so every clipped slot has one Tc as long as *b* >= *a* + 28. Node 0 serves one access at a
time and starts the next only after it has sent the last packet on (9 bytes), taken the whole next packet (9 bytes)
and crossed both ways, which is at least 21 ``ring_clk`` cycles and three ``clk`` cycles after *a*. At the 20 ns
``ring_clk`` period that gives *b* >= *a* + 55. After a reset of ``rst_n`` the squarer restarts in the same way, and
an enable can be served sooner, but the chain then carries only empty slots, which are zero and never clipped, until
the first sample after the reset reaches the clipper, more than 1,100 cycles later.

Counters
~~~~~~~~

Each stage's ``evt_peak`` and ``evt_overflow`` are registered once by an event station under the partition, in the
south strip, and counted by ``cfr_counters`` in eight 32-bit counters that wrap. A write of ``SNAPSHOT`` copies all
eight counters into snapshot registers in one cycle, and the ring reads the snapshots.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in_*`` on the south edge through node 0 in the top's west zone, then the
nodes of stages 0 to 3, to ``ring_out_*``. Each node is a ``cfr_ring_node``: a deframer, a forward buffer, one packet
slot, a serialiser, and the crossing of the slot's access into the ``clk`` domain. The packet format, the status
codes and the accepted spacing are in the interface specification.

Each node decrements the hop count of every packet it sends on, its own included, and executes the packet whose hop
count arrives at zero, so node *k* (node 0 the top, node *k* + 1 stage *k*) executes hop count *k* and the four
partitions stay identical with no strap. A node that cannot take a packet for itself passes it on with its status set
to refused.

The slot's access crosses into the ``clk`` domain by a four-phase handshake. The ring side holds operation, address
and write data in ring-domain registers with no reset and raises ``req``; the clk side synchronises it in a
``cfr_sync``, samples the held fields once the synchronised request is high, performs the access, loads its response
(status and read data) into clk-domain holding registers and raises ``ack``; the ring side synchronises ``ack``,
samples the response and drops ``req``; the clk side drops ``ack``; the ring side waits for ``ack`` low. The clk
side's synchroniser of ``req`` has no reset, so after a reset of the clk domain it still shows the request as it
stands. The clk side serves a request only if it has seen ``req`` low since its reset ended; a request that was
already high answers as refused and has no effect.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ============  =========  ===========================  ============================
   Clock         Mode       Period                       Source
   ============  =========  ===========================  ============================
   ``clk``       func       8.138 ns                     south edge pin
   ``ring_clk``  func       20.0 ns, asynchronous        south edge pin
   both          shift      40.0 ns                      the same pins, from the tester
   ============  =========  ===========================  ============================

``rst_n`` and ``ring_rst_n`` are asynchronous inputs of the top. Each goes to a ``cfr_reset_sync``: a two-flop
synchroniser whose flops the pin clears asynchronously, then one retiming register for each destination (the top
and the four partitions), also cleared by the pin. The scan_mode bypass sits after the retiming registers, so that in
scan mode every destination's reset comes straight from the pin and shifted data never resets a partition. In
function mode every partition and the top assert reset as soon as the pin falls and leave it at the same edge, the
third rising edge at which the pin is high. A partition's ``rst_n`` and ``ring_rst_n`` are therefore synchronous
inputs, timed as such.

Each reset clears its registers as soon as the pin falls, at any point of a clock cycle. No SRAM pin is driven by a
register that a reset clears, so the macros' pins move only at clock edges. A reset reaches a register that it does
not clear asynchronously, directly or through registers that it clears and logic, only in the crossings below, each
of which is safe whichever value the register takes at the edge where the pin falls. The names are those of the RTL and of the
synthesized netlists. At the top, ring node 0 has the same crossings as a partition's node, with ``u_top_regs`` and
``u_counters`` in place of the stage registers.

.. table:: Reset crossings

   ==============  =============================================  ================================================================
   Reset           Reaches                                        Why either value is safe
   ==============  =============================================  ================================================================
   ``rst_n``       ``u_ring_node.u_ready_sync.meta``              first register of a synchroniser, which samples ``clk_ready``
   ``ring_rst_n``  ``u_ring_node.u_req_sync.meta``                first register of a synchroniser, which samples ``req``
   ``rst_n``       ``u_ring_node.ack``, ``response_code`` and     the answer loaded at the edge where the pin falls may mix the
                   ``response_data``, from ``req_seen_low``,      old answer and the cleared state. While ``rst_n`` is low, the
                   ``access_open``, ``acc_valid`` and the         code loaded at the previous edge turns to refused
                   register blocks                                (``refuse_answer``), at least two ``ring_clk`` cycles before the
                                                                  ring side samples it, and that access was cleared by the reset
                                                                  or never applied
   ``rst_n``       ``u_regs.post_target``, ``tbl_addr`` and       used only while ``post_pending`` or ``tbl_re`` is set, which
                   ``tbl_wdata``, from the captured access        ``rst_n`` clears, and loaded again in the edge that sets either
   ``rst_n``       ``gen_alloc[a].u_alloc.mem_enable``,           the reset can only withdraw a tap, a table read or a table
                   ``mem_write`` and ``address``, from the        write. No tap fires while a table write is applied, and the
                   queue, the arbiter and ``tbl_we``, ``tbl_re``  write's address comes from ``tbl_addr``, so it goes to its own
                                                                  word or nowhere
   ``rst_n``       ``gen_alloc[a].u_alloc.wdata`` (clock gate),   only the word of the table write being applied can take a
                   from ``tbl_we``                                wrong value
   ``rst_n``       ``u_delay.write_addr`` and ``read_addr``       the counter clears at an edge, and a value loaded at the edge
                   (synchronous clear), and ``write_data``,       where the pin falls reaches only words that the fill flag, which
                   from the input register                        ``rst_n`` clears, hides until they have been written again
   ``ring_rst_n``  ``u_ring_node.slot_word`` (clock gate and      the next capture rewrites it before ``req`` rises. The clk side
                   data), from the ring side's frame and slot     reads it after a ring reset only while ``req`` was up and
                                                                  unanswered, and then each term of ``slot_load`` is 0 before and
                                                                  after the clear
   ``ring_rst_n``  ``u_ring_node.gen_fifo[k].entry_word``         the count and pointers are cleared, so no entry is read before
                   (clock gate and data)                          it is loaded again
   ``rst_n``       at the top, the partitions' ``smp_in_*``,      behind each pin, the partition's input register is cleared by
                   from the hop stations                          the same pin through its own retiming register
   ``ring_rst_n``  at the top, stage 0's ``ring_in_*``, from      behind each pin, stage 0's input register is cleared by the
                   node 0's output register                       same pin through its own retiming register
   ==============  =============================================  ================================================================

The modes are ``func`` (``scan_en`` = 0, ``scan_mode`` = 0) and ``shift`` (both 1). Every flip-flop is a scan flop.
Each partition has three chains on ``clk`` and one on ``ring_clk``, and the top one on each clock, each chain on its
own top-level port. No chain mixes clocks, so no lock-up latch is needed. The register banks that hold their value
over long stretches are clocked through ``cfr_clock_gate``, a wrapper of ``sg13g2_slgcp_1`` whose test enable is
``scan_en``, and so are the pipelines of the error formers and the allocators, whose stages load only for the slots
and taps that need them (see error path clock gating and the allocator). The other pipeline registers load on every
cycle. Some small registers with an enable hold through a feedback multiplexer instead, which synthesis builds from
the enable: by their names in release 1.1's final netlists, 58 registers a partition and 66 at the top, among them
the ring node's FIFO pointers and slot word, the allocators' slot indexes, the stage enable and the clipper's
``thresh_copy``. The size section gives the counts. Every synchroniser is a ``cfr_sync``.

Memories
--------

.. table:: SRAMs

   ===========================================  ======================================  ===============  ======================
   Instance                                     Macro                                   Size (um)        Use
   ===========================================  ======================================  ===============  ======================
   ``u_delay.u_sram.u_macro``                   ``RM_IHPSG13_2P_512x32_c2_bm_bist``     685.49 x 219.77  port A writes, B reads
   ``gen_alloc[0].u_alloc.u_sram.u_macro``      ``RM_IHPSG13_1P_512x32_c2_bm_bist``     416.64 x 191.34  pulse copy
   ``gen_alloc[1].u_alloc.u_sram.u_macro``      ``RM_IHPSG13_1P_512x32_c2_bm_bist``     416.64 x 191.34  pulse copy
   ===========================================  ======================================  ===============  ======================

The wrappers ``cfr_sram_dp512x32`` and ``cfr_sram_sp512x32`` tie the BIST inputs off and A_DLY and B_DLY to 1. At the
slow corner the macros' clock-to-DOUT is 6.45 to 6.7 ns, about 7.0 ns with the 5% derate, against the 8.138 ns period
less 0.25 ns of uncertainty and a scan flop's setup, so DOUT goes straight into a capture register placed at the pins.
The macros' input hold at the slow corner is 0.85 to 0.92 ns, so their clock pins are tapped from the tree about
0.7 ns ahead of the flops that drive them (0.3 ns at the fast corner).

Size
----

ALLOCATORS is 2 in every stage, which gives the twelve SRAMs. The stage holds three squarers (I², Q² and T²) and 11
multipliers (five in the error former and three in each complex multiplier), and SG13G2 has no full-adder cell, so
they take most of its logic. Release 3.0's frozen RTL measures 24,499 logic cells a stage and 16,109 at the top,
counted without buffers and tie cells on the synthesized netlists (``make size``), against release 2.0's 36,508 and
22,297. Its goals are at most 29,000 and 18,500 cells, held by sign-off's size check. The sign-off limits keep 34,000
and 26,000 cells as their size setting, the figures of an earlier synthesis.

.. table:: Synthesized cells by unit, release 3.0 (``make size``, synthesis of the frozen RTL of commit 045fd11)

   ================================  ===========  =========  ===========  ===========  ==============
   Unit                              Logic cells  Registers  Clock gates  Buffers      Area (um²)
   ================================  ===========  =========  ===========  ===========  ==============
   ``gen_alloc[0].u_alloc``          5,536        690        13           1,417        95,871
   ``gen_alloc[1].u_alloc``          5,530        690        13           1,507        95,840
   ``u_error`` (error former)        8,109        919        10           2,074        136,808
   ``u_detect`` (peak detector)      3,279        420        0            971          55,287
   ``u_ring_node``                   857          282        12           203          20,699
   ``u_cancel``                      527          67         0            173          9,045
   ``u_arbiter``                     143          22         0            45           2,368
   ``u_regs`` (register block)       164          79         4            24           4,815
   ``u_delay`` (SRAM interface)      98           51         0            21           3,081
   ``u_obs`` (observation station)   72           72         0            0            3,527
   port registers and glue           184          105        0            9            5,764
   **partition**                     **24,499**   **3,397**  **52**       **6,444**    **433,105**
   ``u_clipper``                     11,069       1,422      12           753          171,229
   ``u_input_gain``                  2,582        216        0            186          35,923
   ``u_ring_node``                   1,086        282        12           93           22,021
   ``u_counters``                    1,084        520        9            17           32,454
   ``u_hop0`` to ``u_hop4``          165          165        0            0            8,085
   ``u_top_regs``                    91           34         2            9            2,219
   reset synchronisers and glue      32           14         0            4            853
   **top**                           **16,109**   **2,653**  **35**       **1,062**    **272,782**
   ================================  ===========  =========  ===========  ===========  ==============

Each measure of the area revision was synthesised in turn with the same settings, and a lone module of each kind
against release 2.0's ``cfr_mult`` (Yosys and ABC to the typical library, flip-flops in).

.. table:: Savings of the area revision's measures, measured against the plan's estimates

   ===================================  ==================================  ==========================================
   Measure                              Estimate                            Measured
   ===================================  ==================================  ==========================================
   1. radix-4 Booth ``cfr_mult``        about 30% of each multiplier,       16 x 16 signed: 1,596 to 1,092 cells
                                        20 to 25% of a partition's logic    (-31.6%); partition 36,508 to 26,463
                                                                            logic cells (-27.5%), area -19.0%; top
                                                                            -25.9% cells, -15.0% area
   2. folded ``cfr_square``             about 40% of each squarer           16 signed: 1,367 to 753 cells (-44.9%),
                                                                            16 unsigned -37.7%; partition -906 cells
                                                                            and -11,893 um², top -459 cells
   3. three-multiplier complex product  the outline needs it                partition 25,427 to 24,499 logic cells
                                                                            and 448,398 to 433,105 um²; six rows
                                                                            (22.68 um) of the outline
   4. carry registers                   counted by unit                     the 17-bit C3 delay becomes a 6-bit
                                                                            index: 11 registers an error former;
                                                                            cells within synthesis noise
   ===================================  ==================================  ==========================================

The outline follows from the cell area at the starting utilisation (section Floorplan): 1,659.36 x 899.64 um
(1,492,827 um²) a partition against release 2.0's 1,659.36 x 1,024.38 um (1,699,815 um²), and a die of
7,577.28 x 1,005.48 um (7,618,803 um²) against 7,607.04 x 1,130.22 um (8,597,629 um²). Release 3.0's outlines, before
the repairs of release 3.1 added their registers, were 1,659.36 x 892.08 um and 7,578.72 x 997.92 um.

Release 2.0's sizes follow, from the same synthesis settings.

.. table:: Synthesized cells by unit, release 2.0 (``make size``, synthesis of release 2.0's frozen RTL)

   ================================  ===========  =========  ===========  ===========  ==============
   Unit                              Logic cells  Registers  Clock gates  Buffers      Area (um²)
   ================================  ===========  =========  ===========  ===========  ==============
   ``gen_alloc[0].u_alloc``          8,785        773        4            1,965        133,678
   ``gen_alloc[1].u_alloc``          8,813        773        4            1,978        134,189
   ``u_error`` (error former)        11,330       946        0            2,866        167,928
   ``u_detect`` (peak detector)      5,433        445        0            1,562        84,239
   ``u_ring_node``                   888          282        12           170          20,492
   ``u_cancel``                      527          67         0            178          8,990
   ``u_arbiter``                     156          22         0            52           2,484
   ``u_regs`` (register block)       155          79         4            18           4,694
   ``u_delay`` (SRAM interface)      98           51         0            16           3,043
   ``u_obs`` (observation station)   72           72         0            0            3,527
   port registers and glue           167          103        0            9            5,518
   **partition**                     **36,424**   **3,613**  **24**       **8,814**    **568,782**
   ``u_clipper``                     15,801       1,474      2            780          212,742
   ``u_input_gain``                  4,080        224        0            188          48,559
   ``u_ring_node``                   1,071        282        12           126          22,283
   ``u_counters``                    1,058        520        9            19           32,082
   ``u_hop0`` to ``u_hop4``          165          165        0            0            8,085
   ``u_top_regs``                    90           34         2            6            2,190
   reset synchronisers and glue      32           14         0            4            851
   **top**                           **22,297**   **2,713**  **25**       **1,123**    **326,792**
   ================================  ===========  =========  ===========  ===========  ==============

Each allocator holds its SRAM interface and a complex multiplier, the error former five multipliers and the peak
detector the two squarers, so the multipliers take about four fifths of the partition's logic. A gate that synthesis
named itself goes to the unit of the registers that its output reaches (``scripts/flow/unit_cells.py``). The areas are
the cells' at synthesis, before scan replacement (49.0 um² a flop, 63.5 um² with scan), and leave out the macros. In
release 1.1's final netlists 602 of the partition's 3,613 registers (16.7%) and 831 of the top's 2,713 (30.6%) are
clocked through a clock gate (``scripts/flow/gated_registers.py``).

The clock gating of release 2.0 adds 15 registers to the partition and none to the top. In the ORFS synthesis of the
revised RTL (``make cfr_stage-synth cfr_top-synth``), 2,678 of the partition's 3,628 registers (73.8%) are clocked
through 52 clock gates and 1,457 of the top's 2,713 (53.7%) through 35. Against the same synthesis of the RTL at
release 1.1's function, the partition's logic cells rise from 36,287 to 36,520 and its cell area from 564,574 to
566,329 um², and the top's from 22,297 to 22,315 cells and from 326,792 to 328,495 um² (``scripts/flow/unit_cells.py``
on both pairs of synthesized netlists).

Spare cells
~~~~~~~~~~~

Each level carries spare gates for functional fixes in metal alone, about 1% of its logic cells. They stand in groups,
each with one cell of every type that such a fix most often needs, abutted in one row.

.. table:: Spare group

   ==================  ==========  ===============================================
   Cell                Count       Use in a fix
   ==================  ==========  ===============================================
   ``sg13g2_inv_2``    1           inversion, a stronger driver
   ``sg13g2_buf_2``    1           a delay or a split load
   ``sg13g2_nand2_1``  1           gating and general logic
   ``sg13g2_nor2_1``   1           gating and general logic
   ``sg13g2_xor2_1``   1           a changed polarity, a compare bit
   ``sg13g2_mux2_1``   1           a select or bypass
   ``sg13g2_a21o_1``   1           an extra enable or priority term
   ``sg13g2_tielo``    2           holds every input low, at most 8 inputs a tie
   ==================  ==========  ===============================================

A group holds no flip-flop. A spare flop would be an unclocked register or an unconstrained endpoint, and left out of
the scan chains it would break full scan, so a fix that needs state uses the design's own registers. The groups stand
at the centres of a regular grid over each region that holds logic.

.. table:: Spare grid

   =========================  ============  =====================  ======  ===========
   Region                     Grid          Pitch (um)             Groups  Gates
   =========================  ============  =====================  ======  ===========
   partition logic band       10 x 5        163.92 x 154.39        50      350 (0.96%)
   top west zone              2 x 5         141.04 x 221.51        10      70
   top east zone              3 x 6         179.95 x 184.59        18      126
   top south strip            4 x 1         1,689.24 x 79.16       4       28
   =========================  ============  =====================  ======  ===========

The top's 224 spare gates are 1.00% of its logic cells, and the partition's 350 are 0.96%. In the partition no point
of the logic band lies more than about 113 um from a group, and in the top's zones about 131 um, so a patch wire stays
within a few hundred micrometres. The south strip holds one group under each partition's middle, where the event
stations stand, because the strip carries few cells. Inputs are tied low through the group's two tie cells (6 and 8
inputs) and outputs are left open. The cells are fixed, marked dont_touch against repair and resizing, and named
``spare_<region>_<column>_<row>_<cell>`` (for example ``spare_band_3_2_nand2``). Each group takes 90.7 um², which adds
about 1% to each level's cell area, and the groups fit inside the outlines of the floorplan below, which are sized
before the spares are placed.

ECO 1 takes 32 gates from ten groups of the partition's band: eight groups around the error former's output registers
(columns 5 to 8 of rows 1 to 3) form the zero test, ``spare_band_4_2`` joins their results, and the ``mux2`` of
``spare_band_3_2`` gates the peak flag beside ``peak_pipe[4]``. 318 spare gates are left in each partition.

Floorplan
---------

The die is a long rectangle. The four partitions sit in a row along its north side, unmirrored, with plain channels of
at most 40 um between them. The west and east zones hold the top's logic at the two ends, and a south strip of about
80 um carries the clock trunks, resets, scan and the event stations to the partitions' south edges.

Inside a partition the three SRAMs stand in one row along the north edge with their pins facing south: allocator 0
and allocator 1 from the west and the delay line at the east end. The logic band below flows west to east: the input
port register and detector at the west, the error former and the complex multipliers under their allocators' SRAMs,
and the canceller and output register under the delay line at the east, where the delayed samples and the products
meet. The observation bus crosses the logic band as a feedthrough with its station halfway.

The SRAM row is 416.64 + 416.64 + 685.49 = 1,518.8 um of macros, and with 20 um between macros and 40 um at each
side the partition's core is 1,639.2 um wide. The macros' area is 2 x 79,720 + 150,650 = 310,090 um². At the starting
utilisation of 52% (cells, counted at their scan size, and macros over the core) the core is
(cell area + 310,090) / 0.52, rounded up to whole rows of 3.78 um, which the floorplan stage derives from the
synthesized netlist. Release 3.1's 434,277 um² of cells give 1,639.2 x 876.96 um (51.8%) and a partition outline of
1,659.36 x 899.64 um, 1,492,827 um² against the goal of 1,550,000 um².

The die's core is as high as a partition and the south strip (80 um), rounded up to whole rows: 982.8 um. Each zone
is as wide as the area of its units' cells (flops at their scan size) at 38% utilisation over that height, rounded up
to the 0.48 um site: 108,837 um² gives a west zone of 291.84 um and 189,795 um² an east zone of 508.32 um. With the
four partitions and three channels of 39.84 um the core is 7,557.12 um wide, and with the margins for the power rings
the die is 7,577.28 x 1,005.48 um, 7,618,803 um² against the goal of 7,950,000 um². The outlines were derived from
the repaired RTL of release 3.1 and stand in the flow's settings; the floorplan stage derives them again and stops
unless they are the stated ones. Release 2.0's outlines, those of release 1.0's RTL, were 1,659.36 x 1,024.38 um and
7,607.04 x 1,130.22 um.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. The top's are the specification's limits: 3.3 ns on
sample inputs, 3.7 ns on sample outputs, 4.4 ns on the observation bus and 10 ns on the ring, with a ``sg13g2_buf_4``
driver and 15 fF on every port. The partition has one set of budgets, which holds in all four placements.

.. table:: Partition port budgets (maximum external delay in function mode; the minimum is 0)

   ======================================  ==========  ========  =========================================================
   Ports                                   Clock       Budget    Reason
   ======================================  ==========  ========  =========================================================
   ``smp_in_*``                            clk         4.0 ns    a hop station less than 100 um away drives it
   ``smp_out_*``                           clk         4.0 ns    a hop station less than 100 um away captures it
   ``obs_in``                              clk         5.0 ns    stage 3's comes from the top pin (4.4 ns) through a
                                                                 ``sg13g2_buf_8`` across the east zone
   ``obs_out``                             clk         5.0 ns    stage 0's drives the top pin (4.4 ns) through the west zone
   ``ring_in_*``                           ring_clk    10.0 ns   node to node with no station
   ``ring_out_*``                          ring_clk    11.0 ns   stage 3's drives the top's ring pins (10.0 ns) across
                                                                 the east zone
   ``evt_peak``, ``evt_overflow``          clk         4.0 ns    event station under the partition
   ``rst_n``                               clk         3.0 ns    retiming register in the south strip
   ``ring_rst_n``                          ring_clk    8.0 ns    retiming register in the south strip
   scan ports of chains 0 to 2             clk         5.5 ns    the top's test pins (4.4 ns) through the top's port
                                                                 buffers and hold delay cells
   ``scan_in[3]``, ``scan_out[3]``         ring_clk    10.0 ns   as the ring
   ======================================  ==========  ========  =========================================================

In shift mode every port has 12.0 ns, the tester's timing, as at the top.

Where a partition pin faces a pin of the top, its budget is the top's plus what lies between the two. The top's clock
tree aligns each partition's latest register with the top's registers, so a partition's mean register clock comes
before the top's, by 0.2 to 0.4 ns at the slow corner. An input loses that much and an output gains it. Stage 3's
``obs_in`` therefore has about 5.0 - 4.4 - 0.21 = 0.39 ns for the top's input buffer and about 520 um of east-zone
wire (0.14 pF). A ``sg13g2_buf_1`` there takes about 0.8 ns and leaves an edge of 0.87 ns at the pin, which slows the
partition's own input buffer by about 0.25 ns more, so the top's flow sizes these 72 buffers to ``sg13g2_buf_8`` once
it has buffered the ports (``flow/cfr_top/settings.tcl``). Between the partition's pin and the top's, the test ports
and stage 3's ring outputs take up to 0.95 ns in the top's port buffers, its hold delay cells, the wire and the
partition's output buffer under the heavier load, so their budgets exceed the top's by more than that.

The port budget check (the Alloa-CFR project checks, section Port budgets) holds the top's arrivals, slews and loads
at every pin of the four copies to this set. For hold the same skew works the other way: the top clocks its event
and hop stations up to 0.37 ns after a partition's mean register clock, so an output that changed at its minimum of
0 could reach them inside their hold window, although the partition's own registers leave more. The top's flow
therefore meets the hold side of the budgets itself. The partition's abstract step writes, beside each corner's view,
each clock's mean register arrival and each port's budgets; the top's ECO stage counts every partition pin through
the views from those, on the routed and extracted top, and puts ``sg13g2_dlygate4sd1_1`` delay cells on the top's
side of each pin under 0.05 ns at the fast corner, unless that pin has under 1.0 ns of setup margin
(``flow/scripts/budget_hold.tcl``). In release 3.1's release run every pin meets both ends of its budget:
stage 3's ``obs_in`` uses 4.670 ns of its 5.0 ns, and the least hold margin is 0.005 ns, at stage 3's ``scan_in[2]``.

Between two partitions the observation bus has 8.138 - 0.25 = 7.89 ns for the sending partition's inside (at most
8.138 - 0.25 - 5.0 = 2.89 ns), the channel, and the receiving partition's inside (at most 2.89 ns), which leaves
2.1 ns for the channel. On the ring the insides take at most 20.0 - 0.25 - 11.0 = 8.75 ns and 9.75 ns, which leaves
1.25 ns for the wire between two nodes.
