Measure 3 trial partition
=========================

Measure 3 forms each allocator's product h·e with three real multipliers instead of four (the specification, section
Allocator). It puts the 17-bit sum ti + tq in series on the tap path, which was the partition's worst
register path in release 1.0, so it was decided before the RTL freeze on a routed partition judged by sign-off's
own timing check, and kept only if that partition held at least release 2.0's +0.061 ns of setup there.

Two partitions were built side by side from the same snapshot of the revised RTL (measures 1, 2 and 4, the RTL of
commit 045fd11 less measure 3), each in a tree of its own with the flow of commit 5c0031d (timing read as sign-off
reads it) at 8 threads: trial A without measure 3 and trial B with it. Each outline was derived from its own
synthesis at 52% starting utilisation. Both had release 2.0's spare grid of 10 x 5 groups, which the frozen
partition reduced to 9 x 4. Trial B ran to GDS and through ``signoff run signoff/cfr_stage.toml --only timing``;
trial A was stopped in detailed routing once B had decided.

.. table:: Trial partitions (setup at the slow corner, hold over both corners, ns)

   ===================================  ==================  ==================
   Figure                               A (without)         B (with measure 3)
   ===================================  ==================  ==================
   synthesized cells (ABC buffers in)   32,029              30,948
   synthesized area, macros in (um²)    758,424             743,139
   derived outline (um)                 1659.36 x 914.76    1659.36 x 892.08
   setup after the clock tree           +0.110              +0.027
   setup at global route                +0.228              +0.203
   global-route overflow                0                   0
   setup, flow's final report           --                  +0.736
   hold, flow's final report            --                  +0.054
   setup, sign-off                      --                  +0.736
   hold, sign-off                       --                  +0.054
   ===================================  ==================  ==================

Sign-off's timing groups all passed on trial B::

   PASS  slack        42 of 42 items passed, 29 s
   figures: period_ns=8.138 setup_slack_ns=0.7357 hold_slack_ns=0.054259 timed_endpoints=20646

Trial B holds +0.736 ns against release 2.0's +0.061, so measure 3 is kept and the RTL froze with it. The flow's
final report and sign-off agree to the picosecond on this partition, as on release 2.0's (run record Flow timing
against sign-off).
The tap sum costs about 0.1 ns after the clock tree and 0.025 ns at global route, where the repair closes both
trials to its 0.2 ns margin. Measure 3 removes 1,081 synthesized cells and 15,285 um² a partition, six rows
(22.68 um) of the outline.

Not done: trial A's final and sign-off figures, and power of either trial.
