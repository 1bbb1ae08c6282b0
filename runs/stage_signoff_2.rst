Partition: second whole sign-off run
====================================

``signoff run signoff/cfr_stage.toml --record`` on the partition rebuilt from placement with its SRAM capture
registers at their pins (flow of commit 1476955, RTL of commit 4db9650, design file and testbench of commit
983d9c5). It took 17 minutes, 10 of them in DRC. The verdict was SIGNOFF FAIL with 26 checks passed, gatesim open,
and two pending rows failing only because nothing failed under them any more::

   FAIL  electrical   19 of 20 items passed, 55 s
         fail pending/capacitance/*: nothing fails under the pending row cfr_stage:electrical:capacitance/*: remove the row
   PASS  slack        42 of 42 items passed, 56 s
   PASS  rtl          6 of 6 items passed, 363 s
   PASS  ir           2 of 2 items passed, 423 s
   PASS  drc          3 of 3 items passed, 1002 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row cfr_stage:record: remove the row

Both rows are removed. The capture registers now stand under the delay line's read pins, and ``B_DOUT[12]`` is
within its limit at every corner. ``runs/signoff.csv`` holds this run's figures.

``gatesim`` passes 22 of its 24 runs. The two that fail are ``reset_both`` on the synthesized and the final netlist,
from every start, where the top's ``release_together`` assertion in ``cfr_reset_sync`` fires 4 ns into the run,
before the pin reset has acted on the random state. That is the RTL's and the testbench's, and stays in
signoff/pending.

.. table::

   =====================================  ==============  ==============
   Figure                                 Run 1           Run 2
   =====================================  ==============  ==============
   setup slack, func, slow (ns)           +0.316          +0.239
   setup slack, func, fast (ns)           +1.935          +2.061
   hold slack, slow (ns)                  +0.205          +0.202
   hold slack, fast (ns)                  +0.060          +0.062
   worst SRAM output load, slow (fF)      72.93           within 64
   clock skew (ns)                        0.238           0.236
   clock latency, slow (ns)               1.778           1.760
   static IR drop, worst rail             0.126%          0.123%
   power, workload (mW)                   51.0            51.1
   DRC markers, router markers            0, 0            0, 0
   utilisation (cells, macros)            56.6%           56.6%
   gatesim runs passed                    0 of 24         22 of 24
   =====================================  ==============  ==============

The IR drop is static, with ideal supplies at the partition's 23 TopMetal1 pin shapes of each rail, so it leaves out
the top's own drop, which adds to it (1.5% each level). DRC ran without the density rules. The SRAMs are black boxes
to DRC and LVS.
