Partition: router markers on the released clock nets
====================================================

The clock tree builder gives the upper levels of every clock tree of ``cfr_stage`` a non-default rule of double
spacing, and the detailed router honours it. When the router is started again on release 1.0's routed partition, as
ECO 1 did, it reports 129 spacing violations before it routes anything and reroutes 88 nets, 81 of them clock nets, to
clear them (`ECO 1 on the routed partition`_, section What the router changed). Sign-off's DRC with the kit's deck and
sign-off's routing check, which holds nets with a rule to the LEF's spacing, pass the same layout. This run lists the
129, finds where the flow leaves them and whether the clock nets keep their rule, and prices them.

The rule and its nets
---------------------

The tree builder made one rule for each of its 28 trees (``CTS_NDR_0`` to ``CTS_NDR_27``), all alike, and 80 of the
partition's 964 clock nets carry one: the 28 nets that the trees were built on (the clock and gated-clock nets), the
28 tree roots, the first three levels of the register tree (14 nets) and the 10 delay nets. The leaves carry none. The
rules are in the database from the clock tree stage on (``11_cts.odb``), so global routing already saw them.

.. table:: Rule widths and spacings against the LEF's, um (``drt_markers.tcl`` summary on ``final/cfr_stage.odb``)

   ==========  ================  ===============  ================  ===============
   Layer       LEF width         LEF spacing      Rule width        Rule spacing
   ==========  ================  ===============  ================  ===============
   Metal1      0.160             0.180            0.160             0.360
   Metal2-5    0.200             0.210            0.200             0.420
   TopMetal1   1.640             1.640            1.640             3.280
   ==========  ================  ===============  ================  ===============

How the list was taken
----------------------

``scripts/flow/drt_markers.tcl`` reads a database, records the wiring of the 80 nets with a rule, and runs only the
router's first pass (``detailed_route -droute_end_iter 0 -output_drc``) on Metal2 to TopMetal1, as the flow routes. On
a routed database with no change that pass reroutes nothing and lists what the router sees. The script then reads the
list, compares its count with the markers that the router kept, names the two objects of each marker, and measures
the gap between their closest shapes that touch it. Each database was copied to ``build/markers/db`` first and read
at four threads. On the final database (``build/release-1.1/build/flow/cfr_stage/final/cfr_stage.odb``) the run took
245 s::

   DESIGN=cfr_stage PROJECT_DIR=$PWD MARKERS_DB=build/markers/db/final.odb MARKERS_OUT=build/markers/final \
     MARKERS_CHECK=1 openroad -no_init -no_splash -threads 4 -exit scripts/flow/drt_markers.tcl

   drt_markers: 80 nets with a non-default rule, 850 of their shapes stored without the rule
   [INFO DRT-0199]   Number of violations = 129.
   Viol/Layer      Metal1 Metal2
   Metal Spacing      111     18
   drt_markers: after the pass 0 shapes of those nets are stored without the rule
   drt_markers: the router's own count agrees (129)
   drt_markers: place Metal1 taper_or_pin: 111
   drt_markers: place Metal2 taper_or_pin: 18
   drt_markers: spacing Metal1: 0.180 to 0.300 um against the LEF's 0.180 um and the rule's 0.360 um
   drt_markers: spacing Metal2: 0.275 to 0.280 um against the LEF's 0.210 um and the rule's 0.420 um
   drt_markers: nets_with_rule_in_markers 54 of 80
   drt_markers: PASS every marker is on a rule's taper or a pin

The router's own checker is no shortcut here. ``drt::check_drc -output_file`` on the same database reported no marker
at all in 45 s, since it does not apply the rule's spacing.

Where the flow leaves them
--------------------------

The routing stage ended clean in its own session. Both detailed routes of the stage, before and after the 11 antenna
diodes, ended with ``Number of violations = 0`` and wrote an empty marker list (the stage's log,
``build/release-1.1/build/flow/cfr_stage/logs/detail_route.log``). The second
one started, like ECO 1, from a routed design, but in the same session: its first pass found 122 violations and none
on Metal1, where a new session finds 111 there::

   [INFO DRT-0199]   Number of violations = 122.
   Viol/Layer        Via1 Metal2 Metal3 Metal4
   ...
   [INFO DRT-0199]   Number of violations = 0.
   detail_route: drc_markers 0 antenna_nets 0 antenna_rounds 1

Yet the database that the stage saved already holds all 129, and no later command adds or removes one. The fill
stage's database and the final database are the same file (MD5 3cf3b73e6c824449c82cfe55e693a316), and the three
marker lists are identical once sorted.

.. table:: Markers of the router's first pass, by rule, layer and database (all Metal Spacing)

   ==========================  ========  ========  ========  =============  =========
   Database                    Metal1    Metal2    Metal3    Nets with a    Pass (s)
                                                             rule in them
   ==========================  ========  ========  ========  =============  =========
   end of routing, in session  0         0         0         --             --
   ``13_detail_route.odb``     111       18        0         54 of 80       235
   ``14_fill.odb``             111       18        0         54 of 80       220
   ``final/cfr_stage.odb``     111       18        0         54 of 80       245
   release 1.1 (ECO 1) final   54        13        1         27 of 80       255
   ==========================  ========  ========  ========  =============  =========

The first three databases are release 1.0's in ``build/release-1.1/build/flow/cfr_stage/``, the last is
``build/release-1.1/build/flow/cfr_stage-eco1/final/cfr_stage.odb``. Each row is one run of the command above.

The cause is the router's taper. Near a pin the router routes a net with a rule at the LEF's width and spacing, since
a cell's pins cannot meet the rule, and it writes those paths into the database without the rule: 850 shapes of the
80 nets are stored so. Reading a database back, the router takes every path of such a net as ruled, as the count of
shapes without the rule after the pass shows (850 before, 0 after), and holds the tapers to double spacing. Every one
of the 129 markers touches the rule's net only on such a taper or on a pin, and none touches a shape stored with the
rule. The markers therefore appear in every new session that routes a saved database, and not in the session that
routed it. OpenROAD's published router source reads a routed net without its rule records, which agrees.

What the markers are
--------------------

.. table:: The 129 markers of ``final/cfr_stage.odb`` by the two objects (``markers.tsv`` of the run above)

   ======  =========================================  ==========================================  =====  ============
   Layer   Clock net's shape at the marker            Other object                                Count  Spacing (um)
   ======  =========================================  ==========================================  =====  ============
   Metal1  output pin of a ``sg13g2_buf_16``          supply pin of the same buffer               53     0.180-0.250
   Metal1  tapered Via1 pad on a buffer's output      supply pin of that buffer                   36     0.215
   Metal1  tapered Via1 pad on a clock gate's output  supply pin of that ``sg13g2_slgcp_1``       14     0.300
   Metal1  input pin and tapered Via1 pad of an       obstruction of the same buffer              8      0.225-0.290
           SRAM's early clock buffer (``buf_8``)
   Metal2  tapered wire or via                        signal wire or via                          15     0.275-0.280
   Metal2  tapered via                                leaf clock net without a rule               2      0.275
   Metal2  tapered via and wire                       the same net                                1      0.280
   ======  =========================================  ==========================================  =====  ============

No marker involves fill, tap cells or the supply rails. The Metal1 markers lie inside the clock buffers and gates:
the cell's own output pin stands 0.18 to 0.25 um from its supply pins, so the router's Via1 pad on that pin can never
be 0.36 um from them. A read of the final database through OpenROAD's Python interface found each of the 50 pads
inside a cell of its own net. Some of the markers:

.. table:: Sample markers, numbered as in ``markers.tsv`` and the picture (box corners and spacing in um)

   ======  ======  ================  ==========================================  ====================  =======
   Marker  Layer   Box               Clock net and its shape                     Other object          Spacing
   ======  ======  ================  ==========================================  ====================  =======
   6       Metal1  624.160, 306.875  ``clknet_0_u_ring_node.gen_fifo[4]``        VSS pin of the        0.215
                   624.375, 307.165  ``.entry_gated_clk``: tapered Via1 pad      ``sg13g2_buf_16``
   7       Metal1  624.670, 306.875  the same net: the buffer's output pin       the same VSS pin      0.250
                   624.920, 307.165
   3       Metal1  530.140, 439.720  ``clknet_0_ring_clk``: output pin           VDD pin of the        0.180
                   530.255, 439.900                                              buffer
   5       Metal1  651.435, 305.195  ``u_ring_node.gen_fifo[2]``                 VSS pin of the        0.300
                   651.735, 305.485  ``.entry_gated_clk``: tapered Via1 pad      clock gate
   73      Metal2  626.020, 292.640  ``clknet_0_u_ring_node.gen_fifo[4]``        ``u_ring_node``       0.280
                   626.300, 292.885  ``.entry_gated_clk``: tapered wire          ``.fifo_rd_ptr[3]``
   23      Metal2  644.740, 546.275  ``delaynet_10_clk``: tapered wire           ``_26633_``           0.280
                   645.020, 546.520
   ======  ======  ================  ==========================================  ====================  =======

.. figure:: drt_markers.png

   Markers 6, 7, 11 and 13 on a root buffer's output pin (left) and 73 and 75 on its tapered Metal2 wire (right), on
   release 1.0's final GDS, with the spacing that the script measured. Drawn in 5 s by ``klayout -zz -r
   scripts/flow/drt_markers_png.py`` from the final run's ``markers.tsv``, windows (622.4, 305.4) to (626.8, 310.4)
   and (624.2, 291.2) to (628.6, 296.2) um.

All 61 nets of the markers (54 with a rule and 7 others) are among the 145 that ECO 1 rerouted. The ECO's router
cleared the 129 by rerouting them with fresh tapers, so release 1.1's database holds 370 shapes without the rule and
shows 68 new markers of the same kinds to the next session. Any later routing of either release will reroute such
nets again.

What they cost
--------------

The built clock nets keep their rule on every shape stored with it, and fall to the LEF's spacing only on the
router's own tapers and inside cells. The capacitance that this adds is small. ``scripts/flow/drt_markers_cost.py``
takes the platform's extraction rules (``rcx_patterns.rules``, the file that ``final.tcl`` extracts with), reads the
capacitance per um of a wire over the layer below at the built spacing and at the rule's, and multiplies the
difference by the length over which the closest shapes face each other. Markers on a cell's own pin are left out,
since no routing changes them. This is an estimate from the geometry, from two-sided table entries, so it errs high.
It also sums the nets' capacitance from release 1.0's SPEF (4 s)::

   scripts/flow/drt_markers_cost.py build/markers/final/markers.tsv \
     build/release-1.1/build/flow/cfr_stage/final/cfr_stage.spef $FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules
   drt_markers_cost: Metal1 estimated extra capacitance 0.91 fF
   drt_markers_cost: Metal2 estimated extra capacitance 0.33 fF
   drt_markers_cost: estimated extra capacitance 1.24 fF over 57 pairs of shapes
   drt_markers_cost: 54 nets with a rule in the markers, 516.2 fF in all

The estimate is 0.24% of those nets' capacitance, or at most about 0.2 uW of clock power at 1.2 V and 122.88 MHz if
every one of them switched each cycle, against 50.80 mW for the partition. The same SPEF shows 0.000 to 0.223 fF of
coupling between each of the seven clock nets of the Metal2 markers and its neighbour, over their whole length (the
extraction grounds any coupling capacitor under 0.1 fF). Sign-off extracts its parasitics afresh from the layout as
built, so its timing already holds this capacitance, and its slack stands (+0.200 ns of setup at the slow corner for
release 1.0, +0.202 ns for release 1.1). What neither the flow nor sign-off analyses is crosstalk, which the rule's
spacing is there to reduce, and on the tapers and pins the spacing is the LEF's by the router's design.

Fix for the revision's flow
---------------------------

Keep the rule, and check it after routing in a fresh session. The revision's detail routing stage should run, after
it saves ``13_detail_route.odb``, the following (about 4 minutes at four threads)::

   DESIGN=cfr_stage PROJECT_DIR=$PWD MARKERS_DB=$BUILD/13_detail_route.odb MARKERS_OUT=$BUILD/reports/markers \
     MARKERS_CHECK=1 openroad -no_init -no_splash -threads $NUM_CORES -exit scripts/flow/drt_markers.tcl

It fails on any marker that is not on a rule's taper or a pin. No other test of the flow or of sign-off holds the
ruled segments to the rule: the router's count in its own session says nothing about a saved database,
``drt::check_drc`` does not apply the rule, and sign-off holds these nets to the LEF's spacing. It passed on the
three databases of release 1.0 and on release 1.1's, and fails on a marker list with one marker beside a ruled wire
of ``delaynet_10_clk``::

   $ DESIGN=cfr_stage PROJECT_DIR=$PWD MARKERS_DB=build/markers/db/final.odb MARKERS_OUT=build/markers/fail/ruled \
       MARKERS_REPORT=tests/cases/flow/route_drc_ruled.rpt MARKERS_CHECK=1 \
       openroad -no_init -no_splash -threads 4 -exit scripts/flow/drt_markers.tcl
   FAIL drt_markers: 1 of 1 markers are not on a rule's taper or a pin

The script also fails on a missing database and on a marker list cut short
(``tests/cases/flow/route_drc_cut.rpt``: ``FAIL drt_markers: ... ends inside a marker``). A metal-only ECO on a routed
database will reroute the nets of the markers, so its change list should be read against this script's list for the
database it starts from. Assigning the rule earlier changes nothing, since it already stands before global routing.
Dropping it (``clock_tree_synthesis -apply_ndr none``) would remove the markers, but the 80 nets would lose double
spacing on their ruled segments as well, which the revision's clock network measure has to weigh against capacitance.

Not checked
-----------

The router's in-session view was not reproduced by a fresh route of ``12_global_route.odb``. It rests on the
stage's own log and on the taper counts before and after a pass. The source of the installed router build was not
read, only OpenROAD's published source. One Metal3 marker in release 1.1's database is unmeasured, since the clock
side there is a router patch that the script does not read. No crosstalk analysis, timing run or sign-off run was
made for this record. Taking the rule off the untouched clock nets during an ECO's routing, so that the router leaves
them alone, was not tried.

.. _ECO 1 on the routed partition: eco1.rst
