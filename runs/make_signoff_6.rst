make signoff of release 3.0 on a new machine
============================================

The machine on which release 3.0 was signed off was replaced by a new one of the same kind (15 cores, 48 GiB, the same
tools, ``signoff`` 1.6d), with no build left. ``make signoff`` then ran from a fresh clone of commit 394606d, whose
flow inputs, RTL and checks are those of the release run's commit 1357b12 (the commits between change documents, the
hand-off and power targets of the Makefile and the hand-off's manifest script), with ``build/`` a link to an empty
folder and every flow stage at 8 threads. CI ran beside it at low priority for its first 46 minutes, and release
2.0's rebuild (``make signoff-2.0``) from its 64th minute.

Steps
-----

::

   make signoff at commit 394606d, 0 tracked files modified, 8 threads, signoff run  --release, started 2026-12-26 03:41:08 UTC
   release-src            pass    0.0 min
   stage-flow             pass   14.0 min
   signoff-cfr_stage      pass   14.8 min  SIGNOFF PASS
   top-flow               pass   23.0 min
   function               pass   31.3 min
   signoff-cfr_top        pass   11.3 min  SIGNOFF PASS
   antenna                pass   11.8 min
   checks                 pass    4.1 min
   arith-exhaustive       pass   76.8 min
   finished 2026-12-26 04:57:56 UTC, 76.8 min

Both levels passed::

   SIGNOFF PASS cfr_stage: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS cfr_top: 31 passed; not applicable: lock, frozen, rebuilt

Figures against the release run
-------------------------------

.. table:: Sign-off figures of this run and of the release run (runs/make_signoff_5.rst)

   ==============================  =====================  =====================
   Figure                          ``cfr_stage``          ``cfr_top``
   ==============================  =====================  =====================
   setup slack, slow corner        +0.807 ns (+0.807)     +0.545 ns (+0.545)
   setup slack, fast corner        +2.182 ns (+2.182)     +2.467 ns (+2.467)
   hold slack                      +0.045 ns (+0.045)     +0.166 ns (+0.166)
   power in the workload window    36.48 mW (36.48)       165.32 mW (165.32)
   top's own logic                 --                     19.41 mW (19.41)
   logic cells                     24,498 (24,498)        16,109 (16,109)
   die area                        1,480,282 um²          7,562,956 um²
   mutants, all and control        28 of 30, 18 of 20     28 of 30, 16 of 20
   ==============================  =====================  =====================

Every figure equals the release run's (in brackets, from its records runs/make_signoff_5.rst and
runs/release_3_0_paths.rst; the outlines and mutant counts are the same). The project checks gave the release run's figures too: the stricter antenna deck a worst ratio of 213.0, flat
timing +0.451 ns of setup at the slow corner and +2.439 ns at the fast one, +0.188 and +0.045 ns of hold, and
+6.184 ns of setup in shift; scan shift, hops and stations, the four-state simulation, the proof, the lowered-T
bench on both releases' RTL and the plain SDC read-back (0 of 51 items differing) passed. The long side-by-side run
passed its 10 runs and 148,043,111 ``clk`` cycles in 1,700 s, and the exhaustive check passed every operand pair of
every multiplier and squarer set on 4 threads beside the build (the three 2^33 sets in 1,130, 1,243 and 1,073 s).

The run's layouts were not compared file by file with the release run's, whose build stayed on the replaced machine
and whose files have no committed digests. The partition's detailed placement mirrored 10,184 instances; the release
run's log of that stage was not kept either. The equal figures at every corner and mode show the same timing, power
and size, not the same files.

The build of this run is the one on which the observation input's difference between flat timing and the top was
traced (runs/release_3_0_paths.rst, section Where the 0.357 ns comes from).

After the run
-------------

These ran later in this run's checkout, on its build, with the checkout pulled to later commits whose changes touch
no flow input (documents, records and the new ``make view-margins``).

.. table:: Runs on this build

   ================================  ============  ========  ======================================================
   Command                           Commit        Minutes   Result
   ================================  ============  ========  ======================================================
   ``make handoff``                  2317d83       0.0       manifest: SIGNOFF PASS at both levels, partition views
                                                             those that the top's sign-off read
   ``make handoff-fail``             2317d83       0.1       hand-off with one Liberty view changed refused
   ``make view-margins``             2addcb1       1.3       the views' margins, port by port, at both levels
   ``make handoff``                  917d9d1       0.0       as at 2317d83, with the integration guide of 917d9d1
   ``make view-margins``             f41bad5       1.3       again after the script kept the worst of a port's two
                                                             paths (``rst_n``): the same summary
   ``make handoff-fail``             917d9d1       0.1       refused, as at 2317d83
   ================================  ============  ========  ======================================================

The hand-off written at commit 917d9d1 replaces the earlier ones: its integration guide gives the margins to keep
when timing through the views, and its manifest names this run (``make signoff at commit 394606d``) as the one that
built its layouts. The hand-off written at 0f6c73a from the release run's build stayed on the replaced machine.
