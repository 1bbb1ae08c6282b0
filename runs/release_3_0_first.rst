Release 3.0: first layouts
==========================

The first layouts of release 3.0 were built in the development build from the frozen RTL of commit 045fd11, with
the flow reading timing as sign-off does (run record Flow timing against sign-off), at 8 threads. The partition
reached SIGNOFF PASS on its second run and the top on its fourth.

Partition
---------

Run 1 (flow of commit 045fd11) routed cleanly and read +0.827 ns of setup and +0.045 ns of hold in the flow's final
report. Sign-off agreed (+0.827 and +0.045 ns) and passed every check but ``clocks`` and ``record``::

   fail port_skew/func/slow_1p08V_125C/clk: 0.50189 ns (at most 0.5), gen_alloc[1].u_alloc.read_error[27]$_DFF_PN0_/CLK
        at 2.192, mean 1.69; 12 of 3168 port registers over

The latest registers sat behind allocator 1's read gate. Their clock passed five delay buffers in the trunk and two
more ahead of the gate, which the tree builder inserts to balance a gate's subtree from its own estimates, and
arrived 0.473 ns after the mean already at the clock tree stage (release 2.0: 0.369 ns). The measure 3 trial had
read 0.474 ns at sign-off on the same registers, so the margin was thin in both. The clock tree stage now takes out
delay buffers ahead of the latest register, nearest the register first, while any register's clock arrives more
than ``clock_trim_limit`` (0.35 ns) after its clock's mean at the slow corner. On run 1's placement it removed
``delaybuf_17_clk`` and ``delaybuf_23_clk``, and the latest register came to 0.339 ns after the mean.

Run 2, with that stage, is the partition of this session's sign-off::

   SIGNOFF PASS cfr_stage: 30 passed; not applicable: frozen, rebuilt, levels, record

.. table:: Partition runs (setup and hold at sign-off, power in the workload window at the typical corner)

   ==========  ============  ==========  =========  ==============  ===========  ===================
   Run         Setup (ns)    Hold (ns)   Power      Port skew (ns)  Logic cells  Outline
   ==========  ============  ==========  =========  ==============  ===========  ===================
   1           +0.827        +0.045      36.52 mW   0.502, fails    24,498       1659.36 x 892.08 um
   2           +0.807        +0.045      36.48 mW   within 0.5      24,498       1659.36 x 892.08 um
   ==========  ============  ==========  =========  ==============  ===========  ===================

Run 2 was recorded (``make signoff-stage SIGNOFF_ARGS=--record``) into ``runs/signoff.csv``. It meets the partition's
release 3.0 goals: 24,498 logic cells (at most 29,000), 1,480,282 um² (at most 1,550,000) and 36.48 mW (at most 41.0,
release 2.0 40.24). The mutant runs caught 28 of 30 and 18 of 20 control mutants; survivor 28 is in the new
arithmetic (the verification notes give its reason).

Top
---

Run 1 read +0.266 ns after the clock tree and -2.205 ns once globally routed. The worst paths ran from
``u_clipper.thresh_in``, the clipper's copy of Tc, to the Tc squarer's registers: the placer had put some of its
bits in the west zone beside the register block that loads them (x = 262 um), and others in the channel at
x = 5,371 um, up to 6.8 mm from the logic that they drive in the east zone. Repair at global route reached -1.2 ns
and then stopped the stage::

   [ERROR DRT-9419] Inst partition_diode_347 not found in insts_set_
   [WARNING EST-0165] Exception during parasitic update: DRT-9419.

Three placements were then tried on a copy of run 1's power grid database, with run 1's partition views.

.. table:: Top placements tried (setup in ns at the slow corner, flow's reading)

   ==========================================  ============  ============  ============  ====================
   Placement                                   Detail place  Clock tree    Global route  Result
   ==========================================  ============  ============  ============  ====================
   run 1 (zones clamped once, then spread)     +0.090        +0.266        -2.205        repair stopped
   every zone cell clamped again after the     -2.501        --            --            stopped: the reset
   spread (231 cells)                                                                    gates went east
   only registers clamped again (36)           -1.453        -0.608        -2.449        Q net went west
                                                                                         and back
   ``thresh_in`` fixed in the east zone for    +1.021        +0.114        -0.103        see below
   global placement
   ==========================================  ============  ============  ============  ====================

Clamping every zone cell pulled gates that drive the south strip's event stations into the zones and cost 2.5 ns of
recovery. Clamping registers alone moved ``thresh_in`` east but left the gates that it drives in the west, so its
net crossed the die twice. Fixing the 16 ``thresh_in`` registers in a column in the middle of the east zone for
global placement (``zone_anchors`` in the top's settings) kept the clipper together: the crossing became the
register-to-register path from ``u_top_regs.clip_thresh`` to ``thresh_in``, and the top routed at -0.103 ns before
repair.

Run 2 (the anchors, and the partition diodes held where legalization puts them) repaired to no setup violation at
global route, but the antenna repair's last incremental route then moved clip_thresh bits' repeater chains into the
south strip, and the final report read -1.349 ns with 10 slew and capacitance limits broken::

   wire10964/A                             2.51    4.15   -1.64 (VIOLATED)
   place7486/X                             0.60    1.07   -0.47 (VIOLATED)

``place7486`` is a ``sg13g2_buf_2`` that the repair sized for a short route; the partitions' abstracts block every
layer, so a top net between the zones runs through a channel and the 80 um south strip. Run 3 repairs a second time
on the routes that the antenna repair leaves (``route_repair_rounds`` in the top's settings). Its second round found
one endpoint again and global route ended at -0.601 ns with 4 limits broken, but detailed routing closed it: the
final report read +0.533 ns of setup and +0.163 ns of hold, with one pin over its capacitance limit, which sign-off
saw as well::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place7444/X 646.6 fF (at most 600)

The last violations are now fixed by a scripted ECO stage on the routed database (``flow/scripts/eco.tcl``, stage
``13_eco`` of both levels). A session of its own extracts the routed database, reads the SPEF scaled for each corner
as sign-off does and lists the nets over a slew or capacitance limit. A second session sizes each such net's driving
buffer up one step, legalises the sized cells alone, routes their nets again and repairs antennas as the routing
stage does. On run 3's database it sized ``place7444`` from ``sg13g2_buf_2`` to ``sg13g2_buf_4``, and the final report
read +0.545 ns of setup, +0.166 ns of hold and no limit broken (run 4). On the partition the stage finds nothing and
keeps the database as it is.

.. table:: Top runs (flow's final report; setup at the slow corner, hold over both corners)

   =====  ===========================================  ==========  =========  ====================
   Run    Flow                                         Setup (ns)  Hold (ns)  Limits broken
   =====  ===========================================  ==========  =========  ====================
   1      flow of commit 045fd11                       --          --         repair stopped
   2      ``thresh_in`` anchored, diodes held          -1.349      +0.165     10
   3      and a second repair round                    +0.533      +0.163     1 (646.6 fF)
   4      run 3 with the ECO stage                     +0.545      +0.166     0
   =====  ===========================================  ==========  =========  ====================

Run 4 passed sign-off, recorded into ``runs/signoff.csv`` (``make signoff-top SIGNOFF_ARGS=--record``)::

   SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, rebuilt, record

with +0.545 ns of setup, +0.166 ns of hold, 165.32 mW in the workload window (goal 185.0, release 2.0 181.15), 19.41
mW of it the top's own logic (goal 20.6), 16,109 logic cells (goal 18,500) and a die of 7,562,956 um² (goal
7,950,000). The top's mutant run caught 28 of 30 and 16 of 20 control mutants with the locked testbench alone.
Runs 2 to 4 used partition run 2's views. Run 4's ECO, fill and final stages were run by hand in the development build
with the stage scripts, since make would have rebuilt the partition after a change of the stage list; a clean build
runs them through make.
