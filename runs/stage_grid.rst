Partition grid: Metal5 parallel to the rails
============================================

The first grid of the partition put Metal5 stripes across the whole core and joined the Metal1 rails to them. The
run used a development netlist of the partition (three SRAMs and about 30,000 cells) before the RTL existed, and
stopped in ``pdngen``::

   [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (1649.2800, 536.9800) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs horizontally on this kit, like the Metal1 rails, so the two never cross and no via joins them. The grid
now joins the rails from the vertical TopMetal1 stripes, which also carry the supply pins, and keeps Metal5 to a
macro grid over each SRAM, where it crosses the SRAMs' upright Metal4 supply pins.

.. table::

   =================  ==========================  ========================================
   Grid               Before                      After
   =================  ==========================  ========================================
   Metal1 rails to    Metal5                      TopMetal1, 2.2 um every 75.6 um
   Metal5             core-wide, 30.24 um pitch   over the SRAMs only, 10.08 um pitch
   ``pdngen``         PDN-0179                    VDD and VSS connected (PSM-0040)
   =================  ==========================  ========================================

Static IR drop was not analysed.
