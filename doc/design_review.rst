Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through
it. Every finding below was shown with a failing case, and each is fixed in the specification. Findings R1 to R8 come
from the first round and S1 and S2 from a second reading of the plan. The last column names the testbench run
(``+test=NAME`` of the top's testbench) or flow run that covers the finding; the README says which of them pass.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - An allocator stayed busy for 256 + C cycles, a whole pulse's flight. C = 63 with peaks at 0, 130 and 260 lost the third; C = 10 with a peak every 30 cycles lost 7 of 9.
     - Each allocator queues three granted pulses and takes a new peak once its last grant is 2C + 1 cycles old. C is limited to 51 to 255.
     - ``c51`` (peaks exactly 2C + 1 apart on one allocator, all cancelled; three overlapping peaks, the third an overflow)
   * - R2
     - serious
     - A new grant in the cycle of the old pulse's last tap scaled that tap by the new error (C = 255: tap 510 issued at k, the new e latched at k + 1, the tap's data at the multiplier at k + 2).
     - The error travels down the address, read and multiply pipeline beside its tap.
     - ``c255`` (back-to-back pulses on one allocator, compared bit-exactly); an assertion in ``cfr_allocator`` on the error of each tap
   * - R3
     - serious
     - After a reset the delay line sent about 276 stale or random SRAM words out as valid samples, and random words made the later stages detect peaks.
     - A fill flag holds the read side at empty slots until the first word written after the reset returns. Stages leave reset disabled.
     - ``reset_clk`` and ``reset_both`` (SRAMs random in gate simulation); the four-state simulation
   * - R4
     - serious
     - The ring had no flow control, and a node took packets while its clk side was in reset: 511 back-to-back table writes lost about 30 packets, and a write during reset was applied after it.
     - One packet slot a node; a packet it cannot take passes on refused. Table writes are posted on the clk side. The interface specification states the spacing that is always accepted.
     - ``regs`` (back-to-back table load, refusals counted and resent); ``reset_clk`` (a write during rst_n refused, without effect)
   * - R5
     - serious
     - Packets had no start marker, so a packet begun in the first ring cycle after the ring reset was cut, and every later packet misframed.
     - ``ring_*_first`` marks each first byte; nodes re-frame on it and drop partial packets. The first accepted ring cycle after reset is specified.
     - ``reset_ring`` (packets begun at the first accepted edge and one cycle earlier)
   * - R6
     - minor
     - T, W and C written while the stage ran were read at different pipeline depths: T raised from 10,000 to 20,000 under a sample of 15,000 gave e = -x/3 and raised the peak.
     - T, W, C and the tables are written only while the stage is disabled and applied once its allocators are idle; Tc only while the clipper is disabled.
     - ``regs`` (T written while enabled is refused and has no effect)
   * - R7
     - minor
     - SRAM input hold at the slow corner (0.85 to 0.92 ns) binds: with balanced clocks about 140 inputs a partition missed hold by about 0.6 ns.
     - The SRAM clock pins are tapped about 0.7 ns ahead of their driving flops at slow (0.3 ns at fast).
     - Partition: SRAM clock taps (run record), and the hold slack at the slow corner of the partition's sign-off runs, +0.200 ns in the run of ``make signoff`` at commit a01d674 (the SRAM data inputs bind it)
   * - R8
     - minor
     - The error was not ready when the window decided (t + 8 to t + 14 against t + 6), and the 22-cycle look-ahead was not split.
     - The decision is taken at t14, where the error is ready, and the specification gives the look-ahead register by register, with the multiplier depth from a synthesis at the slow corner.
     - the first synthesis and placement of the stage; every testbench run measures 1,145 cycles
   * - S1
     - serious
     - An Enable write overtook a posted write: disable, C = 100 and enable sent 1 us apart were all accepted while the allocators stayed busy, so the stage ran with the old C, or changed C in an idle cycle while running.
     - A write that sets Enable while a posted write waits is refused; clearing Enable is always accepted.
     - ``regs`` and ``posted``
   * - S2
     - serious
     - The reset retiming registers sat after the scan bypass, so in shift a 0 shifting through a partition's retiming register reset that partition and lost its chain data.
     - The scan_mode bypass sits after each retiming register, so in scan mode every destination's reset comes from the pin.
     - an assertion in ``cfr_reset_sync``; ``make scan-shift``, which shifts all 18 chains of the placed flat top together and watches every partition reset port (``make checks-fail`` shows it failing without the bypass)

The budgets found closed in the same review were the SRAM read setup (+0.64 ns at slow without an early clock), the
1,145-cycle chain and the two-cycle hops, the observation bus at 4.4 ns, the event path, the SRAM row width, pins and
channels, the die outline, and the split of the IR-drop limit into 1.5% for each level.

ECO 1 (peaks with no error) was reviewed in the same way, against the requirements, the ECO 1 plan and the released
RTL, specification and spare-cell scripts. The review traced the alignment of ``peak_pipe[3]`` with the error
registers at t13 through the RTL and found three minor faults, each fixed in the plan before the change was made.

.. list-table:: ECO 1 findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - minor
     - The computed e is zero for peaks up to about 2.8 LSB above T, not only under one LSB: T = 16,650, x = (-15,363, -6,426) gives g = 65,534, f = 2 and e = (0, 0) against an exact error of (-3, -1), and T = 11,500, x = (9,679, 6,213) gives e = (0, 0).
     - The rule is stated on the computed e, and the specification's section Thresholds from stage to stage gives the true size.
     - ECO 1's testbench cases ``zero_16650`` and ``zero_11500``, compared with the model
   * - E2
     - minor
     - Spare cells and their tie nets are dont_touch, so cutting a spare input from its tie net is refused.
     - The ECO stage clears the flag on each cell and tie net that it uses, and sets it again.
     - the ECO stage's run (every used pin reconnected, the change list) and ``frozen`` in ``cfr_stage-eco1``
   * - E3
     - minor
     - The top's design file lists rtl/cfr_stage.sv and the release 1.0 cases, so the top's ECO run would fail ``levels`` or run the old function.
     - The top's ECO design file lists the patched RTL and cases, and the interface specification restates the counters.
     - the whole run of ``cfr_top-eco1``, its ``levels`` check

The low-power revision (release 2.0) was reviewed in the same way, against the requirements, the revision's plan and
release 1.1's RTL, specification and run records. The review found four serious faults and two minor ones, each
fixed in the plan. Findings P1 and P2 concern the revision's RTL and are covered by its own checks (the verification
notes, section on the clock gating). P3 to P5 are covered by the power baseline of release 1.1 (the Alloa-CFR power
baseline document) and by the release build, P6 by the revision's floorplan.

.. list-table:: Low-power revision findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - A lowered T lets a slot be flagged whose error path never loaded. Stage disabled at T = 12,000, T = 10,000 posted and applied when the allocators go idle, enable served in the next cycle c. The slot at t0 = c - 3 with x = (11,000, 0) passes the t3 candidate test with 12,000² and the detector's test with 10,000². Release 1.1 grants e = (1,000, 0); a gated error path passes a stale e or drops the peak.
     - The error path's gates stay open for every slot that any T² in flight could flag, and a formal proof shows that a set flag in ``peak_pipe[3]`` implies a loaded e at t13. P7 corrects where the open window begins.
     - ``make proof``; ``make sidebyside``, with the enable served in each of the cycles 0 to 16 after a posted write applies
   * - P2
     - serious
     - "No pulse in flight" stops the allocator in cycles where it works. Table writes and reads happen while both allocators are idle, so a stopped capture register returns a stale tap to the ``regs`` read-back. The grant cycle loads ``stamp <= now`` with no pulse in flight, so taps come one cycle late at C = 51 and tap 0 is lost at C = 255. A product register stopped with the last tap subtracts h[255 + C]·e from every later sample.
     - Each register's enable is stated: the counter, address and control registers while a grant, a pulse, a table write or a table read is in progress; the capture register in the cycle after any macro read; the multiplier pipeline while a valid bit is set and one cycle more. New gates are open in reset.
     - the testbench's ``regs``, ``c51`` and ``c255``, which stay as they are for the revision, and ``make sidebyside``; the fault of ``cfr_stage`` that keeps the product register from returning to zero
   * - P3
     - serious
     - Sign-off has no power window, so it averages over the whole workload run while samples flow only from 180.4 to 238.6 us. At least 75% of the run is ring configuration with empty slots, and a saving under traffic moves the figure by at most a quarter of itself.
     - Power is measured in the window (``from_ns = "workload_start_ns"``, ``to_ns = "workload_end_ns"``) at both levels, with the whole-run figure beside it, and the revision's targets are set from that baseline.
     - the windowed runs ``cfr_stage-baseline`` and ``cfr_top-baseline`` of ``make power`` and the power baseline document; the revision's own sign-off configurations
   * - P4
     - serious
     - Release 1.1's RTL has no home once the revision edits the mainline. The first gating commit changes ``rtl/``, so ``cfr_stage-eco1``'s ``equiv`` compares the ungated ECO netlist with the revised RTL and fails, and a side-by-side simulation has no release 1.1 RTL.
     - Releases keep frozen sources, read by their design files and the ECO stage.
     - release 1.1's tree, extracted from its commit into ``build/release-1.1`` (``make release-src``), and ``make signoff`` at the head, which rebuilds release 1.1 byte for byte and signs it off
   * - P5
     - minor
     - The plan counted an SRAM saving that is already taken: ``A_MEN`` is already the OR of tap fire, table write and table read.
     - Measure 2 is ranked on registers only.
     - the power baseline document (SRAM accesses per cycle and port, and the SRAM floor)
   * - P6
     - minor
     - The floorplan derives the height from the synthesized area, so about 165 um² more cells add a 3.78 um row: 1,706,088 um² against the goal of 1,700,000 um².
     - The revision's floorplan reads release 1.1's outline.
     - the floorplan stage, which stops unless the built die and core equal release 1.1's, the flow's outline check, and the revision's sign-off (die-area goal)

A second review of the revision, after release 1.1's power baseline, read the requirements, the plan's second step
with its targets, the baseline document and the RTL of the detector, error former, allocator and clipper. It found
two serious faults and one minor one, each fixed in the plan, and corrected P1's fix, whose window began too late.

.. list-table:: Second low-power revision findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P7
     - serious
     - P1's open window starts at the threshold load, after two affected slots passed their candidate test. T = 12,000 to 10,000 posted, loaded in cycle w, enable served in w. The slot at w - 4 with x = (11,000, 0) is no candidate at t3 (w - 1, against 12,000²), the detector flags it at w + 3 against 10,000², and release 1.1 grants e = (1,000, 0) at w + 10; a gated path passes a stale e or drops the peak. The slot at w - 5 likewise.
     - The gates stay open while the stage is disabled and for ``OPEN_CYCLES`` cycles after it is enabled. T changes only while the stage is disabled and a posted write holds the enable back. The proof decides ``OPEN_CYCLES``: 1, since it fails at 0 and passes at 1.
     - ``make proof`` (and its fault of a window cut by a cycle); the lowered-T bench, with a sample at each t0 from w - 8 to w + 4, passing on release 1.1's RTL and the mainline's, an extra bench of both configurations; ``make sidebyside``
   * - P8
     - serious
     - With the testbench locked, nothing of sign-off's reaches the gating: no locked test loads a threshold close to an enable, so a window fault passes every locked test, and a mutant that only keeps a gate open is equivalent through a ten-stage invariant.
     - The revision's proof, directed bench and side-by-side run carry the gating; ``[[fault]]`` entries of ``cfr_stage`` fail on those commands; mutants run on the first revised RTL, and a keep-open survivor is listed with the project's proof as its reason.
     - the faults of ``cfr_stage`` (window cut, product register held); the mutant runs on the revised RTL (the verification notes)
   * - P9
     - minor
     - The stated allocator enables miss the cycle that enters a pulse into the multiplier pipeline: at C = 100 the first tap is fired with no valid bit set yet, so "while a valid bit is set" never loads the pipeline's entry stage and the pulse is lost.
     - The entry stage loads whenever a tap is fired, each later stage while its own valid bit is set, and the product register one cycle more.
     - the testbench's ``c51``, ``c255`` and ``workload``; ``make sidebyside``

Area revision review
--------------------

The review of the area revision, release 3.0, read the requirements, the plan's section on the revision, and release
2.0's RTL of the multiplier, allocator, detector, error former, clipper and input gain, its proof files, sign-off
configurations and run records. It found two serious faults and two minor ones, each fixed in the plan, and found
closed the partition outline, the logic band's utilisation with the unchanged macros, the die, the three-multiplier
product (exact at 17 x 16 signed, its sums within 33 bits) and the power goals' sum (4 x 41.0 + 20.6 = 184.6 mW
against 185.0).

.. list-table:: Area revision findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - serious
     - The gating proof cannot read the folded squarers, or cannot finish with them. It sets ``FREE_PRODUCT`` on ``u_detect.u_square_i`` and ``u_square_q`` of the ``cfr_mult`` stand-in, and with exact squarers the proof timed out.
     - A squarer stand-in with the same clocks, two-cycle pipeline and ``FREE_PRODUCT``, whose product ``{a, a}`` (65,537 a) is injective and increasing. The instances keep their names.
     - ``make proof`` and ``make proof-fail`` on the revised RTL; the ``window_short`` fault of ``cfr_stage``
   * - A2
     - serious
     - Measure 3 puts a 17-bit adder in series on the tap path, and a placed slack says little, since the flow read the partition about 0.3 ns kinder than sign-off.
     - Measure 3 is decided before the RTL freeze on a routed trial partition judged by sign-off's timing check, and kept only with at least release 2.0's +0.061 ns there.
     - the trial's sign-off timing run (+0.736 ns, measure kept) and its run record; the flow's timing now reads as sign-off does
   * - A3
     - minor
     - Storing e's sum and difference from the grant widens the queue entries and ``entry_error``, ``read_error`` and ``capture_error`` from 32 to 50 bits, 108 flip-flops an allocator.
     - The sum and difference are formed between ``read_error`` and ``capture_error``, off the tap path, and the queue stays 32 bits wide.
     - the size table by unit (17 flip-flops added to ``capture_error`` an allocator)
   * - A4
     - minor
     - The top has nine multipliers, not seven: five in the clipper's error former, the clipper's two squarers and the input gain's two. On seven the top's cell target did not close.
     - Count corrected to nine; the clipper's two squarers are folded like the detector's.
     - sign-off's size check at the top
