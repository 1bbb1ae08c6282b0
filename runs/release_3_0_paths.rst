Release 3.0: worst paths at sign-off
====================================

Release 3.0's layouts are partition run 2 and top run 4 of `Release 3.0: first layouts`_. The release run
(``make signoff`` from a fresh clone at commit 1357b12, in `the release run's record`_) built them again with
byte-equal final netlists and the same figures. The tables below give the worst setup and hold path of each level and
of flat timing, in each mode at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, as the release run's
reports give them. Sign-off times each mode and corner in a session of its own, on its own extraction, with
propagated clocks, 5% derates and 0.25 ns of setup and 0.05 ns of hold uncertainty.

Setup in the tables stands for every late check (setup, the clock gates' setup, recovery and the crossings'
``set_max_delay`` bound), hold for every early one. Times are in ns. A port budget counts from the register nearest
the mean clock arrival, which the SDC picks in each corner as the reference pin, so the fast corner's reference
register is not always the slow corner's. Every row comes from the release run's build folder. The levels' rows are
read from ``signoff/LEVEL/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` (the five worst paths of each path group),
and each level's worst setup and hold in every mode and corner equal the ``worst`` lines of the ``sta.tsv`` beside
them. The flat rows are read from ``checks/flat_timing/MODE_CORNER.txt.setup_paths`` and ``.hold_paths`` (the ten
worst paths of each group), whose worst equal the figures in ``checks/flat_timing/summary.txt``. No mode or corner
is missing, so nothing was timed again.

The development build holds sign-off's runs of the same two layouts. Their ``worst`` lines equal the release run's
to all six decimals in both modes at both corners of each level, and their ``setup.rpt`` and ``hold.rpt`` files are
byte-equal to the release run's, so the two builds agree. The development build's flat timing folder was written on
an earlier database and was not compared.

Partition
---------

The partition's worst setup path in ``func`` is still a clock gate's enable fed from ``rst_n``, now that of the
error unit's stage gate 11. The worst register-to-register path is +0.859 ns at the slow corner, from
``gen_alloc[1].u_alloc.tbl_rdata[20]`` into the multiplier row ``u_mult_k1.sum_row[16]``. The register's Q drives
139 fF with no buffer (0.93 ns), and the path then takes 5.4 ns through 31 cells, twelve of them
``sg13g2_nand3_1`` and four of them ``rebuffer`` cells. Hold is set at both corners by a data input of allocator 1's
SRAM. The SRAM's clock tap runs ahead of the driving register, and that advance, the register's clock-to-Q and the
reconvergence credit exceed the SRAM's hold time and the hold uncertainty by only 0.045 ns at the fast corner.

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
     - +0.807
     - ``rst_n`` to ``u_error.gen_stage_gate[11].u_gate.u_cell/GATE``
     - The budget of 3.0 ns on ``rst_n`` from the reference register ``u_error.sample_early[93]`` (1.767 ns), the
       reset's fanout tree (seven buffers, 2.27 ns) and the enable's ``sg13g2_nand2b_1`` driving 38 fF (0.49 ns).
       The gate hangs five buffers from the clock pin and is clocked at 0.757 ns. Setup 0.310 ns.
     - ``func/slow_1p08V_125C/setup.rpt``
   * - func, slow
     - hold
     - +0.188
     - ``gen_alloc[1].u_alloc.wdata[15]`` to ``gen_alloc[1].u_alloc.u_sram.u_macro/A_DIN[15]``
     - A direct connection (clock-to-Q 0.385 ns) from a register behind ``u_wdata_gate``, clocked at 1.713 ns, into
       the SRAM, whose tap ``early_clock_buffer_1`` reaches ``A_CLK`` 0.490 ns earlier (1.223 ns). SRAM hold time
       0.720 ns, reconvergence credit 0.081 ns.
     - ``func/slow_1p08V_125C/hold.rpt``
   * - func, fast
     - setup
     - +2.182
     - ``u_obs.obs_out[12]`` to ``obs_out[12]``
     - The observation bus's output budget of 5.0 ns from the fast corner's reference register
       ``gen_alloc[0].u_alloc.tbl_rdata[22]`` (0.729 ns). The register, clocked at 0.747 ns, drives 198 fF from its
       Q (0.44 ns), then ``output6993`` (``sg13g2_buf_1``, 0.24 ns) drives the port.
     - ``func/fast_1p32V_m40C/setup.rpt``
   * - func, fast
     - hold
     - +0.045
     - ``gen_alloc[1].u_alloc.wdata[15]`` to ``gen_alloc[1].u_alloc.u_sram.u_macro/A_DIN[15]``
     - The same SRAM input: clock-to-Q 0.154 ns, and the tap is 0.197 ns ahead of the register (0.494 and 0.691 ns).
       SRAM hold time 0.290 ns, reconvergence credit 0.033 ns.
     - ``func/fast_1p32V_m40C/hold.rpt``
   * - shift, slow
     - setup (bound)
     - +6.184
     - ``u_ring_node.response_code[0]`` (``clk``) to ``u_ring_node.slot_status[0]/D`` (``ring_clk``)
     - The crossing's bound of 8.138 ns, which binds in ``shift`` because both clocks run at 40 ns there.
       ``response_code[0]`` drives 43 fF from its Q (0.51 ns) and a ``sg13g2_nor2b_1`` drives 35 fF (0.55 ns),
       then three gates follow, 1.601 ns in all. Setup 0.353 ns.
     - ``shift/slow_1p08V_125C/setup.rpt``
   * - shift, slow
     - hold
     - +0.188
     - as in ``func``
     - The same SRAM input. Hold does not depend on the mode's period.
     - ``shift/slow_1p08V_125C/hold.rpt``
   * - shift, fast
     - setup (bound)
     - +7.402
     - as at the slow corner
     - The same crossing: clock-to-Q 0.199 ns, 0.598 ns in all, setup 0.138 ns.
     - ``shift/fast_1p32V_m40C/setup.rpt``
   * - shift, fast
     - hold
     - +0.045
     - as in ``func``
     - The same SRAM input.
     - ``shift/fast_1p32V_m40C/hold.rpt``

Top
---

The top sees each partition through its timing view, so a path that starts or ends at a partition's pin uses the
view's arc there, which carries the partition's own path behind the pin.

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
     - +0.545
     - ``obs_in[55]`` to ``u_stage3/obs_in[55]``
     - The top's observation budget of 4.4 ns from the reference register ``u_ring_node.response_data[9]`` (3.414
       ns), then ``input8041`` (``sg13g2_buf_1``) driving 153 fF to the partition's pin (0.75 ns and 0.05 ns of
       wire). The partition's clock pin is reached at 1.303 ns, and its view asks 0.030 ns of setup there.
     - ``func/slow_1p08V_125C/setup.rpt``
   * - func, slow
     - hold
     - +0.449
     - ``u_stage0`` (``smp_out_i[15]``) to ``u_hop1.out_i[15]/D``
     - The view's clock-to-output arc of 2.064 ns from the partition's clock pin (1.127 ns) and the delay cell
       ``hold8880`` (``sg13g2_dlygate4sd3_1``, 0.544 ns), against a hop register that five balance pads clock at
       3.503 ns. Hold time -0.251 ns, reconvergence credit 0.017 ns.
     - ``func/slow_1p08V_125C/hold.rpt``
   * - func, fast
     - setup
     - +2.467
     - ``obs_in[55]`` to ``u_stage3/obs_in[55]``
     - The same budget, counted from the fast corner's reference register ``u_ring_node.acc_wdata[0]`` (1.404 ns),
       and the same buffer (0.24 ns into 121 fF). The view's setup arc is -0.105 ns at a clock pin reached at 0.553
       ns.
     - ``func/fast_1p32V_m40C/setup.rpt``
   * - func, fast
     - hold
     - +0.166
     - ``u_ring_node.in_data[6]`` to ``u_ring_node.slot_word[6]/D`` (``ring_clk``)
     - Clock-to-Q 0.162 ns, then an inverter and a ``sg13g2_o21ai_1`` (0.14 ns). The register launches at 0.954 ns
       and the capture register, behind ``u_slot_gate``, is clocked 0.265 ns later (1.220 ns). Hold time -0.096
       ns, reconvergence credit 0.083 ns.
     - ``func/fast_1p32V_m40C/hold.rpt``
   * - shift, slow
     - setup (bound)
     - +6.641
     - ``u_ring_node.response_code[0]`` (``clk``) to ``u_ring_node.slot_status[0]/D`` (``ring_clk``)
     - The crossing's bound of 8.138 ns: 1.170 ns from the clock pin through three gates and a multiplexer, setup
       0.328 ns.
     - ``shift/slow_1p08V_125C/setup.rpt``
   * - shift, slow
     - hold
     - +0.449
     - as in ``func``
     - The same partition output into hop 1.
     - ``shift/slow_1p08V_125C/hold.rpt``
   * - shift, fast
     - setup (bound)
     - +7.551
     - as at the slow corner
     - The same crossing (0.46 ns from the clock pin, setup 0.131 ns).
     - ``shift/fast_1p32V_m40C/setup.rpt``
   * - shift, fast
     - hold
     - +0.166
     - as in ``func``
     - The same ring node path. The worst removal check, ``rst_n`` into ``u_rst_sync.retimed_n[3]``, follows at
       +0.230 ns.
     - ``shift/fast_1p32V_m40C/hold.rpt``

Flat timing
-----------

Flat timing links the top's netlist with four copies of the partition's and reads sign-off's parasitics of both
levels, so its paths cross the partition's edge. Where the four copies tie, the reports list ``u_stage0`` first, and
the table gives that copy. The setup worst is the observation bus into ``u_stage3`` at both corners, the same bit
that heads the top's own report. Flat timing reads it 0.094 ns lower than the top does (+0.451 against +0.545 ns),
although its budget starts 0.263 ns earlier (a clock network delay of 3.151 ns against the top's reference register
at 3.414 ns). Past the top's input buffer, the two readings therefore differ by 0.357 ns in data and capture clock
together, and flat timing is the worse. The top sees that stretch only as its wire and the view's setup arc at
``u_stage3/obs_in[55]``, and the flat report gives the capture clock as one figure, so the reports alone do not show
which part differs; the trace below finds it. Hold agrees with the partition's to the ps at both corners.

Where the 0.357 ns comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path was traced on the build of ``make signoff`` from a fresh clone at commit 394606d, on a new machine of the
same kind, whose figures equal the release run's (`make signoff on a new machine`_), by reading sign-off's netlists
and slow parasitics into OpenSTA: flat with the flat timing check's own set-up and ``report_checks -format
full_clock_expanded`` (a probe run by hand, whose script is not kept), and the partition alone with ``make
view-margins``, which reports the path from ``obs_in[55]`` with its own constraints and in its views' conditions. Inside ``u_stage3`` the bit
passes one input buffer, ``input6918`` (``sg13g2_buf_1``, 0.222 pF of wire), into ``u_obs.obs_out[55]``, whose
setup time is 0.620 ns at the 1.41 ns slew that the buffer gives it. The view's setup arc at the pin is 0.030 ns.

.. table:: The stretch past the top's input buffer, slow corner (ns)

   ==========================================  =============  =============  ===============================
   Part                                        Flat timing    View's arc     Difference (flat worse by)
   ==========================================  =============  =============  ===============================
   ``input6918`` and its wire to D             1.360          1.054          0.306
   capture clock, partition pin to CK          1.592          1.644          -0.052
   setup time of the register                  0.620          0.620          0
   setup arc (data - clock + setup)            0.388          0.030          0.358
   ==========================================  =============  =============  ===============================

The view's arc is the partition's path with no derates and no slew at the pin: timed that way alone, the partition
gives a data delay of 1.054 ns, a capture clock of 1.644 ns and 0.620 ns of setup, 0.030 ns to the ps. The 0.358 ns
therefore has two causes, both in how ``write_timing_model`` writes the views (``flow/scripts/abstract.tcl``):

- The arcs are written with no driver at the inputs, so at zero input slew, and are single values, not tables of
  slew. At the top, ``u_stage3/obs_in[55]`` is driven by the top's input buffer ``input8041`` (``sg13g2_buf_1``)
  through 0.153 pF, with 0.967 ns of slew. The partition's buffer takes 1.270 ns at that slew against 1.017 ns at
  zero slew (both derated): 0.253 ns.
- The arcs carry no derates. A setup arc is a check, which the top's 5% derates of cell and net delays do not touch,
  so the partition's own data path (late, 1.05) and capture clock (early, 0.95) are timed at the top without them:
  0.135 ns on this path. The clock's own slew at the partition's pin (0.057 ns at the top, 0.014 ns in the view)
  moves the capture clock 0.030 ns later in flat timing, in its favour.

How far this reaches was read port by port, on the same build, with ``make view-margins``, which times each level
alone twice on sign-off's netlist and parasitics: with its own
constraints (a ``sg13g2_buf_4`` at every input and the 5% derates), and in the conditions in which its views are
written (no driver, no derates). In the second, the partition's inputs read 0.137 to 0.338 ns more setup slack and
0.024 to 0.085 ns more hold slack (fast corner), its outputs 0.025 to 0.097 and 0.010 to 0.030 ns; the top's inputs
0.085 to 0.434 ns more setup and 0.081 to 0.157 ns more hold, its outputs 0.045 to 0.106 and 0.016 to 0.036 ns. The
top's sign-off reads the partition's views, so its figures at the partition pins are optimistic by as much; flat
timing, which derates every path and takes every slew as it is, is the check of those paths and passed with +0.451 ns
of setup and +0.045 ns of hold. The hand-off's views of the top are written in the same way, which the integration
guide states.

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
     - setup
     - +0.451
     - ``obs_in[55]`` to ``u_stage3/u_obs.obs_out[55]/D``
     - The top's budget of 4.4 ns from a clock network delay of 3.151 ns, then two ``sg13g2_buf_1``. The top's
       ``input8041`` drives 153 fF (0.75 ns), and the partition's ``input6918`` receives a slew of 0.97 ns and
       drives 222 fF (1.32 ns, slew 1.40 ns). The register is clocked at 2.895 ns and needs 0.620 ns of setup at
       that slew.
     - ``func_slow.txt.setup_paths``
   * - func, slow
     - hold
     - +0.188
     - ``u_stage0/gen_alloc[1].u_alloc.wdata[15]`` to ``u_stage0/gen_alloc[1].u_alloc.u_sram.u_macro/A_DIN[15]``
     - The partition's SRAM input. The tap is 0.373 ns ahead of the register (2.455 and 2.828 ns) and the
       reconvergence credit is 0.198 ns, since the top's trunk is common to both clocks. Advance and credit add up
       to 0.571 ns, as at the partition.
     - ``func_slow.txt.hold_paths``
   * - func, fast
     - setup
     - +2.439
     - ``obs_in[55]`` to ``u_stage3/u_obs.obs_out[55]/D``
     - The same bit from a clock network delay of 1.316 ns: 0.24 ns into 121 fF and 0.42 ns into 175 fF. The
       register is clocked at 1.211 ns, setup 0.219 ns.
     - ``func_fast.txt.setup_paths``
   * - func, fast
     - hold
     - +0.045
     - ``u_stage0/gen_alloc[1].u_alloc.wdata[15]`` to ``u_stage0/gen_alloc[1].u_alloc.u_sram.u_macro/A_DIN[15]``
     - The same SRAM input: advance 0.147 ns and credit 0.083 ns, together 0.230 ns as at the partition.
     - ``func_fast.txt.hold_paths``
   * - shift, slow
     - setup (bound)
     - +6.184
     - ``u_stage0/u_ring_node.response_code[0]`` to ``u_stage0/u_ring_node.slot_status[0]/D``
     - The partition's crossing bound, as at the partition.
     - ``shift_slow.txt.setup_paths``
   * - shift, slow
     - hold
     - +0.188
     - as in ``func``
     - The same SRAM input in ``u_stage0``.
     - ``shift_slow.txt.hold_paths``
   * - shift, fast
     - setup (bound)
     - +7.402
     - as at the slow corner
     - The same crossing.
     - ``shift_fast.txt.setup_paths``
   * - shift, fast
     - hold
     - +0.045
     - as in ``func``
     - The same SRAM input in ``u_stage0``.
     - ``shift_fast.txt.hold_paths``

Against release 2.0
-------------------

The release 2.0 figures are those of `Release 2.0: worst paths at sign-off`_. The rows left out repeat these:
hold in ``shift`` equals hold in ``func`` at every level in both releases apart from the top's fast corner, and
setup in ``shift`` at the fast corner follows the same crossing as at the slow one.

.. table:: Worst slack in ns, release 2.0 against release 3.0

   =========  =====  ======  =====  ===========  ===========
   Level      Mode   Corner  Check  Release 2.0  Release 3.0
   =========  =====  ======  =====  ===========  ===========
   partition  func   slow    setup  +0.061       +0.807
   partition  func   slow    hold   +0.236       +0.188
   partition  func   fast    setup  +2.156       +2.182
   partition  func   fast    hold   +0.066       +0.045
   partition  shift  slow    setup  +6.383       +6.184
   top        func   slow    setup  +0.508       +0.545
   top        func   slow    hold   +0.501       +0.449
   top        func   fast    setup  +2.371       +2.467
   top        func   fast    hold   +0.169       +0.166
   top        shift  slow    setup  +6.676       +6.641
   top        shift  fast    hold   +0.147       +0.166
   flat       func   slow    setup  +0.143       +0.451
   flat       func   slow    hold   +0.236       +0.188
   flat       func   fast    setup  +2.350       +2.439
   flat       func   fast    hold   +0.066       +0.045
   flat       shift  slow    setup  +6.383       +6.184
   =========  =====  ======  =====  ===========  ===========

The partition's worst setup is still ``rst_n`` into a clock gate's enable, but no longer into allocator 1's sum
gate. The endpoint is now the error unit's stage gate 11, with 0.746 ns more slack. The reset reaches the enable's
driver through 2.27 ns of fanout tree (release 2.0: 3.12 ns) from a reference register 0.11 ns earlier, while the
gate is clocked 0.52 ns earlier (0.757 against 1.281 ns). Allocator 1's sum gate is not among the five worst paths
of its group (the fifth is at +0.866 ns), and the recovery of its registers from ``rst_n`` heads the asynchronous
group at +0.993 ns. The worst register-to-register path went from +0.417 to +0.859 ns.

The partition's hold moved from the scan-chain hop out of ``u_mult_ii.high_pp[13]``, which release 3.0's reports do
not contain, to allocator 1's SRAM data input, and its fast corner lost 0.021 ns. The worst scan-chain hop in them is
``gen_alloc[0].u_alloc.u_mult_k3.carry_row[18]`` into ``u_ring_node.acc_valid`` at +0.258 ns (slow). The
partition's crossing in ``shift`` moved from ``slot_word[42]`` into ``acc_addr[10]`` (``ring_clk`` to ``clk``) to
``response_code[0]`` into ``slot_status[0]`` (``clk`` to ``ring_clk``), the crossing that already limited the top.

The top's setup stays on the observation bus into ``u_stage3`` (bit 55 in place of bit 20). Its hold at the slow
corner moved from the counters' scan-chain hop to ``u_stage0``'s sample output into hop 1, and at the fast corner
from the view's hold arc at ``u_stage0/ring_in_data[3]`` to the ring node's ``in_data[6]`` into ``slot_word[6]``. In
``shift`` at the fast corner the removal on ``ring_rst_n`` (+0.147 ns) gave way to that same ring node path.

Flat timing's setup worst is no longer the partition's enable path from the top's reset synchroniser (+0.143 ns)
but the observation bus (+0.451 ns). No clock gate's enable is among the ten worst paths of its ``clk`` group (the
tenth is at +0.869 ns). Flat hold follows the partition to the SRAM input.

The flow's final reports in the release run's build (``flow/LEVEL/reports/final.txt``) read +0.808 and +0.545 ns of
setup at the slow corner and +0.045 and +0.166 ns of hold at the fast one. Every figure of both levels there is
within 3 ps of sign-off's (the largest gap is the top's fast setup, +2.465 against +2.467 ns), so the gap that
release 2.0's enable path showed is not seen here (`Flow timing against sign-off`_).

Not checked: the typical corner's reports, which are not tabled. Each flat timing log also holds 1,176 pairs of
warnings that an object and a net named ``NULL`` were not found, written before the count of drivers without
parasitics (1,304, none with loads). The annotation report lists the 1,304 drivers: the outputs of the 1,176 spare
gates of the block (168 at the top and 252 in each partition copy), which have no net, and the 128 outputs of the
delay lines' port A that drive nothing. The check looks up the net of each, and the warnings come from the spares'
missing nets.

.. _Release 3.0\: first layouts: release_3_0_first.rst
.. _the release run's record: make_signoff_5.rst
.. _Release 2.0\: worst paths at sign-off: release_2_0_paths.rst
.. _Flow timing against sign-off: timing_correlation.rst
.. _make signoff on a new machine: make_signoff_6.rst
