Partition: first synthesis and placement
========================================

The first synthesis of ``cfr_stage`` (RTL at commit f85ab20, slang front end, ABC area script, flat) gave 45,064
cells, of which 8,687 are ABC buffers and ties, and 879,563 um² with the three SRAMs (310,090 um²). Without the
buffers that the floorplan removes, that is 36,377 cells against the 17,000 of the plan and the 34,000 of the
specification's limits (the limit's bar is 1.5 times that). The size is set by the sixteen pipelined multipliers.

The floorplan measures the area it must hold, with every flop at its scan size, and sizes the core for 52%::

   cells 543307.56   macros 310089.93   flops 3610   instances 37037
   core_um 10.08 11.34 1649.28 1013.04
   starting_utilization 0.5197

The core width is fixed by the SRAM row (416.64 + 416.64 + 685.49 um, 20 um gaps, 40 um to each side), so the
height grows with the logic: the die is 1659.36 x 1024.38 um, where the plan's estimate of 300,000 um² of cells gave
about 1,640 x 720 um.

Placement with scan flops and clock gates in, ports buffered, ``repair_design`` and ``repair_timing -setup``::

   detail_place: wns_ns 0.076  tns_ns 0.000  utilization_pct 53.18  instances 39227

The later run on RTL commit ca8db91 (shorter grant and K paths) placed at +0.475 ns and 53.1%, 44,834 cells at
synthesis. ``scripts/flow/check_floorplan.tcl`` passed on it (macro row, halos, pin sides, routing layers, four chains
covering 3,613 scan flops).

Not run yet: clock tree, hold, routing, IR drop.
