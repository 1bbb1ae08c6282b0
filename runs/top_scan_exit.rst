Top: scan exit across the die, and the clipper threshold
========================================================

The first placement of ``cfr_top`` with the partition's abstract missed by 0.86 ns::

   scan_out[16] (output)                            3.49    4.35   -0.86 (VIOLATED)
   u_clipper.u_error_form.u_mult_b.mid_pp[17]/D     7.55    7.78   -0.23 (VIOLATED)

The top's clk chain ran west to east through both zones and the south strip and ended in the clipper, while its
``scan_out[16]`` pin stood under the west zone, so the last flop drove 7 mm of wire against the 4.4 ns output budget
of ``func``. Chains now end with a downward column at the east end of their stripe, and ``scan_out[16]`` sits under
the east zone. The partitions' chains end near their south edge the same way.

The remaining miss is inside the clipper's error former::

   Startpoint: u_top_regs.clip_thresh[0]
   Endpoint: u_clipper.u_error_form.u_mult_b.low_pp[19]
   1.94 ns through five buffers from the west zone, then 30 cells of multiplier partial product: -0.111 ns

``clip_thresh`` lives in ``cfr_top_regs`` in the west zone and reaches the clipper's multiplier operand in the east
zone without a register, so about 1.6 ns of the cycle is wire. A local register of Tc in the clipper, loaded while
the clipper is disabled, would remove it. That is an RTL change and was not made here.

.. table::

   =======================  ==========  ==========
   Figure                   Before      After
   =======================  ==========  ==========
   WNS (ns)                 -0.862      -0.111
   TNS (ns)                 not kept    -0.145
   violating endpoints      2           2
   utilisation (die)        86.8%       86.8%
   =======================  ==========  ==========

The top was timed with the partition's Liberty view, written from the placed partition with ideal clocks, so the
figures are estimates until the partition is routed.
