make signoff from a fresh clone: the release run of release 3.1
================================================================

``make signoff`` builds release 3.1 at both levels from the committed files and signs each level off with ``signoff
run --release``. It ran from a fresh clone of commit 71ea725 with ``build/`` a link to an empty folder, on a machine of
15 cores and 48 GiB, every flow stage at 8 threads. The continuous integration script ran beside it at low priority
from a clone of the same commit for its first 85 minutes, and ``make view-margins`` and ``make power-whole`` in its
last 15.

Steps
-----

::

   make signoff at commit 71ea725, 0 tracked files modified, 8 threads, signoff run  --release, started 2026-12-26 21:03:06 UTC
   release-src            pass    0.0 min
   stage-flow             pass   25.8 min
   signoff-cfr_stage      pass   26.2 min  SIGNOFF PASS
   top-flow               pass   37.8 min
   function               pass   53.5 min
   signoff-cfr_top        pass   18.6 min  SIGNOFF PASS
   antenna                pass   22.9 min
   checks                 pass   11.0 min
   arith-exhaustive       pass  132.6 min
   finished 2026-12-26 23:15:39 UTC, 132.6 min

The exhaustive check of every multiplier and squarer ran on 4 threads beside the whole build and set the run's length;
the layouts, both sign-offs and the other checks were done after 113 minutes. Release 3.0's release run took 75.3
minutes on a quiet machine (runs/make_signoff_5.rst). Both levels passed::

   SIGNOFF PASS cfr_stage: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS cfr_top: 31 passed; not applicable: lock, frozen, rebuilt

Figures
-------

.. table:: Sign-off figures of the release run against the specification's targets

   ==============================  ===================  ===================  =========================
   Figure                          ``cfr_stage``        ``cfr_top``          Target
   ==============================  ===================  ===================  =========================
   setup slack, slow corner        +0.291 ns            +0.604 ns            >= 0
   hold slack                      +0.080 ns            +0.137 ns            >= 0
   power in the workload window    36.66 mW             165.93 mW            41.0 and 185.0 mW
   top's own logic                 --                   19.31 mW             20.6 mW
   logic cells                     24,712               16,202               29,000 and 18,500
   die area                        1,492,827 um²        7,618,803 um²        1,550,000 and 7,950,000
   line and branch coverage        99.7% and 98.9%      99.8% and 99.1%      90%
   ==============================  ===================  ===================  =========================

The release run built the layouts of the development build's run 3 (run record Release 3.1): the final netlists and
DEF files of both levels and both spare lists are byte-equal to the development build's, and the SPEF files differ
only in their date line. The partition's Liberty views hold the same arcs, but ``write_timing_model`` wrote some of a
pin's timing groups in another order, so the files differ; the budget files written beside them are byte-equal. The
figures above equal those that ``runs/signoff.csv`` records from the development runs (the partition's run 1, the
top's run 3). The top's ECO stage put the same 26 delay cells on the same 15 partition pins.

Project checks
--------------

- Four-state simulation: FOURSTATE PASS. Proof: PROOF PASS (prove and cover).
- Long side-by-side run against release 2.0 brought to release 3.1's two rules: SIDEBYSIDE PASS, 10 runs,
  148,043,558 clk cycles, seeds 11 to 14 of the partition and 21 to 26 of the top, 2,623 s.
- Lowered-T bench: PASS on release 3.1's RTL and on release 2.0's. Threshold-apply benches: PASS at both levels.
- Reset crossings: 56,723 crossings in 750 groups, all listed, none at an SRAM pin, no stale entry.
- Stricter antenna deck on the top's GDS: worst ratio 197.1, none above the 220 that may stand.
- Scan shift through every chain of both levels: PASS. Hops and stations: PASS (sample chain 165, observation 72,
  ring 50 and event 8 paths, none failed).
- Flat timing of the top with four partition copies, on sign-off's parasitics: PASS. Function mode: worst setup
  +0.598 ns at the slow corner (the observation bus, ``u_stage3/u_obs.obs_out[21]``) and +2.414 ns at the fast one,
  worst hold +0.253 and +0.082 ns. Shift mode: +6.378 ns setup, +0.082 ns hold. Hold through the partition pins at the
  fast corner: sample chain +0.278 ns, observation bus +0.095 ns, ring +0.334 ns, events +0.369 ns.
- Port budgets of the four copies: PASS on all 968 pins; stage 3's ``obs_in`` uses 4.670 ns of its 5.0 ns, and the
  least hold margin is +0.005 ns (stage 3's ``scan_in[2]``). The summary equals the development build's run 3 line
  for line. The bad input failed in all four copies, as it must.
- Plain SDC read-back: 0 of 51 items differ in all four comparisons (partition function +0.445 ns setup at slow,
  +0.078 ns hold at fast; top function +0.675 and +0.134 ns).
- Exhaustive check of every multiplier and squarer on 4 threads: every operand pair of every set passed (cfr_mult
  16x16 s/u 705.8 s, 16x16 u/u 771.2 s, 16x17 s/u 1,472.9 s, 16x17 u/u 1,536.5 s, 17x16 s/s 3,430.6 s; cfr_square 16
  s and u, 65,536 operands each).

Mutants at the release, with the locked testbench alone: the partition 28 of 30 and 18 of 20 control mutants, the top
29 of 30 and 16 of 20 (bars 26 and 14). The top's control survivors are 90 (release 2.0's, which the lowered-T bench
catches; sign-off does not count extra benches at a release), 94, 101 and 108, as at release 3.0 (the verification
notes give their reasons). The top's development run 3 without ``--release`` caught 17 of 20.

After the release run
---------------------

These ran in the release run's checkout, on its build, the last two with the checkout pulled to commit 9d3c0d2, whose
changes since 71ea725 touch only documents and records.

.. table:: Runs on the release run's build

   ================================  ============  ========  ======================================================
   Command                           Commit        Minutes   Result
   ================================  ============  ========  ======================================================
   ``make view-margins``             71ea725       1.9       the top's views read 0.067 to 0.435 ns more setup slack
                                                             and 0.081 to 0.151 ns more hold slack at its inputs
                                                             than its own constraints give, 0.042 to 0.136 and
                                                             0.016 to 0.044 ns at its outputs; the partition's
                                                             0.133 to 0.356 and 0.028 to 0.097 ns at its inputs
   ``make power-whole``              71ea725       13.1      partition 28.32 mW, top 126.97 mW, own logic 13.69 mW
                                                             (summed from the top's instance table), beside the
                                                             end of the exhaustive check
   ``make handoff``                  9d3c0d2       0.0       manifest: SIGNOFF PASS at both levels, the release
                                                             run's steps, partition views those that the top's
                                                             sign-off read
   ``make handoff-fail``             9d3c0d2       0.0       hand-off with one Liberty view changed refused
   ================================  ============  ========  ======================================================
