make signoff from a fresh clone: the release run of release 3.0
================================================================

``make signoff`` builds release 3.0 at both levels from the committed files and signs each level off with ``signoff
run --release``. It ran from a fresh clone of commit 1357b12 with ``build/`` a link to an empty folder, on a machine of
15 cores and 48 GiB, every flow stage at 8 threads. The continuous integration script ran beside it at low priority
for its first 45 minutes.

Steps
-----

::

   make signoff at commit 1357b12, 0 tracked files modified, 8 threads, signoff run  --release, started 2026-12-26 00:10:15 UTC
   release-src            pass    0.0 min
   stage-flow             pass   14.3 min
   signoff-cfr_stage      pass   14.5 min  SIGNOFF PASS
   top-flow               pass   23.7 min
   function               pass   31.6 min
   antenna                pass   11.3 min
   signoff-cfr_top        pass   11.5 min  SIGNOFF PASS
   checks                 pass    3.7 min
   arith-exhaustive       pass   75.3 min
   finished 2026-12-26 01:25:36 UTC, 75.3 min

The exhaustive check of every multiplier and squarer ran on 4 threads beside the whole build, and the partition's
sign-off, the top's flow and the function checks side by side. Both levels passed::

   SIGNOFF PASS cfr_stage: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS cfr_top: 31 passed; not applicable: lock, frozen, rebuilt

Figures
-------

.. table:: Sign-off figures of the release run against release 3.0's goals

   ==============================  ===================  ===================  =========================
   Figure                          ``cfr_stage``        ``cfr_top``          Goal
   ==============================  ===================  ===================  =========================
   setup slack, slow corner        +0.807 ns            +0.545 ns            >= 0
   hold slack                      +0.045 ns            +0.166 ns            >= 0
   power in the workload window    36.48 mW             165.32 mW            41.0 and 185.0 mW
   top's own logic                 --                   19.41 mW             20.6 mW
   logic cells                     24,498               16,109               29,000 and 18,500
   die area                        1,480,282 um²        7,562,956 um²        1,550,000 and 7,950,000
   ==============================  ===================  ===================  =========================

The release run built the same layouts as the development build's sign-off runs (partition run 2 and top run 4 of
the run record Release 3.0: first layouts): the final netlists of both levels are byte-equal, and every figure above
equals the development runs'. The ECO stage sized up the same buffer of the top (``place7444``, ``sg13g2_buf_2`` to
``sg13g2_buf_4``) and found nothing in the partition.

Project checks
--------------

- Four-state simulation: FOURSTATE PASS. Proof: PROOF PASS (prove and cover).
- Long side-by-side run against release 2.0: SIDEBYSIDE PASS, 10 runs, 148,043,111 clk cycles, seeds 11 to 14 of
  the partition and 21 to 26 of the top, 1,719 s.
- Lowered-T bench: PASS on release 3.0's RTL and on release 2.0's.
- Stricter antenna deck on the top's GDS: worst ratio 213.0, none above the 220 that may stand (release 2.0: 200.5).
- Scan shift through every chain of both levels: SCAN SHIFT PASS. Hops and stations: PASS (sample chain 165, observation
  72, ring 50 and event 8 paths, none failed).
- Flat timing of the top with four partition copies: PASS. Worst setup +0.451 ns at the slow corner (observation bus,
  ``u_stage3/u_obs.obs_out[55]``) and +2.439 ns at the fast one, worst hold +0.188 and +0.045 ns (an allocator SRAM's
  data input); in shift +6.184 ns setup.
- Plain SDC read-back: 0 of 51 items differ in all four (partition func +0.968 ns setup, +0.049 ns hold at fast; top
  func +0.668 and +0.174 ns).
- Exhaustive check of every multiplier and squarer on 4 threads: every operand pair of every set passed (cfr_mult 16x16 s/u: 4294967296 pairs, 522.2 s, cfr_mult 16x16 u/u: 4294967296 pairs, 570.7 s, cfr_mult 16x17 s/u: 8589934592 pairs, 1186.3 s, cfr_mult 16x17 u/u: 8589934592 pairs, 1214.4 s, cfr_mult 17x16 s/s: 8589934592 pairs, 1004.3 s, cfr_square 16 s: 65536 operands in 0.0 s, cfr_square 16 u: 65536 operands in 0.0 s), 75.3 minutes in all beside the build.

Mutants at the release, with the locked testbench alone: the partition 28 of 30 and 18 of 20 control mutants, the top
28 of 30 and 16 of 20 (bars 26 and 14). The top's control survivors are 90 (release 2.0's, which the lowered-T bench
catches), 94, 101 and 108 (the verification notes give their reasons).

After the release run
---------------------

These ran later in the release run's checkout, on its build, with the checkout pulled to later commits whose changes
touch no flow input (documents, the power and hand-off targets of the Makefile, the hand-off's manifest script).

.. table:: Runs on the release run's build

   ================================  ============  ========  ======================================================
   Command                           Commit        Minutes   Result
   ================================  ============  ========  ======================================================
   ``make power-whole``              1357b12       5.5       partition 28.05 mW, top 125.90 mW, own logic 13.69 mW
   ``make power-tables-3.0``         22da3b0       0.1       PASS at both levels, both spans (tables add up to
                                                             sign-off's power_mw)
   ``make handoff``                  0f6c73a       0.5       manifest: SIGNOFF PASS at both levels, partition views
                                                             those that the top's sign-off read
   ``make handoff-fail``             0f6c73a       0.1       hand-off with one Liberty view changed refused
   ``scripts/flow/bus_layers.py``    1357b12       0.0       routed layers of the four buses (the bus plan)
   ================================  ============  ========  ======================================================

An earlier ``make handoff`` at 1357b12 labelled its hand-off release 2.0 and carried the integration guide of that
commit; the hand-off at 0f6c73a replaces it.
