Release 2.0: layouts and sign-off
=================================

Release 2.0 is the revised RTL (frozen at commit ce218d0) on release 1.1's floorplan, built by the mainline's flow
with the clock tree of runs/revision_clock_tree.rst. Every run below used 8 threads for each flow stage, in the
development build, on a machine of 15 cores and 48 GiB that other runs shared. Each run was judged by sign-off,
whole or in part, and the next one carried the fix of what it found.

.. table:: Layout runs of release 2.0 (sign-off figures at the slow and fast corners, power in the window)

   ===========  ==========  ==================  ==============  ==========  ===========================================
   Run          Commit      Setup / hold (ns)   Power (mW)      Verdict     What failed, and the fix that followed
   ===========  ==========  ==================  ==============  ==========  ===========================================
   partition 1  ce218d0     -0.039 / --         40.152          FAIL        setup at ``u_regs.u_post_gate``'s enable
                                                                            from ``rst_n`` (flow +0.17 ns); repair at
                                                                            global route kept no margin
   partition 2  f60c348     +0.030 / +0.064     40.217          FAIL        310.7 fF on a ring output register
                                                                            against 300 (the only miss of 33 checks;
                                                                            faults 3 of 3, DRC, LVS, IR all passed)
   top 2        f60c348     -- / --             --              FAIL        2.629 ns and 628.3 fF on ``sg13g2_buf_2``
                                                                            drivers 1.7 mm over the partitions
   partition 3  cbe2610     -- / --             --              FAIL        306.9 fF on the same register with a
                                                                            capacitance margin of 15%
   top 3        13f4862     +0.929 / -0.012     own 19.40       FAIL        removal of the reset synchroniser's
                                                                            retiming registers in shift mode at the
                                                                            fast corner; electrical passed
   partition 4  13f4862     +0.055 / +0.064     --              FAIL        306.9 fF again with 30%: the margin never
                                                                            flagged the wire at global route
   partition 5  00a8c29     +0.061 / +0.066     40.243          PASS        none: 30 passed, record written (whole
                                                                            run, ``--record``)
   top 5        0a6af29     +0.508 / +0.147     181.152         PASS        none: 31 passed, record written (whole
                                                                            run, ``--record``)
   ===========  ==========  ==================  ==============  ==========  ===========================================

Partition 1 lost setup at sign-off on a clock gate's enable. Every gate's enable takes ``~rst_n``, so the reset's
fanout now ends at 52 gates too, and the gates, which stand at the roots of their subtrees, are clocked earlier than
the registers. The flow read +0.17 ns on the path and sign-off -0.039 ns, about the 0.3 ns that separated the flow's
final report from sign-off in release 1.1 (+0.495 against +0.202 ns). Repair at global route now keeps 0.3 ns of
setup in hand, and partition 2 met setup at sign-off.

Partition 2 passed every check but ``electrical`` (and ``record``, whose figures were release 1.0's): the ring node's
output register ``ring_out_data[6]`` drives its port buffer 1.25 mm away on the east edge, and sign-off, whose slow
corner takes the extraction rules' capacitance times 1.12, read 310.7 fF against Liberty's 300. Capacitance margins
of 15% and 30% in the repair at global route left it at 306.9 fF (partitions 3 and 4): the estimate at global route
never flagged that wire. Partition 5 buffers signal wires over 1,000 um at the partition (``flow/cfr_stage/
route_repair.tcl``).

The top's first run (top 2) missed slew and capacitance on ``sg13g2_buf_2`` drivers of ``clip_thresh`` bits and
``ring_rst_n`` branches that run 1.7 mm over the partitions, where no repeater can stand; the repair margins at the
top went from 30% and 40% to 50% and 60% of slew and capacitance, and top 3 passed ``electrical``. Top 3 then read
-0.012 ns of removal at the fast corner in shift mode on the reset synchroniser's retiming registers, which the
trunk's balance pads clock 0.18 ns after the mean from which the port budget counts. The top's hold repair keeps
0.2 ns in hand from commit 788cacc on.

Partition 5 and top 5 are release 2.0's layouts. In whole runs with ``--record`` both levels passed, every goal
met: the partition 40.243 mW in the window (target 52.0), the top 181.152 mW (target 235.0) and its own logic 20.179
mW (target 27.0). Over the whole run (``make power-whole``) they drew 29.086, 130.482 and 14.137 mW. The top's marker
stage first failed on two markers between a ruled wire and a tapered wire of one clock net, 0.220 um apart against
the LEF's 0.210; the check now places such a marker on the taper (commit 0a6af29), and the top passed it with 946
markers, the partition with 957, all on tapers or pins.

.. table:: Project checks on partition 5 and top 5

   ======================  ==========================================================================================
   Check                   Result
   ======================  ==========================================================================================
   flat timing             PASS: func setup +0.143 ns (slow), hold +0.066 ns (fast); shift setup +6.383 ns, hold
                           +0.066 ns; sample chain +4.148, observation +0.244, ring +7.813, events +5.919 ns setup
   hops and stations       PASS: 165 sample-chain, 72 observation, 50 ring and 8 event paths, none failed
   scan shift              SCAN SHIFT PASS at both levels
   plain SDC read-back     PASS at both levels in both modes, 0 of 51 items differ
   antenna, strict deck    PASS, worst ratio 200.5, none above 220
   ======================  ==========================================================================================

These figures stand in ``runs/signoff.csv``. The release run, ``make signoff`` from a fresh clone at commit c791e23
with ``--release`` at both levels, built the same layouts and passed with the same figures (runs/make_signoff_4.rst).
