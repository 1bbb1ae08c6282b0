ECO 1 on the routed partition
=============================

ECO 1 gates the peak flag on its way into ``peak_pipe[4]`` with the test "e is not zero" (doc/eco1.rst). The ECO
stage (``flow/eco1/eco.tcl``) ran on release 1.0's final partition database, first in a development build that held
release 1.0's databases and then in ``make signoff`` from a fresh clone (runs/release_1_1.rst). Both ran at 8
threads and wrote the same database, byte for byte (``15_eco1.odb``, MD5 ececbc00946ebf4e4119c7021059991e).

The stage
---------

The stage took the eight free groups nearest the mean place of the 32 error registers (``spare_band_6_2``,
``7_2``, ``6_1``, ``7_1``, ``6_3``, ``5_2``, ``7_3`` and ``8_2``), the root group ``spare_band_4_2`` and the gate
group ``spare_band_3_2``, beside ``peak_pipe[4]`` at (543, 404) um. It wired in 32 gates, cut their used inputs
from 19 tie nets of the ten groups, and routed. The router started from 264 violations after its first pass and ended with
none. Its last lines:

::

   [INFO DRT-0199]   Number of violations = 264.
   [INFO DRT-0199]   Number of violations = 148.
   [INFO DRT-0199]   Number of violations = 137.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length on LAYER Metal1 = 0 um.
   eco: drc_markers 0 antenna_nets 0
   eco: summary spares_used 32 nets_rerouted 177 cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0
   eco:                               3.674   slack (MET)

The slack is that of the worst path through the new gates at the slow corner with the global routes' parasitics:
from ``u_error.e_i[10]`` through the ``mux2`` and ``nor2`` of ``spare_band_7_1``, the ``nand2`` of
``spare_band_6_1`` (330 um from the root, 0.88 ns of slew), the ``mux2`` and ``nor2`` of ``spare_band_4_2`` and the
``mux2`` of ``spare_band_3_2`` to ``peak_pipe[4]``, arriving at 5.259 ns against 8.933 ns. The shortest path, from
``peak_pipe[3]`` through the gate ``mux2``, holds by +0.363 ns.

What the router changed
-----------------------

The change list (``build/flow/cfr_stage-eco1/eco/changes.txt``) compares each net's statement in DEFs written before
and after the change. It holds 32 new nets and 145 rerouted ones:

.. table:: Nets rerouted by ECO 1

   =======================================  =====  ========================================================
   Nets                                     Count  Why
   =======================================  =====  ========================================================
   error registers' outputs                 32     each gained a spare input
   ``peak_pipe[3]``                         1      lost ``peak_pipe[4]``/D, gained the gate ``mux2``
   spare tie nets                           19     lost the inputs that the ECO cut
   clock nets (tree roots, gated clocks,    81     rerouted where the router repaired spacing that it sees in
   delay nets)                                     the released wiring (below); the clock tree's cells, places
                                                   and sinks are unchanged
   other signal nets                        12     7 rerouted in the same repair, 5 moved beside the new routes
   =======================================  =====  ========================================================

The router is not confined to the nets of the change. A probe ran the same routing steps (incremental global route,
detailed route) on release 1.0's final database with no change at all, at 6 threads. The router found 129 spacing
violations in the released routing before it routed anything, and repaired them by rerouting 88 nets, 81 of them
clock nets:

::

   [INFO DRT-0199]   Number of violations = 129.
   Viol/Layer      Metal1 Metal2
   Metal Spacing      111     18
   ...
   [INFO DRT-0199]   Number of violations = 0.

Those 88 nets are all among the 145 of the ECO, so the ECO's own change rerouted 57 nets: the 32 error nets, the
flag, the 19 tie nets and five neighbours of the new routes. Sign-off's DRC with the kit's deck found no violation in
release 1.0's layout (runs/release_1_0.rst), so the 129 are the router's own stricter view of the released wiring:
the router's tapers of the clock nets' non-default rule at pins, written without the rule and held to its double
spacing by a new session (runs/drt_markers.rst).
Any later detailed routing of this database will reroute the same nets. Sign-off's ``frozen`` check counts 174 nets
rerouted where the change list has 177, by its own rule. The slack of the partition moved by 2 ps (below).

Tests of the change
-------------------

The patched testbench adds one run of four vector cases, each from a new reset, and merges ``gain_clip`` and
``octaves`` into one run, so it keeps twelve runs. Every case is compared with the patched model's vectors. Run on
release 1.0's behaviour (the patched RTL with the gating taken out, in a scratch copy), every new case fails:
``regrant`` with 284 mismatching samples, ``zero_16650`` with 188, ``zero_11500`` with 186 and ``same_threshold``
with 159, each with the counts of release 1.0. The one-sided peaks (e zero in I alone or in Q alone) are granted by
both, and a scratch copy that drops a peak whose e is zero in either part fails them (101 mismatches in each zero
case). ``reset_clk`` changed its age-test peaks from (32,767, 100), whose e is zero, to (32,767, 3,000).

.. table:: Workload signal with T = 11,500 in all four stages (case ``same_threshold``), peaks and overflows

   =====  ===========  ===============  ====================  ===========  ===============
   Stage  Release 1.0  Release 1.0      Release 1.0 grants    ECO 1 peaks  ECO 1
          peaks        overflows        with e = (0, 0)                    overflows
   =====  ===========  ===============  ====================  ===========  ===============
   0      32           5                0 of 27               32           5
   1      20           1                10 of 19              10           0
   2      19           2                16 of 17              1            0
   3      19           2                17 of 17              0            0
   =====  ===========  ===============  ====================  ===========  ===============

Release 1.0's counts come from release 1.0's model (``model/cfr_model.py --case ... --grants``) and were read the
same through the ring from release 1.0's RTL in the scratch run; ECO 1's from the patched model, and the patched RTL
gives them in every sign-off bench run. 159 output samples differ between the two.

First sign-off: the frozen layers
---------------------------------

The first whole run of ``cfr_stage-eco1`` failed ``frozen`` alone: the configuration listed the signal routing
layers under ``layers``, which names the layers that must stay unchanged, so every rerouted wire failed it:

::

   FAIL  frozen       7 of 15 items passed, 189 s
           fail layer/Via1: 114 changes: _26405_ (Via1_YY new at 377.28 664.02), ...
           fail layer/Metal2: 174 changes: _16520_ (wire new at 1082.88 548.94), ...

The configuration now lists the layers that must stay, TopVia2 and TopMetal2, beside the base layers. A probe run with
Metal1 among them failed with 114 changes, each a Via1 cut whose landing pad lies on Metal1 (631 changed routing
statements start on Metal1, all of them with a Via1 and none with a Metal1 wire), so Metal1 is left out with that
reason written in the configuration. The second whole run passed, with the fault that drops the gating caught
(``faults``: 1 of 1).

Before and after
----------------

.. table:: Partition sign-off, release 1.0 against ECO 1

   ================================  ============  ============
   Figure                            Release 1.0   ECO 1
   ================================  ============  ============
   setup slack, func, slow (ns)      +0.200        +0.202
   hold slack, worst corner (ns)     +0.084        +0.085
   power, workload (mW)              50.80         50.80
   wire length (um)                  1,753,620     1,761,000
   cells added, removed, moved       --            0, 0, 0
   cells resized                     --            0
   ================================  ============  ============

Not checked
-----------

The ECO was not tried with more than one choice of groups, since the first choice routed clean with timing met by
3.7 ns. The pairing of leaves is greedy and joins ``spare_band_5_2`` with ``spare_band_8_2``, 492 um apart.
