Top: clock trunks along the south strip
=======================================

The top's registers lie at both ends of a 7.5 mm die (the input gain, counters and ring node 0 in the west zone, the
clipper in the east zone), in the three channels and along the south strip, while the four partitions take the north
side. The first clock tree came from the tree builder alone, with buffers at most 100 um apart, and the partitions'
clock pins balanced against the insertion delay of their views (1.62 ns at the slow corner)::

   Clock clk
      8.76 source latency u_hop0.out_q[7]$_DFF_PN0_/CLK ^
     -5.04 target latency u_stage0/clk ^
   cts_tree: setup_slow_wns_ns -1.481  hold_slow_wns_ns -1.372  hold_fast_wns_ns -2.180

Registers arrived between 6.9 and 8.9 ns at the slow corner, about 40 buffers deep. With buffers 300 um apart the
latency halved (3.5 to 5.4 ns), but global routing then showed the cause of the spread: the tree builder draws an
H-tree over the whole die, and its branches between buffers on either side of a partition had to route around it.
Nets of 0.8 to 1.0 pF and 2 to 4 ns of wire delay appeared in the tree::

   1    0.780    0.029    0.054    0.518 ^ clkbuf_1_0_2_clk_regs/X (sg13g2_buf_16)
   1    0.047    0.104    2.227    2.745 ^ clkbuf_1_0_3_clk_regs/X (sg13g2_buf_16)
   global_route_routed: setup_slow_wns_ns -19.788  hold_slow_wns_ns -12.701

The top now builds its own trunks (``flow/cfr_top/trunks.tcl``). Each clock runs from its pin along the south strip as
a binary tree of equal branches, four levels and sixteen leaves, with ``sg13g2_buf_16`` repeaters at most 470 um
apart, so every leaf is the same wire length and buffer count from the pin and no trunk wire crosses a partition.
Registers and clock gates hang on the leaf above their column, and the tree builder adds the trees below the leaves
and the gated nets. The partitions' clock pins have a tree of their own, since their registers lie the view's
insertion delay behind the pin. After the tree, leaves and clock gates whose registers come early get pad buffers,
and so does whichever of the register and partition trees is early::

   Trunk clk: registers 3.165 ns, partitions 3.123 ns, 0 pad buffers
   Trunk ring_clk: registers 2.599 ns, partitions 2.447 ns, 1 pad buffers

.. table::

   ===================================  ===============  ===============  ===============
   Figure, slow corner, placement RC    Stock, 100 um    Stock, 300 um    Trunks
   ===================================  ===============  ===============  ===============
   clk latency, registers (ns)          6.9 to 8.9       3.5 to 5.4       2.5 to 3.6
   ungated registers, 10th to 90th      not kept         4.02 to 5.27     3.06 to 3.23
   partitions, pin plus view (ns)       7.2 to 7.3       4.3 to 4.5       3.11 to 3.14
   setup after tree repair (ns)         -0.698           -0.081           -0.030
   hold after tree repair, fast (ns)    -1.393           -0.481           +0.100
   ===================================  ===============  ===============  ===============

Clock-gated registers still spread more than the rest (2.5 to 3.6 ns), since the tree builder does not balance gated
nets against their leaf. Gates whose registers come early are padded; the late ones (the clipper's squarer and the
ring node's capture and response registers, up to 0.4 ns late) are not improved.
