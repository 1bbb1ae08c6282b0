Release 3.1: the repair of release 3.0
======================================

Release 3.1 mends two design faults of release 3.0 and restores two of its targets, laid out once. A peak granted
just after a posted ``THRESH`` applied could be cancelled with an error formed from two thresholds, the asynchronous
assertion of ``rst_n`` reached registers and SRAM pins that it does not clear, stage 3's observation inputs arrived
later than the partition's one set of port budgets allows, and the flow's check of constraints that match nothing
could not fail. Each fault has a test that was seen failing on release 3.0 and passing on release 3.1, and each
target has a check. The layouts were built twice in the development build and once by the release run.

Threshold window
----------------

The error former formed B = T x m16 from T of t4 and A = T x Y0 from T of t5, and the detector's threshold test read
T² of t5. A slot whose t4 fell in the cycle before the posted write applied took B from the old T and A from the new
one, reached the arbiter about ten cycles later, when the stage could already be enabled again, and was granted with
an error of neither threshold. A now takes T from a 16-bit register loaded beside Y0, and the threshold test compares
P one cycle earlier, with T² of t4 (one more flip-flop). Every slot is qualified and cancelled with T of its t4.

The threshold-apply benches (``make thresh-apply``, an extra bench of each sign-off configuration) drive the case of
the repair's specification at ``cfr_stage`` and at stage 2 of ``cfr_top``, sweep the enable from w + 1 to w + 14 for
steps of 20,000 to 5,000 and 7,087 to 6,847, and require every output to be that of one threshold. On release 3.0's
RTL (commit 1357b12, ``make thresh-apply-fail``) they fail, 29 and 30 times::

   BENCH FAIL: trial 9 (T 20000 to 5000, search), slot w - 5: x = (9155, -3424) left as (0, 0); T 5000 alone gives
     (4684, -1752), T 20000 alone (9155, -3424), B from T 20000 and A from T 5000 (0, 0)
   BENCH FAIL: trial 5 (T 20000 to 5000, search), slot w - 5: x = (12808, -6634) left as (0, 0); T 5000 alone gives
     (4440, -2300), T 20000 alone (12808, -6634), B from T 20000 and A from T 5000 (0, 0)

With the smaller step the bench found x = (-7172, -1153) left as (-6643, -1068), an error of (-529, -85) where T 6,847
alone gives (-411, -66) and T 7,087 alone (-175, -28). On release 3.1's RTL both benches pass, 60 trials a level.
The lowered-T bench now expects 11,000 at w - 5 on the mainline; its run on release 2.0's RTL keeps that release's
mixed value of 8,981. The proof of the error path's gating passes (k-induction), and its fault of a window one cycle
short is still found. The clipper needs no mend: its Tc changes only while it is disabled, and the ring cannot enable
it again within 28 cycles (the Alloa-CFR specification, section Clipper).

The side-by-side run's reference is now release 2.0's RTL with two patches that bring it to the repaired rules. Its
long run (148,043,558 cycles in 10 seeds) meets the threshold window 29 to 154 times a seed, 2 to 42 of them
with the power above both thresholds. Release 3.1's function therefore differs from release
2.0's in two cases: a slot in the threshold window is cancelled with one threshold, and, at a falling ``rst_n``, a ring
transfer answered at the last edge is answered refused and a table write already at the macro's pins completes.

Reset assertion
---------------

In every ring node, ``stale`` and ``respond`` came from registers that ``rst_n`` clears at once and fed ``ack``, the
response gate's enable and ``response_code``, none of which it clears. In every allocator, ``rst_n`` cleared the SRAM's
address, controls and write data at once, inside the macro's setup and hold window. The delay line's SRAM pins had the
same structure. The SRAM pins are now driven by registers without an asynchronous clear, the posted write's fields
have no reset, the delay line's counter clears at an edge, and while ``rst_n`` is low a ring answer given at the last
edge turns to refused at the next one.

A zero-delay simulation cannot show either case, so the reset crossing check (``make reset-crossings``) follows every
path in the synthesized netlists from each asynchronous clear through the registers that it clears to a register or
SRAM pin that it does not, and holds them to a list of crossings with reasons (``scripts/checks/reset_crossings.allow``,
the specification's table Reset crossings).

.. table:: Reset crossings in the synthesized netlists (D, enable through a clock gate, SRAM pin)

   ==============  ====================================  ====================================================
   Level           Release 3.0 (commit f1a3797)          Release 3.1 (development build, commit 563b4b2)
   ==============  ====================================  ====================================================
   ``cfr_stage``   6,020: 2,189 D, 3,693 enable, 138     10,228, of which no SRAM pin
                   SRAM pins
   ``cfr_top``     29,585: 11,350 D, 17,683 enable, 552  46,495, of which no SRAM pin
                   SRAM pins
   ==============  ====================================  ====================================================

The count rose because more registers now have no reset, each listed with its reason. With the final list the check
passes on release 3.1 and fails on release 3.0's netlists::

   FAIL reset crossings: 35605 crossings in 507 groups (D 13539, enable 21376, clock 0, macro 690), 34649 allowed,
     956 unlisted, 26 stale entries, 28 s

Port budgets
------------

The port budget check (``make port-budgets``) compares the top's arrival, slew and load at every pin of the four
partitions with the partition's budgets, setup at the slow corner and hold at the fast one, on the flat netlists and
parasitics of the project's checks. On a rebuild of release 3.0 (commit f1a3797) it found 88 misses:

.. table:: Release 3.0's misses against its own budgets

   ===================================  ===================  ===========================================================
   Pins                                 Used (ns)            Cause
   ===================================  ===================  ===========================================================
   ``u_stage3/obs_in``, 54 of 72        5.078 to 5.373 of    a ``sg13g2_buf_1`` port buffer driving 137 fF, 0.867 ns
                                        5.0                  edge at the pin
   ``u_stage3/ring_out_*``, all 10      10.340 to 10.652 of  54 to 106 fF to the top's ring pins
                                        10.0
   scan inputs, chains 0 to 2, all 4    4.602 to 4.770 of    the top's 4.4 ns test pins through its port buffers
   copies                               4.0
   scan outputs, chains 0 to 2, all 4   4.973 to 5.139 of    the top's hold delay cells on the path
   copies                               4.0
   ===================================  ===================  ===========================================================

A partition's mean register clock comes 0.21 to 0.37 ns before the top's, which every input loses. The top's flow now
sizes the 72 ``obs_in`` port buffers to ``sg13g2_buf_8``, and the budgets of the test ports (5.5 ns) and of the ring
outputs (11.0 ns) were derived again from the top's pins (the specification, section Port budgets). On the first
layout of release 3.1 (development build) every setup margin held, stage 3's ``obs_in`` at 4.670 of 5.0 ns, but hold
missed on 8 pins against the minimum of 0:

.. table:: Hold misses of the first layout (fast corner)

   ======================================  ==============  ===================================================
   Pins                                    Hold (ns)       Cause
   ======================================  ==============  ===================================================
   ``u_stage0``, ``u_stage1`` ``evt_*``    -0.085 to       event station clocked up to 0.37 ns after the
                                           -0.102          partition's mean register clock
   ``u_stage1/smp_out_q`` [1], [7], [10]   -0.056 to       hop station in the channel, likewise
                                           -0.066
   ``u_stage0/scan_in[3]``                 -0.002          the top's test pin through a ``sg13g2_buf_1``
   ======================================  ==============  ===================================================

The partition's hold budgets were then derived from the same skew (run 2): its sample outputs were to hold 0.1 ns and
its event outputs 0.15 ns past its mean clock, and its test inputs to accept data 0.02 ns early. Run 1's layout met
them (its own hold slack was at least 0.16 ns at those outputs) and the check passed on it with them, but the flow
repaired hold against them, and run 2's layouts differed from the clock tree stage on. There three sample outputs
missed the new minimum, and flat timing lost hold on the top's own reset synchroniser in shift mode::

   FAIL port budgets: u_stage0 smp_out_q[6]: hold -0.182 ns against -0.1, load beyond the pin 21.3 fF
   FAIL port budgets: u_stage1 smp_out_q[6]: hold -0.143 ns against -0.1, load beyond the pin 21.3 fF
   FAIL port budgets: u_stage2 smp_out_q[6]: hold -0.110 ns against -0.1, load beyond the pin 13.0 fF
   FAIL flat timing shift slow: hold slack -0.096 ns is negative
     (rst_n to u_rst_sync.retimed_n[1], removal, the register's clock 0.69 ns after the mean)

The minimums went back to 0. Run 3 then met them on the top's side instead. The partition's abstract step now
writes, beside each corner's view, each clock's mean register arrival and each port's budgets, and the top's ECO stage
counts every partition pin through the views from those, on the routed top with its extracted parasitics, and puts
``sg13g2_dlygate4sd1_1`` delay cells on the top's side of each pin under 0.05 ns, unless its setup margin is under
1.0 ns (``flow/scripts/budget_hold.tcl``). Before it was tried in a flow run, the count was compared with the check
on run 1's final top: it read -0.105 and -0.104 ns at ``u_stage1/evt_*``, where the check read -0.102, and -0.079 to
-0.076 ns at the three sample outputs, where it read -0.066 to -0.056. On the scan inputs it read up to 0.1 ns lower
than the check, since the flow's mode times the top's test ports otherwise. At global route the same count read up to
0.07 ns higher than on the routed top, which is why the step stands in the ECO stage. In run 3 it put 26 cells on 15
pins (two on each ``evt_*`` output of stages 0 and 1, on each of the three sample outputs and on each ``scan_in[3]``,
one on each ``evt_*`` output of stage 3 and on ``scan_out[2]`` of stages 0 and 1), and left 148 pins at 0.004 to
0.05 ns by its count, because their setup margins, as counted through the views, were under 1.0 ns. The port budget
check then passed on all 968 pins:

.. table:: Least hold margins against the minimum of 0 in run 3 (fast corner, ``make port-budgets``)

   ======================================  ==============  ===================================================
   Pins                                    Hold (ns)       Run 1 (ns)
   ======================================  ==============  ===================================================
   ``u_stage3/scan_in[2]``                 +0.005          +0.005
   ``u_stage3/obs_in[39]``                 +0.010          +0.010
   ``u_stage1`` ``evt_*``                  +0.072          -0.102
   ``u_stage0`` ``evt_*``                  +0.080          -0.086
   ``u_stage1/smp_out_q``, least           +0.124          -0.066
   ``u_stage0/scan_in``, least             +0.085          -0.002
   ======================================  ==============  ===================================================

Constraints that match nothing
------------------------------

``flow/scripts/checks.tcl`` read the SDC and counted none of OpenSTA's warnings, and the bad-input step accepted any
result. The check now records every warning and error raised while the SDC is read and fails, naming the
constraint; ``make flow-check-fails`` requires the failure on two bad inputs::

   FAIL constraint matches nothing: tests/cases/flow/unmatched_name.sdc:4: set_input_delay -clock clk -max 4.0
     [get_ports smp_in_valid_q]: port 'smp_in_valid_q' not found.

The second, ``unmatched_kinds.sdc``, gives one such line for each of its six lookups (a pin in ``-through``, a bare
name, a cell, a net, a clock, a bare port name).

Layout runs
-----------

The outlines were derived again from the repaired RTL: the partition's 434,277 um² of cells need two more rows,
1,659.36 x 899.64 um, and the die is 7,577.28 x 1,005.48 um.

Runs 1 and 3 were built in the development build and run 2 in a clone of commit 563b4b2, all at 8 threads.

.. table:: Development runs of release 3.1 (setup and hold at sign-off where it ran, else the flow's final report)

   ===============================  ============  ==========  =========  ======================================
   Run                              Setup (ns)    Hold (ns)   Power      Result
   ===============================  ============  ==========  =========  ======================================
   1, partition                     +0.291        +0.080      36.66 mW   SIGNOFF PASS, 30 passed, recorded
   1, top                           +0.606        +0.137      165.9 mW   every finished check passed (below)
   2 (hold minimums), partition     +0.292        +0.079      36.65 mW   28 passed; ``faults`` failed (below)
   2, top                           +0.598        +0.018      --         flow's final report; sign-off stopped
   3 (budget hold), top             +0.604        +0.137      165.93 mW  SIGNOFF PASS, 31 passed, recorded
   ===============================  ============  ==========  =========  ======================================

Run 1's flow inputs are those of commit f4cf23f, apart from two comments in the SDC files, and its RTL that of
commit 3274b99. Its partition's worst setup path is the observation feedthrough, ``obs_in[21]`` through a hold delay
cell and a ``sg13g2_buf_1`` input buffer driving 244 fF to the station halfway across the partition (+0.291 ns).
The partition has 24,712 logic cells (release 3.0: 24,498) and 1,492,827 um² (at most 1,550,000), and the mutant runs
caught 28 of 30 and 18 of 20. The project's checks on run 1: the reset crossings passed (56,723, all listed), scan
shift passed at both levels, hops and stations passed (165, 72, 50 and 8 paths, every hop 2 cycles, 4 observation
registers), and flat timing passed, with +0.762 ns of setup at the slow corner and +0.080 ns of hold at the fast one
in function mode, and +6.427 ns of setup and +0.080 ns of hold in shift. The port budget check met every maximum and
missed the minimum on the 8 pins above.

Run 1's top sign-off (``make signoff-top SIGNOFF_ARGS=--record``) had passed every check up to and including
``mutants`` (29 of 30 and 16 of 20) when this record was written, and was still running the kit's extra DRC rules,
``faults`` and ``record``, so its report, its logic cell count and its recorded figures were not yet written. Its
power check passed; the top's own logic reads 19.29 mW summed from the check's instance table, and each partition
counts with 36.66 mW. Its setup and hold are read from its timing reports. That run was stopped with the session
that made it; run 3's top sign-off took its place.

Run 3 kept run 1's partition: the partition's flow was run again in the development build on the same inputs (its
constraints' comments had changed), gave the same slow and fast Liberty views, byte for byte, and added the budget
files beside them. The top was built again from synthesis with the ECO stage's new step (flow inputs of commit
6625317, apart from comments in the top's settings and ``flow/scripts/budget_hold.tcl``). Up to the ECO stage it
repeated run 1's top: the step's count of all 968 pins equalled, line for line, the one taken on run 1's final
database before the step was tried. The step put in 26 delay cells (above); the ECO's detailed route left no marker
and no antenna net. The top's sign-off (``make signoff-top SIGNOFF_ARGS=--record``) passed, 31 checks, and its figures
are those of ``runs/signoff.csv``: setup +0.604 ns, hold +0.137 ns, 165.93 mW (own logic 19.31 mW), 16,202 logic
cells, 7,618,803 um², mutants 29 of 30 and 17 of 20. The kit's extra DRC rules took 1,809 s of it. On run 3 the
project's checks passed: port budgets on all 968 pins, flat timing (function +0.762 ns setup at the slow corner and
+0.080 ns hold at the fast one, shift +6.427 and +0.080 ns; hold through the event pins +0.374 ns, through the sample
chain's +0.268 ns), the reset crossings (56,723, all listed), scan shift at both levels, and hops and stations.

Run 2's partition sign-off failed ``faults``: its clean run of the side-by-side bench failed at the top, because that
commit's bench did not yet load the SRAM words again before the opening reset ended (the unreset macro pins write once
from their random start); the bench was mended before run 1's sign-off was repeated. Run 2's top sign-off was stopped
when run 2 was given up.

Release run
-----------

``make signoff`` from a fresh clone of commit 71ea725 signed release 3.1 off at both levels and passed every project
check (runs/make_signoff_7.rst). It built run 3's layouts again: both levels' final netlists and DEF files are
byte-equal to the development build's, and every sign-off figure equals the recorded one. Flat timing there reads
sign-off's parasitics rather than the platform's nominal extraction that the development build's check read: +0.598 ns
of setup at the slow corner and +0.082 ns of hold at the fast one in function mode, +6.378 and +0.082 ns in shift.


What was not checked
--------------------

- The reset crossings are judged on the synthesized netlists, by names: an allowed group admits any new path into
  the same register. The ring node's answer and the held fields stay crossings whose safety rests on logic: the
  answer is corrected one edge later, which assumes that a metastable ``ack`` resolves within a ``clk`` cycle, and
  the held fields load nothing across a ring reset only because synthesis encodes the slot state one-hot.
- A table word being written as ``rst_n`` falls may take any value; the interface specification says so.
- No simulation exercises a reset inside a setup or hold window; the benches let ``rst_n`` fall just after a clock
  edge.
- The port budget check reads the flat netlists with the platform's nominal extraction, not sign-off's scaled
  parasitics, and it reports loads above the partition's 15 fF without failing on them: stage 0's ``obs_out`` drives
  up to 76 fF and stage 3's ``ring_out_*`` up to 89 fF, whose delay the check counts.
