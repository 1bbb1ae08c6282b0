Partition: SRAM clock taps
==========================

The SRAMs' input hold at the slow corner is 0.85 to 0.92 ns, so their clock pins are tapped from the tree about
0.7 ns ahead of the registers that drive them. ``flow/scripts/cts.tcl`` takes the SRAM clock pins off the clock net
before the tree is built, and afterwards feeds each SRAM through a ``sg13g2_buf_8`` from the ungated tree net whose
measured arrival gives the advance, correcting its prediction over up to four attempts.

The first version measured the advance against the mean arrival of the driving registers and reached 0.74 to 0.77 ns.
An SRAM's hold is set by its earliest driver, though, which the mean hides (the drivers of one SRAM spread over
0.15 ns), so the reference became the earliest driving register.

That change failed at once: the fan-in of the SRAM's inputs, taken with ``get_fanin -startpoints_only``, also returned
the SRAM's own clock pin, whose arrival is 0 while it is detached. Every target moved 1.8 ns early, and the taps landed
after the registers instead of ahead of them::

   early_clock_lead_ns: gen_alloc\[0\].u_alloc.u_sram.u_macro -0.868, gen_alloc\[1\].u_alloc.u_sram.u_macro -0.560,
   u_delay.u_sram.u_macro -1.044
   cts: setup_slow_wns_ns -6.415  setup_slow_tns_ns -249.108

The read path lost the advance and 1.6 ns more. The fan-in is now taken to the SRAM's data, address and control pins
only, and the SRAM's own pins are left out of the startpoints.

.. table::

   =================================  ==============  ===================  =====================
   Figure                             Mean driver     Earliest, own pin    Earliest, data pins
   =================================  ==============  ===================  =====================
   advance, ``gen_alloc[0]`` (ns)     0.738           -0.868               0.739
   advance, ``gen_alloc[1]`` (ns)     0.768           -0.560               0.768
   advance, ``u_delay`` (ns)          0.744           -1.044               0.780
   setup after tree repair (ns)       +0.126          -6.415               +0.155
   hold after tree repair, fast (ns)  +0.050          +0.001               +0.100
   =================================  ==============  ===================  =====================

The advances are measured with placement parasitics at the slow corner. After extraction the SRAM branch is shorter
than the register tree in proportion, so the advance grows by about 0.1 ns. The last column's hold is with the hold
margin raised from 0.05 to 0.1 ns.
