Power baseline of release 1.1
=============================

Sign-off's power check ran alone (``--only power``) on release 1.1's databases with the workload window of the
configurations ``cfr_stage-baseline`` and ``cfr_top-baseline`` (``make power-signoff``), in the development build,
whose release tree holds the same files as the release run (``make release-layouts`` passed on it). The figures and
their reading are in the Alloa-CFR power baseline document. The partition ran first:

::

   PASS  power        4 of 4 items passed, 273 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 180363 to 238574 ns of the run's 296124
   figures: power_mw=65.238

The first top run passed ``-D`` a variable naming the partition's windowed run as the report of its partition macro.
Sign-off did not take a power from that report, which comes from a partial run, and counted the partitions at zero:

::

   PASS  power        4 of 4 items passed, 118 s
           note: the power of cfr_stage is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=34.2

That is the top's own logic alone. ``make power-signoff`` therefore writes a configuration that includes
``cfr_top-baseline`` and sets ``power.macro_mw.cfr_stage`` to the partition's windowed ``power_mw``. Its run, after a
second partition run that gave 65.238 mW again:

::

   PASS  power        4 of 4 items passed, 134 s
   figures: power_mw=295.15

.. table:: Power of release 1.1 (mW, typical corner)

   ==================  ==========  ===========  ==========================================
   Level               Window      Whole run    Runs
   ==================  ==========  ===========  ==========================================
   partition           65.238      50.801       ``cfr_stage-baseline``; ``cfr_stage-eco1``
   top                 295.152     229.554      ``cfr_top-baseline``; ``cfr_top-eco1``
   top's own logic     34.200      26.348       the same runs, without the partitions
   ==================  ==========  ===========  ==========================================

The whole-run figures are those of release 1.1's sign-off at commit 9696565. ``make power-tables`` split all four
runs by kind and unit and found each table's total equal to sign-off's figure. ``make activity`` counted the
workload's activity in the same window on the RTL in 69 s with its build, and its whole-run event counts equal the
testbench's counters. In the fresh clone of ``make signoff`` at 5251287, ``make power`` gave 65.238 and 295.15 mW
and the same activity again (runs/make_signoff_2.rst). Not run: any corner but the typical one, and the partition's
own power for stages 1 to 3.
