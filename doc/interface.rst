Alloa-CFR interface
===================

This is what you see at the ports and registers of ``cfr_top`` and of its partition ``cfr_stage``. The function and
arithmetic behind them are in the Alloa-CFR specification. It holds for release 1.1 and release 2.0 alike: release
2.0 gates clocks inside the block and changes nothing at the ports or in the registers, in any cycle.

Ports of the top
----------------

.. table:: ``cfr_top``

   ==============================  =====  =====  ==========  ==============================================================
   Port                            Dir    Width  Edge        Use
   ==============================  =====  =====  ==========  ==============================================================
   ``clk``                         in     1      south       main clock, 122.88 MHz
   ``ring_clk``                    in     1      south       register ring clock, 50 MHz, asynchronous to ``clk``
   ``rst_n``                       in     1      south       asynchronous reset of the ``clk`` domain, active low
   ``ring_rst_n``                  in     1      south       asynchronous reset of the ``ring_clk`` domain, active low
   ``smp_in_valid``                in     1      west        sample slot holds a sample
   ``smp_in_i``, ``smp_in_q``      in     16     west        sample, two's complement
   ``smp_out_valid``               out    1      east        as at the input, 1,145 cycles later
   ``smp_out_i``, ``smp_out_q``    out    16     east        processed sample; zero in an empty slot
   ``obs_in``                      in     72     east        observation bus from the predistorter
   ``obs_out``                     out    72     west        ``obs_in`` four cycles later
   ``ring_in_valid``               in     1      south       ring byte valid
   ``ring_in_first``               in     1      south       first byte of a packet
   ``ring_in_data``                in     8      south       ring byte
   ``ring_out_valid``,             out    1, 1,  south       the ring after the last node
   ``ring_out_first``,                    8
   ``ring_out_data``
   ``scan_en``                     in     1      south       scan shift enable; 0 in function mode
   ``scan_mode``                   in     1      south       scan mode: reset bypass; 0 in function mode
   ``scan_in``, ``scan_out``       in,    18     south       scan chains: bits 4k to 4k + 2 stage k on ``clk``, bit 4k + 3
                                   out                       stage k on ``ring_clk``, bit 16 the top on ``clk``, bit 17
                                                             the top on ``ring_clk``
   ==============================  =====  =====  ==========  ==============================================================

Every input is sampled and every output driven at the rising edge of its clock: ``clk`` for the sample and
observation ports, ``ring_clk`` for the ring ports. In shift mode both clocks come from the tester at 40 ns.

Ports of the partition
----------------------

``cfr_stage`` has the same sample, observation, ring, clock, reset and scan ports as the top, with four scan chains
(bits 0 to 2 on ``clk``, bit 3 on ``ring_clk``), and two event outputs, ``evt_peak`` and ``evt_overflow``, one-cycle
pulses on ``clk`` from registers, for each qualified peak whose computed error is not zero and for each such peak
that found no free allocator. Its ``rst_n`` and ``ring_rst_n`` are synchronous to their clocks. Each reset input may
fall at any time and rises just after an edge of its clock. It must stay low for at least six cycles of that clock,
and the partition captures its first sample or ring byte at the first rising edge at which the input is high. The
sample and ring inputs and ``obs_out`` are on its west edge, the sample and ring outputs and ``obs_in`` on its east
edge, and the clocks, resets, scan ports and events on its south edge. It has one parameter, ALLOCATORS (1 to 3,
default 2), which the top never overrides.

Sample stream
-------------

A sample is presented on ``smp_in_*`` and captured at a rising edge of ``clk``. There is no back-pressure: every
cycle is a slot, and a slot with ``smp_in_valid`` low is empty. ``smp_out_*`` shows the processed slot 1,145 cycles
after its capture, with the same valid bit. I and Q of an empty output slot are zero. A valid output I is never
0x8000. ``smp_in_*`` may carry -32,768, which the input gain saturates to -32,767. A partition's input never carries
a valid I of -32,768. The chain latency does not depend on the data, the configuration or any earlier traffic.

``obs_out`` shows the value that ``obs_in`` had at the rising edge four cycles earlier.

Register ring
-------------

Bytes
~~~~~

A byte is transferred at a rising edge of ``ring_clk`` where ``ring_in_valid`` is high. ``ring_in_first`` marks the
first byte of a packet. Bytes of one packet may have idle cycles between them. A node re-frames on every first byte
and drops a partial packet; a byte with ``first`` low outside a packet is dropped.

Packets
~~~~~~~

Every packet has nine bytes.

.. table:: Packet

   ======  ===========  ========================================================================================
   Byte    Field        Meaning
   ======  ===========  ========================================================================================
   0       hop          node that executes the packet: 0 the top, k + 1 stage k
   1       op           0x00 read, 0x01 write; any other value is answered with status 0x03
   2, 3    address      register address, byte 2 the high byte
   4 to 7  data         write data, or the read data on the way out; byte 4 the most significant
   8       status       sent as 0x00; set by the executing node
   ======  ===========  ========================================================================================

Every node, the executing one included, decrements the hop count of each packet it sends on, so every packet leaves
``ring_out_*`` with hop count (sent hop count - 5) mod 256. The executing node sends the packet on once it is
done, with the status set, and for a read that completed with the register value in bytes 4 to 7.

.. table:: Status

   ======  ==============  ===================================================================================
   Code    Name            Meaning
   ======  ==============  ===================================================================================
   0x00    not executed    no node had the hop count (sent at 5 or more)
   0x01    done            the read or write was carried out
   0x02    refused         not carried out; send it again later: the node's slot was busy, its clk side was
                           in reset during the transfer, or the write breaks a write rule of its node
   0x03    error           not carried out: unknown address, read-only register, value out of range or bad op
   ======  ==============  ===================================================================================

A refused or erroneous packet has no effect and keeps the data bytes it was sent with. Where two outcomes apply, a
busy slot or a clk side in reset gives refused whatever the rest of the packet holds; otherwise a value out of range
or an unknown address gives error before any write rule is looked at. Range checks apply to the whole 32-bit data
word (``THRESH`` = 0x00010005 is an error); ``CTRL``, ``CLIP_CTRL`` and ``GAIN`` take their fields, ignore the
other bits, and read them as 0.

Slot and spacing
~~~~~~~~~~~~~~~~

A node has one packet slot. A packet for the node is taken into the slot when the slot is free and the node's clk
side is out of reset; otherwise it passes on refused. Both are decided at the packet's first byte. The slot is busy
from the packet's last byte until the node has sent the packet on, about 14 ``ring_clk`` cycles when the ring carries
nothing else. Passing packets go through a node in two ``ring_clk`` cycles. A passing packet is never interrupted:
the node sends its own packet at the next packet boundary, and a passing packet that starts meanwhile waits in a
nine-byte forward buffer. A refused packet can therefore leave ahead of the packet held in the slot, so answers may
leave a node out of the order in which the packets arrived, while execution keeps that order.

Packets whose first bytes are at least 64 ``ring_clk`` cycles apart, each sent with no idle cycle between its bytes,
are never refused for a busy slot. A posted write
(see below) can still be refused if another posted write of the same stage waits. Once a stage is disabled and its
allocators are idle, a posted write is applied within four ``clk`` cycles of the cycle in which the clk side takes
the request, so a table load at the 64-cycle spacing is never refused. Packets sent closer than that may be refused,
and software sends every refused packet again.

Ordering
~~~~~~~~

Packets to one node are executed in the order they arrive. A read after a write to the same register returns the
written value, and a posted write that is still waiting is not visible to a read. Packets to different nodes are
independent.

Registers of the top (hop count 0)
----------------------------------

.. table:: Top registers (32-bit, clk domain)

   ====================  ==========  ======  ===========  ===========================================================
   Name                  Address     Access  Reset        Contents
   ====================  ==========  ======  ===========  ===========================================================
   ``ID``                0x0000      R       0x43465231   constant
   ``CLIP_CTRL``         0x0001      RW      0            bit 0: clipper enable
   ``GAIN``              0x0002      RW      0x00004000   bits 15:0: input gain, Q2.14
   ``CLIP_T``            0x0003      RW      32,767       bits 15:0: clipper threshold Tc, 1 to 32,767
   ``SNAPSHOT``          0x0004      W       \-           any write copies all eight counters; reads as 0
   ``PEAK_COUNT``        0x0010+k    R       0            snapshot of stage k's peak counter, k = 0 to 3
   ``OVERFLOW_COUNT``    0x0018+k    R       0            snapshot of stage k's overflow counter, k = 0 to 3
   ====================  ==========  ======  ===========  ===========================================================

Write rules and outcomes:

- ``GAIN`` can be written at any time; it takes effect between two samples.
- ``CLIP_T`` is written only while ``CLIP_CTRL.enable`` is 0; a write while it is 1 is refused. A value of 0 or over
  32,767 is an error.
- ``CLIP_CTRL`` can be written at any time. The clipper applies the new enable from the next sample on.
- A counter snapshot and an event in the same cycle: the snapshot holds the count before that event, and the event is
  in the next snapshot. Counters wrap at 2^32 and are cleared only by reset.
- ``SNAPSHOT`` reads as 0. Writing ``ID`` or a counter is an error.
- ``PEAK_COUNT`` counts the peaks that stage k qualified while enabled and whose computed error e is not zero in both
  I and Q. ``OVERFLOW_COUNT`` counts those of them that found no free allocator. A qualified peak whose e is zero in I
  and in Q counts in neither (release 1.0 counted it in both, as a peak and, with no allocator free, as an overflow).
- The snapshot is taken at the counters, which count the events one cycle after the event stations register them.

Registers of a stage (hop count k + 1)
--------------------------------------

.. table:: Stage registers (clk domain)

   ==============  ===================  ======  ========  ===================================================================
   Name            Address              Access  Reset     Contents
   ==============  ===================  ======  ========  ===================================================================
   ``CTRL``        0x0000               RW      0         bit 0: enable (RW); bit 1: posted write waiting (R); bit 2: an
                                                          allocator has a queued pulse (R)
   ``THRESH``      0x0001               RW      32,767    bits 15:0: T, 1 to 32,767; posted
   ``WINDOW``      0x0002               RW      4         bits 2:0: W, 1 to 4; posted
   ``HALFLEN``     0x0003               RW      255       bits 7:0: C, 51 to 255; posted
   ``TABLE``       0x1000 + j           RW      none      tap j (0 to 511): I in bits 31:16, Q in bits 15:0; posted
   ==============  ===================  ======  ========  ===================================================================

Write rules and outcomes:

- ``THRESH``, ``WINDOW``, ``HALFLEN`` and ``TABLE`` writes are accepted only while ``CTRL.enable`` is 0 and no posted
  write waits; otherwise they are refused. A value out of range is an error. An accepted write is posted into the
  holding register and applied once every allocator's queue is empty; the packet's status is done as soon as it is
  posted. A table write goes to every pulse copy in the same cycle, so a table write never meets an allocator read.
- A write that sets ``CTRL.enable`` while a posted write waits is refused, so the stage never runs on a configuration
  that is still waiting. A write that clears it is accepted at any time. Enabling or disabling changes which peaks are
  granted from the next cycle on; queued pulses always finish with the C and table they started with.
- A read of ``THRESH``, ``WINDOW``, ``HALFLEN`` or ``CTRL`` returns the value in force, never a posted one. A read of
  ``TABLE`` is refused while the stage is enabled, a pulse is queued or a posted write waits, because the single-port
  SRAM is then the allocator's. It reads the copy of allocator 0.
- Unknown addresses are an error.

Resets
------

.. table:: Reset

   ==============  ==========================  ==================  ==========================================================
   Reset           Minimum length              Release             What it does alone
   ==============  ==========================  ==================  ==========================================================
   ``rst_n``       4 ``clk`` cycles            3rd ``clk`` edge    clears the clk-domain registers: the sample pipelines (the
                                               with the pin high   chain holds empty slots), the configuration (stages and
                                                                   clipper disabled, reset values above), posted writes,
                                                                   queued pulses, counters and the observation stations. The
                                                                   SRAM contents stay, but for the word of a table write
                                                                   that is being applied as the pin falls, which may take
                                                                   any value. The crossing's acknowledge and answer
                                                                   registers stay too. A ring transfer that the clk side
                                                                   answered two or more ``clk`` edges before the pin falls
                                                                   completes with that answer; one answered at the last
                                                                   edge before it falls, or seen during or right after the
                                                                   reset, is answered refused and has no effect. A posted
                                                                   write answered done but not yet applied is lost.
   ``ring_rst_n``  4 ``ring_clk`` cycles       3rd ``ring_clk``    clears every ring-domain register except the held address
                                               edge with the pin   and data, the forward buffer's storage and the ring side's
                                                                   synchronisers: partial packets, forward buffers and slots are
                                               high                dropped, and packets on the ring are lost. A crossing in
                                                                   flight ends cleanly: the clk side sees the request fall and
                                                                   drops its acknowledge. A write that the clk side had
                                                                   already performed stays; the sample stream is untouched.
   ==============  ==========================  ==================  ==========================================================

The pin may fall at any point of a clock cycle. The reset is asserted in every destination as soon as the pin falls,
and released in all destinations at the same edge. The minimum lengths cover the handshake: a ring reset of four
``ring_clk`` cycles (80 ns) outlasts the clk side's three-cycle response to the falling request, so every synchroniser
reads settled values when the ring domain leaves reset.

First transfer after a reset: the input register captures its first sample at the fourth rising edge of ``clk`` at
which ``rst_n`` is high, and node 0 captures its first ring byte at the fourth rising edge of ``ring_clk`` at which
``ring_rst_n`` is high. A packet whose first byte comes earlier is dropped whole. While a domain is in reset its ports
accept nothing: samples are dropped as empty slots, ring bytes are dropped, and a packet for a node whose clk side is in
reset is refused.

In scan mode (``scan_mode`` = 1) both resets bypass their synchronisers and come straight from the pins, in every
destination, so that the reset stays under the tester's control throughout shift.
