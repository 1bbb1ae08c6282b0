Runs
====

Each row is one run of the physical flow (``make flow``) or of sign-off that decided something. Setup slack (WNS,
TNS) is read at the slow corner (1.08 V, 125 C) in ``func`` with 5% derates and 0.25 ns of uncertainty. Up to
placement the clocks are ideal and the parasitics estimated; the clock tree and route rows use propagated clocks,
and the final and sign-off rows extracted parasitics. Hold is the worst hold slack over both corners, in ns. Hold,
global-route overflow and DRC stay empty until a run reaches them. Area is the die, with the utilisation of cells and
macros over the core.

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
   `stage_early_clock`_          clock tree   -6.415    -249.108  +0.001  --        --     SRAM taps 0.6 to 1.0 ns late
   `stage_route`_                final        +0.501    0.000     +0.057  0         0      1659 x 1024 um, 56.6%
   `stage_signoff_2`_            sign-off     +0.239    0.000     +0.062  0         0      1659 x 1024 um, 56.6%
   `top_clock_trunks`_ (stock)   clock tree   -0.698    -64.036   -1.393  --        --     7488 x 1130 um
   `top_clock_trunks`_ (300 um)  global rt.   -19.788   -8760.1   -12.70  1         --     7488 x 1130 um
   `top_route`_                  final        -0.090    -0.150    +0.003  0         0      7488 x 1130 um
   `top_route`_ (sign-off 1)     sign-off     -0.518    -3.927    +0.002  0         0      7488 x 1130 um, 87.5%
   `stage_signoff_3`_            sign-off     +0.161    0.000     +0.083  0         0      1659 x 1024 um, 56.4%
   `stage_signoff_3`_ (run 4)    sign-off     +0.161    0.000     +0.083  0         0      1659 x 1024 um, 56.4%
   `top_zones`_                  final        +0.933    0.000     +0.070  0         0      7607 x 1130 um
   `top_signoff_2`_ (run 2)      sign-off     +0.559    0.000     -0.025  0         0      7607 x 1130 um, 86.0%
   `top_signoff_2`_ (run 3)      sign-off     +0.870    0.000     +0.056  0         0      7607 x 1130 um, 86.0%
   `top_signoff_2`_ (run 4)      sign-off     +0.870    0.000     +0.056  0         0      7607 x 1130 um, 86.0%
   `make_signoff_1`_ partition   sign-off     +0.200    0.000     +0.084  0         0      1659 x 1024 um, 56.7%, spares
   `make_signoff_1`_ top         sign-off     +0.700    0.000     +0.057  0         0      7607 x 1130 um, 86.0%, spares
   `release_1_0`_ partition      release      +0.200    0.000     +0.084  0         0      1659 x 1024 um, 56.7%, spares
   `release_1_0`_ top            release      +0.700    0.000     +0.057  0         0      7607 x 1130 um, 86.0%, spares
   `eco1`_ partition, first      sign-off     +0.202    0.000     +0.085  0         0      failed frozen: layers misread
   `eco1`_ partition             sign-off     +0.202    0.000     +0.085  0         0      1659 x 1024 um, 32 spares used
   top ECO 1, development        sign-off     +0.700    0.000     +0.057  0         0      failed frozen: start = final file
   `release_1_1`_ at 7b05795     flow         --        --        --      --        --     stopped: change list redone
   `release_1_1`_ at 533a1ef     flow         --        --        --      --        --     stopped: two makes raced
   `release_1_1`_ partition (1)  release      +0.202    0.000     +0.085  0         0      1659 x 1024 um, 32 spares used
   `release_1_1`_ top (1)        release      +0.700    0.000     +0.057  0         0      7607 x 1130 um, release 1.0's
   `release_1_1`_ partition (2)  release      +0.202    0.000     +0.085  0         0      1659 x 1024 um, 32 spares used
   `release_1_1`_ top (2)        release      +0.700    0.000     +0.057  0         0      7607 x 1130 um, release 1.0's
   `drt_markers`_ 1.0 partition  router pass  --        --        --      --        129    markers on tapers and pins only
   `drt_markers`_ 1.1 partition  router pass  --        --        --      --        68     markers on tapers and pins only
   `power_baseline`_ partition   power        --        --        --      --        --     65.24 mW in the window
   `power_baseline`_ top         power        --        --        --      --        --     295.15 mW in the window
   `bench_p2_probe`_             bench        --        --        --      --        --     4 allocator faults, all caught
   `make_signoff_2`_ partition   release      +0.202    0.000     +0.085  0         0      dadb80f: Liberty order differed
   `make_signoff_2`_ top         release      +0.700    0.000     +0.057  0         0      dadb80f: Liberty order differed
   `make_signoff_2`_ partition   release      +0.202    0.000     +0.085  0         0      5251287, 32 spares used
   `make_signoff_2`_ top         release      +0.700    0.000     +0.057  0         0      5251287, release 1.0's
   `revision_clock_tree`_ stage  final        +0.433    0.000     +0.046  0         0      1659 x 1024 um, 54.6%, 744 tree
   `revision_clock_tree`_ top    router pass  +0.050    0.000     +0.100  0         0      7607 x 1130 um, global route
   `revision_power`_ stage       clock tree   +0.016    0.000     +0.100  --        --     estimate 40.572 mW (1.1: 65.918)
   `revision_power`_ top         clock tree   --        --        --      --        --     estimate own 19.108 mW (1.1: 34.458)
   `release_2_0`_ partition 1    sign-off     -0.039    -0.039    --      0         0      40.152 mW in the window
   `release_2_0`_ partition 2    sign-off     +0.030    0.000     +0.064  0         0      1659 x 1024 um, 55.6%, 40.217 mW
   `release_2_0`_ top 2          sign-off     --        --        --      0         --     slew 2.629 ns, 628.3 fF
   `release_2_0`_ partition 4    sign-off     +0.055    0.000     +0.064  0         --     306.9 fF on ring_out_data[6]
   `release_2_0`_ top 3          sign-off     +0.929    0.000     -0.012  0         --     removal in shift, fast
   `release_2_0`_ partition 5    sign-off     +0.061    0.000     +0.066  0         0      55.6%, 40.243 mW, PASS
   `release_2_0`_ top 5          sign-off     +0.508    0.000     +0.147  0         0      86.2%, 181.152 mW, PASS
   `make_signoff_3`_ 1.1 stage   release      +0.202    0.000     +0.085  0         0      77043b8, from a fresh clone
   `make_signoff_3`_ 1.1 top     release      +0.700    0.000     +0.057  0         0      77043b8, from a fresh clone
   `make_signoff_4`_ 2.0 stage   release      +0.061    0.000     +0.066  0         0      c791e23, fresh clone, 40.243 mW
   `make_signoff_4`_ 2.0 top     release      +0.508    0.000     +0.147  0         0      c791e23, fresh clone, 181.152 mW
   `release_2_0_rebuild`_ stage  sign-off     --        --        --      0         --     33e85c5, layouts differ, PASS
   `release_2_0_rebuild`_ top    sign-off     +0.663    0.000     +0.119  0         --     609.5 fF on one pin, FAIL
   `release_2_0_rebuild`_ stage  sign-off     +0.034    0.000     +0.066  0         --     3d658d7, SRAM pin slew, FAIL
   `release_2_0_rebuild`_ top    sign-off     -0.086    -0.086    +0.159  0         --     3d658d7, flat -0.652 ns, FAIL
   `measure3_trial`_ A           global rt.   +0.228    0.000     +0.100  0         --     1659 x 915 um, no measure 3
   `measure3_trial`_ B           sign-off     +0.736    0.000     +0.054  0         0      1659 x 892 um, timing only
   `release_3_0_first`_ stage 1  sign-off     +0.827    0.000     +0.045  0         0      port skew 0.502 ns, FAIL
   `release_3_0_first`_ stage 2  sign-off     +0.807    0.000     +0.045  0         0      1659 x 892 um, 36.48 mW, PASS
   `release_3_0_first`_ top 1    global rt.   -2.205    --        +0.120  0         --     7579 x 998 um, repair stopped
   `release_3_0_first`_ top 2    final        -1.349    -1.379    +0.165  0         0      10 slew and cap limits
   `release_3_0_first`_ top 3    final        +0.533    0.000     +0.163  0         0      646.6 fF on one pin
   `release_3_0_first`_ top 4    sign-off     +0.545    0.000     +0.166  0         0      ECO, 165.32 mW, PASS
   `make_signoff_5`_ 3.0 stage   release      +0.807    0.000     +0.045  0         0      1357b12, fresh clone, 36.477 mW
   `make_signoff_5`_ 3.0 top     release      +0.545    0.000     +0.166  0         0      1357b12, fresh clone, 165.32 mW
   `make_signoff_6`_ 3.0 stage   release      +0.807    0.000     +0.045  0         0      394606d, new machine, 36.477 mW
   `make_signoff_6`_ 3.0 top     release      +0.545    0.000     +0.166  0         0      394606d, new machine, 165.32 mW
   `release_3_1`_ 3.0 rebuild    port check   --        --        --      --        --     f1a3797, 88 pins over budget
   `release_3_1`_ stage 1        sign-off     +0.291    0.000     +0.080  0         0      1659 x 900 um, 36.657 mW
   `release_3_1`_ top 1          sign-off     +0.606    0.000     +0.137  0         --     stopped in DRC, see record
   `release_3_1`_ stage 2        sign-off     +0.292    0.000     +0.079  0         0      hold minimums; faults failed
   `release_3_1`_ top 2          final        +0.598    0.000     +0.018  0         0      flat shift hold -0.096, given up
   `release_3_1`_ top 3          sign-off     +0.604    0.000     +0.137  0         0      7577 x 1005 um, budget hold cells
   `make_signoff_7`_ 3.1 stage   release      +0.291    0.000     +0.080  0         0      71ea725, 36.657 mW
   `make_signoff_7`_ 3.1 top     release      +0.604    0.000     +0.137  0         0      71ea725, 165.93 mW
   ============================  ===========  ========  ========  ======  ========  =====  =================================

.. _stage_grid: stage_grid.rst
.. _stage_first: stage_first.rst
.. _flow_supplies: flow_supplies.rst
.. _top_scan_exit: top_scan_exit.rst
.. _stage_signoff_1: stage_signoff_1.rst
.. _stage_early_clock: stage_early_clock.rst
.. _stage_route: stage_route.rst
.. _stage_signoff_2: stage_signoff_2.rst
.. _top_clock_trunks: top_clock_trunks.rst
.. _top_route: top_route.rst
.. _stage_signoff_3: stage_signoff_3.rst
.. _top_zones: top_zones.rst
.. _top_signoff_2: top_signoff_2.rst
.. _make_signoff_1: make_signoff_1.rst
.. _release_1_0: release_1_0.rst
.. _eco1: eco1.rst
.. _release_1_1: release_1_1.rst
.. _drt_markers: drt_markers.rst
.. _power_baseline: power_baseline.rst
.. _bench_p2_probe: bench_p2_probe.rst
.. _make_signoff_2: make_signoff_2.rst
.. _revision_clock_tree: revision_clock_tree.rst
.. _revision_power: revision_power.rst
.. _release_2_0: release_2_0.rst
.. _revision_checks: revision_checks.rst
.. _make_signoff_3: make_signoff_3.rst
.. _make_signoff_4: make_signoff_4.rst
.. _release_2_0_rebuild: release_2_0_rebuild.rst
.. _measure3_trial: measure3_trial.rst
.. _release_3_0_first: release_3_0_first.rst
.. _make_signoff_5: make_signoff_5.rst
.. _make_signoff_6: make_signoff_6.rst
.. _make_signoff_7: make_signoff_7.rst
.. _release_3_1: release_3_1.rst

The partition synthesises to 45,240 cells and the top, with the four partitions as black boxes, to 23,313, ABC
buffers and ties included (RTL of commit 4db9650). Sign-off figures of the last whole run of each level stand in
``signoff.csv`` (``signoff run signoff/NAME.toml --record``).

Pictures of the placed levels: ``cfr_stage_placed.png`` and ``cfr_top_placed.png``, and of the routed ones:
``cfr_stage_routed.png`` and ``cfr_top_routed.png`` (``make pictures``; cells blue, macros ochre, supply stripes on
the top metal layers red). The pictures are of the databases that ``make signoff`` built at commit a01d674, with
the spare groups drawn larger than they are, in green. In the routed pictures fill cells cover every free row.
``cfr_stage_eco1.png`` is the ECO 1 partition of release 1.1 (``make runs/cfr_stage_eco1.png``), with the 32 spare
gates that ECO 1 used and the routed wires of its new nets in magenta, drawn wider than they are.

Records that read earlier runs without a new layout: ``timing_correlation.rst`` (the flow's timing against
sign-off's on one database), and ``release_2_0_paths.rst`` and ``release_3_0_paths.rst`` (the worst setup and hold
path of each level and of flat timing, in each mode and corner, from each release run's reports). Pictures of the
routed levels of release 2.0 and release 3.0: ``release_2_0_cfr_stage.png``, ``release_2_0_cfr_top.png``,
``release_3_0_cfr_stage.png`` and ``release_3_0_cfr_top.png``, and of release 3.1 (``make pictures`` in its development
build, the partition from run 1 and the top from run 3, whose layouts its release run built again):
``release_3_1_cfr_stage.png`` and ``release_3_1_cfr_top.png``.
