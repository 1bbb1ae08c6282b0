Runs
====

Each row is one run of the physical flow (``make flow``) that decided something. Setup slack is read at the slow
corner (1.08 V, 125 C) in ``func`` with 5% derates and 0.25 ns of uncertainty, with ideal clocks and placement
parasitics. Hold, global-route overflow and DRC are not measured before clock tree synthesis and routing, so those
columns stay empty until a run reaches them. Area is the die, with the utilisation of cells and macros over the core.

.. table::

   ============================  ===========  ========  ========  ======  ========  =====  =================================
   Run                           Stage        WNS (ns)  TNS (ns)  Hold    Overflow  DRC    Area
   ============================  ===========  ========  ========  ======  ========  =====  =================================
   `stage_grid`_                 power grid   --        --        --      --        --     development netlist, stopped
   `stage_first`_                placement    +0.076    0.000     --      --        --     1659 x 1024 um, 53.2%
   `flow_supplies`_              placement    +0.076    0.000     --      --        --     3,374 supply pins found open
   `top_scan_exit`_ (before)     placement    -0.862    --        --      --        --     7487 x 1130 um, 86.8%
   `top_scan_exit`_ (after)      placement    -0.111    -0.145    --      --        --     7487 x 1130 um, 86.8%
   `stage_first`_ (RTL ca8db91)  placement    +0.475    0.000     --      --        --     1659 x 1024 um, 53.1%
   stage, RTL abba249            placement    +0.075    0.000     --      --        --     1659 x 1024 um, 53.1%
   top, RTL abba249              placement    -0.022    -0.022    --      --        --     7487 x 1130 um, 86.8%
   `stage_signoff_1`_            sign-off     +0.316    0.000     +0.060  0         0      1659 x 1024 um, routed
   ============================  ===========  ========  ========  ======  ========  =====  =================================

.. _stage_grid: stage_grid.rst
.. _stage_first: stage_first.rst
.. _flow_supplies: flow_supplies.rst
.. _top_scan_exit: top_scan_exit.rst
.. _stage_signoff_1: stage_signoff_1.rst

The last two rows are the current state (``make flow``): the partition synthesises to 45,202 cells and the top,
with the four partitions as black boxes, to 23,170, ABC buffers and ties included. The top's one miss is the clipper
threshold path of `top_scan_exit`_.

Pictures of the placed levels: ``cfr_stage_placed.png`` and ``cfr_top_placed.png`` (``make pictures``; cells blue,
macros ochre, supply stripes on the top metal layers red).
