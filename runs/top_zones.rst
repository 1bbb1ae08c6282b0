Top: zones sized to their logic
===============================

The top's first sign-off run (`top_route`_) missed setup, clock slew and port skew for one reason: the clipper was
spread along the south strip. Of its 1,444 registers the westmost tenth stood west of x = 3,345 um, more than 3.5 mm
from the east zone, and the counters and ring node 0 reached 1.6 mm and 0.6 mm out of the west zone. Four changes
keep the top's logic in its zones.

The zones are now sized to the units that each holds, rather than split evenly. ``outline.tcl`` sums the placed area
of each zone's units (flops at their scan size, and every gate whose output reaches one of the unit's cells) and
divides it by the zone utilisation of 0.38 and the core height. The west zone holds the input gain, counters, ring
node 0, the register block and hop 0 (120,289 um² of cells, 286.08 um wide), and the east zone the clipper and hop 4
(228,763 um², 543.84 um). The die grows from 7,487.04 to 7,607.04 um in width.

The placer's regions cannot hold a zone in this OpenROAD. With a fence region for each zone, global placement counts
the partitions' area inside every region and stops with a negative utilisation (``GPL-0305``), with the region
inclusive or exclusive. Global placement therefore runs twice. The first run has hard blockages over the whole south
strip under the partitions, but for a 200 um window under the middle of each, where its event stations and reset
retiming registers stand::

   Strip guards: x 296.16 to 1025.84, 1225.84 to 2725.04, 2925.04 to 4424.24, 4624.24 to 6123.44, 6323.44 to 7053.12

Every zone cell that it still leaves outside its zone is then moved to the zone's edge (1,062 cells), and the second
run spreads them from there with ``-skip_initial_place``. The incremental mode cannot do this step, because it skips
a design whose cells are all placed (``GPL-0156``). The guards are removed before repair and legalization. A first
trial with guards only between each zone and its nearest window left 9,838 cells outside and a clipper gate 1 mm
west of its zone, which drove its multiplier's partial product over 0.12 pF (-1.083 ns after routing).

The clipper's Tc registers stood toward the register block in the west, their one source. The error former now takes
Tc from a copy loaded while the squarer runs (RTL commit a1a1fd5), and Tc is registered where it enters the clipper
(RTL commit 6402d51), so that the squarer's clock gates and their enable loop stay in the east zone. Before the
second change the gate's enable path had -3.99 ns after the clock tree, with ``square_base`` launched 1.5 ns late
from a gated net that spanned the strip.

.. table::

   ===============================  ==================  ==================
   Figure, top                      Before (ce3ac3f)    After (e5edf39)
   ===============================  ==================  ==================
   clipper registers, x min (um)    1,884               7,049
   counters' registers, x p90 (um)  1,654               209
   ring node 0 registers, x max     600                 286
   setup WNS after CTS, slow (ns)   +0.030              +0.327
   setup WNS at global route (ns)   -0.222              +0.027
   setup WNS, final, slow (ns)      -0.090              +0.933
   hold, fast, final (ns)           +0.003              +0.070
   die (um)                         7,487 x 1,130       7,607 x 1,130
   ===============================  ==================  ==================

The figures come from ``make flow`` with eight threads, and the final slack from the flow's own extraction with the
platform's nominal rules, which sign-off scales. Counter registers farther east than the zone are the event
stations, which stand under their partitions by design.

.. _top_route: top_route.rst
