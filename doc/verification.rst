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

Mutants
-------

A mutant that survives the testbench gets a test that kills it, unless no port can tell it from the design. The
mutants below survive because they are equivalent at the ports in every legal use. They come from the mutant runs
``signoff run signoff/cfr_stage.toml --only mutants`` (30 of 30 mutants and 19 of 20 control mutants killed) and
``signoff run signoff/cfr_top.toml --only mutants`` (27 of 30 and 19 of 20), both on the testbench of commit 7400581.

.. table:: Surviving mutants

   =====  ==========================================  ==========================================================
   Level  Mutant                                      Why no port can tell it from the design
   =====  ==========================================  ==========================================================
   stage  101, ``~acc_done`` inverted in              An access answered in its first cycle keeps
          ``cfr_ring_node``'s ``access_open``         ``access_open`` high one cycle longer, while ``ack`` is
                                                      already high, so nothing starts or answers. An accepted
                                                      table read restarts every second cycle while the stage is
                                                      disabled and idle, and the first read completes in a cycle
                                                      with ``access_open`` high, with the same answer and timing.
                                                      The repeats are reads that no output uses.
   top    6, ``u_stage0.u_detect.peak`` never reset   Its input is 0 during reset, because ``above`` and
                                                      ``filled`` are reset, and every reset lasts at least one
                                                      clock edge. Its reader is held in reset meanwhile.
   top    24, ``u_stage3.u_cancel.out_valid`` never   As for 6: its input is 0 during reset and the output port
          reset                                       register behind it is held in reset.
   top    9, ``filled`` opens at write address 277    The one word that it hides, at address 1, holds the empty
          instead of 276                              slot code from the input port register's reset state,
                                                      which decodes as an empty slot either way.
   top    105, bit 4 of ``square_count - 1``          The count is only tested for zero. From 16 the mutant steps
          inverted                                    31, 14, 29, 12 and so on to 17 and 0, non-zero for the
                                                      same 16 steps, and the squarer's gate closes at 0.
   =====  ==========================================  ==========================================================

The tests added for the mutants that did not survive compare queue entries with each other, not with an absolute
cycle, and assume that two writes sent the same way to the same node are served in the same ``clk`` cycle. A change
to the ring crossing that moves a pulse's end outside the swept peak positions (20 to 320) makes ``posted`` fail with
a message that says so.
