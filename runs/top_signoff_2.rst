Top: second to fourth sign-off runs
===================================

The top was rebuilt from its floorplan with zones sized to their logic and the south strip guarded during global
placement (`top_zones`_), with Tc registered where it enters the clipper (RTL commit 6402d51). The partition's views
came from its third run (`stage_signoff_3`_).

Run 2 (flow of commit e5edf39) passed DRC, LVS, IR drop, clocks, crossings and equivalence, with setup at +0.559 ns.
Its testbench checks read a testbench that was being extended in the working tree, so its bench, coverage, mutants and
gatesim failures do not count. It found two layout misses::

   fail removal/shift/fast_1p32V_m40C: -0.024997 ns (at least 0), rst_n to u_rst_sync.u_sync.meta$_DFF_PN0_/RESET_B
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst _40193_/Y 652.6 fF (at most 600)

The removal check of the reset pins exists only in shift, where the pins reach the registers from the tester, and the
flow's repair timed the reset pins with no hold check, as in function mode. The flow's mode now gives them the
minimum input delay of shift, so that hold repair covers their removal. The capacitance miss was a ``clip_thresh``
bit driven 1.7 mm along the strip by a ``sg13g2_inv_2``, which global routing had estimated within the 20% margin.
The top's repair at global route now keeps a 40% capacitance margin. The same rebuild also fixes the event stations
under the middle of their partitions during global placement, which had left stage 0's in the west zone and stage
3's in channel 2-3.

Run 3 (``signoff run signoff/cfr_top.toml --record``, flow and testbench of commit e301524, about 25 minutes, DRC 24 of
them) gave::

   PASS  slack        42 of 42 items passed, 68 s
   PASS  gatesim      24 of 24 items passed, 257 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. table::

   =====================================  ==============  ==============  ==============
   Figure, top                            Run 1           Run 2           Run 3
   =====================================  ==============  ==============  ==============
   setup slack, func, slow (ns)           -0.518          +0.559          +0.870
   setup slack, shift, slow (ns)          --              +6.565          +6.552
   hold slack, func, fast (ns)            +0.002          +0.074          +0.056
   hold slack, shift, fast (ns)           --              -0.025          +0.056
   clock skew (ns)                        --              0.623           0.668
   clock slew, worst (ps)                 302             59.5            76.8
   port skew (ns)                         1.361           0.342           0.373
   capacitance misses                     --              4 pins          none
   static IR drop, worst rail             0.164%          0.196%          0.148%
   power, workload (mW)                   232.1           229.4           229.4
   DRC markers, router markers            0, 0            0, 0            0, 0
   die (um)                               7,488 x 1,130   7,607 x 1,130   7,607 x 1,130
   utilisation (cells, macros)            87.5%           86.0%           86.0%
   =====================================  ==============  ==============  ==============

Run 4 (commit 949023a) repeated the whole run after the top's constraints took over leaving out the port drivers for
the abstract views, a branch that neither the flow nor sign-off takes. The rebuilt database, netlist, GDS and views
were byte for byte those of run 3 (the SPEF differs in its date line), and run 4 gave SIGNOFF PASS with the same
figures in about 22 minutes, DRC 21 of them.

Of the 229.4 mW, 203.2 mW is the four partitions, each counted with the 50.8 mW of its own run. The IR drop is
static, with ideal supplies at the top's TopMetal2 pin shapes, and the partitions' drop adds to it. DRC ran without the
density rules, and the partitions and SRAMs are black boxes to LVS, which takes the partition's own run as its
check. The mutant check killed 90% of the top's mutants and 95% of its control mutants; the survivors are discussed
in the verification notes.

.. _top_zones: top_zones.rst
.. _stage_signoff_3: stage_signoff_3.rst
