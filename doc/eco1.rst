ECO 1: peaks with no error
==========================

ECO 1 changes the stage partition of release 1.0 in metal alone. Release 1.0 grants a qualified peak whose computed
error e (the error former's rounded output) is zero in both I and Q. Such a peak holds an allocator for 2C + 1 cycles,
counts as a peak, and can make a real peak that follows overflow. e is zero for peaks up to about 2.8 LSB above T, so
a peak that one stage leaves just above its threshold is qualified again by a later stage with the same threshold.
After ECO 1 such a peak is no peak: it gets no grant, raises neither ``evt_peak`` nor ``evt_overflow``, and passes
uncancelled, which leaves its sample unchanged, since its pulse would have been zero. A peak whose e is zero in I
alone, or in Q alone, is granted as before. ``PEAK_COUNT`` and ``OVERFLOW_COUNT`` no longer count the dropped peaks.
Latency (1,145 cycles), ports, registers, reset values and scan are unchanged. The function is specified in the
patched specification (section Thresholds from stage to stage, and the allocator arbiter), and the counters in the
patched interface specification (Registers of the top).

Release 1.1 is release 1.0 with ECO 1. The top's own database is release 1.0's. Its GDS takes the partition's new
layout, and its timing views take the partition's new Liberty views.

The change
----------

The error former's output registers hold e at t13, the cycle in which the peak flag stands in ``peak_pipe[3]``. The
test "e is not zero" gates the flag on its way into ``peak_pipe[4]``:

.. code-block:: systemverilog

   assign error_nonzero = |{e_i, e_q};
   peak_pipe <= {peak_pipe[3] & error_nonzero, peak_pipe[2:0], peak};

The test has a whole cycle, stays off the grant path of t14, needs no new register, and the arbiter still sees the
flag and the e of one sample. The layout holds the same function in spare gates, so the ECO's netlist and the
resynthesised RTL agree register by register.

How it is built
---------------

ECO 1 was released as release 1.1 at commit 9696565. In that commit release 1.0's RTL, testbench, model and flow
scripts stand unchanged, and ECO 1 adds:

.. table:: What ECO 1 adds in release 1.1's commit

   ==============================  ========================================================================================
   File                            Contents
   ==============================  ========================================================================================
   ``eco/eco1.patch``              the change to the RTL, specification, interface specification, model, vectors and testbench
   ``flow/eco1/eco.tcl``           the ECO stage on the partition's routed database
   ``designs/*-eco1.json``         the design files of the patched RTL and testbench
   ``signoff/*-eco1.toml``         the sign-off configurations ``cfr_stage-eco1`` and ``cfr_top-eco1``
   ``tests/cases/eco1/``           the bad inputs of the ECO's own checks and the fault that drops the gating
   ==============================  ========================================================================================

The mainline has since taken ECO 1's changes as its own RTL, specification, interface specification, verification
notes, model, vectors and testbench, and no longer holds the patch or the ECO stage. Release 1.1 is rebuilt from its
own commit, so that no later change of the mainline reaches it. ``make release-src`` extracts the commit's tree into
``build/release-1.1`` and compares the copy with the commit. Every step below runs there, with the commit's own
Makefile and scripts, and every path in this section is inside that tree.

``make eco1-src`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and the documents into ``build/eco1`` and
applies the patch there. The testbench of the copy reads its vectors from ``build/eco1/tests/cases``. ``make
release-flow`` in the mainline then runs, in order, by the release's Makefile:

1. release 1.0's partition and top to GDS, and the partition's abstract, from release 1.0's RTL and scripts;
2. the synthesis of the patched partition (``build/flow/cfr_stage-eco1/synth.v``), which ``equiv`` compares with the
   ECO's netlist;
3. the ECO stage on ``build/flow/cfr_stage/final/cfr_stage.odb``, release 1.0's final partition database;
4. release 1.0's final, GDS and abstract scripts on the ECO's database, in ``build/flow/cfr_stage-eco1``;
5. a byte comparison of the ECO partition's LEF with release 1.0's, since the top's database holds that abstract;
6. the top's GDS, streamed from release 1.0's top DEF with the ECO partition's GDS merged in
   (``build/flow/cfr_top-eco1/final/cfr_top.gds``), copies of release 1.0's top database and SPEF beside it, and
   the top's views on the ECO partition's Liberty.

The ECO stage saves its database as ``15_eco1.odb``, which also stands in the variant's folder as ``14_fill.odb``,
the name that release 1.0's final script reads. The release's own load and export scripts read the partition's views
under ``PROJECT_DIR/build/flow/cfr_stage/abstract``, so the top's sessions of the ECO run with ``PROJECT_DIR`` at
``build/flow/cfr_top-eco1/root``, which links the release's constraints and the ECO partition's views there.

``make release-layouts`` compares 39 rebuilt files (databases, DEF, netlists, SPEF, GDS, LEF, Liberty and SDC views,
the change list and the spare list) with the digests of release 1.1's own ``make signoff`` run in
``runs/release_1_1_layouts.txt``: byte for byte, but for the dates in GDS and SPEF and the order of a Liberty file's
groups. The mainline's ``signoff/*-eco1.toml`` and ``designs/*-eco1.json`` name the
release's files, constraints and patched copy inside ``build/release-1.1``.

The ECO stage
-------------

The stage finds the 32 error registers and the two flag registers by name, and the spare groups by the names that
the spare stage gave them. It builds the zero test as an OR tree of 32 gates from ten groups:

.. table:: Gates of the zero test

   ==========  ======  ===========================================================================================
   Level       Gates   Function
   ==========  ======  ===========================================================================================
   leaf        24      in each of eight groups, an ``a21o`` and a ``mux2`` with joined inputs as two OR gates of
                       two error bits each, and the group's ``nor2`` on their outputs (no bit of the four is set)
   pair        4       a ``nand2`` in one group of each pair of leaves: one of eight bits is set
   root        3       an ``a21o`` and a ``mux2`` as OR gates, and a ``nor2``: e is zero
   gate        1       a ``mux2`` that passes the flag from ``peak_pipe[3]`` when e is not zero, and its A1 input,
                       left on its tie, when e is zero
   ==========  ======  ===========================================================================================

The eight leaf groups are the free groups nearest the mean place of the error registers, and each takes the four
error registers nearest it. The leaves are paired nearest first. The gate group is the free group nearest the two
flag registers, and the root group the free group nearest the point halfway between the gate group and the pairs.
For each spare input that it uses, the stage clears dont_touch on the cell and its tie net, cuts the input from the
tie net, connects it and sets dont_touch again. It then destroys the wires of every net that lost or gained a pin,
runs global routing incrementally and detailed routing, and counts router markers and antenna violations.

The stage writes ``eco/changes.txt`` (each spare used with its place and connections, each tie pin cut, each net
added or rerouted, and each cell added, removed, resized or moved) and ``eco/cfr_stage_spares.txt``, the partition's
spare list without the cells that the ECO used. The final stage's own ``final/cfr_stage_spares.txt`` still lists
every spare, used or not, since the release's final script writes it.

Sign-off
--------

``cfr_stage-eco1`` and ``cfr_top-eco1`` include each level's locked limits unchanged. ``equiv`` compares the ECO's
netlist with the patched RTL's synthesis and ``rtl`` with the patched RTL. Both configurations name release 1.0's
routed database in ``[frozen]``:

- the partition keeps its base layers (every cell in its place, fill included), pins, pin order, outline and clock
  tree (its cells, places and sinks), and TopVia2 and TopMetal2; only the signal routing layers Metal2 to TopMetal1
  and their vias Via1 to TopVia1 may change. Metal1 changes only by the landing pads of new Via1 cuts, and the router
  draws no Metal1 wire;
- the top keeps everything: ports, netlist, clock tree, logic, placement, base layers, pins, pin order and outline.
  Its start is release 1.0's final DEF of the top, written by the release's final stage from the same database,
  because sign-off refuses a start that is the final database's own file, and the ECO's top database is a copy of
  release 1.0's.

The ECO's own targets stand as goals in both configurations: no cell added, removed, moved or resized. The top's
design file lists the patched partition RTL and the patched testbench, since the top's testbench tests the partition
where it stands, and its partition macro points at the ECO partition's views, GDS and sign-off report. A fault in
both configurations drops the gating from the patched RTL, and the bench must fail on it.

Results
-------

Release 1.1 is commit 9696565. In ``make signoff`` there, both ECO levels passed ``signoff run --release``
(runs/release_1_1.rst). The ECO stage wired in 32 gates from the groups ``spare_band_5_2``, ``6_1``, ``6_2``,
``6_3``, ``7_1``, ``7_2``, ``7_3`` and ``8_2`` (leaves), ``4_2`` (root) and ``3_2`` (gate), cut their used inputs
from 19 tie nets, added 32 nets and rerouted 145, with no router marker and no antenna violation, and sign-off found
no cell added, removed, moved or resized. Flat across both levels, the new logic's worst setup path holds +3.809 ns
at the slow corner and its worst hold path +0.327 ns at the fast corner. The partition's setup slack went from
+0.200 to +0.202 ns and its hold slack from +0.084 to +0.085 ns, and the top's stayed at +0.700 and +0.057 ns.

.. table:: Peaks and overflows on the workload signal with T = 11,500 in all four stages (model, case ``same_threshold``)

   =====  ========================  ========================
   Stage  Release 1.0               ECO 1
          (peaks, overflows)        (peaks, overflows)
   =====  ========================  ========================
   0      32, 5                     32, 5
   1      20, 1                     10, 0
   2      19, 2                     1, 0
   3      19, 2                     0, 0
   =====  ========================  ========================

The router reroutes 88 nets of release 1.0's partition, 81 of them clock nets, whenever it routes that database
again, since it sees spacing violations in the released wiring that the kit's DRC deck passes (runs/eco1.rst). They
are the router's own tapers of the clock nets' non-default rule at pins, which it writes without the rule and a new
session holds to the rule's double spacing. Release 1.1's partition shows 68 markers of the same kind
(runs/drt_markers.rst).

