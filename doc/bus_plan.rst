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
     - partition pins on Metal3, west and east edges
     - setup +4.612 (slow), hold +0.618 (slow), +0.226 (fast)
   * - Observation
     - 72
     - feedthrough in each partition, east pins to west pins, then across the channel to the next partition
     - 4, one a partition (``u_obs`` of each stage)
     - partition pins on Metal3, west and east edges
     - setup +0.521 (slow), hold +0.827 (slow), +0.314 (fast)
   * - Ring
     - 10
     - node 0 in the west zone to stage 0, stage to stage across the channels, stage 3 to ``ring_out_*``
     - none, node register to node register
     - partition pins on Metal3, top pins on Metal4 (south edge)
     - setup +6.857 (slow), hold +0.838 (slow), +0.316 (fast)
   * - Events
     - 8
     - each partition's south edge to its event station in the south strip, then to the counters in the west zone
     - one a bit, two under each partition (``u_counters.peak_station[k]`` and ``overflow_station[k]``)
     - partition pins on Metal4, south edge
     - setup +5.804 (slow), hold +0.801 (slow), +0.300 (fast)

A bus's width counts one direction of one link: the sample chain is ``valid``, I and Q, the ring is ``valid``,
``first`` and eight data bits, and the events are ``evt_peak`` and ``evt_overflow`` of four stages.

The layers are those of the pins, which the flow's pin stage places. The top routes its signals on Metal2 to Metal5
and the partitions on Metal2 to TopMetal1, and the layers that the router gives each bus are read from the routed
databases once they exist. Note that the plan puts the event lines on Metal5, while their pins stand on Metal4 with
the other south pins.

Stations and latency
--------------------

The hop and station check (``make hops``) traces every bit of every bus through the placed netlists of both levels,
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

The check also places each station. Every hop station stands in its zone or channel, and every event station under
its own partition. The observation stations, however, stand at x = 19 to 487 um from the west edge of the
1,659 um partition (half of them within 51 um), not halfway across the logic band as the specification plans. The
observation bus therefore crosses nearly the whole partition between ``obs_in`` and its station, which is why it has
the smallest setup slack of the four buses. Its worst path runs from the ``obs_in`` pin of the top (4.4 ns budget)
to stage 3's station in 2.6 ns.

.. table:: Latencies measured by the testbench

   ======================  ========  ======  ==============================================================
   Latency                 Planned   RTL     Netlist
   ======================  ========  ======  ==============================================================
   Chain (cycles)          1,145     1,145   not yet measured
   Observation (cycles)    4         4       not yet measured
   ======================  ========  ======  ==============================================================

The RTL figures come from the run ``signoff run signoff/cfr_top.toml --only design,bench --out
build/checks/so_bench`` on the working tree at commit 6d7cf3e, which printed ``bench_chain_latency_cycles=1145`` and
``bench_obs_latency_cycles=4`` (and 1,000 samples per kcycle). The netlist figures come from sign-off's gate-level
simulation (``gatesim``) of the final netlists, which has not been run yet. Until then the hop and station check
gives the structural count on the placed netlist, which agrees with the plan but is no simulation.

Flat-timing run
---------------

The slacks above come from the flat-timing run of ``make -k checks`` at commit aabeece, on the placed databases
``build/flow/cfr_stage/9_detail_place.odb`` and ``build/flow/cfr_top/9_detail_place.odb``. They rest on parasitics
estimated from placement, not extracted, and on ideal clocks, since neither level had a clock tree yet. Each figure
is the worst slack over the paths through that bus's partition pins, with the top's constraints (5% derates, 250 ps
setup and 50 ps hold uncertainty) in ``func`` at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners.

.. table:: Worst slack of the whole design in the same run (ns)

   =====  ======  =======  =======  ============================================================
   Mode   Corner  Setup    Hold     Worst endpoints
   =====  ======  =======  =======  ============================================================
   func   slow    -0.022   -0.591   clipper multiplier (setup), delay-line SRAM ``A_DIN`` (hold)
   func   fast    +2.022   -0.241   observation station of stage 3, delay-line SRAM ``A_DIN``
   shift  slow    +6.450   -0.591   ring node status register, delay-line SRAM ``A_DIN``
   shift  fast    +7.456   -0.241   ring node status register, delay-line SRAM ``A_DIN``
   =====  ======  =======  =======  ============================================================

Flat timing therefore fails in this run, though no bus path does. The setup miss is inside the top's clipper, the
same -0.022 ns as the top's own placement reports. The hold misses are the SRAM input hold inside the partitions,
which the clock tree covers by tapping the SRAM clock pins early. Both must be judged again on the routed levels
with extracted parasitics and propagated clocks before the bus slacks count as sign-off figures.
