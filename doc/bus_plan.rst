Alloa-CFR bus plan
==================

Four buses run at the top between the partitions and the top's own logic. No top-level signal crosses a partition,
so the sample chain and the register ring hop from partition to partition through the plain channels (39.84 um
wide), the event lines leave each partition at its south edge, and the observation bus crosses every partition as a
feedthrough. Each bus has a fixed number of register stations, which fixes its latency. The partition's west and
east pins of one bus share their heights, so a bus runs straight across each channel.

Buses
-----

.. list-table:: Top-level buses
   :header-rows: 1
   :widths: 12 7 24 25 14 18

   * - Bus
     - Width
     - Path
     - Stations
     - Layers
     - Flat-timing slack (ns)
   * - Sample chain
     - 33
     - west zone to stage 0, stage to stage across the three channels, stage 3 to the east zone
     - 5, one a hop: ``u_hop0`` in the west zone, ``u_hop1`` to ``u_hop3`` in channels 0-1, 1-2 and 2-3,
       ``u_hop4`` in the east zone
     - pins on Metal3, west and east edges; routed on Metal2 23%, Metal3 35%, Metal4 42%
     - setup +4.148 (slow), hold +0.720 (slow), +0.254 (fast)
   * - Observation
     - 72
     - feedthrough in each partition, east pins to west pins, then across the channel to the next partition
     - 4, one a partition (``u_obs`` of each stage)
     - pins on Metal3, west and east edges; routed on Metal5 64%, Metal3 32%, Metal2 2%, Metal4 1%
     - setup +0.244 (slow), hold +0.881 (slow), +0.257 (fast)
   * - Ring
     - 10
     - node 0 in the west zone to stage 0, stage to stage across the channels, stage 3 to ``ring_out_*``
     - none, node register to node register
     - partition pins on Metal3, top pins on Metal4 (south edge); routed on Metal4 46%, Metal3 29%,
       Metal2 14%, Metal5 11%
     - setup +7.813 (slow), hold +0.590 (slow), +0.164 (fast)
   * - Events
     - 8
     - each partition's south edge to its event station in the south strip, then to the counters in the west zone
     - one a bit, two under each partition (``u_counters.peak_station[k]`` and ``overflow_station[k]``)
     - partition pins on Metal4, south edge; routed on Metal4 54%, Metal3 38%, Metal2 7%
     - setup +5.919 (slow), hold +0.660 (slow), +0.238 (fast)

A bus's width counts one direction of one link: the sample chain is ``valid``, I and Q, the ring is ``valid``,
``first`` and eight data bits, and the events are ``evt_peak`` and ``evt_overflow`` of four stages.

The pins' layers are set by the flow's pin stage. The routed layers are the shares of wire length, on the top's
final database of release 2.0 built by ``make signoff`` at commit c791e23, of the nets that reach each bus's pins on the partitions or the die edge,
read from its DEF by ``scripts/flow/bus_layers.py``. The top routes its signals on Metal2 to Metal5 and the partitions on Metal2 to TopMetal1. Note
that the plan puts the event lines on Metal5, while their pins stand on Metal4 with the other south pins and their
short runs to the stations under each partition stay on Metal2 to Metal4.

Stations and latency
--------------------

The hop and station check (``make hops``) traces every bit of every bus through the final netlists of both levels,
linked flat, with the scan enable low. It found every path as planned.

.. table:: Registers on each bus path, from the hop and station check

   ============  =====  ====================================================================  ========
   Bus           Paths  Registers between the port registers                                  Result
   ============  =====  ====================================================================  ========
   Sample chain  165    exactly one station per hop, so each hop is two cycles                 as planned
   Observation   72     exactly four, one in each partition, from stage 3 to stage 0           as planned
   Ring          50     none, each link is driven by the node's output register through       as planned
                        buffers alone
   Events        8      exactly one station, in the south strip under its own partition        as planned
   ============  =====  ====================================================================  ========

The check also places each station. Every hop station stands in its zone or channel, every event station in the
south strip under the middle of its own partition, and every observation station halfway across its partition, at
x = 813 to 846 um of 1,659 um. The flow fixes the observation and event stations there during global placement.

.. table:: Latencies measured by the testbench

   ======================  ========  ======  ======================================
   Latency                 Planned   RTL     Netlist (synthesized and final)
   ======================  ========  ======  ======================================
   Chain (cycles)          1,145     1,145   1,145
   Observation (cycles)    4         4       4
   ======================  ========  ======  ======================================

The RTL figures come from the top's whole sign-off runs of ``make signoff`` (``bench``, every one of the twelve
runs), and the netlist figures from their gate-level simulation (``gatesim``) of the synthesized and the final
netlist, which printed ``workload: chain latency 1145 cycles, observation bus 4 cycles`` from every start state.

Flat-timing run
---------------

The slacks above are release 2.0's, from the project's checks in its release run, ``make signoff`` from a fresh
clone at commit c791e23 (runs/make_signoff_4.rst), on the routed levels that it built, with the netlists and parasitics that sign-off extracted in its whole runs of both levels,
propagated clocks, and the top's constraints (5% derates, 250 ps setup and 50 ps hold uncertainty) in ``func`` at the
slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners. Each bus figure is the worst slack over the paths through
that bus's partition pins.

.. table:: Worst slack of the whole design in the same run (ns)

   =====  ======  =======  =======  ============================================================
   Mode   Corner  Setup    Hold     Worst endpoints
   =====  ======  =======  =======  ============================================================
   func   slow    +0.143   +0.236   clock gate enable of allocator 1 in stage 0 (setup), allocator
                                    product register's scan input in stage 0 (hold)
   func   fast    +2.350   +0.066   observation station in stage 3 (setup), allocator product
                                    register's scan input in stage 1 (hold)
   shift  slow    +6.383   +0.236
   shift  fast    +7.518   +0.066
   =====  ======  =======  =======  ============================================================

Flat timing passes in both modes at both corners, and every path through the partitions' pins is annotated.

Release 1.0's layouts, which release 1.1 keeps at the top (``make signoff`` at commit a01d674), read in ``func``:
sample chain setup +3.784 ns (slow), hold +0.254 (slow) and +0.101 ns (fast); observation +0.619, +0.829 and +0.211
ns; ring +7.847, +0.558 and +0.143 ns; events +6.085, +0.224 and +0.086 ns; the whole design +0.200 ns setup (slow)
and +0.052 ns hold (fast), and in ``shift`` +6.364 and +0.052 ns. Their routed layers were: sample chain Metal2 27%,
Metal3 25%, Metal4 48%; observation Metal3 38%, Metal5 60%, Metal2 2%; ring Metal4 51%, Metal3 34%, Metal2 10%,
Metal5 5%; events Metal4 58%, Metal3 37%, Metal2 5%.

Release 3.0
-----------

Release 3.0's release run, ``make signoff`` from a fresh clone at commit 1357b12 (runs/make_signoff_5.rst), ran the
same flat-timing check on its routed levels. Every bus keeps its plan, and the hop and station check found every path
as planned (165, 72, 50 and 8 paths).

.. table:: Worst slack through each bus's partition pins in release 3.0's release run, ``func`` (ns)

   ============  ===========  ===========  ===========  ===========
   Bus           Setup, slow  Hold, slow   Setup, fast  Hold, fast
   ============  ===========  ===========  ===========  ===========
   sample chain  +3.922       +0.480       +6.365       +0.214
   observation   +0.451       +0.752       +2.439       +0.193
   ring          +7.542       +1.054       +8.953       +0.359
   events        +5.686       +0.535       +6.973       +0.220
   whole design  +0.451       +0.188       +2.439       +0.045
   ============  ===========  ===========  ===========  ===========

The observation bus is now the worst path of the whole design at setup (``u_stage3/u_obs.obs_out[55]``), and an
allocator SRAM's data input in stage 0 at hold. In shift mode the worst setup slack is +6.184 ns.

The routed layers were read by ``scripts/flow/bus_layers.py`` from the top's final DEF of the same release run (the
development build's DEF at the same commit is byte-equal). The pins keep their layers and edges.

.. table:: Routed layers of release 3.0's buses, shares of wire length

   ============  ====  ========  ======  ======  ======  ======
   Bus           Nets  Length    Metal2  Metal3  Metal4  Metal5
   ============  ====  ========  ======  ======  ======  ======
   sample chain  330   22.3 mm   24%     30%     44%     1%
   observation   504   69.8 mm   2%      28%     --      69%
   ring          70    9.0 mm    15%     43%     40%     2%
   events        8     0.2 mm    22%     37%     41%     --
   ============  ====  ========  ======  ======  ======  ======

A dash is under 1%. Against release 2.0 the observation bus moved a little more onto Metal5 (64% to 69%) and the
ring off it (11% to 2%), onto Metal3.
