Flow timing against sign-off
============================

On release 2.0's partition (run 5, the released layout), the flow's final report read +0.335 ns of setup at the
slow corner and sign-off +0.061 ns, on the same path: ``rst_n`` into the enable of the clock gate
``gen_alloc[1].u_alloc.u_sum_gate.u_cell``. Release 1.1's partition had shown a like gap (+0.495 against +0.202 ns),
and the repair at global route kept a blanket 0.3 ns of setup for it. Both analyses read the same SDC (5% derates,
0.25 ns of setup and 0.05 ns of hold uncertainty, propagated clocks, the gates' setup checks) and the same Liberty
views, and the flow's SPEF is identical, but for its header, to sign-off's typical SPEF, which is nominal. The
flow's mode, which leaves the test pins free, makes no difference on this path.

Cause
-----

Two things differed. Sign-off reads the extracted capacitance times 1.12 at the slow corner and 0.88 at the fast
one (its SPEFs carry ``*C_UNIT 1.12 PF`` and ``0.88 PF``, resistance unscaled), while the flow read its nominal SPEF
at both corners and estimated wires with the platform's nominal layer values. And the SDC picks the port budgets'
reference register, the one nearest the mean clock arrival, when it is read. The flow read the SDC straight after
the database, on bare pins, and its final report counted from ``u_error.gen_shift[7].word[0]``, which lies 0.057 ns
before the mean at the slow corner on the extracted layout. Sign-off reads the SPEF first and counted from
``u_error.u_rsqrt.c3[11]``. The same stage of the path in the two reports shows the scaling::

   flow      4   0.1300   0.4195   0.4122   5.2431 ^ fanout2948/X (sg13g2_buf_2)      (pF)
   sign-off  4 144.5182   0.4654   0.4467   5.3899 ^ fanout2948/X (sg13g2_buf_2)      (fF)

.. table:: The enable path on the release's final database at the slow corner: the reference register's clock
   arrival, the path from the port's budget to the gate, the gate's clock arrival and setup time (ns)

   ========================================  ==========  ==========  ==========  ==========  ========
   Reading                                   Reference   Data path   Gate clock  Setup time  Slack
   ========================================  ==========  ==========  ==========  ==========  ========
   Flow's final report as it stood           1.770       3.651       1.233       0.366       +0.335
   Capacitance scaled at each corner         1.817       3.854       1.281       0.377       +0.121
   Scaled, then the SDC read again           1.877       3.854       1.281       0.377       +0.061
   Sign-off                                  1.876       3.854       1.281       0.377       +0.061
   ========================================  ==========  ==========  ==========  ==========  ========

The scaling accounts for 0.214 ns of the 0.274 ns (0.204 ns in the data path, 0.046 ns at the reference register
and 0.011 ns of setup time, less 0.048 ns of later gate clock), the reference register for 0.060 ns. Read with one
corner loaded, as sign-off reads it, the slack is +0.0613 ns. With both corners loaded the SDC picks
``u_error.gen_sample[9].word[30]`` and the slack is +0.0611 ns.

Fix
---

``flow/scripts/load.tcl`` now keeps sign-off's capacitance scale for each corner. ``read_constraints`` gives the
platform's layer and wire values to each corner with that scale, so the estimates at placement, the tree and global
route take it too. A new ``read_corner_spef`` reads an extracted SPEF at each corner through a copy whose
``C_UNIT`` carries the scale, reads the SDC again and then the copies once more, since a load that the SDC sets
after its arrival query is timed wrongly until the parasitics are read again. ``flow/scripts/final.tcl`` reads its
SPEF so. The SPEF that it writes, which the views and the hand-off use, stays nominal.
``flow/scripts/global_route.tcl`` reads the SDC again after its first estimate, and takes its setup margin from the
level's settings.

.. table:: Final report of the flow on the release's databases against sign-off (ns)

   ===============================  ============  ============  ===========================
   Figure                           Flow before   Flow after    Sign-off (release run)
   ===============================  ============  ============  ===========================
   Partition, setup, slow           +0.335        +0.061        +0.061
   Partition, hold, fast            +0.062        +0.066        +0.066
   Partition, setup, fast           +2.130        +2.157        +2.156
   Partition, hold, slow            +0.240        +0.236        +0.236
   Top, setup, slow                 +0.532        +0.510        +0.508
   Top, hold, fast                  +0.154        +0.147        +0.147 (``shift``)
   ===============================  ============  ============  ===========================

The worst paths are sign-off's in both readings. Endpoint by endpoint, the partition's 11,016 setup endpoints at
the slow corner now agree with sign-off's ``func`` figures within 0.001 ns (before, from 0.36 ns better to 0.05 ns
worse), and its 10,964 hold endpoints at the fast corner within 0.008 ns (before, 0.07 ns). The top's agree within
0.003 ns (before, 0.50 ns). The top's hold figure is sign-off's ``shift`` one, since the flow's
mode times the reset synchroniser's removal paths of both modes.

Repair margins
--------------

The margins follow from the loss between a stage's reading and sign-off's, endpoint by endpoint. The release run's
own tree and global-route databases were read the new way and compared with sign-off on the final layout.

.. table:: Loss from a stage's reading to sign-off's, the largest among the endpoints that the stage read near the
   margin, before and after the change (ns)

   =========  ===================================  ========  ======  ======  ==============================
   Level      Stage and check                      Compared  Before  After   Where
   =========  ===================================  ========  ======  ======  ==============================
   partition  tree, setup, read within 0.5 ns      110, 272  +0.158  -0.073  the gate's enable
   partition  global route, setup, within 1 ns     552, 924  +0.432  +0.153  the gate's enable
   partition  global route, hold, within 0.15 ns   446, 483  +0.057  +0.051  a scan hop's ``SCD``
   top        tree, setup, within 0.5 ns           29, 106   -0.212  -0.381  ``u_stage3/obs_in[20]``
   top        global route, setup, within 1 ns     166, 247  +0.490  +0.304  ``u_stage0/rst_n``
   top        global route, removal, fast          1, 1      +0.146  +0.117  ``u_ring_rst_sync`` register
   =========  ===================================  ========  ======  ======  ==============================

``u_stage0/rst_n`` read 1.157 ns at global route before, outside the window, and is counted there. The settings now
state each margin with its reason. At both levels, detailed placement and the tree repair setup to zero: clocks are
ideal at placement, and the tree's estimates read every near endpoint worse than sign-off. At the partition, hold
keeps 0.1 ns and global route 0.2 ns of setup, against 0.3 ns before. At the top, hold keeps 0.2 ns and global route
0.35 ns of setup. The enable's loss comes mostly from its net, which global routing estimated at 46 fF and sign-off
extracts at 124 fF. At the top, the estimate clocked ``u_stage0`` 0.30 ns late.

Global routing misjudges long and short nets in opposite ways, so a margin that covers the long nets repairs the
rest too much. On the partition, against sign-off's slow extraction, nets that extract under 100 fF are estimated
16 to 31% heavy at the median, those at 100 to 200 fF 24% light and those over 200 fF at 0.43 of their value. The
release's global-route database, read the new way, puts 112 endpoints under the new margin of 0.2 ns, where the old
reading put 2 under 0.3 ns. The multiplier's worst path (``u_mult_ii.high_pp[20]``), +0.417 ns at sign-off, reads
+0.000 ns there. The tree's reading moves too: -0.284 ns at the partition (+0.016 before) and -0.367 ns at the top
(+0.120 before).

Commands
--------

Each reading was one OpenROAD session at 4 threads on copies of the release run's databases, in the study's own
build folder, 7 to 32 s each::

   source flow/scripts/load.tcl; source flow/scripts/timing.tcl   ;# DESIGN=cfr_stage or cfr_top
   set ::clock_tree_built 1
   read_db cfr_stage.odb                    ;# final, 12_global_route or 11_cts
   read_constraints
   read_spef cfr_stage.spef                 ;# before: the flow's SPEF at every corner
   read_corner_spef cfr_stage.spef          ;# after
   estimate_parasitics -global_routing      ;# or -placement, for the stage databases
   report_corners LABEL
   report_checks -path_delay max -scenes slow -through [get_pins .../GATE] -format full_clock_expanded

The readings before the change sourced the load script as it stood. The final and global-route readings
reproduced the flow's own reports of those stages to the ps. The tree's reading matched its setup at the slow
corner but not its hold on port paths, since the tree stage picks its reference registers before it changes the
tree again. The changed ``final.tcl`` also ran whole, twice, on a copy of the release partition's ``14_fill.odb``
(41 and 47 s): its final report read +0.061 and +0.066 ns, its SPEF equalled the release's, and the slow view that
``abstract.tcl`` then wrote equalled the release's view. The two new errors, for a SPEF without a ``C_UNIT`` and for
a platform file without layer values, each stopped a scratch session given such a file.

Not run or not checked
----------------------

No layout ran with the changed scripts and margins: the margins are set from one run of each level, and the next
layout run has to confirm them. It will repair more at the tree and at global route, and its area and power will
move by an amount that was not measured. ``cts.tcl`` still reads the SDC on bare pins after the tree, so its
reference register is not sign-off's. The partition's timing views are still written from the nominal SPEF, so the
top's own analysis, in the flow and at sign-off alike, reads the partition's arcs at nominal capacitance and only
flat timing reads them scaled. The power recovery's measurement in ``recover.tcl`` still reads its SPEF unscaled.
At the top, ``clip_thresh`` bits routed over the partitions lose up to 1.57 ns from global route to sign-off
(``u_clipper.thresh_in[9]``: 2.582 against 1.016 ns), which no margin covers. They keep over 1 ns now. The typical
corner, which the flow does not load, was not compared.
