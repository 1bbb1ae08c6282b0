Top: first route and sign-off run
=================================

``make flow`` took ``cfr_top`` through the clock trunks (`top_clock_trunks`_), global and detailed route and fill,
with the partition's abstract written from its routed database (views of 1.611 ns insertion delay at the slow
corner, 0.755 ns at the fast one, each written in a session with only its corner loaded).

Two failures came first. Placement repair at global route put a repeater on the top edge of a partition, about
1 mm from the nearest row, and legalization gave up::

   [INFO DPL-0035]  wire12102
   [ERROR DPL-0036] Detailed placement failed.

The route stage now lets legalization move a cell up to 1,000 um across and 1,100 um up. The final stage then
stopped on the SPEF read back, because the trunk buffers and their nets had the same names, so the SPEF's internal
nodes (``clk_regs_0_r2:54``) were read as instance pins::

   [WARNING STA-1652] /work/main/build/flow/cfr_top/final/cfr_top.spef line 620082, pin clk_regs_0_r2:54 not found.

Trunk nets now end in ``_net``. The route itself was clean: no overflow at global route, 946 diodes at the
partitions' pins, two rounds of antenna repair, and no router marker.

``signoff run signoff/cfr_top.toml --record`` (22 minutes, DRC 22 of them) gave SIGNOFF FAIL with 25 checks passed::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 7 pins over; worst place7645/A 2.644 ns (at most 2.507)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.51786 ns (at least 0), u_clipper.u_error_form.u_mult_b.low_pp[5]$_DFF_PN0_/Q
         to u_clipper.u_error_form.u_mult_b.p[31]$_DFF_PN0_/D; 23 of 5870 endpoints miss, by 3.927 ns in all
   FAIL  clocks       13 of 16 items passed
         fail slew/func/typ_1p20V_25C: 302.13 ps (at most 150), u_clipper.square_bits[13]$_DFF_PN0_/CLK; 7 of 2681 pins over
         fail port_skew/shift/slow_1p08V_125C/clk: 1.3614 ns (at most 1.2), u_clipper.square_bits[13]$_DFF_PN0_/CLK
   FAIL  gatesim      22 of 24 items passed
         fail final/test=reset_both: fails from seed1, seed2, ones: cfr_delay_line.sv:79: Assertion failed in
         cfr_top_tb.dut.u_u_stage0.u_delay.ports_apart
   FAIL  levels       0 of 1 items passed
         fail cfr_stage: build/signoff/cfr_stage/report.json says FAIL

Hold (+0.002 ns at the fast corner), DRC, LVS, IR drop (0.164%), antennas, crossings, equivalence and the goals
(chain latency 1,145 cycles, observation bus 4) passed.

The setup, clock slew and port skew misses share one cause: the clipper is spread along the south strip. Of its
1,444 registers, 610 stand more than 500 um west of the east zone, the westmost at x = 1,884 um, 5.2 mm from its
inputs. Its multiplier registers then hang on trunk leaves 1.4 mm apart (launch at 3.22 ns, capture at 2.18 ns in the
worst path), and its squarer's gated net spans the strip, so the tree builder strings 15 buffers on it and ends
on a leaf of 0.44 pF. Neither a higher placement density (0.75 left 603 registers as far) nor a fence of the clipper
into the east zone (global placement diverged, GPL-0305, with the region inclusive or exclusive) kept it together.
The next step is zones sized to the logic that each holds, and a working fence. The slew miss is a ring-node address
decode (``_20290_``, a ``sg13g2_nor2_1``) with 0.19 pF on a strip net, which global routing estimated under the limit:
the top's repair at global route now keeps margins of 30% on slew and 20% on capacitance.

``levels`` follows from the partition's run 2, which failed only on two pending rows left over from run 1.

.. _top_clock_trunks: top_clock_trunks.rst

.. table::

   ====================================  ==================  ==================
   Figure, top                           Flow, final stage   Sign-off run 1
   ====================================  ==================  ==================
   setup slack, slow (ns)                -0.090              -0.518
   hold slack, fast (ns)                 +0.003              +0.002
   clock latency, slow (ns)              2.88 (registers)    2.96
   partitions' registers, slow (ns)      2.89 to 3.03        not measured
   global-route overflow                 0                   --
   router markers, DRC markers           0, --               0, 0
   static IR drop, worst rail            --                  0.164%
   power, workload (mW)                  --                  232.1
   utilisation (cells, macros)           --                  87.5%
   ====================================  ==================  ==================

The flow's setup figure comes from the platform's nominal extraction rules; sign-off scales their capacitance by
1.12 at the slow corner, which explains most of the gap.
