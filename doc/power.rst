Alloa-CFR power
===============

Alloa-CFR draws its power at the typical corner (1.20 V, 25 C) in four stage partitions and the top's own logic.
This document first measures release 1.1 where the engine works, in the workload window, explains where the power
goes, and proposes the targets of the low-power revision. The last section gives what release 2.0, that revision,
draws and what each of its measures saved. Every figure comes from sign-off's power check on the release's
databases, from the project's estimate before routing, or from the workload's activity on the RTL, in the runs named
with it.

Workload and window
-------------------

The workload is the testbench run ``+test=workload`` with the vectors ``tests/cases/workload.*``, which
``model/gen_vectors.py`` generates (function ``case_workload``). Sign-off's power check simulates it on the final
netlist and reads each instance's activity. The run first loads every stage's tables and registers over the ring,
with empty slots, and then feeds 6,000 samples at one a cycle (122.88 MS/s) and drains the chain.

.. table:: Workload

   ===============================  ===================================================================================
   Item                             Value
   ===============================  ===================================================================================
   carriers                         three OFDM-like carriers of 128-sample symbols, one subcarrier every 0.96 MHz:
                                    QPSK at -23.35 MHz (16 subcarriers, 15.36 MHz wide), 16-QAM at +2.46 MHz (20,
                                    19.2 MHz) and 16-QAM at +28.26 MHz (12, 11.52 MHz), at subcarrier amplitudes 1.0,
                                    0.9 and 0.8
   level                            5,000 LSB RMS, peak 15,884 (PAPR 10.0 dB); input gain 1.020, so 5,100 LSB RMS
                                    into stage 0
   stage thresholds T               10,500, 10,520, 10,540 and 10,560 (stages 0 to 3)
   pulse half-length C              100, 96, 104 and 100 (2C + 1 taps, Kaiser window, beta 6)
   clipper threshold Tc             10,530, clipper enabled
   output                           PAPR 6.4 dB (peak 10,531, 5,015 LSB RMS)
   length                           6,000 samples and a drain of 1,153 cycles: 7,153 cycles of ``clk`` from
                                    ``workload_start_ns`` = 180,363 ns to ``workload_end_ns`` = 238,574 ns, 19.7% of
                                    the run's 296,124 ns
   ===============================  ===================================================================================

Sign-off's default averages the power over the whole run, of which more than three quarters is ring configuration
with empty slots. The baseline is therefore taken in the window, from ``workload_start_ns`` to ``workload_end_ns``,
with the whole-run figure beside it. The configurations ``signoff/cfr_stage-baseline.toml`` and
``signoff/cfr_top-baseline.toml`` include the release's configurations and add that window. ``make power`` runs their
power check alone (``--only power``) on release 1.1's databases. Sign-off simulates only ``u_stage0`` for the
partition and counts each of the four copies with that run's power, so the windowed top run is given the windowed
partition figure (``power.macro_mw.cfr_stage``) in a configuration that make writes from the partition's report.

Power in the window and over the whole run
------------------------------------------

.. table:: Sign-off's power of release 1.1 (mW, typical corner, mode ``func``)

   ===============================  ====================  ====================  ====================  ====================
   Figure                           Partition, window     Partition, whole run  Top, window           Top, whole run
   ===============================  ====================  ====================  ====================  ====================
   power                            65.24                 50.80                 295.15                229.55
   of which the four partitions     --                    --                    260.95                203.21
   of which the top's own logic     --                    --                    34.20                 26.35
   internal                         51.18                 42.21                 24.63 (own)           20.48 (own)
   switching                        14.05                 8.59                  9.56 (own)            5.86 (own)
   leakage                          0.009                 0.009                 0.006 (own)           0.006 (own)
   clock (sign-off's group)         20.96                 21.00                 14.38                 14.38
   sequential                       20.69                 16.83                 13.74                 10.40
   combinational                    8.82                  2.22                  6.08                  1.57
   macros (SRAMs or partitions)     14.78                 10.75                 260.95                203.21
   energy (nJ)                      3,798 in 58.2 us      15,044 in 296.1 us    17,181 in 58.2 us     67,976 in 296.1 us
   ===============================  ====================  ====================  ====================  ====================

The window figures come from the runs ``cfr_stage-baseline`` and ``cfr_top-baseline`` of ``make power``, the
whole-run figures from release 1.1's sign-off runs ``cfr_stage-eco1`` and ``cfr_top-eco1`` (``--release``, in
``make signoff`` at commit 9696565). The clock network draws the same in both, since the clock runs in every cycle,
and so does the delay line's SRAM. What the samples drive (registers' data, logic, the allocators' SRAM reads) rises
from the whole run to the window, and the partition's power rises by 28%. Leakage is negligible at this corner.
Glitches are not counted, since sign-off's activity comes from a simulation without cell delays.

By kind and by unit
-------------------

``make power-tables`` splits sign-off's per-instance power (``power/instances.tsv``) of each run by kind and by unit
(``scripts/power/power_tables.py``). The units are those of the specification's size table (section Size). Each
table adds up to sign-off's ``power_mw`` of its run, which the script checks. The tables of the window follow. Those
of the whole run are in ``doc/power_tables/cfr_stage_whole.rst`` and ``doc/power_tables/cfr_top_whole.rst``.

.. include:: power_tables/cfr_stage_window.rst

.. include:: power_tables/cfr_top_window.rst

Three kinds carry the partition: the clock network (32%), the registers (29% internal, clock pins included, and 3%
on their outputs) and the SRAMs (23%). The combinational logic draws 14% and leakage nothing. The tree builder drew
every buffer that drives the partition's clock tree as ``sg13g2_buf_16``: the 450 leaf buffers, with about 8 sinks
each, draw 8.01 mW of internal power and 2.80 mW on their nets, the 466 buffers of the trunk 5.06 and 3.33 mW, and the
271 load cells that it added for balance (buffers and inverters that drive nothing) 1.35 mW. By unit, the error former (``u_error``) is the
largest, 13.7 mW, ahead of each allocator (11.4 and 9.9 mW, SRAM included) and the delay line (10.5 mW, almost all
SRAM). At the top the four partitions are 88% of the level, and of the top's own 34.2 mW the clipper takes 22.2 mW
and the clock network 14.4 mW.

Activity in the window
----------------------

``make activity`` runs the workload on the RTL with a monitor bound into each stage, the clipper and every clock gate
(``scripts/power/activity_monitor.sv``, ``scripts/power/activity.py``), and counts each ``clk`` cycle of the window.
The mainline's RTL and testbench, which it builds, are release 1.1's function. Its whole-run event counts equal the
testbench's counter read-back (peaks 69, 35, 9 and 3, overflows 29, 9, 2 and 0).

.. table:: Activity of each stage in the window (count, and share of the 7,153 cycles; accesses per cycle for SRAMs)

   ==========================================  =============  =============  =============  =============
   Signal                                      Stage 0        Stage 1        Stage 2        Stage 3
   ==========================================  =============  =============  =============  =============
   valid slots in                              6,000 (0.839)  6,000 (0.839)  6,000 (0.839)  6,000 (0.839)
   P > T² (candidates of the error former)     87 (0.0122)    42 (0.0059)    11 (0.0015)    3 (0.0004)
   peaks qualified                             69 (0.0096)    35 (0.0049)    9 (0.0013)     3 (0.0004)
   peaks with e not zero (``peak_pipe[4]``)    69             35             9              3
   grants, allocator 0 and 1                   21, 19         14, 12         6, 1           2, 1
   overflows                                   29             9              2              0
   allocator 0 busy                            0.818          0.624          0.302          0.100
   allocator 1 busy                            0.811          0.562          0.050          0.050
   delay line, port A writes a cycle           1.000          1.000          1.000          1.000
   delay line, port B reads a cycle            1.000          1.000          1.000          1.000
   allocator 0 SRAM reads a cycle              0.590          0.378          0.175          0.056
   allocator 1 SRAM reads a cycle              0.534          0.324          0.029          0.028
   ==========================================  =============  =============  =============  =============

The error former computes e in every cycle, and a stage uses it for 1.2% of the cycles in stage 0 and 0.04% in stage
3. At the top, 9 slots (0.13% of the cycles) exceed Tc and all nine are clipped. No allocator SRAM is written in the
window (its 201 table words are loaded during configuration). ECO 1's zero test drops no peak in this workload, whose
thresholds rise from stage to stage. Stage 0 is saturated: its allocators are busy 81% of the window and 29 of its 69
peaks overflow. An allocator is busy for 256 + C cycles a pulse but reads its SRAM for 2C + 1 of them, so its reads
lag its busy share. Apart from the allocators' slot gates (open at each grant) and the event counters' gates, no
clock gate opens in the window: the registers behind the existing gates are still, and the clock network's cost lies
in the ungated registers. Sign-off's partition figure is that of stage 0, the busiest, for all four copies; stages 1
to 3 do less of everything that the samples drive.

The SRAM floor
--------------

The delay line writes and reads its dual-port SRAM in every cycle by design, in configuration as in the window, and
draws 9.76 mW: 79.4 pJ a cycle for one write and one read. Each allocator's single-port SRAM is selected only in the
cycles that read or write it, and draws 36.3 pJ a read (2.63 and 2.39 mW in stage 0 at 0.59 and 0.53 reads a cycle);
with no access it draws nothing in sign-off's model. The floor of the function is therefore 14.78 mW in stage 0, 23% of
the partition, and about 10.1 mW at stage 3's reads. No measure below changes it.

Candidate measures
------------------

Each estimate is taken from the window tables of stage 0's partition run and the top's run, with the assumption
stated. Where two measures act on the same power, it is counted once in the total.

.. table:: Estimated saving of each measure in the window

   ===================================  ==================  ==================================================================
   Measure                              Saving (mW)         Assumption
   ===================================  ==================  ==================================================================
   1. Hold the error path of slots      partition 9.5 to    All of ``u_error``'s 946 registers are taken as the held path
   that cannot be peaks                 13.6                from t4 to t13 and load only in the 1.2% of cycles with a candidate.
                                                            Its registers (6.94 mW) and logic (2.69 mW) then stop; its own
                                                            clock buffers (4.10 mW) stop too when the gates stand above them.
   1. the same in the clipper           top 6.4 to 9.6      The clipper's error former holds 626 of its 1,474 registers and
                                                            4.49 of its 10.36 mW of register power. Its logic and clock power
                                                            are taken in the same proportion (1.88 and 3.24 mW). Candidates
                                                            are 0.13% of the cycles.
   2. Stop idle allocators' registers   partition 2.0 to    The SRAM is already deselected when idle. Counter, address and
                                        4.8, or 3.0 to 7.1  control registers stop outside busy (0.82 and 0.81); at most, the
                                        with their own      tap pipeline stops outside its reads (0.59 and 0.53) as well. The
                                        clock buffers       allocators' registers and logic draw 5.69 and 5.32 mW, their own
                                                            clock buffers 3.04 and 2.22 mW.
   3. The clock network: size the tree  partition 8.5,      Not in the plan. The 450 leaf buffers and the top's 262 are
   and drop its load cells              top 4.1             ``sg13g2_buf_16`` for 8 sinks each. ``sg13g2_buf_4`` draws 0.24
                                                            of its internal energy an edge (typical Liberty, 97 ps input
                                                            slew, small load) and loads its net with 3.7 fF instead of 17.1
                                                            fF: 6.1 mW of leaf power and 1.1 mW on the trunk's nets at the
                                                            partition. The load cells draw 1.35 mW. The tree must still meet
                                                            the clock slew, skew and latency of the views.
   3. The clock network: gate idle      within measures     Each bank that the baseline shows idle is one that measures 1
   banks, place gates by their sinks    1 and 2             and 2 gate; the existing gates' banks are already still.
   4. Recovery after routing            partition about     Downsizing cells with slack to spare removes about 10% of the
                                        0.9, top about 0.6  combinational power (8.82 and 6.08 mW), at release 1.1's setup
                                                            margin at the slow corner.
   ===================================  ==================  ==================================================================

Taken together without double counting (measures 1 and 2 at their lower figures without clock buffers, which are
left to measure 3), the partition can save about 20.9 mW of 65.24 (32%), and the top's own logic about 11.1 mW of
34.20 (32%). The clock tree's buffer size is the largest saving that the plan does not name. The
non-default rule of the clock nets is weighed in the record of the router's spacing markers (runs/drt_markers.rst).

Proposed targets of release 2.0
-------------------------------

In the workload window, at the typical corner, from sign-off's power check as in this baseline:

.. table:: Proposed power targets of release 2.0

   ===============================  ===============  ===============  ===========
   Level                            Release 1.1      Target           Change
   ===============================  ===============  ===============  ===========
   partition (``cfr_stage``)        65.24 mW         52.0 mW          -20%
   top's own logic, beside the      34.20 mW         27.0 mW          -21%
   four partitions
   top (``cfr_top``)                295.15 mW        235.0 mW         -20%
   ===============================  ===============  ===============  ===========

The plan's first estimate was about 15% less at each level. The lower ends of the estimates above come to a third
of each level, of which the SRAM floor (23% of the partition) takes no part. A target of a fifth leaves a margin for
the new clock gates and enable logic, for the gates kept open for 16 cycles after each threshold write, for a tree
that needs ``sg13g2_buf_8`` rather than ``sg13g2_buf_4`` at its leaves (6.0 mW instead of 8.5 at the partition),
and for repair buffers that the held paths may bring. The whole-run figures will fall by less, since more than three
quarters of that run is configuration, where the clock tree and the delay line draw as in the window.

What was not measured
---------------------

- Only ``u_stage0``'s power is simulated at the partition, and sign-off counts it for all four copies, so the top's
  figures overstate stages 1 to 3, which do less. No run gives their own power.
- The estimates are arithmetic on the tables and on the typical Liberty, not runs of a changed design. The clock
  buffers' power is not split between their input and output pins, and the registers' clock-pin power is not split
  from their internal power.
- Glitch power is not counted. Only the typical corner is measured.
- The activity is taken on the RTL, the power on the final netlists. Both use the same testbench, vectors and window.

Release 2.0
-----------

Release 2.0 takes measures 1 to 3 into its RTL and flow (the Alloa-CFR specification, section on error path clock
gating, and runs/revision_clock_tree.rst). Its figures come from sign-off's whole runs of ``cfr_stage`` and
``cfr_top`` in the development build at commit 00a8c29 (partition run 5 and top run 5, runs/release_2_0.rst), whose ``[power]`` takes the workload window, and from ``make power-whole`` in the same
build for the whole run. The release run, ``make signoff`` from a fresh clone at commit c791e23 with ``--release``
(runs/make_signoff_4.rst), built the same layouts and measured the same window figures. The top counts every
partition copy with ``u_stage0``'s power, as for release 1.1.

.. table:: Power of release 2.0 against release 1.1 and the targets (mW, typical corner)

   ===============================  ============  ============  ============  ============  ==========
   Level                            Release 1.1   Release 2.0   Change        Target        Whole run
   ===============================  ============  ============  ============  ============  ==========
   partition (``cfr_stage``)        65.24         40.24         -38.3%        52.0          29.09
   top's own logic                  34.20         20.18         -41.0%        27.0          14.14
   top (``cfr_top``)                295.15        181.15        -38.6%        235.0         130.48
   ===============================  ============  ============  ============  ============  ==========

Release 1.1's whole-run figures were 50.80, 26.35 and 229.55 mW. The tables below set release 2.0's power by kind
and by unit beside release 1.1's, in the window and over the whole run (``make power-tables-2.0``, generated by
``scripts/power/compare_tables.py`` from the tables of each release's runs, which stand in
``doc/power_tables/release_2_0``).

.. include:: power_tables/release_2_0/cfr_stage_window_compared.rst

.. include:: power_tables/release_2_0/cfr_top_window_compared.rst

.. include:: power_tables/release_2_0/cfr_stage_whole_compared.rst

.. include:: power_tables/release_2_0/cfr_top_whole_compared.rst

Measures against their estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each saving below is read from the window tables of the two releases' sign-off runs, by the unit or kind that the
measure acts on. The units' rows hold their own clock buffers, so measures 1 and 2 include the part of measure 3
that falls in their units, and measure 3's row is the clock tree shared by several units.

.. table:: Saving of each measure in the window, measured and estimated (mW)

   ===================================  ===========================  ===========================  ======================
   Measure                              Measured                     Estimated                    Where it is read
   ===================================  ===========================  ===========================  ======================
   1. Error path of stage slots         12.13                        9.5 to 13.6                  ``u_error``
   1. the same in the clipper           11.36                        6.4 to 9.6                   ``u_clipper``
   2. Idle allocators                   4.37                         2.0 to 4.8 (3.0 to 7.1 with  both ``u_alloc``
                                                                     their clock buffers)
   3. Clock tree for its loads          7.01 partition, 1.62 top     8.5 partition, 4.1 top       shared clock tree and
                                                                                                  clock kinds
   4. Recovery after routing            not taken: 0.19 on release   about 0.9 partition,         ``make power-recover``
                                        1.1's partition              0.6 top
   ===================================  ===========================  ===========================  ======================

At the partition, measure 1 took the error former from 13.73 to 1.60 mW (12.13 mW), at the top of its estimate, since
its own clock buffers went with it. Measure 2 took both allocators from 21.29 to 16.92 mW (4.37 mW), within the
estimate with their clock buffers. The clock tree shared by several units fell from 8.59 to 1.59 mW (7.01 mW), and
the clock network as a whole, buffers, gates and nets, from 20.96 to 6.39 mW, so measures 1 to 3 together took
24.99 mW of 65.24 (38%), more than the plan's lower estimates (20.9 mW) and the target's 13.2. The SRAMs (14.78 mW)
and the delay line's registers are unchanged. At the top, measure 1 took the clipper from 22.17 to 10.81 mW (11.36 mW), above its estimate, since its clock buffers went with it, and the shared clock tree fell from 3.53 to 1.91 mW; the top's clock network as a whole fell from 14.38 to 5.86 mW. The top's own logic fell from 34.20 to 20.18 mW (-41%) against a target of 27.0.

Two further savings that the RTL shows were not taken: the arbiter's copy of e (``grant_e_i`` and ``grant_e_q``, 32
registers) could load only with the peak flag, and the detector's T² multiplier only when T changes. Both already
hold their values between changes, so they would save only the registers' clock pins: at release 1.1's 5.2 uW a
register (18.752 mW over 3,613 registers), about 0.2 mW for the 32 registers of e and 0.5 mW for the multiplier's
96, against two more gates and enables to prove, on a partition already 12 mW under its target.

Measure 4 was run as a scripted stage on release 1.1's routed partition (``make power-recover``,
``flow/scripts/recover.tcl``): it downsized 1,341 cells whose paths kept 0.25 ns of setup slack at the slow corner,
legalised them alone and rerouted their nets. The window's power fell from 65.105 to 64.919 mW (the project's
estimate on the extracted databases), the combinational power from 8.81 to 8.64 mW, and the worst setup slack from
+0.493 to +0.265 ns in the flow's reading, at the cost of 36 minutes, 3,188 rerouted nets and 5 new antenna diodes.
The resizer's own ``repair_timing -recover_power`` saved 0.08 mW. Release 2.0's partition keeps only about 0.03 ns
of setup slack at sign-off, so the stage could take nothing there without going below the margin, and release 2.0
leaves it out of its flow.

Before routing, the project's estimate (``make power-estimate``, the workload's window simulated on the netlist of
``11_cts.odb`` and read by OpenROAD's ``report_power`` at the typical corner) read release 1.1's clock-tree
databases at 65.918 mW a partition and 34.458 mW of the top's own logic, within 1.0% and 0.6% of sign-off, and
release 2.0's second partition and top at 40.572 and 19.108 mW. Each idea was judged there first
(runs/revision_power.rst).

What release 2.0's figures leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Stages 1 to 3 are still counted at stage 0's power. Their error paths load less often than stage 0's (candidates
  in 0.59%, 0.15% and 0.04% of cycles against 1.22%), so the gating saves more in them than the top's figure shows.
- The error path's open window after an enable is closed throughout the window, where every stage stays enabled; a
  workload that toggles the enable often would load the error path in the cycles after each enable.
- Glitch power, corners other than typical, and the SRAMs' power beyond their Liberty tables are not measured.

Release 3.0
-----------

Release 3.0, the area revision, has no power measure of its own; its goals hold it at release 2.0's power plus 2%.
Its window figures come from sign-off's runs of ``cfr_stage`` and ``cfr_top`` in its release run, ``make signoff``
from a fresh clone at commit 1357b12 (runs/make_signoff_5.rst), which equal those of the development build's runs
(partition run 2 and top run 4 of the run record Release 3.0: first layouts). The whole-run figures come from ``make
power-whole`` on the same layouts in the release run's checkout, and the tables from ``make power-tables-3.0`` there,
beside release 2.0's tables of the same span. Both levels are measured at the typical corner.

.. table:: Power of release 3.0 against release 2.0 and the goals (mW, typical corner)

   ===============================  ============  ============  ============  ============  ============  ============
   Level                            Release 2.0   Release 3.0   Change        Goal          Whole run,    Whole run,
                                    window        window                                    release 2.0   release 3.0
   ===============================  ============  ============  ============  ============  ============  ============
   partition (``cfr_stage``)        40.24         36.48         -9.3%         41.0          29.09         28.05
   top's own logic                  20.18         19.41         -3.8%         20.6          14.14         13.69
   top (``cfr_top``)                181.15        165.32        -8.7%         185.0         130.48        125.90
   ===============================  ============  ============  ============  ============  ============  ============

The partition saves 3.77 mW in the window, most of it in the arithmetic that the revision rebuilt. Combinational power
falls by 2.20 mW (34%) and the registers' internal power by 1.15 mW, with 231 fewer registers a partition (3,397
against 3,628 at synthesis, the Alloa-CFR specification, section Size). By unit, the two allocators save 2.81 mW and
the detector 1.05 mW. The row of the clock tree shared by several units grows by 0.32 mW, but the clock network as a
whole falls by 0.27 mW (6.39 to 6.12 mW, the tables by kind): the tree, built again on the new outline for 231 fewer
registers, has 126 clock cells whose sinks lie in more than one unit against 97 in release 2.0 (the tables' notes), so
power moves from the units' own clock columns, which fall by 0.59 mW (4.80 to 4.21 mW), into the shared row. The SRAMs
and the delay line are unchanged. At the top the four partitions account for 15.11 mW of the 15.83 mW saved, and the
clipper, whose two squarers are folded, for 0.82 mW. Over the whole run the partition saves only 1.03 mW, since the
allocators, which hold six of its eleven multipliers, are idle and stopped for most of the run (1.63 and 1.49 mW there
against 7.34 and 6.77 mW in the window).

.. include:: power_tables/release_3_0/cfr_stage_window_compared.rst

.. include:: power_tables/release_3_0/cfr_top_window_compared.rst

.. include:: power_tables/release_3_0/cfr_stage_whole_compared.rst

.. include:: power_tables/release_3_0/cfr_top_whole_compared.rst

The tables of release 2.0 that these compare with were written by the same recipe at commit c791e23 from release
2.0's own runs, and stay in ``doc/power_tables/release_2_0``. The top counts every partition copy with ``u_stage0``'s
power, as for the earlier releases, so what is said under release 2.0 about stages 1 to 3, glitch power and corners
holds for release 3.0 too.

Release 3.1
-----------

Release 3.1, the repair of release 3.0, has no power measure either and keeps release 3.0's goals. Its window figures
come from sign-off's runs in its release run, ``make signoff`` from a fresh clone at commit 71ea725
(runs/make_signoff_7.rst), and its whole-run figures from ``make power-whole`` on the same layouts in that checkout.
The tables by kind and by unit were not made for release 3.1.

.. table:: Power of release 3.1 against release 3.0 and the goals (mW, typical corner)

   ===============================  ============  ============  ============  ============  ============  ============
   Level                            Release 3.0   Release 3.1   Change        Goal          Whole run,    Whole run,
                                    window        window                                    release 3.0   release 3.1
   ===============================  ============  ============  ============  ============  ============  ============
   partition (``cfr_stage``)        36.48         36.66         +0.5%         41.0          28.05         28.32
   top's own logic                  19.41         19.31         -0.5%         20.6          13.69         13.69
   top (``cfr_top``)                165.32        165.93        +0.4%         185.0         125.90        126.97
   ===============================  ============  ============  ============  ============  ============  ============

The partition draws 0.18 mW more in the window and has 214 more logic cells (24,712 against 24,498); where within the
partition the power goes was not measured.
