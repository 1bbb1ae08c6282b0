Flow check: open supply pins after global placement
===================================================

The first run of the flow checks (``make flow-checks``) on the partition after global placement failed::

   FAIL place6326/VDD is not on VDD
   FAIL place6326/VSS is not on VSS
   [ERROR PSM-0069] Check connectivity failed on VDD.
   Flow checks: 3374 failures

Timing-driven global placement buffers nets as it goes, and its buffers (``place*``) were never joined to the
supply nets, which ``global_connect`` had done once in the power grid stage. The placement stages now run
``global_connect`` after global placement and after repair. The grid check also reads the cells' positions only once
they are legal (``check_power_grid -floorplanning`` before detailed placement).

.. table::

   =====================  ========  =========
   Check                  Before    After
   =====================  ========  =========
   open supply pins       3,374     0
   VDD, VSS grid          PSM-0069  connected
   =====================  ========  =========
