Partition: clock tree and routing
=================================

The first pass of ``cfr_stage`` past placement ran the new stages 10 to 13 (``make cfr_stage-final``) on the RTL of
commit 4db9650: the clock tree with the SRAM clock pins tapped early, global route with repair at both corners,
detailed route with antenna repair, and plain fillers. Eight threads throughout.

The tree builder balances the registers alone: the SRAM clock pins are taken off the clock net first and hung back
afterwards, each through its own ``sg13g2_buf_8``, on the ungated tree net whose arrival puts them 0.7 ns ahead of
the earliest register that drives the SRAM (the macros' input hold is 0.85 to 0.92 ns at the slow corner)::

   early_clock_lead_ns: gen_alloc\[0\].u_alloc.u_sram.u_macro 0.739, gen_alloc\[1\].u_alloc.u_sram.u_macro 0.768,
   u_delay.u_sram.u_macro 0.780

Global routing, with capacity adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, left no overflow, and
repair at both corners (hold margin 0.1 ns) ended nearly met::

   Total          1089416        242452           22.26%             0 /  0 /  0
   global_route: setup_slow_wns_ns 0.003  hold_slow_wns_ns 0.279  setup_fast_wns_ns 2.059  hold_fast_wns_ns 0.103

Detailed routing converged to no violation in four passes and 10 minutes, after one round of antenna repair (4 nets,
diodes ``sg13g2_antennanp``)::

   [INFO DRT-0199]   Number of violations = 0.
   detail_route: drc_markers 0 antenna_nets 0 antenna_rounds 1

Timing in the final stage first came straight after ``extract_parasitics``, which read the clock tree about 20% faster
at the slow corner than the same SPEF read back: one SRAM's data inputs showed -0.071 ns of hold that the SPEF does
not give (+0.19 ns on the same path). The final stage now times the SPEF as read back.

.. table::

   ========================  ===============  =================  ================
   Figure (ns)               Global route     Final, in session  Final, SPEF read
   ========================  ===============  =================  ================
   setup, slow               +0.003           +1.187             +0.501
   hold, slow                +0.279           -0.071             +0.194
   setup, fast               +2.059           +2.369             +1.887
   hold, fast                +0.103           -0.026             +0.057
   ========================  ===============  =================  ================

The first whole sign-off run (`stage_signoff_1`_) found one pin over Liberty's capacitance limit:
``u_delay.u_sram.u_macro/B_DOUT[12]`` with 72.93 fF against 64 fF at the slow corner. The flow never saw it, since its
estimate of that net was under the limit. The capture registers of the SRAM outputs are now moved under their pins
before the placement repair (``flow/scripts/detail_place.tcl``), which the specification asks for anyway.

.. _stage_signoff_1: stage_signoff_1.rst
