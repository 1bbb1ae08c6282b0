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

Second run, on a new machine
----------------------------

The machine was replaced by a new one of the same kind, and ``make signoff-2.0`` ran again from a fresh clone at
commit 3d658d7 (release 2.0's tree and the target unchanged since 33e85c5), beside release 3.0's ``make signoff`` for
its first 23 minutes.

.. table:: make signoff-2.0 at commit 3d658d7

   ===================  ======  ========  =============================================================
   Step                 Result  Minutes   Note
   ===================  ======  ========  =============================================================
   release-src          pass    0.0
   stage-flow           pass    17.7
   stage-layouts        FAIL    0.4       10 of 12 partition files differ from the release run's
   signoff-cfr_stage    FAIL    11.9      SIGNOFF FAIL: electrical, one SRAM address pin's slew
   function             pass    18.2
   top-flow             pass    19.3
   top-layouts          FAIL    0.1       10 of 12 top files differ
   signoff-cfr_top      FAIL    9.6       SIGNOFF FAIL: slack, levels, record
   antenna              pass    15.1
   checks               FAIL    5.1       flat timing at the slow corner in ``func``: -0.652 ns
   layouts-damaged      FAIL    0.2       expects 1 file of 24 to differ, found 21
   ===================  ======  ========  =============================================================

The partition's detailed placement gave a third result: 14,575 instances mirrored and 1,545,659.2 u of HPWL, the
figure that the probes gave at paddings of 0 to 15 characters. From there the layouts differ again:

- The partition fails ``electrical`` at the slow corner: ``gen_alloc[1].u_alloc.u_sram.u_macro/A_ADDR[1]`` has a
  slew of 0.618 ns, over its limit of 0.595 ns. Its setup slack is +0.034 ns (release run +0.061), hold +0.066 ns,
  power 40.24 mW and 36,508 cells, as in the release run.
- The top misses setup by 0.086 ns on ``u_rst_sync.retimed_n[1]`` to ``u_stage0/rst_n``, and sign-off's ``record``
  check finds the figure outside the tolerance of the recorded +0.508 ns. It has 22,315 logic cells (release run
  22,297) and 180.79 mW.
- Flat timing misses setup by 0.652 ns at the slow corner in ``func``, from the top's reset synchroniser
  (``u_rst_sync.retimed_n[1]``) to the enable of ``u_stage0``'s clock gate ``gen_alloc[1].u_alloc.u_sum_gate``, the
  path that was release 2.0's flat worst at +0.143 ns. Flat timing reads it 0.566 ns worse than the top's sign-off,
  which times the partition's side of it through the partition's views (runs/release_3_0_paths.rst, section Where
  the 0.357 ns comes from, gives the cause on release 3.0).

Open: release 2.0's rebuild does not repeat the release run, and in two rebuilds from fresh clones neither signed off
at both levels: the first's top failed on one pin's capacitance, the second's partition on one pin's slew and its
top on setup. Release 2.0's flow is frozen with its commit, so its rebuild can only repeat the release run by chance,
and the release run stands as release 2.0's sign-off. Release 3.0's own flow runs the same step; its second ``make
signoff``, on the new machine, gave every figure of its release run (runs/make_signoff_6.rst).
