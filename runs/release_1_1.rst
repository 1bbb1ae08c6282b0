Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (doc/eco1.rst), at commit 9696565. Its layouts are the databases that ``make
signoff`` built from a fresh clone at commit 21a9b5c, with ``build/`` a link to an empty folder, at 8 threads on a
machine of 15 cores and 48 GiB: release 1.0's partition and top, ECO 1 on the partition's routed database, the ECO
partition's views and the top's GDS with the ECO partition merged in. Both sign-off runs in it used ``--release``.

make signoff
------------

The first run, at 21a9b5c, took 62.1 minutes. Both levels passed their release sign-off, and two of the project's
own scripts failed:

::

   stage-flow             pass   17.7 min
   top-flow-eco1          pass   12.0 min
   eco1-top               pass    0.7 min
   signoff-cfr_stage-eco1 pass   10.8 min  SIGNOFF PASS
   antenna                FAIL   16.2 min
   signoff-cfr_top-eco1   pass   10.4 min  SIGNOFF PASS
   checks                 FAIL    5.1 min

The antenna deck ran to its end but could not save its report, because the kit's deck opens a relative report path
in the layout's folder (``Unable to open file: .../cfr_top-eco1/final//build/antenna-eco1/antenna.lyrdb``), and the
script failed on the missing report. Flat timing took the parasitics of the ECO's sign-off runs but looked for the
netlists under the release's runs (``cannot read file build/signoff/cfr_stage/layout/final.v``). Scan shift, hops,
the four-state simulation and the read-back passed in the same step. Commits fad2d49 and 9696565 mend the two
scripts and change nothing that the flow or sign-off reads. The second run, in the same clone at 9696565, found every
stage current by its checksums and rebuilt nothing:

::

   make signoff at commit 9696565, 0 tracked files modified, 8 threads, signoff run --release
   stage-flow             pass    0.0 min
   top-flow-eco1          pass    0.1 min
   eco1-top               pass    0.1 min
   signoff-cfr_stage-eco1 pass   10.5 min  SIGNOFF PASS
   antenna                pass   16.5 min
   signoff-cfr_top-eco1   pass   10.9 min  SIGNOFF PASS
   checks                 pass    3.0 min
   finished 2026-12-25 06:19:26 UTC, 30.6 min
   make signoff: PASS

Two earlier fresh-clone runs were stopped and their builds discarded: at 7b05795 the change list's way of comparing
wires was replaced, and at 533a1ef two makes that ran side by side raced on the partition's checksum files, so that
one rebuilt detailed routing (identically, as its database's checksum showed) and would have rebuilt it again at
another thread count. ``make signoff`` now builds both in one make.

The first steps rebuilt release 1.0's layouts. Their final databases, DEF, netlists, LEF and Liberty views are byte
for byte those of release 1.0's own run, their SPEF differs only in the date line, and their GDS holds the same
layout (KLayout's layout comparison, of the partition in this run and of the top in the stopped run at 533a1ef,
whose databases were the same), so ``make`` at this commit still builds release 1.0. The ECO's database equals
that of the development build (MD5 ececbc00946ebf4e4119c7021059991e).

Release sign-off
----------------

Both runs of ``make signoff`` ran ``signoff run signoff/NAME.toml --release`` at each ECO level on those databases,
the partition first, with the pending list empty. The last lines of the second run:

::

   SIGNOFF PASS cfr_stage-eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cfr_top-eco1: 33 passed; not applicable: rebuilt

Both compared their figures with ``runs/signoff.csv`` (``record``: 20 of 20 items at the partition), whose rows of the
two ECO configurations come from their development runs on the same databases, and both met the die-area goals and
the ECO's own goals (no cell added, removed, moved or resized). ``frozen`` kept every item at both levels (the
partition's base layers, pins, pin order, outline, clock tree, TopVia2 and TopMetal2; the top's nine), and
``faults`` caught the copy without the gating at both levels. The first run gave the same verdicts and figures.

.. table:: Release figures (sign-off, ``--release``), with release 1.0's

   ================================  ============  ============  ============  ============
   Figure                            Partition     Partition     Top 1.0       Top ECO 1
                                     1.0           ECO 1
   ================================  ============  ============  ============  ============
   setup slack, func, slow (ns)      +0.200        +0.202        +0.700        +0.700
   hold slack, worst corner (ns)     +0.084        +0.085        +0.057        +0.057
   setup slack, shift, slow (ns)     +6.364        +6.364        +6.413        +6.413
   static IR drop (%)                0.094         0.094         0.156         0.156
   power, workload (mW)              50.80         50.80         229.53        229.55
   cells added, removed, moved,      --            0, 0, 0, 0    --            0, 0, 0, 0
   resized
   nets rerouted (``frozen``)        --            174           --            0
   DRC violations, LVS               0, pass       0, pass       0, pass       0, pass
   ================================  ============  ============  ============  ============

Project checks
--------------

The project's checks ran in ``make signoff`` on the same databases, flat timing with sign-off's extracted netlists and
parasitics of both ECO levels (``make eco1-checks``):

.. table:: Project checks of release 1.1

   =====================  ================================================================================
   Check                  Result
   =====================  ================================================================================
   flat timing            PASS in func and shift at slow and fast: worst setup +0.202 ns (func, slow),
                          worst hold +0.052 ns (fast, at ``smp_out_q[10]``)
   ECO 1's new logic      setup +3.809 ns at slow, from ``u_stage0/u_error.e_i[5]`` through the ``mux2``
   (flat timing)          and ``nor2`` of ``spare_band_8_2``, the ``nand2`` of ``spare_band_5_2``, the
                          ``mux2`` and ``nor2`` of ``spare_band_4_2`` and the gate ``mux2`` of
                          ``spare_band_3_2`` to ``peak_pipe[4]`` (the 8_2 ``nor2`` drives 0.89 ns of
                          slew over the pair's 492 um); +6.447 ns at fast, from ``e_i[2]``; hold
                          +0.945 ns at slow and +0.327 ns at fast, from ``peak_pipe[3]`` through the gate
                          ``mux2``, all in ``u_stage0``.
   hops                   165 sample-chain, 72 observation, 50 ring and 8 event paths, none failed
   scan shift             SCAN SHIFT PASS at both levels: 18 chains of the top (1,140, 1,140, 1,141 and 192
                          flops in each partition, 2,514 and 199 in the top), no partition reset asserted
   four-state simulation  FOURSTATE PASS on the patched RTL: 2,085 clk and 846 ring_clk cycles
   plain SDC read-back    PASS at both levels in both modes, 0 of 51 items differ
   antenna, strict deck   worst ratio 200.4, 2 gates on one net of the top's east zone over the limit of 200,
                          none above 220, as in release 1.0; the worst gate inside a partition 198.6
   gate simulation        sign-off's ``gatesim`` at both levels: every bench run on the patched
                          synthesis and on the ECO's final netlist, from random and all-ones starts
   =====================  ================================================================================

Hand-off
--------

``make handoff-eco1`` in the same clone at 9696565 wrote ``build/handoff-eco1`` from these databases: the files of
the integration guide's section Release 1.1 and ECO 1, and a manifest that names commit 9696565, both ``make signoff``
runs and the verdicts:

::

   cfr_stage-eco1: SIGNOFF PASS, release run of signoff 1.6d, on this cfr_stage/cfr_stage.gds
   cfr_top-eco1: SIGNOFF PASS, release run of signoff 1.6d, on this cfr_top.gds

The partition's spare list holds 318 gates, the change list 32 spares used, 19 tie nets cut, 32 nets added and 145
rerouted, and no cell added, removed, resized or moved. ``make eco1-checks-fail`` then failed as expected on each bad
input: the moved LEF pin, flat timing through ``no_such_net_*`` (``no net matches``), and a hand-off copy with
release 1.0's partition GDS (``cfr_stage/cfr_stage.gds is not the layout that ... judged``).

CI
--

``.ci/run`` from fresh clones with an empty HOME passed at 21a9b5c in 1,066 seconds and at the release commit 9696565
in 1,075 seconds, each on six cores beside a ``make signoff`` run. CI now also applies the patch, checks the patched
model and vectors and runs the testbench on the patched RTL at both levels.

Open and not checked
--------------------

- The router reroutes 88 nets of release 1.0's partition, 81 of them clock nets, whenever it routes that database
  again, because it sees 129 spacing violations on Metal1 and Metal2 in the released wiring that the kit's DRC deck
  passes (runs/eco1.rst). ECO 1 therefore changed more wiring than the 57 nets that its change rerouted and the 32
  that it added.
- The testbench checks the dropped peaks through output samples and the counters, not through the events cycle by
  cycle, and which allocator takes a peak is not visible at the ports (doc/verification.rst in the patched copy).
- No sign-off mutant fell on the gating at either level. The fault that drops the gating is caught at both levels.
- ``make signoff SIGNOFF_RELEASE_1_0=1``, which also signs off release 1.0's two levels, was not run. Release 1.0's
  databases were rebuilt byte for byte and its own sign-off stands (runs/release_1_0.rst).
- The limits of release 1.0 stand: the kit's extra DRC rules are not run for a release of over 10,000 cells, density
  is not checked, IR drop is static with ideal supplies, and the SRAMs and partitions are black boxes one level up.
