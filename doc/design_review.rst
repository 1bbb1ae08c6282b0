Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through
it. Every finding below was shown with a failing case, and each is fixed in the specification. Findings R1 to R8 come
from the first round and S1 and S2 from a second reading of the plan. The last column names the testbench run
(``+test=NAME`` of the top's testbench) or flow run that covers the finding; the README says which of them pass.

.. table:: Findings

   ====  ========  ==========================================================  ==========================================================  ===============================================
   Id    Severity  Failing case                                                Fix                                                         Covered by
   ====  ========  ==========================================================  ==========================================================  ===============================================
   R1    serious   An allocator stayed busy for 256 + C cycles, a whole        Each allocator queues three granted pulses and takes a     ``c51`` (peaks exactly 2C + 1 apart on one
                   pulse's flight. C = 63 with peaks at 0, 130 and 260 lost    new peak once its last grant is 2C + 1 cycles old. C is     allocator, all cancelled; three overlapping
                   the third; C = 10 with a peak every 30 cycles lost 7 of 9.  limited to 51 to 255.                                      peaks, the third an overflow)
   R2    serious   A new grant in the cycle of the old pulse's last tap        The error travels down the address, read and multiply       ``c255`` (back-to-back pulses on one
                   scaled that tap by the new error (C = 255: tap 510 issued   pipeline beside its tap.                                    allocator, compared bit-exactly); an assertion
                   at k, the new e latched at k + 1, the tap's data at the                                                                 in ``cfr_allocator`` on the error of each tap
                   multiplier at k + 2).
   R3    serious   After a reset the delay line sent about 276 stale or        A fill flag holds the read side at empty slots until the   ``reset_clk``, ``reset_both`` (from random
                   random SRAM words out as valid samples, and random words   first word written after the reset returns. Stages leave   starts, SRAMs random in gate simulation); the
                   made the later stages detect peaks.                         reset disabled.                                             four-state simulation
   R4    serious   The ring had no flow control, and a node took packets      One packet slot a node; a packet it cannot take passes on   ``regs`` (back-to-back table load, refusals
                   while its clk side was in reset: 511 back-to-back table     refused. Table writes are posted on the clk side. The       counted and resent); ``reset_clk`` (a write
                   writes lost about 30 packets, and a write during reset      interface specification states the spacing that is          during rst_n refused, without effect)
                   was applied after it.                                       always accepted.
   R5    serious   Packets had no start marker, so a packet begun in the      ``ring_*_first`` marks each first byte; nodes re-frame on   ``reset_ring`` (packets begun at the first
                   first ring cycle after the ring reset was cut, and every    it and drop partial packets. The first accepted ring        accepted edge and one cycle earlier)
                   later packet misframed.                                     cycle after reset is specified.
   R6    minor     T, W and C written while the stage ran were read at         T, W, C and the tables are written only while the stage is  ``regs`` (T written while enabled is refused and
                   different pipeline depths: T raised from 10,000 to 20,000   disabled, and applied once its allocators are idle; Tc      the output is unchanged)
                   under a sample of 15,000 gave e = -x/3 and raised the       only while the clipper is disabled.
                   peak.
   R7    minor     SRAM input hold at the slow corner (0.85 to 0.92 ns)        The SRAM clock pins are tapped about 0.7 ns ahead of their  placed and routed partition timing (not yet
                   binds: with balanced clocks about 140 inputs a partition    driving flops at slow (0.3 ns at fast).                     run)
                   missed hold by about 0.6 ns.
   R8    minor     The error was not ready when the window decided (t + 8 to   The decision is taken at t14, where the error is ready,     the first synthesis and placement of the stage;
                   t + 14 against t + 6), and the 22-cycle look-ahead was not  and the specification gives the look-ahead register by      every testbench run measures 1,145 cycles
                   split.                                                      register, with the multiplier depth from a synthesis at
                                                                               the slow corner.
   S1    serious   An Enable write overtook a posted write: disable, C = 100   A write that sets Enable while a posted write waits is      ``regs`` and ``posted``
                   and enable sent 1 us apart were all accepted while the      refused; clearing Enable is always accepted.
                   allocators stayed busy, so the stage ran with the old C, or
                   changed C in an idle cycle while running.
   S2    serious   The reset retiming registers sat after the scan bypass,    The scan_mode bypass sits after each retiming register, so  a proof on ``cfr_reset_sync`` that every
                   so in shift a 0 shifting through a partition's retiming    in scan mode every destination's reset comes from the pin.  destination follows the pin in scan mode; the
                   register reset that partition and lost its chain data.                                                                  scan shift simulation with all chains toggling
                                                                                                                                          together (not yet run)
   ====  ========  ==========================================================  ==========================================================  ===============================================

The budgets found closed in the same review were the SRAM read setup (+0.64 ns at slow without an early clock), the
1,145-cycle chain and the two-cycle hops, the observation bus at 4.4 ns, the event path, the SRAM row width, pins and
channels, the die outline, and the split of the IR-drop limit into 1.5% for each level.
