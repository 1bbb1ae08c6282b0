Partition: third whole sign-off run
===================================

``signoff run signoff/cfr_stage.toml --record`` on the partition rebuilt from global placement with its observation
station's registers fixed halfway across the logic band, and with each SRAM's early clock tap taken only from a tree
net of its own clock (flow of commit 6681777, RTL of commit 232b1df). It took 21 minutes, DRC 21 of them, and gave::

   PASS  gatesim      24 of 24 items passed, 587 s
   PASS  drc          3 of 3 items passed, 1280 s
   SIGNOFF PASS cfr_stage: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The first run of this database failed only on the pending row of ``gatesim``, under which nothing failed any more.
The assertions now arm one cycle after the first reset, so that a gate simulation from a random start no longer
fires them before reset has acted. The row is removed and signoff/pending is empty.

The flow found one fault on the way. The clock tree stage had hung allocator 1's SRAM clock on a ``ring_clk`` tree
net, the nearest in time and place, and the partition stood at -6.6 ns after the tree::

   Early clock gen_alloc\[1\].u_alloc.u_sram.u_macro from clknet_1_0_0_ring_clk_regs: 0.716 ns ahead of its earliest driver
   cts_attached: setup_slow_wns_ns -6.645  setup_slow_tns_ns -254.346

Each SRAM clock pin now hangs only on a tree net of the clock port that drove it before the tree was built
(``clknet_0_clk`` for that SRAM, 0.797 ns ahead).

.. table::

   =====================================  ==============  ==============
   Figure                                 Run 2           Run 3
   =====================================  ==============  ==============
   setup slack, func, slow (ns)           +0.239          +0.161
   setup slack, func, fast (ns)           +2.061          +2.194
   setup slack, shift, slow (ns)          --              +6.307
   hold slack, slow (ns)                  +0.202          +0.209
   hold slack, fast (ns)                  +0.062          +0.083
   clock skew (ns)                        0.236           0.226
   clock latency, slow (ns)               1.760           1.762
   static IR drop, worst rail             0.123%          0.092%
   power, workload (mW)                   51.1            50.8
   DRC markers, router markers            0, 0            0, 0
   utilisation (cells, macros)            56.6%           56.4%
   gatesim runs passed                    22 of 24        24 of 24
   lines, branches covered                --              99.68%, 98.94%
   mutants, control mutants killed        --              93.3%, 80.0%
   =====================================  ==============  ==============

The mutants check passed its bar with six survivors, listed in the run's notes: two in the allocators' linger
counters, three in ring node control and one in the arbiter's age counters. The testbench of commit 7400581 kills five
of them, and the verification notes give the reason why the sixth (101) is equivalent at the ports.

Run 4 repeated the whole run on the same database with the testbench of commit e301524, in about 20 minutes (DRC 19 of
them), and gave SIGNOFF PASS with the same layout figures. Its coverage was 99.68% of lines and 99.29% of branches,
and it killed 30 of 30 mutants and 19 of 20 control mutants, 101 surviving.
The IR drop is static, with ideal supplies at the partition's 23 TopMetal1 pin shapes of each rail, so it leaves out
the top's own drop, which adds to it. DRC ran without the density rules. The SRAMs are black boxes to DRC and LVS.
