make signoff from a fresh clone: the release run of release 2.0
================================================================

``make signoff`` builds release 2.0 at both levels from the committed files and signs each level off with
``signoff run --release``. It ran from a fresh clone of commit c791e23 with ``build/`` a link to an empty folder, on a
machine of 15 cores and 48 GiB, every flow stage at 8 threads, with nothing else running beside it but a power
estimate and an activity run of the development checkout in the first 15 minutes. ``make handoff`` then ran in the
same clone, brought to commit 3abf3f4, whose changes touch no flow input (the power scripts' common bench-run functions and the
hand-off recipes).

Steps
-----

::

   make signoff at commit c791e23, 0 tracked files modified, 8 threads, signoff run  --release, started 2026-12-25 17:12:51 UTC
   release-src            pass    0.0 min
   stage-flow             pass   18.6 min
   signoff-cfr_stage      pass   10.7 min  SIGNOFF PASS
   function               pass   16.7 min
   top-flow               pass   17.1 min
   signoff-cfr_top        pass    8.9 min  SIGNOFF PASS
   antenna                pass   14.8 min
   checks                 pass    4.5 min
   finished 2026-12-25 18:07:56 UTC, 55.1 min

The partition's sign-off, the top's flow and the function checks ran side by side, and the top's sign-off beside the
stricter antenna deck. Both levels passed::

   SIGNOFF PASS cfr_stage: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS cfr_top: 31 passed; not applicable: lock, frozen, rebuilt

``lock`` was not applicable in the clone, which has no locked files beside it to compare with; the development
checkout's runs compare them. ``record`` passed at both levels (20 and 22 items): every figure is within the
tolerance of ``runs/signoff.csv``, which the whole runs of the development build wrote.

Figures
-------

.. table:: Release run of release 2.0 (sign-off's figures)

   ==============================  ===================  ===================  ========================
   Figure                          ``cfr_stage``        ``cfr_top``          Target
   ==============================  ===================  ===================  ========================
   Power in the workload window    40.243 mW            181.152 mW           52.0 and 235.0 mW
   Top's own logic in the window   --                   20.179 mW            27.0 mW
   Setup, slow corner              +0.061 ns            +0.508 ns            >= 0
   Hold, all corners               +0.066 ns            +0.147 ns            >= 0
   Clock slew                      72.3 ps              73.0 ps              sign-off's limit
   Port skew                       0.307 ns             0.832 ns             sign-off's limits
   Static IR drop                  0.093%               0.124%               3% a rail
   Utilisation, routed             55.6%                86.2%                --
   Mutants, all and control        29/30, 18/20         28/30, 16/20         at least 85% and 70%
   ==============================  ===================  ===================  ========================

Every figure equals that of the development build's whole runs (partition run 5 and top run 5, runs/release_2_0.rst)
but two: the simulation times, and the top's control mutants, 16 of 20 here against 17 of 20 there. Sign-off leaves
an ``[[extra_bench]]`` out of the mutant runs at a release, so control mutant 90 (``window_open`` inverted in the error
former's load of ``u_stage0``), which only the lowered-T bench catches, survives the locked testbench here. The
verification notes list it.

The layouts are the development build's: both levels' final netlists are byte for byte the same, their SPEF files
differ only in the ``*DATE`` line, and their GDS files in the dates of the library and structure records alone (a
record-by-record comparison that leaves those two dates out found both files equal). The whole-run power of
``make power-whole`` and the tables of ``make power-tables-2.0``, made on the development build's layouts, therefore
stand for these layouts too; they were not run again in the clone.

Function checks and project checks
----------------------------------

- Four-state simulation: 2,085 ``clk`` and 846 ``ring_clk`` cycles checked, FOURSTATE PASS.
- Proof of the gating: PROOF PASS (prove 8 s, cover 4 s).
- Long side-by-side run on the final RTL: SIDEBYSIDE PASS, 10 runs, 148,043,111 ``clk`` cycles (partition seeds 11
  to 14 at 25 million cycles each, top seeds 21 to 26 at 8 million), 968 s.
- Lowered-T bench: BENCH PASS on the mainline's RTL and on release 1.1's.
- Scan shift through every chain: SCAN SHIFT PASS at both levels. Hops and stations: PASS.
- Flat timing: func setup +0.143 ns (slow), hold +0.066 ns (fast); shift setup +6.383 ns, hold +0.066 ns; PASS.
- Plain SDC read-back, worst over the slow and fast corners, equal for the own and the plain constraints, 0 of 51
  items differing in each of the four: partition func +0.282 / +0.062 ns, shift +6.488 / +0.062 ns; top func
  +0.648 / +0.165 ns, shift +6.698 / +0.150 ns (setup / hold).
- Stricter antenna deck on the top's GDS: worst ratio 200.5, none above the 220 that may stand.

Hand-off
--------

``make handoff`` wrote build/handoff in 2 s: 24 files (``manifest.txt`` and ``origin.txt`` among them) and their
checksums in ``manifest.md5``. The manifest's verdicts read
``cfr_stage: SIGNOFF PASS, release run of signoff 1.6d, on this cfr_stage/cfr_stage.gds`` and the same for
``cfr_top.gds``. It ran again at commit f3d7d05, whose integration guide gives release 2.0's sign-off and read-back
figures, and at commit 5cda1af, whose bus plan gives release 2.0's flat-timing slacks and routed layers, each time
with the same verdicts; the last manifest names commit 5cda1af. The partition's Liberty views are written in a session a corner, and each holds its own corner's
delays: the first rising-edge arc's table of the slow, typical and fast views begins at 2.078, 1.316 and 0.891 ns.
