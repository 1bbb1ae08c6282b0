Alloa-CFR verification
======================

The testbench (``tb/cfr_top_tb.sv`` with its tests in ``tb/cfr_top_tb_tests.svh``) drives the top through its ports
and compares every output sample, every observation word and every ring answer with the reference model's vectors in
``tests/cases``. Sign-off runs it twelve times, once for each entry that ``designs/cfr_top.json`` lists (an entry may name
several tests, run in turn), on the RTL
(``bench``), on the RTL with coverage (``coverage``), on mutants of the RTL (``mutants``) and on the synthesized and
final netlists from random start states (``gatesim``). The partition is tested through the top, as the four stage
instances.

.. table:: Tests

   ===============  ==========================================================================================
   Test             What it drives and checks
   ===============  ==========================================================================================
   ``workload``     the reference workload through four enabled stages, with chain latency and throughput
   ``thresholds``   each stage at its own threshold and window
   ``c51``          pulses of half-length C = 51 in every stage
   ``c255``         pulses of the longest half-length, C = 255
   ``gain_clip,``   input gain and clipper at and around Tc, with GAIN and CLIP_CTRL writes that take effect
   ``octaves``      together; then, from a new reset, the clipper alone at Tc = 1, stages disabled, over inputs of
                    every magnitude octave
   ``saturation``   samples of every magnitude octave and full-scale corners against extreme tables
   ``regrant,``     peaks whose error is zero: a peak that stage 0 leaves just above T and stage 1 drops, so that
   ``zero_16650,``  allocator 0 takes the real peak that follows; both review points (T = 16,650 and T = 11,500),
   ``zero_11500,``  dropped, beside peaks with e zero in I alone or Q alone, granted; the workload signal with
   ``same_``        T = 11,500 in all four stages. Each case starts from a new reset.
   ``threshold``
   ``regs``         every register through the ring, status codes, refused and cut packets at every node
   ``posted``       posted writes and the end of a pulse on every allocator queue entry
   ``reset_clk``    ``rst_n`` alone, allocator state after a short reset
   ``reset_ring``   ``ring_rst_n`` alone
   ``reset_both``   both resets together and apart
   ===============  ==========================================================================================

The ECO 1 cases check the dropped peaks through the output samples and the counters, which are read at the end of
each case. The events themselves are not watched cycle by cycle, and which allocator takes a peak cannot be seen at
the ports, since both allocators hold the same table. The model's layout checks hold each case to its designed
pattern (``python3 model/check_model.py``). Under ECO 1 the peaks of the age test in ``reset_clk`` are
(32,767, 3,000), with e = (141, 13), since the earlier (32,767, 100) has e = (0, 0) and is no longer a peak. Every
new case fails on release 1.0's behaviour except the one-sided peaks, which both grant. Sign-off's own mutants did
not fall on the gating at either level, so every configuration, the mainline's and release 1.1's, lists a fault that
drops it, and the bench must fail on that copy.

For the ``posted`` and ``gain_clip`` tests, which need the exact ``clk`` cycle in which a ring access is served, the
testbench locks ``ring_clk`` to 2.5 periods of ``clk`` for a stretch and lets it run free at 20 ns elsewhere.

Checks of the clock gating
--------------------------

Release 2.0 gates the error former, the clipper's error former and the allocators (see the specification's section
on error path clock gating). The testbench and its vectors are those of release 1.1 and stay as they are, and none of
its tests loads a threshold close to an enable, so three checks of the revision's own carry the gating.

.. table:: Checks of the gating

   =====================  ==========================================================================================
   Check                  What it shows
   =====================  ==========================================================================================
   ``make proof``         An SBY proof (``formal/stage_gating.sby``, k-induction on smtbmc with z3) that a slot
                          flagged in ``peak_pipe[3]`` passed every gate of the error former from t4 to t13 open,
                          over any sequence of register writes and resets of ``rst_n``. A cover reaches a slot that
                          only the open window loads. An undecided proof fails.
   ``make sidebyside``    Release 2.0's RTL, taken from its commit, brought to the repaired rules by the patches
                          in ``tests/cases/sidebyside/reference`` and with every module renamed, simulated beside
                          the mainline's at both levels on the same stimulus, with every output port compared at every
                          edge of ``clk`` and ``ring_clk``, valid or not. ``make sidebyside-long`` runs more seeds for
                          longer, outside CI.
   ``make lowered-t``     The directed case of a lowered T (``tests/benches/lowered_t_tb.sv``), on the mainline's and
                          on release 2.0's RTL. Sign-off runs it as an extra bench of both levels, where it counts
                          for coverage and mutants.
   =====================  ==========================================================================================

The proof abstracts what the property does not depend on, and says so in its file. Each multiplier is a two-cycle
pipeline whose product is ``{a, b}`` and each squarer one whose product is ``{a, a}``, so that T² becomes an
increasing function of T (65,537 T). The squares of the samples are free in every cycle (``FREE_PRODUCT``), so that
P can take any value. The allocators, the delay line's SRAM and the ring node are replaced by stand-ins:
``busy``, ``queue_full`` and the products are free in every cycle, read data is free, and the ring node issues free
accesses on the register block's interface in the way that the real node does (an access starts only when none is
open, ``acc_valid`` lasts one cycle and the fields stay until ``acc_done``). ``scan_en`` is held low. Clock gates are
read through the project's cell model, each gated register becoming a register with its gate's enable. The proof
shows which gates were open, not which register stands behind which gate; that is left to the side-by-side run. It
does not cover the clipper, whose load and clip decision are the same comparison, and it does not show which T a
slot's error is formed from. With ``OPEN_CYCLES`` at 0 it finds a counterexample: T written while disabled, the stage
enabled in the first cycle that allows it, and the slot whose t3 is that cycle flagged against the new T without
having been a candidate.

The side-by-side run drives random samples of mixed amplitudes, ring writes of T (lowered and raised), W, C (51 and
255 among them), the pulse table (writes and reads), the enable, Tc and the clipper's enable, posted writes, resets of
``rst_n`` alone, ``ring_rst_n`` alone and both, and a stretch of the workload signal. With ``ring_clk`` locked to 2.5
periods of ``clk``, a directed phase moves the end of a pulse so that the enable write is served in each cycle from 0
to 16 after a posted write applies, and puts slots between the old and the new T around the load. Release 2.0 was
checked against release 1.1 this way, and release 3.0 is checked against release 2.0 with the same stimulus, seeds
and lengths. Both designs start from the same random SRAM contents, which the bench loads again before the opening
reset ends, because the allocators' SRAM address and controls have no reset and the first edges of that reset can
write words from the random start state.

The reference is release 2.0's RTL with two patches that bring it to the repaired rules, so the run compares every
port in every cycle and the function differs from release 2.0's in these cases alone:

- Threshold window. Release 2.0 forms B with T of t4 and A and the threshold test with T of t5, so a peak granted
  just after a posted T applies can be cancelled with an error of two thresholds. The mainline uses T of t4 for all
  three (``one_threshold.patch``).
- Falling ``rst_n``. Release 2.0 clears the allocators' SRAM address and controls as the pin falls, so a table write
  already at the macro pins is dropped, and a ring transfer that the ``clk`` side answered at the last edge before the
  fall completes with that answer. The mainline completes the table write and answers that transfer refused
  (``reset_assertion.patch``, which also carries the mainline's change to the stage registers and the delay line,
  unseen at the ports). The interface specification (section Resets) allows either outcome of the table write.

The lowered-T bench locks ``ring_clk`` as the testbench does, finds at the ports the cycle in which the enable is
served and the last pulse position at which it is still accepted after the posted T, so that T loads in cycle *w* and
the stage is enabled from *w* + 1, and then places one sample x = (11,000, 0) between the new T (10,000) and the old
(12,000) at each t0 from *w* - 8 to *w* + 4. The pulse table has only its centre tap, so each output is checked
exactly against the bench's own model of the error former, with ``PEAK_COUNT`` and ``OVERFLOW_COUNT`` read after
every trial. Each sample is judged and cancelled with T of its t4, so the samples from *w* - 8 to *w* - 5 are no
peaks and leave as (11,000, 0), and those from *w* - 4 on leave as (10,000, 0) with e = (1,000, 0). The samples at
*w* - 4 to *w* - 2 fail their candidate test against the old T, and the one at *w* - 2, whose t3 is the first enabled
cycle, is loaded by the open window alone. Release 2.0 forms B with T of t4 and A and the threshold test with T of t5,
so its sample at *w* - 5 is a peak whose error mixes both thresholds and leaves as (8,981, 0). Its run of the bench
passes ``+threshold_rule=mixed`` (the fourth argument of ``scripts/lowered_t/run.sh``) and expects exactly that.

Each check is seen to fail on bad inputs (``make proof-fail``, ``make sidebyside-fail``, ``make lowered-t-fail``),
and ``cfr_stage`` lists two faults of the gating that sign-off plants: a window cut by a cycle, which the proof
catches, and an allocator product register that no longer returns to zero, which the side-by-side run catches.

Checks of the area revision
---------------------------

Release 3.0 forms every product with a Booth multiplier or a folded squarer and the allocators' complex product with
three multipliers (see the specification's sections on multipliers and squarers and on the allocator). The testbench
and its vectors stay those of release 1.1, whose function release 3.0 keeps, so these checks carry the new
arithmetic.

.. table:: Checks of the arithmetic

   ==========================  ==================================================================================
   Check                       What it shows
   ==========================  ==================================================================================
   ``make arith``              Each parameter set of ``cfr_mult`` and ``cfr_square`` that the RTL instantiates,
                               listed from the RTL by ``scripts/arith/instances.py``, in a Verilator model of its
                               own against the product in 64-bit C++: corner operands and 4,000,000 random pairs a
                               multiplier, every operand of a squarer, the reset value, one pair a clock. In CI.
   ``make arith-exhaustive``   Every operand pair of every set (2^32 or 2^33 a multiplier), counted, outside CI and
                               in ``make signoff``. A set that runs past an hour fails.
   ``make sidebyside``         Release 2.0's RTL beside release 3.0's at both levels, every output port at every
                               edge (above). ``make sidebyside-long`` in ``make signoff``.
   ``make alloc-product``      Release 2.0's allocator beside release 3.0's on the same grants, table and taps,
                               with every corner combination of tap and error and random operands, ports and sums
                               compared in every cycle.
   ==========================  ==================================================================================

Each check is seen to fail on bad inputs (``make arith-fail``, ``make alloc-product-fail``), and ``cfr_stage`` lists
a fault that drops the +1 of a Booth digit's negation, which the sampled check catches. The proof of the gating reads
a squarer stand-in with the same clocks, pipeline and ``FREE_PRODUCT`` as the multiplier's. The RTL also asserts,
in simulation, that every sum of the allocator equals the four-product form of the tap and error that it came from.

In the development build at commit 045fd11, ``make arith-exhaustive`` passed every set on four threads beside
layout runs: 509 and 564 s for the two 16 x 16 sets, 1,039 to 1,156 s for the three sets of 2^33 pairs, and well under
a second for each squarer, 72 minutes in all.

Checks of the repair
--------------------

Release 3.1 adds a test for each of its two mends, and each was seen failing on release 3.0's RTL.

.. table:: Checks of release 3.1's mends

   ===========================  ===========================================================================================
   Check                        What it shows
   ===========================  ===========================================================================================
   ``make thresh-apply``        At ``cfr_stage`` and at stage 2 of ``cfr_top`` (an extra bench of each sign-off
                                configuration): C = 255, W = 1, a table with only its centre tap, one large peak that keeps
                                the queue busy, T lowered while disabled, peaks of 6,000 to 15,000 every other slot, and the
                                enable resent until it is served, from w + 1 to w + 14 after the apply, for steps of 20,000
                                to 5,000 and 7,087 to 6,847. Every output must be that of the old T alone or the new T alone,
                                and the grants and events must fit one cycle of T. ``make thresh-apply-fail`` runs both
                                benches on release 3.0's RTL, where they must fail on an output sample.
   ``make reset-crossings``     Every path in the synthesized netlists from ``rst_n`` or ``ring_rst_n`` through a register
                                that it clears, and logic or a clock gate, to the D or enable of a register that it does not
                                clear or to an SRAM pin, held to the list of crossings that may remain, each with its reason
                                (the Alloa-CFR project checks, section Reset crossings). On release 3.0's netlists it fails,
                                690 of its unlisted crossings at SRAM pins.
   ===========================  ===========================================================================================

A zero-delay simulation cannot show a reset that falls inside a setup or hold window, so the second mend has a
structural check and no bench. The side-by-side run's long seeds meet both of release 3.1's reset cases, and its
short run in CI meets neither.

Mutants
-------

A mutant that survives the testbench gets a test that kills it, unless no port can tell it from the design. The
mutants below survive because they are equivalent at the ports in every legal use. On release 3.0's RTL (commit
045fd11) the partition's run caught 28 of 30 and 18 of 20 control mutants with the locked testbench alone; its
survivors are 21 (allocator 1's ``product_i`` never reset, as 18 below), 28 (below), 101 and 103. The rest of the
table comes from the mutant runs on release 2.0's revised RTL of commit ce218d0, with the lowered-T bench as an extra bench: ``signoff run signoff/cfr_stage.toml
--only mutants`` (29 of 30 mutants and 18 of 20 control mutants caught) and ``signoff run signoff/cfr_top.toml --only
mutants`` (28 of 30 and 17 of 20, two more of each proved equivalent by sign-off). Release 1.1's RTL had 30 of 30 and
19 of 20 at the partition and 27 of 30 and 19 of 20 at the top, with a draw that the revision's new expressions move.

.. table:: Surviving mutants

   =====  ==========================================  ==========================================================
   Level  Mutant                                      Why no port can tell it from the design
   =====  ==========================================  ==========================================================
   stage  101, ``open_count != 0`` stuck at 1 in      The error path's window never closes, so every slot loads
          ``window_open``                             its error path as in release 1.1. The gating changes no
                                                      port by itself, which the proof of the gating and the
                                                      side-by-side run are there to show.
   stage  18, allocator 1's ``product_i`` never       Its gate is open while ``rst_n`` is low and it loads
          reset                                       zero, since ``product_valid`` is reset, so it is zero
                                                      after every reset of at least one clock edge.
   stage  103, ``~acc_done`` inverted in              An access answered in its first cycle keeps
          ``cfr_ring_node``'s ``access_open``         ``access_open`` high one cycle longer, while ``ack`` is
                                                      already high, so nothing starts or answers. An accepted
                                                      table read restarts every second cycle while the stage is
                                                      disabled and idle, and the first read completes in a cycle
                                                      with ``access_open`` high, with the same answer and timing.
                                                      The repeats are reads that no output uses.
   top    24, ``u_stage3.u_cancel.out_valid`` never   Its input is 0 during reset and the output port register
          reset                                       behind it is held in reset.
   top    10, ``filled`` opens at write address 277   The one word that it hides, at address 1, holds the empty
          instead of 276                              slot code from the input port register's reset state,
                                                      which decodes as an empty slot either way.
   top    94, ``tbl_re`` stuck at 0 in allocator 1's  Allocator 1 no longer reads the table for a read-back,
          ``mem_enable``                              which comes from allocator 0's copy only.
   top    101, ``tbl_we`` stuck at 1 in allocator     Allocator 1's SRAM is selected in every cycle and reads
          1's ``mem_enable``                          its address register while idle. ``mem_write`` is
                                                      unchanged, the captured taps reach the products only with
                                                      a valid bit, and the read-back comes from allocator 0.
   stage  28, ``triple[1] & triple[0]``               The Booth digit 111 (-0) of allocator 1's ``u_mult_k3``
          stuck at 0 in ``negative``                  becomes a negated zero row, all ones, whose +1 makes it
                                                      zero again. Equivalent: the exhaustive check of the 17 x
                                                      16 signed set passed every one of 2^33 operand pairs on a
                                                      copy of the RTL with this mutant in every digit (1,021 s).
   top    108, bit 4 of ``square_count - 1``          The count is only tested for zero. From 16 the mutant steps
          inverted                                    31, 14, 29, 12 and so on to 17 and 0, non-zero for the
                                                      same 16 steps, and the squarer's gate closes at 0.
   =====  ==========================================  ==========================================================

At a release, sign-off leaves an ``[[extra_bench]]`` out of its mutant runs and counts the locked testbench alone.
In the release run of release 2.0 (``make signoff`` at commit c791e23, runs/make_signoff_4.rst) the partition's counts
were the same, 29 of 30 and 18 of 20, and the top's 28 of 30 and 16 of 20 (bars 26 and 14): top control mutant 90,
``u_stage0.window_open`` inverted in the error former's load (``candidate | window_open``), survives the locked
testbench. It is not equivalent at the ports: the error path then loads every slot while the stage is enabled and
past its open window, but only candidates while it is disabled and in the cycle after it is enabled, so a slot
flagged against a T lowered while the stage was disabled loses its error. The lowered-T bench catches it (in the whole runs of the development build, with the bench as
an extra bench), and the locked testbench has no test that loads a threshold so close to a sample.

The tests added for the mutants that did not survive compare queue entries with each other, not with an absolute
cycle, and assume that two writes sent the same way to the same node are served in the same ``clk`` cycle. A change
to the ring crossing that moves a pulse's end outside the swept peak positions (20 to 320) makes ``posted`` fail with
a message that says so.
