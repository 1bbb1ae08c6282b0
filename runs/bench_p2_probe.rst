Testbench against the allocator faults of the low-power revision
================================================================

The testbench and its vectors are to stay as they stand for the whole of release 2.0, so before that they were run
against the faults that the revision's allocator gating could bring (design review, finding P2). Each fault was
written into a scratch copy of ``rtl/cfr_allocator.sv`` at commit dadb80f and the top's bench was run on it with
``signoff run signoff/cfr_top.toml --only design,bench``. The copy was thrown away afterwards, and nothing in the
repository changed.

.. table:: Faults and the runs that failed on them (12 runs in all)

   ==  ==============================================================  ===============================================
   #   Fault                                                           Runs that failed
   ==  ==============================================================  ===============================================
   1   capture register loads only for tap reads, not table reads      ``regs`` (reads 00000000 where it wrote
                                                                       00008001), ``regrant,...``, ``reset_clk``,
                                                                       ``reset_both``
   2   capture register stopped while the allocator is idle            10 runs, ``regs`` among them
   3   cycle counter stopped with no pulse in flight                   9 runs, ``c51`` and ``c255`` among them
   4   product register held after the last tap instead of cleared     ``c51``, ``c255`` (I = -288 where -295 is
                                                                       expected), ``saturation``, ``regs``, ``posted``
   ==  ==============================================================  ===============================================

.. table:: The changed lines of ``rtl/cfr_allocator.sv``

   ==  ==========================================================================
   #   Line
   ==  ==========================================================================
   1   ``tap <= tap_valid[1] ? rdata : tap;``
   2   ``tap <= (busy | fire) ? rdata : tap;``
   3   ``now <= busy ? now + 9'd1 : now;``
   4   ``product_i <= product_valid[2] ? saturate(rounded_i) : product_i;``, and
       the same for ``product_q``
   ==  ==========================================================================

Every fault failed the bench, and the runs that the design review names for P2 (``regs``, ``c51`` and ``c255``)
failed on the faults they are meant for. A fifth attempt, the capture enabled one cycle too early
(``tap_valid[0]``), failed ten runs as well. No change to the testbench was needed for these faults. The probe does
not cover finding P1 (a stale error after a lowered threshold), which the revision's proof and side-by-side
simulation are to cover.
