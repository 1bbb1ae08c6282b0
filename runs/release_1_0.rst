Release 1.0
===========

Release 1.0 is commit e7e65a7. Its layouts are the databases that ``make signoff`` built from a fresh clone at
commit a01d674, with ``build/`` a link to an empty folder, at 8 threads (runs/make_signoff_1.rst). Nothing that the
flow reads changed between a01d674 and e7e65a7, so in the same clone at e7e65a7 every stage was current by its
checksums and nothing was rebuilt. The release sign-off, the hand-off and the checks below ran in that clone at
e7e65a7.

Release sign-off
----------------

``signoff run signoff/NAME.toml --release`` ran at each level on those databases, the partition first, with the
pending list empty. Its last lines:

::

   SIGNOFF PASS cfr_stage: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (``record``: 20 of 20 items at the partition, 21 of 21
at the top) and met the die-area goals. Their figures equal those of the second ``make signoff`` run.

.. table:: Release figures (sign-off, ``--release``)

   ================================  ==============  ==============
   Figure                            Partition       Top
   ================================  ==============  ==============
   setup slack, func, slow (ns)      +0.200          +0.700
   hold slack, worst corner (ns)     +0.084          +0.057
   setup slack, shift, slow (ns)     +6.364          +6.413
   static IR drop (%)                0.094           0.156
   power, workload (mW)              50.80           229.53
   die area (um²)                    1,699,815       8,597,629
   DRC violations, LVS               0, pass         0, pass
   ================================  ==============  ==============

Project checks
--------------

The project's checks ran in ``make signoff`` on the same routed databases, with sign-off's extracted netlists and
parasitics:

.. table:: Project checks of the release databases

   =====================  ================================================================================
   Check                  Result
   =====================  ================================================================================
   flat timing            PASS in func and shift at slow and fast: worst setup +0.200 ns (func, slow),
                          worst hold +0.052 ns (fast, at ``smp_out_q[10]``)
   hops                   165 sample-chain, 72 observation, 50 ring and 8 event paths, none failed: each hop
                          two cycles, the observation bus exactly four stations
   stations               every observation station halfway across its partition (x = 813 to 846 um of
                          1,659 um), every event station in the south strip under its own partition
   scan shift             SCAN SHIFT PASS at both levels: 18 chains of the top (1,140, 1,140, 1,141 and 192
                          flops in each partition, 2,514 and 199 in the top), no partition reset asserted
   four-state simulation  FOURSTATE PASS
   plain SDC read-back    PASS at both levels in both modes, 0 of 51 items differ
   antenna, strict deck   worst ratio 200.4, 2 gates on one net over the limit of 200, none above 220
   =====================  ================================================================================

``make checks-fail``, ``make flow-check-fails``, ``make antenna-fail``, ``make size-fail`` and
``make handoff-readback-fail`` all failed as expected on their bad inputs in the same clone, and the hand-off's
manifest refused a copy with another top GDS::

   handoff: cfr_top.gds is not the layout that build/signoff/cfr_top/report.json judged

Hand-off
--------

``make handoff`` at e7e65a7 wrote ``build/handoff`` from the release databases and checked every copy against
``manifest.md5``. Its manifest begins as follows, with the runs' step lines left out here:

::

   commit e7e65a73b36b81e176ec02d3b4406671fd0a4d1f

   make signoff runs in this build, oldest first:
     make signoff at commit a01d674, 0 tracked files modified, 8 threads, started 2026-12-24 20:43:51 UTC
     ...
     make signoff at commit 97af4fa, 0 tracked files modified, 8 threads, signoff run --record, ...
     ...
   verdicts:
     cfr_stage: SIGNOFF PASS, release run of signoff 1.6d, on this cfr_stage/cfr_stage.gds
     cfr_top: SIGNOFF PASS, release run of signoff 1.6d, on this cfr_top.gds

The run history in that build was put together from the summaries of the two runs, which came before ``make
signoff`` kept a history of its own.

.. table:: Files of the hand-off (bytes)

   ===================================  ===========  ===================================  ===========
   File                                 Size         File                                 Size
   ===================================  ===========  ===================================  ===========
   ``cfr_top.gds``                      75,159,478   ``cfr_stage/cfr_stage.gds``          43,397,012
   ``cfr_top.lef``                      43,466       ``cfr_stage/cfr_stage.lef``          40,400
   ``cfr_top_slow.lib``                 218,114      ``cfr_stage/cfr_stage_slow.lib``     197,030
   ``cfr_top_fast.lib``                 218,114      ``cfr_stage/cfr_stage_fast.lib``     197,035
   ``cfr_top_typ.lib``                  218,112      ``cfr_stage/cfr_stage_typ.lib``      197,031
   ``cfr_top.v``                        3,256,051    ``cfr_stage/cfr_stage.v``            4,743,682
   ``cfr_top.spef``                     24,360,139   ``cfr_stage/cfr_stage.spef``         35,920,639
   ``cfr_top_func.sdc``                 136,129      ``cfr_stage/cfr_stage_func.sdc``     128,855
   ``cfr_top_shift.sdc``                136,774      ``cfr_stage/cfr_stage_shift.sdc``    129,078
   ``cfr_top_spares.txt``               14,818       ``cfr_stage/cfr_stage_spares.txt``   22,860
   ``docs/integration.rst``             25,210       ``docs/bus_plan.rst``                6,669
   ``manifest.txt``                     2,724        ``origin.txt``                       3,328
   ===================================  ===========  ===================================  ===========

CI
--

``.ci/run`` from a fresh clone of e7e65a7 with an empty HOME, on five cores, passed in 916 seconds.

Not run
-------

- The kit's extra DRC rules: sign-off leaves them out of a release of over 10,000 cells, and says so.
- The density rules, since the block carries no fill. The integrator fills the block and checks density
  (integration guide, section Metal fill and density).
- Dynamic IR drop. The static drop is computed with ideal supplies at each level's pins.
- DRC and LVS inside the SRAMs, and inside the partitions at the top's level. The partition's own runs cover it.
- A metal-only change with the spare cells. The spares are placed, tied, fixed and listed, but no fix was made
  with them.
- The stretches of two tests in which the testbench locks ``ring_clk`` to 2.5 ``clk`` periods do not exercise an
  asynchronous ring clock. The other runs do.
