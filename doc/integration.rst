Alloa-CFR integration
=====================

``cfr_top`` is the block that you place: the whole crest factor reduction engine, with its four hardened
``cfr_stage`` partitions already placed inside it in a row, the top's own logic in a west and an east zone, and the
clock trunks, resets, scan and the partitions' event stations in a strip along the south edge. Samples enter on the
west edge and leave on the east edge, the predistorter's observation bus runs the other way, and the clocks, resets,
register ring and scan come in on the south edge. The function and the ports are specified in the Alloa-CFR
specification and the Alloa-CFR interface specification. This guide gives what you need to place the block, connect
it and time it.

This guide is written for release 3.1, the repair of release 3.0. It mends two faults of release 3.0's function, in
the threshold with which a peak is cancelled and in what a falling ``rst_n`` does, and keeps its pins, pin order and
edges, latency, memories, supply pins and hand-off views. The registers that the repairs add make the outlines a
little larger, so a floorplan made for release 3.0 must be redone. The section `Release 3.1`_ lists what changes for
you against release 3.0. Every layout figure in this guide is release 3.1's, read from the files of its release run, ``make signoff`` from a
fresh clone of commit 71ea725 (the run record make signoff from a fresh clone: the release run of release 3.1). Take
the figures that bind you from the views of the hand-off that you receive.

Hand-off views
--------------

Run ``make handoff`` in a checkout where ``make signoff`` has built release 3.1 and signed it off. It reads the final
results and views under ``build/flow`` and never reruns a flow stage, and copies everything into ``build/handoff``.
It stops with a ``handoff:`` line naming the file when an input is missing. It also refuses the hand-off when its
guides differ from the commit, and when a level's sign-off report judged another GDS than the one handed off.

.. table:: ``build/handoff``

   ==================================  =======================================================================
   File                                Contents
   ==================================  =======================================================================
   ``cfr_top.gds``                     layout of the block, the partitions' layouts and the kit's cells merged
   ``cfr_top.lef``                     abstract: outline, pins, supply pins and obstructions
   ``cfr_top_slow.lib``                timing model at the slow corner (1.08 V, 125 C)
   ``cfr_top_fast.lib``                timing model at the fast corner (1.32 V, -40 C)
   ``cfr_top_typ.lib``                 timing model at the typical corner (1.20 V, 25 C)
   ``cfr_top.v``                       final netlist of the top, with the four partitions as ``cfr_stage``
   ``cfr_top.spef``                    parasitics of the top, extracted from the routed database
   ``cfr_top_func.sdc``                constraints of the function mode
   ``cfr_top_shift.sdc``               constraints of the scan shift mode
   ``cfr_stage/cfr_stage.lef``         abstract of the partition, as the top's flow reads it
   ``cfr_stage/cfr_stage_*.lib``       timing models of the partition at the three corners
   ``cfr_stage/cfr_stage.v``           final netlist of the partition
   ``cfr_stage/cfr_stage.spef``        parasitics of the partition
   ``cfr_stage/cfr_stage.gds``         layout of the partition alone
   ``cfr_stage/cfr_stage_func.sdc``    constraints of the partition in function mode, written plainly, with
                                       the partition's one set of port budgets for all four placements
   ``cfr_stage/cfr_stage_shift.sdc``   constraints of the partition in scan shift mode, in the same form
   ``cfr_top_spares.txt``              every spare cell of the top: instance, master, x and y of the lower left
                                       corner (um) and orientation
   ``cfr_stage/cfr_stage_spares.txt``  every spare cell of the partition, in the same form
   ``docs/integration.rst``            this guide, as it stands at the commit of the hand-off
   ``docs/bus_plan.rst``               the Alloa-CFR bus plan, as it stands at the commit of the hand-off
   ``origin.txt``                      commit, source path, size and date of every file
   ``manifest.txt``                    commit, the ``make signoff`` run that built the layouts, each level's
                                       sign-off verdict, and the MD5 sum and size of every file
   ``manifest.md5``                    MD5 sum of every other file
   ==================================  =======================================================================

Check a copy of the hand-off with ``md5sum -c manifest.md5`` in its folder. ``manifest.txt`` names for each level the
GDS that its sign-off judged, and says that the partition's LEF, Liberty views and GDS in the hand-off are those that
the top's sign-off read. ``make handoff`` refuses the hand-off when either differs (``make handoff-fail`` shows the
refusal on a copy with one Liberty view changed).

For placement and routing at the chip level you need ``cfr_top.lef`` and one Liberty view for each corner. The
partition's views are needed only where you read ``cfr_top.v``, for timing with ``cfr_top.spef`` or for LVS, since
the top's netlist instantiates ``cfr_stage`` four times (``u_stage0`` to ``u_stage3``). The standard cells
(``sg13g2_stdcell``) and the SRAMs (``RM_IHPSG13_1P_512x32_c2_bm_bist`` and ``RM_IHPSG13_2P_512x32_c2_bm_bist``)
come from the IHP SG13G2 kit and are not in the hand-off.

The Liberty views are written with OpenSTA's ``write_timing_model`` from the routed database and its SPEF. Their
arcs include the clock tree's insertion delay but no clock source latency, and no driver at the block's inputs, so
you add your own drivers and source latency. The top's views rest on the partition's views, which are themselves
timing models, so paths through a partition are modelled twice over.

Two simplifications of these views make them read better than the block's own timing, and you should allow for them
in timing at the chip level:

- Each arc is a single value at zero input slew, not a table of slew. The block's own timing drives every input with
  a ``sg13g2_buf_4``; a slower edge at a pin lengthens the first gate inside, which the view does not show.
- The arcs carry no derates. Your derates of cell delays reach the views' clock-to-output arcs, but not their setup
  and hold arcs, which are checks, so the block's own 5% on its internal data and clock paths is missing there.

Timed alone in the conditions in which its views are written (no input driver, no derates), the top reads 0.067 to
0.435 ns more setup slack at its inputs than with its own constraints, and 0.081 to 0.151 ns more hold slack at the
fast corner; at its outputs 0.042 to 0.136 and 0.016 to 0.044 ns (``make view-margins`` on the release run's
sign-off netlists and parasitics). Meet the boundary budgets below on your
side, which the block's own sign-off and its flat timing check hold with derates and real slews, and where you time
the block through its views, keep at least 0.45 ns of extra setup margin and 0.16 ns of extra hold margin at its
inputs, for instance with ``set_timing_derate -cell_check`` or a larger clock uncertainty on those checks. The same
holds inside the block: the top's sign-off reads the partition's views, and the project's flat timing check, which
times every path across the partition's edge with derates and real slews, is the check of those paths.

Release 1.1 and ECO 1
---------------------

Release 1.1 is release 1.0 with ECO 1, a metal-only change of the partition that drops a qualified peak whose
computed error is zero in both I and Q (the Alloa-CFR ECO 1 document). Its outline, pins, supply pins, blockages and
cell places were those of release 1.0, and its hand-off added the ECO's change list and the ECO 1 document. The
interface changed only in what ``PEAK_COUNT`` and ``OVERFLOW_COUNT`` count (Alloa-CFR interface specification,
registers of the top).

Release 2.0
-----------

Release 2.0 gates the error former of each stage and the clipper's for slots that cannot become peaks, stops each
allocator's registers while it is idle, and builds the clock trees for their loads (the Alloa-CFR specification,
section on error path clock gating). Function, pins, pin order, outlines, supply pins, macro places, the spare plan and
the views handed off were those of release 1.1, on a new layout.

.. table:: What changed for the integrator in release 2.0

   ================================  ===========================  ===========================================
   Item                              Release 1.1                  Release 2.0
   ================================  ===========================  ===========================================
   power in the workload window      295.15 mW (34.20 own)        181.15 mW (20.18 own)
   power over the whole workload     229.55 mW                    130.48 mW
   partition power, window           65.24 mW                     40.24 mW
   partition's ``clk`` insertion     0.733 to 1.709 ns            0.791 to 1.900 ns
   delay, slow view
   partition's ``ring_clk``          0.798 to 0.946 ns            0.976 to 1.201 ns
   insertion delay, slow view
   top's ``clk`` insertion delay,    1.217 to 3.106 ns            1.191 to 3.886 ns
   slow view
   top's ``ring_clk`` insertion      1.193 to 2.386 ns            1.241 to 2.799 ns
   delay, slow view
   registers behind a clock gate     partition 16.7%, top 30.6%   partition 73.8%, top 53.7% (synthesis)
   clock tree cells (partition)      1,209 ``sg13g2_buf_16``      1,058 (216 ``buf_4``, 842 ``buf_8``)
   ================================  ===========================  ===========================================

A stage's error path is held open while the stage is disabled and in the first cycle after it is enabled, so a
workload that toggles a stage's enable often draws a little more than one that leaves it on. Releases 3.0 and 3.1 keep
this behaviour.

Release 3.0
-----------

Release 3.0 does release 2.0's work on less silicon: its multipliers are radix-4 Booth multipliers, its squarers are
folded, and each allocator forms its complex product with three multipliers (the Alloa-CFR specification, sections
Multipliers and squarers and Allocator). Function, latency, pins, pin order and edges, memories, supply pins, timing
targets and the views handed off are release 2.0's. The outlines are derived again from the smaller synthesis at the
same 52% starting utilisation, so release 3.0 is not a physical drop-in. The block is 132.3 um lower and 28.3 um
narrower, and every partition is 132.3 um lower. The west and east pins keep their order and their 1.68 um pitch
but stand 65.94 um lower, level with the partitions' pins, and the south pin groups have moved by 3.36 to 13.92 um
along the edge. The supply stripes keep their layer, width and pitch, with 13 of each net instead of 15 and 14. Take
every file of the hand-off together, LEF and GDS included.

.. table:: What changes for the integrator in release 3.0 (release run, ``make signoff`` at commit 1357b12)

   ================================  ===========================  ===========================================
   Item                              Release 2.0                  Release 3.0
   ================================  ===========================  ===========================================
   block outline                     7,607.04 x 1,130.22 um       7,578.72 x 997.92 um
   partition outline                 1,659.36 x 1,024.38 um       1,659.36 x 892.08 um
   west and east zones               286.08 and 543.84 um         293.28 and 508.32 um
   partitions' lower left x          296.16, 1,995.36, 3,694.56,  303.36, 2,002.56, 3,701.76, 5,400.96 um
                                     5,393.76 um                  (y 94.50 um, R0 in both releases)
   west and east pins, y             411.92 to 605.32 um          345.98 to 539.38 um
   ``clk`` and ``ring_clk`` pins,    3,805.82 and 3,810.62 um     3,791.90 and 3,796.70 um
   lower left x
   TopMetal2 supply stripes          15 ``VSS`` and 14 ``VDD``,   13 ``VSS`` and 13 ``VDD``, 7,558.56 um long
                                     7,586.88 um long
   spare gates                       top 224, each partition 350  top 168, each partition 252
   power in the workload window      181.15 mW (20.18 own)        165.32 mW (19.41 own)
   power over the whole workload     130.48 mW (14.14 own)        125.90 mW (13.69 own)
   partition power, window           40.24 mW                     36.48 mW
   partition's ``clk`` insertion     0.791 to 1.900 ns            0.904 to 2.031 ns
   delay, slow view
   partition's ``ring_clk``          0.976 to 1.201 ns            1.032 to 1.198 ns
   insertion delay, slow view
   top's ``clk`` insertion delay,    1.191 to 3.886 ns            1.119 to 3.499 ns
   slow view
   top's ``ring_clk`` insertion      1.241 to 2.799 ns            1.356 to 2.826 ns
   delay, slow view
   ================================  ===========================  ===========================================

Release 3.0's figures are those of its release run. The outlines, placements, pins and stripes were read from its
final databases and ``cfr_top.lef``, the spare gates from its spare lists, the insertion delays from its slow Liberty
views, the power in the workload window from its sign-off reports and the power over the whole workload from ``make
power-whole`` on the same layouts, both at the typical corner.

Release 3.1
-----------

Release 3.1 repairs two faults of release 3.0's function. Its pins, pin order and edges, latency (1,145 cycles),
memories, supply pins, timing targets and the views handed off are release 3.0's. The function changes in two cases:

- Each slot is qualified and cancelled with one threshold, the T that the stage's ``THRESH`` register holds at the
  slot's t4 (the Alloa-CFR specification, section Peak detector). In release 3.0 a slot in the window of a posted
  ``THRESH`` write that applied just before the stage was enabled could be cancelled with an error formed from two
  thresholds.
- When ``rst_n`` falls, a ring transfer that the clk side answered at the last ``clk`` edge before the fall is
  answered refused and has no effect, and a pulse-table write already at the SRAM's pins completes. That table word
  may take any value if the pin falls inside the macro's setup and hold window (the Alloa-CFR interface
  specification, section Resets). Software sends a refused packet again as usual. If ``rst_n`` can fall while
  software loads a pulse table, load the table again after the reset.

The registers that the repairs add make each partition two rows taller and the block 7.56 um taller and 1.44 um
narrower, with a west zone 1.44 um narrower (the Alloa-CFR specification, section Floorplan), so release 3.1 is not a
physical drop-in for release 3.0. The west and east pins keep their order and their 1.68 um pitch but stand 3.78 um
higher, level with the partitions' pins, and the south pin groups have moved west by 0.48 to 1.44 um. The supply
stripes keep their number, layer, width and pitch and are 1.44 um shorter. The spare plan is unchanged. Take every
file of the hand-off together, LEF and GDS included.

The top's flow now sizes the buffers behind the ``obs_in`` pins to ``sg13g2_buf_8``, so that stage 3's observation
inputs meet the partition's budget. The repair at global route sized one of them further, that of ``obs_in[21]``, to
``sg13g2_buf_16``. The slow view gives these pins 9.8 to 19.6 fF (the most at ``obs_in[21]``), against 2.9 to 5.2 fF at the
sample inputs, so allow for the load on your side of the observation bus. The partition's port budgets, which the hand-off's
``cfr_stage/cfr_stage_func.sdc`` holds, are derived again from the top's pins and clock skew (the Alloa-CFR
specification, section Port budgets). They matter to you only where you time a partition alone with that file. The
block's own budgets (`Boundary budgets`_) are unchanged.

.. table:: What changes for the integrator in release 3.1 (release 3.0: release run at commit 1357b12; release 3.1:
   release run at commit 71ea725)

   ================================  ===========================  ===========================================
   Item                              Release 3.0                  Release 3.1
   ================================  ===========================  ===========================================
   block outline                     7,578.72 x 997.92 um         7,577.28 x 1,005.48 um
   partition outline                 1,659.36 x 892.08 um         1,659.36 x 899.64 um
   west and east zones               293.28 and 508.32 um         291.84 and 508.32 um
   partitions' lower left x          303.36, 2,002.56, 3,701.76,  301.92, 2,001.12, 3,700.32, 5,399.52 um
                                     5,400.96 um                  (y 94.50 um, R0 in both releases)
   west and east pins, y             345.98 to 539.38 um          349.76 to 543.16 um
   ``clk`` and ``ring_clk`` pins,    3,791.90 and 3,796.70 um     3,790.94 and 3,795.74 um
   lower left x
   TopMetal2 supply stripes          13 ``VSS`` and 13 ``VDD``,   13 ``VSS`` and 13 ``VDD``, 7,557.12 um long
                                     7,558.56 um long
   ``obs_in`` port buffers           ``sg13g2_buf_1``             ``sg13g2_buf_8``, ``obs_in[21]``
                                                                  ``sg13g2_buf_16``
   partition's test port budgets     4.0 ns                       5.5 ns
   (chains 0 to 2)
   partition's ring output budgets   10.0 ns                      11.0 ns
   power in the workload window      165.32 mW (19.41 own)        165.93 mW (19.31 own)
   power over the whole workload     125.90 mW (13.69 own)        126.97 mW (13.69 own)
   partition power, window           36.48 mW                     36.66 mW
   partition's ``clk`` insertion     0.904 to 2.031 ns            0.831 to 1.885 ns
   delay, slow view
   partition's ``ring_clk``          1.032 to 1.198 ns            0.915 to 1.143 ns
   insertion delay, slow view
   top's ``clk`` insertion delay,    1.119 to 3.499 ns            1.161 to 3.474 ns
   slow view
   top's ``ring_clk`` insertion      1.356 to 2.826 ns            2.281 to 2.720 ns (see `Clocks and modes`_)
   delay, slow view
   ================================  ===========================  ===========================================

Release 3.1's figures are those of its release run at commit 71ea725. The outlines, placements, pins and stripes
were read from the development build's final databases and ``cfr_top.lef``, whose layouts the release run built
again (its LEF and final DEF files are byte-equal to them), the port buffers from the top's final database, the
budgets from the partition's plain SDC, the insertion delays from the release run's slow Liberty views, the power in
the workload window from the release run's sign-off reports and the power over the whole workload from ``make
power-whole`` on its build, at the typical corner. The sections below give release 3.1's figures in full.

Outline and placement
---------------------

The block is a rectangle of 7,577.28 x 1,005.48 um (LEF class ``BLOCK``, origin at its lower left corner). Its pin
sides assume that it stands with the west edge toward the upconverter, the east edge toward the predistorter and the
south edge toward the clock and test sources. The north edge has no pins.

.. table:: Partitions inside the block (final database of the release run at commit 71ea725)

   ============  ==========  ========  ===========  ========================
   Instance      x (um)      y (um)    Orientation  Size (um)
   ============  ==========  ========  ===========  ========================
   ``u_stage0``  301.92      94.50     R0           1,659.36 x 899.64
   ``u_stage1``  2,001.12    94.50     R0           1,659.36 x 899.64
   ``u_stage2``  3,700.32    94.50     R0           1,659.36 x 899.64
   ``u_stage3``  5,399.52    94.50     R0           1,659.36 x 899.64
   ============  ==========  ========  ===========  ========================

The channels between the partitions are 39.84 um wide. The core leaves a margin of 10.08 um at the west and east
edges and 11.34 um at the south and north edges. The west zone is 291.84 um wide and the east zone 508.32 um, and the
south strip below the partitions is 83.16 um tall. The strip holds each partition's two event stations under the
middle of that partition. The five hop stations of the sample chain stand in the west zone, in the three channels
and in the east zone.

Pins
----

Every signal pin is a rectangle on the outline, 1.0 um deep. The west and east pins are on Metal3, 0.2 um tall, at a
pitch of 1.68 um. The south pins are on Metal4, 0.2 um wide, at a pitch of 4.8 um. The flow's pin stage places them
(``flow/scripts/pins.tcl`` with ``flow/cfr_top/pins.tcl``). West and east pins stand level with the partitions' pins
of the same name, so that each bus runs straight through the row, and each partition's scan ports stand below its
own scan pins.

.. table:: Signal pins of ``cfr_top.lef`` (release run at commit 71ea725, extent of each group along its
   edge)

   ============================================  =====  =====  ======  =====================================
   Pins                                          Dir    Edge   Layer   Position (um)
   ============================================  =====  =====  ======  =====================================
   ``smp_in_q[15:0]``                            in     west   Metal3  y 349.76 to 375.16
   ``smp_in_i[15:0]``                            in     west   Metal3  y 376.64 to 402.04
   ``smp_in_valid``                              in     west   Metal3  y 403.52 to 403.72
   ``obs_out[71:0]``                             out    west   Metal3  y 423.68 to 543.16
   ``smp_out_q[15:0]``                           out    east   Metal3  y 349.76 to 375.16
   ``smp_out_i[15:0]``                           out    east   Metal3  y 376.64 to 402.04
   ``smp_out_valid``                             out    east   Metal3  y 403.52 to 403.72
   ``obs_in[71:0]``                              in     east   Metal3  y 423.68 to 543.16
   ``ring_in_valid``, ``ring_in_first``,         in     south  Metal4  x 122.30 to 165.70
   ``ring_in_data[7:0]``
   ``scan_in[16]``, ``scan_in[17]``,             in,    south  Metal4  x 170.30 to 180.10
   ``scan_out[17]``                              out
   ``scan_in[3:0]``, ``scan_out[3:0]``           in,    south  Metal4  x 1,095.74 to 1,167.94
                                                 out
   ``scan_in[7:4]``, ``scan_out[7:4]``           in,    south  Metal4  x 2,794.94 to 2,867.14
                                                 out
   ``scan_en``, ``scan_mode``, ``rst_n``,        in     south  Metal4  x 3,776.54 to 3,800.74
   ``clk``, ``ring_clk``, ``ring_rst_n``
   ``scan_in[11:8]``, ``scan_out[11:8]``         in,    south  Metal4  x 4,494.14 to 4,566.34
                                                 out
   ``scan_in[15:12]``, ``scan_out[15:12]``       in,    south  Metal4  x 6,193.34 to 6,265.54
                                                 out
   ``ring_out_valid``, ``ring_out_first``,       out    south  Metal4  x 7,293.98 to 7,342.18
   ``ring_out_data[7:0]``, ``scan_out[16]``
   ============================================  =====  =====  ======  =====================================

The clocks, resets and test modes enter at the middle of the south edge, where the block's clock trunks split
east and west.

Power
-----

The supplies are ``VDD`` and ``VSS``, each a set of horizontal TopMetal2 stripes across the block, 4.0 um tall and
7,557.12 um long (x = 10.08 to 7,567.20 um), at a pitch of 75.6 um for each net. ``VSS`` has 13 stripes from
y = 29.34 um, ``VDD`` 13 stripes from y = 67.14 um, so the two nets alternate every 37.8 um. The top's grid
(``flow/cfr_top/pdn.tcl``) joins them through TopMetal1 stripes (2.2 um wide, at a pitch of 75.6 um) to the
standard cell rails outside the partitions, and directly to the partitions' own TopMetal1 supply pins. The SRAMs'
array supply (``VDDARRAY``) is joined to ``VDD`` inside the partitions.

Connect your supply to the block on TopMetal2, by straps that lie on the block's stripes. TopMetal2 is the kit's
top layer and the LEF obstructs it over the whole block (see `Layers`_), so the stripes cannot be reached from above
or from the side. Note that the obstruction covers the stripes too, so check that your router accepts a strap on a
pin shape that the block's own obstruction overlaps.

The block's static IR drop is judged with ideal supplies at its TopMetal2 pins, and the specification's limit of 3%
a rail is shared as 1.5% for the top and 1.5% for the partitions. Any drop that your grid adds ahead of the pins
comes on top of the block's own.

Spare cells
-----------

Each level carries groups of spare gates for functional fixes in metal alone. A group holds one each of
``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1`` and
``sg13g2_a21o_1``, abutted in one row. Their inputs are tied low by the group's two ``sg13g2_tielo`` cells, one
holding 6 inputs and the other 8, and their outputs are left open. The groups stand on a regular grid over each
region that holds logic.

.. table:: Spare groups (spare lists of the release run at commit 71ea725)

   ============================  ======  ======  =====  =========
   Region                        Grid    Groups  Gates  Tie cells
   ============================  ======  ======  =====  =========
   top west zone                 2 x 4   8       56     16
   top east zone                 3 x 4   12      84     24
   top south strip               4 x 1   4       28     8
   each partition's logic band   9 x 4   36      252    72
   ============================  ======  ======  =====  =========

The grid is given in columns by rows. The top thus carries 24 groups (168 gates) and each partition 36 groups (252
gates), 1,176 spare gates in the whole block. The cells are named ``spare_<region>_<column>_<row>_<cell>``, with the
region ``west``, ``east`` or ``strip`` in the top and ``band`` in the partition (for example
``spare_east_0_1_nand2``). ``cfr_top_spares.txt`` gives their positions in the block, and
``cfr_stage/cfr_stage_spares.txt`` in the partition's own frame, so add the partition's position from `Outline and
placement`_ to place a partition's spare in the block. The cells are fixed and marked dont_touch. A fix cuts a
spare's input from its tie net and wires the spare in on the level's existing routing layers.

Layers
------

.. table:: Layers (final databases of the release run at commit 71ea725 and the LEF written from them)

   ==========  ==============================================================  ============================
   Layer       Used in the block for                                           Obstructed in ``cfr_top.lef``
   ==========  ==============================================================  ============================
   Metal1      cells and their rails                                           whole block
   Metal2      signals of the top and the partitions                           whole block
   Metal3      signals, west and east pins                                     whole block
   Metal4      signals, south pins, SRAM supply pins in the partitions         whole block
   Metal5      signals, the partitions' grid                                   whole block
   TopMetal1   the partitions' signals, grid and supply pins, the top's grid   whole block
   TopMetal2   the supply stripes (``VDD``, ``VSS`` pins)                      whole block, pins included
   ==========  ==============================================================  ============================

The top routes its own signals on Metal2 to Metal5 (``flow/cfr_top/settings.tcl``) and the partitions theirs on
Metal2 to TopMetal1. The LEF is written with ``write_abstract_lef -bloat_occupied_layers``, which obstructs every
layer that the block uses over the whole block, from x = 0 to 7,577.28 um and from y = 0 to 994.77 um. Only a strip
of 10.71 um along the north edge is left open. You therefore cannot route over the block on any layer, nor drop
TopMetal2 straps between its supply stripes.

Clocks and modes
----------------

.. table:: Clocks

   ============  =======================  ================================  ================================
   Clock         Function mode            Scan shift mode                   Pin
   ============  =======================  ================================  ================================
   ``clk``       8.138 ns (122.88 MHz)    40.0 ns, from the tester          south, x = 3,790.94 to 3,791.14
   ``ring_clk``  20.0 ns, asynchronous    40.0 ns, from the tester          south, x = 3,795.74 to 3,795.94
                 to ``clk``
   ============  =======================  ================================  ================================

The block has two modes. In function mode (``func``) hold ``scan_en`` and ``scan_mode`` low. In scan shift mode
(``shift``) hold both high. Time the block with ``cfr_top_func.sdc`` in function mode and ``cfr_top_shift.sdc`` in
shift mode, together with ``cfr_top.v``, ``cfr_top.spef`` and the partition's views. Each file is plain SDC, written
by OpenSTA's ``write_sdc`` from the block's constraints (``sdc/cfr_top.sdc``) as they stand on the final database
with its extracted parasitics. It holds the clocks with their setup uncertainty (0.25 ns) and hold uncertainty
(0.05 ns), propagated clocks, the 5% early and late derates, the mode's case analysis on ``scan_en`` and
``scan_mode``, the port budgets, drivers and loads, and the exceptions at the ring crossing and the reset inputs,
each with its reason in ``sdc/cfr_top.sdc``.

Note that the port budgets count from the mean clock arrival at the block's registers. The SDC therefore names one
register clock pin inside the block with ``-reference_pin``, the register nearest that mean at the slow and fast
corners. In both SDC files of the release run that is ``u_hop2.out_i[5]$_DFF_PN0_/CLK`` for ``clk`` and
``u_ring_rst_sync.retimed_n[3]$_DFF_PN0_/CLK`` for ``ring_clk``. The partition's SDC files name
``gen_alloc[1].u_alloc.read_error[8]$_DFF_PN0_/CLK`` and ``u_ring_node.gen_fifo[2].entry_word[1]$_DFF_P_/CLK`` in the
same way. These names change with the layout, so use the SDC only with the netlist and SPEF of the same hand-off.

The Liberty views give the clock tree's insertion delay at each clock pin as an earliest and a latest arrival, for
the rising and the falling edge (the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pin). The
table gives the smaller of the two earliest figures and the larger of the two latest.

.. table:: Insertion delay in the Liberty views (ns, views of the release run at commit 71ea725)

   ============  ==========  ==========  ==========  ==========  ==========  ==========
   Clock         Slow, min   Slow, max   Fast, min   Fast, max   Typ, min    Typ, max
   ============  ==========  ==========  ==========  ==========  ==========  ==========
   ``clk``       1.161       3.474       0.500       1.444       0.736       2.173
   ``ring_clk``  2.281       2.720       0.953       0.670       1.438       0.985
   ============  ==========  ==========  ==========  ==========  ==========  ==========

Note that these arcs do not all span the same registers. The views count a partition's clock pin as a register,
without the partition's own insertion delay, in some figures and not in others, so the fast and typical ``ring_clk``
maximums lie below their minimums. Where your flow balances the chip's clock tree against these arcs, take the
block's clock arrival from its own timing with ``cfr_top.spef`` rather than from the views.

Boundary budgets
----------------

The budgets are the specification's limits, which ``sdc/cfr_top.sdc`` holds. An input budget is the latest arrival
at the pin that the block accepts, and an output budget is the delay that your side may take from the pin to its
capturing register, both counted from the mean clock arrival at the block's registers. The minimum external delay
is 0 on every port. Each input is driven by a ``sg13g2_buf_4`` and each output loaded with 15 fF in the block's own
timing.

.. table:: Maximum external delay at the block's ports (ns)

   =======================================================  ==========  ==========  ==========
   Ports                                                    Clock       Function    Shift
   =======================================================  ==========  ==========  ==========
   ``smp_in_*``                                             clk         3.3         12.0
   ``smp_out_*``                                            clk         3.7         12.0
   ``obs_in``, ``obs_out``                                  clk         4.4         12.0
   ``ring_in_*``, ``ring_out_*``                            ring_clk    10.0        12.0
   ``scan_en``, ``scan_mode``, the ``clk`` scan ports       clk         4.4         12.0
   the ``ring_clk`` scan ports                              ring_clk    4.4         12.0
   ``rst_n``                                                clk         8.138       12.0
   ``ring_rst_n``                                           ring_clk    20.0        12.0
   =======================================================  ==========  ==========  ==========

The scan ports on ``ring_clk`` are ``scan_in[3]``, ``[7]``, ``[11]``, ``[15]`` and ``[17]`` with the ``scan_out``
bits of the same numbers. All other scan ports are on ``clk``. In function mode the resets are asynchronous, so
``rst_n`` and ``ring_rst_n`` carry no budget against a clock but a maximum delay of one period of their clock from
the pin, with the clock latency ignored and no hold check. In shift mode both come from the tester with the 12 ns
budget of every other port.

The sample input budget assumes that the upconverter adjoins the west edge, and the observation budgets that the
bus comes from and goes to the far end of the die. Your side of each path, wire included, must fit within its budget
at every corner.

Reset and scan hook-up
----------------------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low and
asynchronous. Each passes through its own synchroniser inside the block, so in function mode it needs no timing
against its clock beyond the maximum delay above. Hold each low for at least the minimum length that the interface
specification gives (section Resets). The block releases every partition and its own logic at the same clock edge,
and a port accepts nothing while the logic behind it is in reset.

For test, drive ``scan_en`` and ``scan_mode`` from the tester and keep ``scan_mode`` high through the whole test. In
scan mode both resets bypass their synchronisers and come straight from the pins, so they must also be held by the
tester. Every flip-flop is on one of 18 chains, each between ``scan_in[n]`` and ``scan_out[n]`` and clocked by one
clock alone, so no lock-up latch is needed between chains.

.. table:: Scan chains

   ================  ==============  ============
   Chain bits        Registers       Clock
   ================  ==============  ============
   4k, 4k+1, 4k+2    stage k         ``clk``
   4k+3              stage k         ``ring_clk``
   16                the top         ``clk``
   17                the top         ``ring_clk``
   ================  ==============  ============

Here k is 0 to 3, stage 0 being the westmost partition (``u_stage0``). Each chain has its own pair of ports, and
both clocks shift at 40 ns.

Metal fill and density
----------------------

The block carries no fill shapes on any layer. Its rows are closed with the kit's filler cells (``sg13g2_fill_*``),
but no fill is drawn on Activ, GatPoly, Metal1 to Metal5, TopMetal1 or TopMetal2, and the block's DRC in sign-off ran
without the kit's density rules, which are judged only after fill. You must therefore fill the block's area together
with the rest of the chip, on every layer, keeping the kit's spacing from the block's own shapes, and run the kit's
density rules over the whole chip with the block in place. Inside the outline the top's signals use Metal2 to Metal5
and its supplies TopMetal1 and TopMetal2, and the partitions route on Metal2 to TopMetal1. Because the LEF abstract
obstructs every layer over the block, add the fill to the merged GDS with a fill tool rather than through the router.

Open items
----------

Release 3.1 was signed off by ``make signoff`` from a fresh clone at commit 71ea725: SIGNOFF PASS at both levels,
and every project check passed, the port budget check on all 968 partition pins. The sign-off pending list is
empty. Its hand-off is written by ``make handoff`` in the release run's checkout (the run record make signoff from a
fresh clone: the release run of release 3.1, section After the release run).

Release 3.0 was signed off in the same way at commit 1357b12, and release 2.0 at commit c791e23. Release 2.0's
rebuild from its own tree (``make signoff-2.0``) did not repeat its release run, because the mirroring step of
detailed placement in the installed OpenROAD depends on the process environment. Two rebuilds gave layouts that
differ from the release run's and from each other, and neither signed off at both levels. Release 2.0's release run
therefore stands as its sign-off. Releases 3.0 and 3.1 run the same step, so take a release's layouts from its
hand-off rather than from a rebuild. Release 1.1 was last
signed off by ``make signoff-1.1`` from a fresh clone at commit 77043b8, a target that has since retired, and release
1.0 on the databases that ``make signoff`` built at commit a01d674.

The project's read-back check (``make handoff-readback``) reads the plain SDC files of both levels back into OpenSTA
in both modes, with each level's final database and SPEF, and compares them with the level's own constraints in the
same mode. On release 3.1's release run 0 of 51 items differed in each of the four comparisons: the partition read
+0.445 ns of setup at the slow corner and +0.078 ns of hold at the fast one in function mode (+6.567 and +0.078 ns in
scan shift), and the top +0.675 and +0.134 ns (+6.427 and +0.134 ns in scan shift). The check is seen failing on a
partition SDC whose sample inputs arrive 3 ns late.

Earlier releases read back as follows. Release 1.1's figures are from its ``make eco1-readback`` in ``make signoff``
at commit 21a9b5c. Release 2.0's are from ``make signoff`` at commit c791e23 and release 3.0's from its release run at
commit 1357b12. In both, 0 of 51 items differed in each comparison, and release 3.0's four comparisons also gave no
negative slack, no unconstrained endpoint and the same three worst endpoints of every path group at each corner.
Release 1.0's partition read +0.493 and +0.090 ns in both modes, and its top the same as release 1.1's.

.. table:: Worst slack of earlier releases' plain SDC files read back (ns)

   ==============  =============  ==========  =========  ==========  =========  ==========  =========
   Level           Mode           1.1, setup  1.1, hold  2.0, setup  2.0, hold  3.0, setup  3.0, hold
   ==============  =============  ==========  =========  ==========  =========  ==========  =========
   ``cfr_top``     function       +0.930      +0.053     +0.648      +0.165     +0.668      +0.174
   ``cfr_top``     scan shift     +6.457      +0.053     +6.698      +0.150     +6.666      +0.174
   ``cfr_stage``   function       +0.495      +0.091     +0.282      +0.062     +0.968      +0.049
   ``cfr_stage``   scan shift     +6.455      +0.091     +6.488      +0.062     +6.251      +0.049
   ==============  =============  ==========  =========  ==========  =========  ==========  =========

``make handoff`` checks on every hand-off that the partition's LEF, Liberty views and GDS that it copies have the
SHA-256 sums that the top's sign-off report lists among its inputs. In the development build they also have the MD5
sums that the top's flow recorded when it read them.
