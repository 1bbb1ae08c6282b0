Partition: first whole sign-off run
===================================

``signoff run signoff/cfr_stage.toml`` on the routed, filled partition (flow database of RTL commit 4db9650,
configuration of commit e74929a). The verdict was SIGNOFF FAIL with 25 checks passed and four failed::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_delay.u_sram.u_macro/B_DOUT[12] 72.93 fF (at most 64)
   FAIL  rtl          6 of 7 items passed
         fail sync/ring_rst_n: the design's JSON says "sync": true, but ring_rst_n resets registers only asynchronously
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, seed2: %Error: cfr_ring_node.sv:447: Assertion failed in
         cfr_top_tb.dut.u_ring_node.request_low_while_sending
   ERROR record       runs/signoff.csv has no row for cfr_stage

The equivalence, crossings, structure, antenna, grid, routing, placement and power checks passed too. DRC did not
check density, and the SRAMs are black boxes to DRC and LVS.

Causes and fixes:

- ``rtl``: the partition's ``ring_rst_n`` is synchronous in timing but acts on the registers asynchronously, so the
  design file now says ``"sync": false`` for it. A run of ``crossings,constrained,rtl`` with that setting passed all
  three (``rtl`` 6 of 6). ``rst_n`` stays synchronous, since it also opens the clock gates during reset.
- ``gatesim``: from random starts the testbench's resets started low and never fell with an edge, so the top's ring
  node and reset synchroniser ran on random state and their assertions fired. The testbench now drives both resets
  high for 0.1 ns and then low. The bench passes with it; gate simulation has not been run again.
- ``electrical``: one delay-line read bit is loaded with 72.93 fF at the slow corner against the 64 fF limit. Its
  capture register must sit at the macro's pin; this is for the next flow pass.
- ``record``: follows the first whole run without other misses.

All four are listed in signoff/pending.
