Release 2.0: worst paths at sign-off
====================================

Release 2.0's layouts are partition run 5 and top run 5 of `Release 2.0: layouts and sign-off`_, which the release
run (``make signoff`` from a fresh clone at commit c791e23, in `the release run's record`_) built again with the
same figures. The tables below give the worst setup and hold path of each level and of flat timing, in each mode at
the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, as the release run's reports give them. Sign-off times
each mode and corner in a session of its own, on its own extraction (capacitance times 1.12 at the slow corner and
0.88 at the fast one), with propagated clocks, 5% derates and 0.25 ns of setup and 0.05 ns of hold uncertainty.

Setup in the tables stands for every late check (setup, the clock gates' setup, recovery and the crossings'
``set_max_delay`` bound), hold for every early one. Times are in ns. A port budget counts from the register nearest
the mean clock arrival, which the SDC picks as the reference pin. Every row comes from the release run's build
folder: the levels' rows from ``signoff/LEVEL/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` (the five worst paths
of each path group, whose worst equals the ``worst`` line of ``sta.tsv`` beside them), the flat rows from
``checks/flat_timing/MODE_CORNER.txt.setup_paths`` and ``.hold_paths``. No mode or corner is missing, so nothing was
timed again. The development build's reports of the same layouts give the same worst slacks to the ps.

Partition
---------

The partition's worst setup path in ``func`` is the clock gate's enable, not the arithmetic. The worst
register-to-register path is +0.417 ns at the slow corner, from ``gen_alloc[1].u_alloc.capture_error[27]`` into the
multiplier's partial product ``u_mult_ii.high_pp[20]``: 2.2 ns of fanout buffers on the operand, then 1.9 ns
through seven XOR gates and 1.9 ns through a NAND carry chain and its sum XOR.

.. list-table:: ``cfr_stage``, reports under ``signoff/cfr_stage/timing/``
   :header-rows: 1
   :widths: 12 8 8 30 34 8

   * - Mode, corner
     - Check
     - Slack
     - Startpoint, endpoint
     - What limits it
     - Report
   * - func, slow
     - setup (gate)
     - +0.061
     - ``rst_n`` to ``gen_alloc[1].u_alloc.u_sum_gate.u_cell/GATE``
     - The budget of 3.0 ns on ``rst_n`` from the reference register (1.876 ns), the reset's fanout tree (seven
       buffers, 3.12 ns) and the enable's ``sg13g2_nand2b_2`` driving 124 fF to the gate about 400 um away (0.64
       ns). The
       gate is clocked at 1.281 ns, since it stands at the root of its subtree, and needs 0.377 ns of setup.
     - ``func/slow_1p08V_125C/setup.rpt``
   * - func, slow
     - hold
     - +0.236
     - ``gen_alloc[1].u_alloc.u_mult_ii.high_pp[13]`` to ``gen_alloc[0].u_alloc.product_i[8]/SCD``
     - A scan-chain hop with no logic (clock-to-Q 0.372 ns) between two gated branches: launched through
       ``u_partial_gate`` at 1.569 ns, captured through ``u_output_gate`` at 1.967 ns. Hold time -0.252 ns,
       reconvergence credit 0.060 ns.
     - ``func/slow_1p08V_125C/hold.rpt``
   * - func, fast
     - setup
     - +2.156
     - ``obs_in[20]`` to ``u_obs.obs_out[20]/D``
     - The observation bus's input budget of 5.0 ns, then ``input6258`` (``sg13g2_buf_1``) driving 194 fF halfway
       across the partition (0.34 ns and 0.08 ns of wire). Setup 0.226 ns.
     - ``func/fast_1p32V_m40C/setup.rpt``
   * - func, fast
     - hold
     - +0.066
     - ``gen_alloc[1].u_alloc.u_mult_ii.high_pp[13]`` to ``gen_alloc[0].u_alloc.product_i[8]/SCD``
     - The same hop: clock-to-Q 0.149 ns against a capture branch 0.157 ns later than the launch (0.641 and 0.798
       ns). Hold time -0.098 ns, reconvergence credit 0.024 ns.
     - ``func/fast_1p32V_m40C/hold.rpt``
   * - shift, slow
     - setup (bound)
     - +6.383
     - ``u_ring_node.slot_word[42]`` (``ring_clk``) to ``u_ring_node.acc_addr[10]/D`` (``clk``)
     - The crossing's bound of 8.138 ns, which binds in ``shift`` because both clocks run at 40 ns there.
       ``slot_word[42]`` drives 182 fF from its Q (1.14 ns). Setup 0.585 ns.
     - ``shift/slow_1p08V_125C/setup.rpt``
   * - shift, slow
     - hold
     - +0.236
     - as in ``func``
     - The same scan-chain hop. Hold does not depend on the mode's period.
     - ``shift/slow_1p08V_125C/hold.rpt``
   * - shift, fast
     - setup (bound)
     - +7.518
     - as at the slow corner
     - The same crossing: clock-to-Q 0.395 ns, setup 0.201 ns.
     - ``shift/fast_1p32V_m40C/setup.rpt``
   * - shift, fast
     - hold
     - +0.066
     - as in ``func``
     - The same scan-chain hop.
     - ``shift/fast_1p32V_m40C/hold.rpt``

Top
---

The top sees each partition through its timing view, so a path that ends at a partition's pin ends on the view's
setup or hold arc, which carries the partition's own path behind the pin.

.. list-table:: ``cfr_top``, reports under ``signoff/cfr_top/timing/``
   :header-rows: 1
   :widths: 12 8 8 30 34 8

   * - Mode, corner
     - Check
     - Slack
     - Startpoint, endpoint
     - What limits it
     - Report
   * - func, slow
     - setup
     - +0.508
     - ``obs_in[20]`` to ``u_stage3/obs_in[20]``
     - The top's observation budget of 4.4 ns from the reference register ``u_counters.peak_snapshots[61]`` (3.380
       ns), then ``input12407`` (``sg13g2_buf_1``) driving 162 fF to the partition's pin (0.79 ns). The partition's
       clock pin is reached at 1.326 ns, and its view asks 0.082 ns of setup there.
     - ``func/slow_1p08V_125C/setup.rpt``
   * - func, slow
     - hold
     - +0.501
     - ``u_counters.overflow_snapshots[70]`` to ``u_counters.gen_counter[7].count[6]/SCD``
     - A scan-chain hop (clock-to-Q 0.336 ns) from the snapshot gate's branch (3.044 ns) into a counter gate's
       branch behind three balance pads (3.274 ns). Hold time -0.242 ns, reconvergence credit 0.202 ns.
     - ``func/slow_1p08V_125C/hold.rpt``
   * - func, fast
     - setup
     - +2.371
     - ``obs_in[20]`` to ``u_stage3/obs_in[20]``
     - The same budget and buffer (0.247 ns into 128 fF).
     - ``func/fast_1p32V_m40C/setup.rpt``
   * - func, fast
     - hold
     - +0.169
     - ``u_ring_node.ring_out_data[3]`` to ``u_stage0/ring_in_data[3]`` (``ring_clk``)
     - The partition view's hold arc of 0.264 ns at the pin: the ring node's register, clocked at 0.954 ns, reaches
       the pin 0.18 ns later, and the partition's ``ring_clk`` pin is reached at 0.660 ns.
     - ``func/fast_1p32V_m40C/hold.rpt``
   * - shift, slow
     - setup (bound)
     - +6.676
     - ``u_ring_node.response_code[0]`` (``clk``) to ``u_ring_node.slot_status[0]/D`` (``ring_clk``)
     - The crossing's bound of 8.138 ns: 1.14 ns through four gates and a multiplexer, setup 0.323 ns.
     - ``shift/slow_1p08V_125C/setup.rpt``
   * - shift, slow
     - hold
     - +0.501
     - as in ``func``
     - The same scan-chain hop.
     - ``shift/slow_1p08V_125C/hold.rpt``
   * - shift, fast
     - setup (bound)
     - +7.562
     - as at the slow corner
     - The same crossing (0.446 ns from the clock pin).
     - ``shift/fast_1p32V_m40C/setup.rpt``
   * - shift, fast
     - hold (removal)
     - +0.147
     - ``ring_rst_n`` to ``u_ring_rst_sync.retimed_n[4]/RESET_B``
     - The input's early budget of 0 ns from the reference register (1.058 ns), ``input12477`` (``sg13g2_buf_2``,
       0.123 ns), against a retiming register that the trunk's balance pads clock at 1.105 ns. Removal -0.099 ns.
     - ``shift/fast_1p32V_m40C/hold.rpt``

Flat timing
-----------

Flat timing links the top's netlist with four copies of the partition's and reads sign-off's parasitics of both
levels, so its paths cross the partition's edge. Its setup worst is the partition's enable path again, now from the
top's reset synchroniser, at +0.143 ns against the partition's own +0.061 ns on its budget for ``rst_n``.

.. list-table:: Flat timing, reports under ``checks/flat_timing/``
   :header-rows: 1
   :widths: 12 8 8 30 34 8

   * - Mode, corner
     - Check
     - Slack
     - Startpoint, endpoint
     - What limits it
     - Report
   * - func, slow
     - setup (gate)
     - +0.143
     - ``u_rst_sync.retimed_n[1]`` to ``u_stage0/gen_alloc[1].u_alloc.u_sum_gate.u_cell/GATE``
     - The synchroniser (clocked at 3.377 ns, clock-to-Q 0.33 ns) and two gates (0.37 ns), two top buffers on the
       reset's wire over the top (``sg13g2_buf_2`` into 367 fF, 0.91 ns, and ``sg13g2_buf_8``, 0.74 ns), the
       partition's fanout tree (seven buffers, 3.39 ns) and its ``sg13g2_nand2b_2`` (0.64 ns). The gate is clocked
       at 2.396 ns, setup 0.377 ns.
     - ``func_slow.txt.setup_paths``
   * - func, slow
     - hold
     - +0.236
     - ``u_stage0/gen_alloc[1].u_alloc.u_mult_ii.high_pp[13]`` to ``u_stage0/gen_alloc[0].u_alloc.product_i[8]/SCD``
     - The partition's scan-chain hop, as at the partition.
     - ``func_slow.txt.hold_paths``
   * - func, fast
     - setup
     - +2.350
     - ``obs_in[20]`` to ``u_stage3/u_obs.obs_out[20]/D``
     - The top's budget of 4.4 ns, then two ``sg13g2_buf_1``: the top's ``input12407`` (0.25 ns into 128 fF) and
       the partition's ``input6258`` (0.45 ns into 194 fF). Setup 0.226 ns.
     - ``func_fast.txt.setup_paths``
   * - func, fast
     - hold
     - +0.066
     - ``u_stage1/gen_alloc[1].u_alloc.u_mult_ii.high_pp[13]`` to ``u_stage1/gen_alloc[0].u_alloc.product_i[8]/SCD``
     - The partition's scan-chain hop in ``u_stage1``: clock-to-Q 0.149 ns against a capture branch 0.209 ns later,
       reconvergence credit 0.077 ns.
     - ``func_fast.txt.hold_paths``
   * - shift, slow
     - setup (bound)
     - +6.383
     - ``u_stage0/u_ring_node.slot_word[42]`` to ``u_stage0/u_ring_node.acc_addr[10]/D``
     - The partition's crossing bound, as at the partition.
     - ``shift_slow.txt.setup_paths``
   * - shift, slow
     - hold
     - +0.236
     - as in ``func``
     - The same hop in ``u_stage0``.
     - ``shift_slow.txt.hold_paths``
   * - shift, fast
     - setup (bound)
     - +7.518
     - as at the slow corner
     - The same crossing.
     - ``shift_fast.txt.setup_paths``
   * - shift, fast
     - hold
     - +0.066
     - as in ``func``
     - The same hop in ``u_stage1``.
     - ``shift_fast.txt.hold_paths``

The flow's final report read the partition's enable path at +0.335 ns on the same database, 0.274 ns better than
sign-off. `Flow timing against sign-off`_ gives the cause and the fix.

.. _Release 2.0\: layouts and sign-off: release_2_0.rst
.. _the release run's record: make_signoff_4.rst
.. _Flow timing against sign-off: timing_correlation.rst
