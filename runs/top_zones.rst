Top: zones sized to their logic
===============================

The top's first sign-off run (`top_route`_) missed setup, clock slew and port skew for one reason: the clipper was
spread along the south strip. Of its 1,444 registers the westmost tenth stood west of x = 3,345 um, more than 3.5 mm
from the east zone. Three changes keep it together.

The zones are now sized to the units that each holds, rather than split evenly. ``outline.tcl`` sums the placed
area of each zone's units (flops at their scan size, and every gate whose output reaches one of the unit's cells) and
divides it by the zone utilisation of 0.38 and the core height. The west zone holds the input gain, counters, ring
node 0, the register block and hop 0 (120,204 um² of cells, 286.08 um wide), and the east zone the clipper and hop 4
(228,083 um², 542.40 um). The die grows from 7,487.04 to 7,600.80 um in width.

The placer's regions cannot hold a zone in this OpenROAD. With a fence region for each zone, global placement counts
the partitions' area inside every region and stops with a negative utilisation (``GPL-0305``), with the region
inclusive or exclusive. Global placement therefore runs twice. The first run has hard blockages over the south strip
between each zone and a 200 um window under the middle of its nearest partition, where the event stations and reset
retiming registers stand. Every zone cell that it leaves outside its zone is then moved to the zone's edge (9,838
cells), and the second run spreads them from there with ``-skip_initial_place``. The incremental mode cannot do this
step, because it skips a design whose cells are all placed::

   [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

The clipper's Tc registers still stood toward the register block in the west, which is their one source, and set
the worst path, from ``u_clipper.square_base`` to the error former's multiplier (-1.188 ns at global route). The
error former now takes Tc from a copy loaded while the squarer runs (RTL commit a1a1fd5), which stands beside it.

.. table::

   ===============================  ==================  ==================
   Figure, top at global route      Before (ce3ac3f)    After
   ===============================  ==================  ==================
   clipper registers, x p10 (um)    3,345               7,068
   clipper registers, x min (um)    1,884               2,669
   setup WNS, slow (ns)             -0.222              -0.212
   setup TNS, slow (ns)             -0.231              -0.409
   hold, fast (ns)                  +0.100              +0.101
   global-route overflow            0                   0
   die (um)                         7,487 x 1,130       7,601 x 1,130
   ===============================  ==================  ==================

The trial ran the flow from floorplan to global route with four threads on the synthesized top of commit a1a1fd5
and the partition's previous abstract. Its worst path is now in the west zone, from the gain register of
``u_top_regs`` to the input gain's multiplier, with 1.07 ns of clock skew against it (launch 3.844 ns, capture
2.776 ns). Ring node 0 and the counters still reach 1.4 mm and 1.9 mm east of the west edge, drawn by their links
under the partitions. Neither is fixed here.

.. _top_route: top_route.rst
