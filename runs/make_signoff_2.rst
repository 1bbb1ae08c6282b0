make signoff at the head: release 1.1 from its own commit
=========================================================

With the mainline at release 1.1's function, ``make signoff`` extracts release 1.1's commit 9696565 into
``build/release-1.1``, builds release 1.0's layouts and ECO 1 there with that commit's own Makefile, compares the
rebuilt files with the release run's digests, and signs off both ECO levels with ``--release``, the release's checks
and the stricter antenna deck beside them. Each run below started from a fresh clone with ``build/`` a link to an
empty folder, at 8 threads for every flow stage, on a machine of 15 cores and 48 GiB.

First run, at dadb80f
---------------------

::

   make signoff at commit dadb80f, 0 tracked files modified, 8 threads, signoff run --release
   release-src            pass    0.0 min
   stage-flow             pass   15.7 min
   top-flow-eco1          pass   12.0 min
   eco1-top               pass    0.9 min
   layouts                FAIL    0.4 min
   signoff-cfr_stage-eco1 pass   11.2 min  SIGNOFF PASS
   antenna                pass   17.9 min
   signoff-cfr_top-eco1   pass   11.7 min  SIGNOFF PASS
   checks                 pass    6.1 min
   finished 2026-12-25 09:41:58 UTC, 64.7 min

Both levels passed their release sign-off (``SIGNOFF PASS cfr_stage-eco1: 32 passed; not applicable: rebuilt,
levels`` and ``SIGNOFF PASS cfr_top-eco1: 33 passed; not applicable: rebuilt``) with the figures of the release run:
setup +0.202 and +0.700 ns, hold +0.085 and +0.057 ns, 50.801 and 229.554 mW, IR drop 0.094% and 0.156%, 174 nets
rerouted at the partition. The antenna deck's worst ratio was 200.4 again, and the release's checks passed.

The layout comparison failed on six of its 39 files:

::

   DIFFERS build/flow/cfr_stage/abstract/cfr_stage_slow.lib
   DIFFERS build/flow/cfr_stage/abstract/cfr_stage_fast.lib
   DIFFERS build/flow/cfr_stage/abstract/cfr_stage_typ.lib
   DIFFERS build/flow/cfr_top-eco1/abstract/cfr_top_slow.lib
   DIFFERS build/flow/cfr_top-eco1/abstract/cfr_top_fast.lib
   DIFFERS build/flow/cfr_top-eco1/abstract/cfr_top_typ.lib
   FAIL layout_sums: 6 of 39 files differ from runs/release_1_1_layouts.txt

Every database, DEF, netlist, SPEF, GDS, LEF and SDC view and the ECO's change and spare lists were equal. The six
Liberty views of release 1.0's partition and of the top differ only in the order of a pin's timing arcs: OpenSTA's
``write_timing_model`` wrote the arc related to ``clk`` before the one related to ``ring_clk`` where the release run
had written them the other way round, each with its own values. The release run's record found release 1.0's Liberty
views equal byte for byte, so the order changes from run to run. Commit 5251287 compares a Liberty file by its
groups, each group's children sorted, so that every arc keeps its pin and values, and the renewed list of digests
matched all 39 files of this build.

Second run, at 5251287
----------------------

A new fresh clone at 5251287 rebuilt everything and passed whole:

::

   make signoff at commit 5251287, 0 tracked files modified, 8 threads, signoff run --release
   release-src            pass    0.0 min
   stage-flow             pass   20.9 min
   top-flow-eco1          pass   14.0 min
   eco1-top               pass    0.9 min
   layouts                pass    0.5 min
   signoff-cfr_stage-eco1 pass   11.9 min  SIGNOFF PASS
   antenna                pass   18.2 min
   signoff-cfr_top-eco1   pass   10.1 min  SIGNOFF PASS
   checks                 pass    5.6 min
   finished 2026-12-25 10:21:04 UTC, 70.3 min
   make signoff: PASS

All 39 files equalled the release run's digests. The sign-off runs ended ``SIGNOFF PASS cfr_stage-eco1: 32 passed;
not applicable: rebuilt, levels`` and ``SIGNOFF PASS cfr_top-eco1: 33 passed; not applicable: rebuilt``, with the
figures of the release run (below). The antenna deck's worst ratio was 200.4, and the release's checks passed: the
four-state simulation, the read-back of both levels' plain SDC in both modes (0 of 51 items differ in each), scan
shift at both levels, hops, and flat timing, whose worst paths through ECO 1's nets hold +3.809 ns of setup at the
slow corner and +0.327 ns of hold at the fast one. The flow stages ran beside the first run's sign-off and a CI run,
so the stage times are longer than the first run's.

.. table:: Figures of both runs, equal to those of the release run at 9696565

   ===========================  ==============  ==============
   Figure                       Partition       Top
   ===========================  ==============  ==============
   setup slack, func, slow      +0.202 ns       +0.700 ns
   hold slack, worst corner     +0.085 ns       +0.057 ns
   power, whole run             50.801 mW       229.554 mW
   static IR drop               0.094%          0.156%
   die area                     1,699,815 um²   8,597,629 um²
   cells added, removed,        0, 0, 0, 0      0, 0, 0, 0
   moved, resized
   nets rerouted (frozen)       174             0
   ===========================  ==============  ==============

In the same clone ``make power`` then gave the windowed figures of the power baseline again (65.238 and 295.15 mW,
and the same activity table), ``make power-tables`` wrote the same tables but for the name of the workload run in the
whole-run tables (``test=workload,cases=cases``, since the release's design files now pass the copy's vector folder),
``make handoff`` wrote the hand-off with both release verdicts, and ``make release-checks-fail``, ``make
power-tables-fail`` and ``make activity-fail`` failed on their bad inputs as expected.
