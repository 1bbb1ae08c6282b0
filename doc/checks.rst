Alloa-CFR project checks
========================

The sign-off command judges each level on its own. Three checks of the project's own cover what it leaves out:
shifting through every scan chain, timing both levels flat, and counting the registers on every top-level bus.
They read the flow's databases as they stand and never rebuild them, and they write everything under
``build/checks``.

Running the checks
------------------

Run all three with ``make -k checks``, or one of them with ``make scan-shift``, ``make hops`` or ``make flat-timing``.
Each prints its progress, ends with a PASS line, and exits non-zero with a line beginning ``FAIL`` when a figure is
off or when it cannot run (a missing tool, file or record, a crash or an unread report).

By default the checks read each level's last database in stage order under ``build/flow/NAME``. You can name
another one, for example ``make checks CHECK_DB_cfr_stage=build/flow/cfr_stage/10_detail_place.odb``. The export
step (``scripts/checks/export.tcl``, in OpenROAD) writes the level's netlist with ``write_verilog``, the places of its
clocked cells, and its parasitics at the slow and fast corners. It extracts the parasitics with the platform's
nominal rules (``rcx_patterns.rules``) once the database is routed, and estimates them from placement before that,
and it records which in ``build/checks/export/NAME.info``. It also records whether the level has a clock tree. An
export is redone when its database, its script or ``CHECK_PARASITICS`` (``auto``, ``estimate`` or ``extract``)
changes.

``make checks-fail`` shows each check failing on a bad input. It was last run at commit 5d7d460 on the exports of the
routed databases that ``make signoff`` built at commit a01d674. The bad netlists are written from the exported ones by
``tests/cases/checks/mutate_netlist.py``, and the bad constraints are in ``tests/cases/checks/setup_uncertainty.sdc``.

.. table:: Bad inputs and the failures they give

   =========================================  =============  ==================================================
   Bad input                                  Check          Failure
   =========================================  =============  ==================================================
   one flop of chain 0 left out               scan shift     chain 0 has 1,139 flops, the flow stitched 1,140
   partitions reset from the retiming         scan shift     chains 0 to 15 come back wrong, and every
   registers, without the scan_mode bypass                   partition's ``rst_n`` and ``ring_rst_n`` is asserted
   hop station ``u_hop2`` bit I[3] passed by  hops           hop 2 reaches stage 2 without a register
   observation station bit 5 passed by        hops           ``obs_out[5]`` is reached after 0 registers
   setup uncertainty of 45 ns                 flat timing    negative setup slack in shift at both corners
   =========================================  =============  ==================================================

Scan shift
----------

``scripts/checks/scan_shift.sh`` runs once for the partition and once for the top, with the partition's netlist
linked into the top's four ``cfr_stage`` instances, so that all 18 chains of the top shift together.

The chain tracer (``scripts/checks/scan_chains.py``) follows each chain in the netlist from ``scan_in[k]`` through
the flops' ``SCD`` pins, buffers and inverters to ``scan_out[k]``. It fails on a break, a fork, a loop, a chain that
ends on another port, a chain on more than one clock, or a scan flop on no chain, and it compares each chain's clock,
length, first and last flop with the flow's record (``build/flow/NAME/reports/scan_chains.txt``).

The testbench (``scripts/checks/scan_shift_tb.sv``) is built in Verilator with cell models that Yosys writes from
the Liberty functions (``read_liberty``), the kit's SRAM models, and a model of ``sg13g2_slgcp_1`` of the project's
own (``scripts/checks/sg13g2_slgcp_1.v``), since Liberty gives the clock gates no function. It holds
``scan_mode`` and ``scan_en`` high and both reset pins inactive, toggles ``clk`` and ``ring_clk`` together at 40 ns
from a random start state, and shifts a pseudo-random pattern into every chain for the longest chain's length plus
600 cycles. Each ``scan_out`` must give its pattern back after exactly the traced length. When it does not, the
testbench searches for the delay that fits and reports it.

At the top the testbench also covers the case of the design review in which shifted data reset a partition. It
watches the ten reset retiming registers of ``cfr_reset_sync`` (five on each clock) and counts the cycles in which
each held a shifted 0, and it samples every partition's ``rst_n`` and ``ring_rst_n`` in every cycle. The check fails
if a retiming register never held a 0 or a partition's reset was ever asserted.

.. table:: Chains in the checks of ``make signoff`` at commit a01d674

   ===================  ==============  ===================  =======================================================
   Level                Chains          Lengths              Result
   ===================  ==============  ===================  =======================================================
   ``cfr_stage``        4               1,140, 1,140,        every chain intact, at its traced length, as stitched
                                        1,141 on ``clk``,
                                        192 on ``ring_clk``
   ``cfr_top``, flat    18              4 x the partition's  every chain intact, at its traced length; the retiming
                                        four; 2,514 on       registers held a shifted 0 in 1,055 to 1,452 cycles
                                        ``clk`` and 199 on   each and no partition reset was asserted
                                        ``ring_clk``
   ===================  ==============  ===================  =======================================================

The top's chains hold 17,165 flops. The Verilator build of the flat top takes about two minutes with four threads and
the shift itself well under a second.

Hops and stations
-----------------

``scripts/checks/hops.py`` links the two exported netlists flat and traces every bit with the scan enable low, so
scan data, clock, reset and gate pins are not followed. It requires the following.

- Each sample-chain hop passes exactly one register between the sending port register (the launch register of
  ``cfr_input_gain`` for hop 0) and the receiving port register (the clipper's input register for hop 4). The
  station stands in the top, and for hops 1 to 3 in its own channel.
- The observation bus passes exactly four registers from ``obs_in`` to ``obs_out``, one in each partition from
  stage 3 to stage 0, and reaches nothing else.
- Each ring link is driven by the previous node's output register through buffers alone.
- Each partition's event output is driven by a register and reaches exactly one station in the top.

It prints every path with its registers and their places. The checks of ``make signoff`` at commit a01d674 found all 165 sample-chain paths, 72 observation paths, 50 ring paths and 8 event paths as planned.
The bus plan gives the places.

Flat timing
-----------

``scripts/checks/flat_timing.sh`` runs ``scripts/checks/flat_timing.tcl`` in four single-threaded ``sta`` sessions,
one for each mode (``func``, ``shift``) and corner (slow 1.08 V 125 C, fast 1.32 V -40 C). Each session reads the
corner's cell and SRAM Liberty, both netlists, links ``cfr_top`` with its four partition copies, reads the top's
parasitics and the partition's for each copy (``read_spef -path u_stageK``), and reads the committed
``sdc/cfr_top.sdc`` in the mode. The top's constraints name only the top's own clock-domain crossings, so the
script gives each partition copy the same crossing bounds that ``sdc/cfr_stage.sdc`` writes (one clk period into
each synchroniser and on the held fields, with no hold check). It fails when a driver with loads has no parasitics.
Clocks are propagated only once both levels have a clock tree, and stay ideal before that.

The script takes sign-off's extracted views in place of the export when a whole sign-off run of each level has
left ``build/signoff/NAME/layout/final.v`` and one SPEF for each corner under ``build/signoff/NAME/parasitics``,
newer than the database that the export read. ``build/checks/flat_timing/source.txt`` names the views of the run.

It reports the worst setup and hold slack over all paths, with the endpoint, and over the paths through each bus's
partition pins, and it fails on any negative slack. The figures of the run in ``make signoff`` at commit a01d674,
which read sign-off's views of both levels, are in the bus plan. That run passes in both modes at both corners.

Port budgets
------------

``make port-budgets`` holds every pin of the four partition copies to the partition's one set of port budgets, in
function mode. Run it on the same exports as flat timing. ``scripts/checks/port_budgets.sh`` times the partition
alone with its own constraints, and the top with its four copies flat as flat timing links them, each at the slow
corner for setup and at the fast corner for hold, in single-threaded ``sta`` sessions
(``scripts/checks/port_budgets.tcl``). Both count from the mean clock arrival at the registers of the partition or
of the copy, which the check takes from the procedure that anchors the budgets in the constraints (``at_mean_arrival``).
The top's flow aims at the same hold minimums in its ECO stage (the specification, section Port budgets), counting
through the partition's views rather than flat; the check judges the result flat, and shares no code with that step.

Each pin is compared where the partition's own timing goes on unchanged: at the output of the first cell behind an
input, and at the input of the cell that drives an output. An input misses when that cell switches later in the
copy than in the partition's own timing at its budget, with the assumed ``sg13g2_buf_4`` driver. An output misses
when its driving cell must switch earlier there. A weak driver, a slow edge or a load over 15 fF thus counts
through the delay it adds inside the partition. ``scripts/checks/port_budgets.py`` gives each pin's figure as the
external delay that the budget would have to allow (setup) or leaves (hold). It prints one ``FAIL`` line for each
pin that misses, with the arrival and edge at the pin, the top's driver and its load, or the load beyond the pin.
The worst margins of each port group and copy, and the groups loaded over 15 fF, go to
``build/checks/port_budgets/summary.txt``. The check also fails on a missing pin, file or budget, on an unread line,
and on a pin that is not timed. ``scan_en`` (held low in function mode) and ``scan_mode`` (which drives nothing in
the partition) are listed as not timed. ``make port-budgets-fail`` shows it failing in all four copies on
``tests/cases/port_budgets/tight_samples.sdc``, the partition's constraints with sample input budgets of 0.3 ns.

Other checks
------------

Three more checks of the project's own run outside ``make checks``, each with a target that shows it failing on a
bad input.

.. table:: Checks outside ``make checks``

   ===========================  =========================  ======================================================
   Target                       Bad input, target          What it checks
   ===========================  =========================  ======================================================
   ``make antenna``             a report with a gate at a  the top's GDS with a stricter copy of the kit's
                                ratio of 231,              antenna deck, derived at run time into
                                ``make antenna-fail``      ``build/antenna``. It judges every net at the limit
                                                           without a diode, leaves out only nets whose own diode
                                                           is larger than 0.16 um², reports the worst ratio and
                                                           every gate over the limit of 200, and fails above 220.
   ``make handoff-readback``    late sample inputs,        each level's plain SDC of each mode, read into OpenSTA
                                ``make                     with the final database and SPEF in a session of its
                                handoff-readback-fail``    own, against the level's own constraints: worst slack,
                                                           failing endpoints and the three worst endpoints of
                                                           every path group at the slow and fast corners.
   ``make size``                an unknown master and a    synthesized cells by unit, and registers behind a
                                floating clock pin,        clock gate in the final netlists.
                                ``make size-fail``
   ===========================  =========================  ======================================================

The floorplan check in CI (``scripts/flow/check_floorplan.tcl``) also holds the spare cells to their grid: every
group complete, fixed and dont_touch, in one row within 30 um of its grid point, inputs tied by its own tie cells and
outputs open. ``make flow-check-fails`` shows it failing on a spare moved out of its group.

Reset crossings
---------------

Each reset asserts in every destination as soon as its pin falls, so a register that it clears can change in the
middle of a cycle. ``make reset-crossings`` lists every path along which that change reaches a register or an SRAM
pin that the same reset does not clear. ``scripts/checks/reset_crossings.py`` reads the flow's synthesized netlists,
``build/flow/cfr_stage/synth.v`` alone and ``build/flow/cfr_top/synth.v`` with the partition's netlist linked into
its four instances, so that the top's resets are followed into the partitions. Run it after ``make cfr_stage-synth
cfr_top-synth``, or name other netlists with ``RESET_CROSSINGS_STAGE`` and ``RESET_CROSSINGS_TOP``.

The pin roles come from the typical Liberty files of the cells and SRAMs: the clear and preset pins, the data pins
(a scan flop's ``SCD`` and ``SCE`` included), the clock pin, and a clock gate's ``GATE`` and ``SCE``. The sources are
the level's ``rst_n`` and ``ring_rst_n``. A register that drives clear pins, such as a retiming register of
``cfr_reset_sync``, is counted with the pin that clears it. A source clears a register when it reaches the
register's clear pin through logic or through another register that it clears. A crossing runs from the source,
directly or through the output of a register that it clears, through logic, to one of the endpoints below.

.. table:: Kinds of crossing

   ==========  =================================================================================================
   Kind        Endpoint
   ==========  =================================================================================================
   ``D``       a data pin of a register that the source does not clear
   ``enable``  the clock of such a register, through the enable of its clock gate
   ``clock``   the clock of such a register, through logic alone
   ``macro``   any input pin of an SRAM macro
   ==========  =================================================================================================

A register cleared by the same source is no crossing, so the first register of a reset synchroniser is not listed.
The report (``build/checks/reset_crossings/report.txt``) has one line per crossing with its source, the register
that it passes, its endpoint and kind, grouped and counted by these with the bit indices folded.

Every crossing must match an entry of ``scripts/checks/reset_crossings.allow``. An entry line gives the level, source,
passed register, ``->``, endpoint and kind, where ``*`` stands for any text, and the indented lines under one or more
entry lines give their reason. A ``static`` entry names a port that reaches clear pins without being a reset, such as
the top's ``scan_mode``. The check fails on a crossing that no entry matches, on an entry that matches nothing, on a
netlist or Liberty line that it cannot read, on an unknown cell or pin, and on a missing file. ``make
reset-crossings-fail`` shows it passing on the small netlist in ``tests/cases/reset_crossings`` with a complete
list, and failing on it with one crossing left out and a stale entry, on an unparsed line, on an unknown cell and
on a missing netlist.

Checks of release 1.1
---------------------

Release 1.1 (release 1.0 with ECO 1) is checked with its own commit's scripts, in its tree under
``build/release-1.1``. ``make release-checks`` runs the release's ``make eco1-checks`` there, which writes under
``build/release-1.1/build/checks-eco1``: scan shift, hops and flat timing on the ECO partition's final database and
release 1.0's top database (which ECO 1 leaves as it is), the four-state simulation of the patched RTL, and the
read-back of both levels' plain SDC files, the top's written on the ECO partition's Liberty views. The top's export
reads the partition's views through ``build/flow/cfr_top-eco1/root``, and flat timing takes the views of the whole
runs of ``cfr_stage-eco1`` and ``cfr_top-eco1``, which ``make signoff`` writes into the release's tree for that
reason. With ``CHECK_THROUGH='eco1_*'`` flat timing also reports the worst setup and hold path through the ECO's new
nets in each partition copy, in every mode and corner, in ``flat_timing/through.txt``, and fails when no net matches.
``make release-antenna`` reads the ECO's top GDS with the stricter antenna deck.

``make release-layouts`` compares the rebuilt layouts and views with the digests of the release run
(``scripts/flow/layout_sums.py``), and ``make release-layouts-fail`` shows it failing on a wrong digest, on a GDS
cut off in its second record and on a Liberty file whose groups are not closed. GDS files are compared without their
dates, SPEF files without their date line, and Liberty files without the order of groups within their parent, since
OpenSTA writes the timing arcs of a pin in an order that changes from run to run. ``make release-checks-fail`` shows the release's checks failing on bad inputs: the byte
comparison of the ECO partition's LEF with release 1.0's on a LEF whose first pin has moved by 0.48 um
(``tests/cases/eco1/move_pin.py``), flat timing through a net pattern that matches nothing, and the hand-off manifest
on a copy that holds release 1.0's partition GDS. It needs the whole run of ``cfr_stage-eco1`` and a ``make signoff``
history.

Router markers and power
------------------------

``make markers`` runs the router's first pass in a new session on a routed partition database (release 1.0's by
default, ``MARKERS_DB`` for another) with ``scripts/flow/drt_markers.tcl``. It lists every marker with its two
objects and the gap between them, checks that the router's own count agrees, and fails on any marker that is not on
the router's taper of a clock net's non-default rule or on a pin. ``make markers-fail`` shows it failing on a marker
beside a ruled wire and on a marker list that ends inside a marker.

``make power-tables`` fails when a row of sign-off's instance power cannot be read, when an instance is missing from
the netlist or the netlist from it, and when a table does not add up to sign-off's ``power_mw``; ``make
power-tables-fail`` shows the first and the last. ``make activity`` fails when the workload run does not pass, when
its window is missing or empty, or when a counted signal is not found; ``make activity-fail`` shows an empty window.

What is not covered
-------------------

- Flat timing takes sign-off's views only when they are newer than the exported databases, so it must follow the
  whole sign-off runs of both levels. Its figures are as good as sign-off's extraction.
- The SPEF of the extraction branch is the same for both corners, from the platform's nominal rules. Sign-off's own
  runs extract slow and fast separately and are the views to use for the final figures.
- The shift simulation has no delays, so it shows the chains' connections and clocking, not shift timing, which
  flat timing covers in ``shift``.
- The scan shift check exercises shift only. Capture and the test patterns themselves are not simulated.
- The reset crossing check is structural. It lists a path even where the logic holds the endpoint still (a path
  through a gate whose other input stays at 0), and the reasons in its list must say why such a path does no harm.
  It reads the synthesized netlists, before scan insertion, buffering and the ECOs of the layout.
- An entry of the reset crossing list matches by names alone, so it still matches when the logic that its reason
  relies on (such as ``refuse_answer`` in the ring node, or the one-hot encoding of ``slot_state`` that synthesis
  chooses) is changed or removed. The reasons are to be read again after every change to those units.
