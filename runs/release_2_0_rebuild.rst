Release 2.0 rebuilt from its own tree
=====================================

``make signoff-2.0`` extracts release 2.0's tree from its release commit c791e23 into ``build/release-2.0``, builds
its layouts there with the commit's own Makefile at 8 threads, compares them with the digests of the release run's
files (``runs/release_2_0_layouts.txt``, 24 files) and signs both levels off with ``--release``, with the release's
own project checks. It ran once from a fresh clone at commit 33e85c5 (build/ linked to an empty folder) on the
machine of 15 cores and 48 GiB, beside two trial partitions, the exhaustive multiplier check and development work,
so the machine was oversubscribed for most of the run.

.. table:: make signoff-2.0 at commit 33e85c5

   ===================  ======  ========  =============================================================
   Step                 Result  Minutes   Note
   ===================  ======  ========  =============================================================
   release-src          pass    0.0
   stage-flow           pass    22.3
   stage-layouts        FAIL    0.4       10 of 12 partition files differ from the release run's
   signoff-cfr_stage    pass    22.3      SIGNOFF PASS
   top-flow             pass    38.3
   function             pass    39.4      four-state, proof, long side-by-side against release 1.1,
                                          lowered-T
   top-layouts          FAIL    0.3       10 of 12 top files differ
   signoff-cfr_top      FAIL    32.1      SIGNOFF FAIL: electrical, one pin over the capacitance limit
   antenna              pass    37.6
   checks               pass    4.2
   layouts-damaged      FAIL    0.2       expects 1 file of 24 to differ, found 21
   ===================  ======  ========  =============================================================

The rebuilt partition differs from the release run from detailed placement on. Synthesis, floorplan and every stage
up to the spares are equal to the release run's databases byte for byte; the detailed placement stage's log differs
in one line::

   release run  [INFO DPL-0020] Mirrored 14576 instances   HPWL after 1545642.2 u
   rebuild      [INFO DPL-0020] Mirrored 14575 instances   HPWL after 1545674.8 u

The stage was then run again by hand on the release run's ``9_spares.odb`` with the release's own script. Three runs
in one folder gave the same database (1545659.2 u each time), so the stage repeats in a fixed setting. A run with
one more environment variable of 300 characters gave 1545642.2 u, the release run's figure, and a copy of the tree
at a path as long as the release run's gave 1545657.8 u. ``optimize_mirroring`` in the installed OpenROAD therefore
depends on the process's memory layout, which the size of the environment and the paths move; OpenROAD's pull
request 10573 ("dpl: make optimize_mirroring deterministic") describes the same fault. The release run and the
development build at 00a8c29 happened to agree, and the release's flow cannot be changed, so its rebuild repeats the
release run's layouts only by chance.

The rebuilt partition signs off. The rebuilt top fails sign-off's ``electrical`` check on one repeater pin at the
slow corner::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place11764/X 609.5 fF (at most 600)

Every other check of both levels passed, with the top at +0.663 ns of setup, +0.119 ns of hold and 181.13 mW in the
workload window (release run: +0.508 ns, +0.147 ns, 181.15 mW).

Whether a fixed environment would repeat the release run was probed afterwards on the same machine. The detailed
placement stage of the release (``detailed_placement`` and ``optimize_mirroring``, ``openroad -threads 8``) was run
on the release run's ``9_spares.odb`` from a cleared environment (``env -i``) with one extra variable padded to a
given number of characters. The logs of these probes stayed on that machine, which was later replaced; the figures
are those read from them at the time.

.. table:: Detailed placement of release 2.0's partition against the size of the environment

   ===================  ===================  ==================  ====================================================
   Padding (chars)      Mirrored instances   HPWL after (u)      Note
   ===================  ===================  ==================  ====================================================
   0 to 15              14575                1545659.2
   16 to 47             14576                1545659.2
   48                   14575                1545674.8           the rebuild's figure
   120                  14576                1545659.2
   248                  14575                1545674.8
   456                  14576                1545642.2           the release run's figure once; run again it gave
                                                                 1545674.8
   ===================  ===================  ==================  ====================================================

Runs with address randomisation turned off (``setarch -R``) gave the same figures as without. At a few paddings
(8 and 24 characters) the stage repeated its result; at 456 it did not, so the result depends on more than the size
of the environment, and no fixed environment was found that repeats the release run's placement. Release 2.0's
flow is frozen with its commit, so the rebuild cannot be made deterministic by changing its scripts either.

Open: release 2.0's rebuild does not repeat the release run and its top does not sign off. The release run stands
as release 2.0's sign-off. Release 3.0's own flow runs the same step, so its layouts also depend on the environment;
its release run is judged on its own.
