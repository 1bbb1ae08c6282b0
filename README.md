# Alloa-CFR

Alloa-CFR is a four-stage crest factor reduction engine for the signal generator of an amplifier tester, in IHP
SG13G2 at 122.88 MHz. It takes one complex sample (16-bit I and Q) every cycle from the upconverter, cancels the
waveform's peaks in four identical stage partitions, each with a 512-word look-ahead delay line and two pulse
allocators, clips what is left, and hands the sample to the predistorter exactly 1,145 cycles later. The top joins the
four hardened partitions in a row and carries the predistorter's 72-bit observation bus through them.

![cfr_top of release 3.1 routed: four partitions in a row, the top's logic in the west and east zones, stations in the south strip](runs/release_3_1_cfr_top.png)

**Status: release 3.1, the repair of release 3.0, is signed off: `make signoff` from a fresh clone of commit 71ea725
gave SIGNOFF PASS at both levels and passed every project check (runs/make_signoff_7.rst). The pending list is
empty.**

Release 3.1 mends two faults of release 3.0 and restores two of its targets, on one new layout:

- Every granted peak is qualified and cancelled with one threshold, the T of its t4, also when a posted `THRESH`
  applies just before the stage is enabled again (release 3.0 could cancel such a peak with an error formed from
  both thresholds). The Alloa-CFR specification, sections Peak detector and Error path clock gating.
- The asynchronous assertion of `rst_n` no longer reaches an SRAM pin, and a ring transfer answered as the pin falls
  is answered refused. The reset crossings that remain are listed with their reasons (the specification, section
  Clocks, resets and modes, and `make reset-crossings`).
- Stage 3's observation inputs meet the partition's one set of port budgets: the top drives them through
  `sg13g2_buf_8` port buffers, and the budgets of the test ports and the ring outputs were derived again from the
  top's pins. The top's ECO stage meets the budgets' hold side with delay cells on its side of the pins that
  fall short. A new check holds every partition pin of the four copies to the budgets (`make port-budgets`), and all
  968 meet them.
- The flow's constraint check fails on every constraint that matches nothing.

Release 3.1 keeps release 3.0's pins, pin order and edges, latency (1,145 cycles), memories and hand-off views. Its
function differs from release 2.0's and 3.0's only in those two cases of the mend, and its outlines are two rows
taller: 1,659.36 x 899.64 um a partition and 7,577.28 x 1,005.48 um the die (the specification, section Floorplan).
runs/release_3_1.rst records the faults, the tests that were seen failing on release 3.0, and the runs.

![release 3.1's routed partition](runs/release_3_1_cfr_stage.png) and the picture above show release 3.1's routed
levels (development runs 1 and 3, runs/release_3_1.rst). runs/release_3_0_cfr_stage.png, runs/release_3_0_cfr_top.png,
runs/release_2_0_cfr_stage.png and runs/release_2_0_cfr_top.png show the earlier releases'.

Release 3.1 was signed off by `make signoff` from a fresh clone at commit 71ea725 (runs/make_signoff_7.rst).
Release 3.0 (the area revision) was signed off by `make signoff` from a fresh clone at commit 1357b12
(runs/make_signoff_5.rst), and again, with the same figures, at 394606d on a new machine (runs/make_signoff_6.rst).
Release 2.0 (the low-power revision) was signed off by `make signoff` from a fresh clone at commit c791e23
(runs/make_signoff_4.rst). Its sources are frozen: `make release-src` extracts that commit's tree into
`build/release-2.0`, where `make signoff-2.0` rebuilds its layouts with the commit's own Makefile, compares 24 files
with the release run's digests (`runs/release_2_0_layouts.txt`) and signs both levels off with `--release`. Two such
rebuilds, from fresh clones at commits 33e85c5 and 3d658d7, did not repeat the release run: the detailed placement's
mirroring in the installed OpenROAD depends on the process environment, so the layouts differ from that stage on, and
neither rebuild signed off at both levels (runs/release_2_0_rebuild.rst). Release 1.1's own sign-off (`make
signoff-1.1`) has retired; it last passed at commit 77043b8 (runs/make_signoff_3.rst). Release 1.0 is commit e7e65a7.

## Targets and results

Release 3.1's figures come from its release run, `make signoff` from a fresh clone of commit 71ea725
(runs/make_signoff_7.rst), which built the layouts of its development build's run 3 again (runs/release_3_1.rst) and
gave every figure that `runs/signoff.csv` records from the development runs. Release 3.0's figures are from its release run at commit 1357b12
(runs/make_signoff_5.rst), with its worst paths in runs/release_3_0_paths.rst.

| Target | Specification | Release 3.1 | Release 3.0 |
|---|---|---|---|
| Logic cells (sign-off `size`) | at most 29,000 a partition, 18,500 at the top | partition 24,712; top 16,202 | 24,498; 16,109 |
| Die outline | at most 1,550,000 um² a partition, 7,950,000 um² the die | 1,492,827 um² and 7,618,803 um² | 1,480,282 and 7,562,956 um² |
| Partition's starting utilisation; channels | 52%; at most 40 um | 51.8%; 39.84 um | 51.9%; 39.84 um |
| Power in the workload window, typical corner | partition 41.0 mW, top 185.0, top's own logic 20.6 | partition 36.66 mW, top 165.93 mW, own logic 19.31 mW | 36.48, 165.32 and 19.41 mW |
| Main clock, 122.88 MHz (8.138 ns): setup at slow (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | slack >= 0 | partition +0.291 ns, top +0.604 ns | +0.807, +0.545 ns |
| Hold at slow and fast, 50 ps uncertainty | slack >= 0 | partition +0.080 ns, top +0.137 ns | +0.045, +0.166 ns |
| Ring clock, 50 MHz, asynchronous to `clk` | slack >= 0 in every mode and corner | passed sign-off's slack check at both levels in every mode and corner; ring paths through the partitions' pins in flat timing +6.929 ns setup, +0.334 ns hold | passed sign-off's slack check |
| Scan shift, 25 MHz (40 ns), both clocks | slack >= 0 | flat +6.378 ns setup, +0.082 ns hold | flat +6.184 ns setup |
| Flat timing across the hierarchy (deliverable 1's acceptance) | every target above met | func +0.598 ns setup (slow), +0.082 ns hold (fast); shift +6.378 and +0.082 ns | func +0.451 ns setup (slow), +0.045 ns hold (fast); shift +6.184 ns |
| Top port budgets | 3.3 ns sample inputs, 3.7 ns sample outputs, 4.4 ns observation bus, 10 ns ring; `sg13g2_buf_4` driver, 15 fF | held in sign-off's port timing at the top | held |
| Partition port budgets, one set in all four placements | the specification's Port budgets | all 968 pins met (stage 3's `obs_in` 4.670 of 5.0 ns; least hold margin +0.005 ns, stage 3's `scan_in[2]`) | 88 pins over (rebuild at f1a3797, runs/release_3_1.rst) |
| Hop of the sample chain | at most 2 cycles | every hop 1 station, 2 cycles (`make hops`) | the same |
| Observation stations | exactly 4 | 4 registers on each of the 72 bits (`make hops`) | the same |
| Clock slew, skew at port registers | sign-off's limits (port skew at most 0.5 ns) | both levels within sign-off's limits | the same |
| Static IR drop, DRC, LVS | 3% per rail and 1.5% a level; none; match | passed at both levels | passed at both levels |
| Chain latency | at most 1,150 cycles | 1,145 (bench and gate-level runs, both levels) | 1,145 |
| Function against release 2.0 | every port, every cycle | long side-by-side run passed (148,043,558 cycles, both levels) against release 2.0 brought to release 3.1's two rules; every multiplier and squarer equal to `*` on every operand pair (`make arith-exhaustive`) | passed (148,043,111 cycles) |
| Testbench quality | 90% line and branch coverage; 26 of 30 and 14 of 20 mutants | partition 28/30 and 18/20; top 29/30 and 16/20 | partition 28/30 and 18/20; top 28/30 and 16/20 |

## RTL freeze

The RTL was frozen at commit 6402d51 for release 1.0, at ce218d0 for release 2.0 and at 045fd11 for release 3.0. For
release 3.1 it changed for two faults, each with a test that fails on release 3.0's RTL (the threshold-apply benches
and the reset crossing check), and has stood since commit 3274b99. Later RTL changes need a reason from a
report, a review or a failing test. The floorplan stage derives the outline from the synthesized netlist and stops
unless it equals the one stated in the flow's settings.

## Tools

The project needs, on the machine's PATH: `signoff` (the project's sign-off command, which judges every level:
only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, OpenSTA, Python 3, GNU make, GNU patch, git and tar, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Test command

```
make ci
```

It checks the reference model and its vectors (`make model`), runs the testbench on the mainline RTL of both levels
with the lock, coverage (the lowered-T bench among its runs) and mutants through `signoff` (`make bench`, `make
bench-mutants`), runs the four-state simulation (`make fourstate`), takes the partition through placement with the
flow's own checks (unconstrained endpoints, constraints that match nothing, macro legality, open supplies, floorplan,
outline and scan targets, each also shown failing on a bad input), and runs `signoff run --early` on both levels
(`make ci-flow`). It extracts release 2.0's tree from its commit and compares it with the commit (`make release-src`)
and shows the release's layout checksums failing on bad inputs (`make release-layouts-fail`). It then runs the
revisions' own checks, each beside its bad inputs: the proof of the clock gating (`make proof`, `make proof-fail`),
the sampled check of every multiplier and squarer against the `*` operator (`make arith`, `make arith-fail`), the
allocator's three-multiplier product against release 2.0's (`make alloc-product`, `make alloc-product-fail`), the
short side-by-side run against release 2.0 (`make sidebyside`, `make sidebyside-fail`) and the lowered-T bench on both
releases' RTL (`make lowered-t`, `make lowered-t-fail`), the threshold-apply benches on release 3.1's RTL and on
release 3.0's, where they must fail (`make thresh-apply`, `make thresh-apply-fail`), and the reset crossing check on
the synthesized netlists of both levels and on its bad inputs (`make reset-crossings`, `make reset-crossings-fail`),
and shows the comparison of the views' margins failing on bad inputs (`make view-margins-fail`). `.ci/run` installs
what it needs, fetches the whole history in a shallow clone, and calls it. From a fresh clone with an empty HOME it passed at commit 71ea725, whose code is that of release 3.1's
latest commit, in 85 minutes at low priority beside release 3.1's release run. Before release 3.1's checks were
added it passed at commit 8c9dcd7 in 23 minutes on a quiet machine of 15 cores.

## Sign-off from a clean checkout

```
make signoff
```

It builds release 3.1's partition to GDS with its abstract, signs it off, builds the top to GDS with its views, signs
it off, and runs the project's checks: the stricter antenna deck on the top's GDS (`make antenna`), scan shift
through every chain, hops and stations, flat timing at both corners in both modes (`make checks`), the port budgets
of the four partition copies and their bad input (`make port-budgets`, `make port-budgets-fail`), the plain SDC
read-back (`make handoff-readback`), the four-state simulation, the proof, the reset crossings, the exhaustive check of
every multiplier and squarer (`make arith-exhaustive`, beside the whole build), the long side-by-side run against
release 2.0, the lowered-T bench on both releases' RTL and the threshold-apply benches. Every flow stage runs at a
pinned 8 threads. It prints each step's result and time (build/signoff_run/summary.txt), fails when any step fails,
and only SIGNOFF PASS at both levels counts as signed off. Release 3.1's release run, from a fresh clone at commit 71ea725, took 132.6
minutes beside the CI run, the exhaustive check setting its length (runs/make_signoff_7.rst). Release 3.0's release
run, from a fresh clone at commit 1357b12, took 75.3 minutes (runs/make_signoff_5.rst), and its second run at 394606d on a new machine
gave every figure again (runs/make_signoff_6.rst). `make signoff-2.0` does the same for release 2.0 in its own tree
(build/signoff_run_2_0); from a fresh clone at commit 33e85c5 it took 104.5 minutes on a machine of 15 cores and 48
GiB shared with two trial layouts and the exhaustive check, and at commit 3d658d7 57.9 minutes on a new machine of the
same kind beside release 3.0's `make signoff`, and failed both times as described above. Release 2.0's own `make
signoff` took 55.1 minutes from a fresh clone at c791e23 (runs/make_signoff_4.rst).

## Power

```
make power-whole power-tables-3.0
```

Sign-off's own configurations `cfr_stage` and `cfr_top` measure the mainline's power in the workload window and hold
release 3.0's targets as goals, which release 3.1 keeps (its figures are in the table of targets). On release 3.1's
release run's build `make power-whole` read 28.32 mW a partition and 126.97 mW at the top over the whole run, 13.69 mW
of it the top's own logic (runs/make_signoff_7.rst); the tables below are release 3.0's and were not made again.
`make power-whole` adds the whole-run figure (`signoff/cfr_*-whole.toml`), and `make
power-tables-3.0` splits both by kind and by unit beside release 2.0's tables (doc/power_tables/release_3_0). In
release 3.0's release run's checkout (runs/make_signoff_5.rst) the whole run read 28.05 mW a partition and 125.90 mW
at the top, 13.69 mW of it the top's own logic (release 2.0: 29.09, 130.48 and 14.14 mW). `make power-estimate`
estimates a placed or clock-tree database in the window before routing, and `make power-recover` runs the recovery
stage on a routed partition. `make power power-tables` repeat release 1.1's baseline. doc/power.rst gives the figures
of every release, the measures' savings against their estimates and what was not measured.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (`spec.rst`), interface (`interface.rst`), bus plan, integration guide, project checks, verification notes, design review table, ECO 1 (`eco1.rst`), power (`power.rst`, with generated tables in `doc/power_tables`) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the four-state simulation (locked) |
| tests/benches/ | the side-by-side benches, the lowered-T bench and the allocator product bench |
| formal/ | the proof of the error path's gating, with its stand-ins |
| model/ | the bit-accurate reference model, its check and the vector generator |
| tests/cases/ | generated vectors (locked) and the bad inputs of the project's own checks |
| sdc/ | constraints by mode (`func`, `shift`) for each level |
| flow/, scripts/ | synthesis settings, the flow's own OpenROAD stages, the project's own checks, power tables, estimate and activity |
| designs/, signoff/ | the sign-off configuration of each level, of release 1.1 (`*-eco1`, whose own sign-off has retired), of its power baseline (`*-baseline`) and of the whole-run power (`*-whole`); the `*.limits.toml` files are locked; `signoff/pending` is the one pending list |
| mk/ | make fragments of the revisions' checks and the power estimate, which the Makefile includes |
| runs/ | the table of runs, a record of each run that decided something, release 1.1's and 2.0's layout digests, layout pictures |

## Hand-off

`make handoff` writes the mainline's hand-off into build/handoff from the final results of `make signoff`: both
levels' GDS, LEF, Liberty views at three corners, netlists, SPEF and SDC of each mode, both spare lists, the
integration guide and the bus plan, and a manifest with the commit, the `make signoff` run and each level's verdict.
doc/integration.rst is the guide for the team that places the engine; its section Release 3.1 says what changes for
the integrator against release 3.0. Each Liberty view is written in an OpenROAD session of its own corner, so the fast view holds the fast
corner's delays, and the manifest script refuses a hand-off whose partition views are not those that the top's
sign-off read (SHA-256 of the partition's LEF, Liberty views and GDS; `make handoff-fail` shows it refusing a changed
Liberty view). Release 3.1's hand-off was written by `make handoff` at commit 9d3c0d2 in the checkout of its release run,
whose later commits change only documents and records (runs/make_signoff_7.rst, section After the release run), and
release 3.0's at commit 917d9d1 in the clone of its second `make signoff` (runs/make_signoff_6.rst). `make view-margins` measures, on the same
build, how much better the Liberty views read than each level's own timing.

## Open items and limits of the checks

`signoff/pending` is empty, and no limit misstates the specification.

- Release 3.1's reset crossings are judged on the synthesized netlists and by name: a group on the list admits any
  new path into the same register. Two of the listed crossings rest on logic rather than structure: a ring answer
  given as `rst_n` falls is corrected at the next edge, which assumes that a metastable `ack` resolves within a `clk`
  cycle, and the ring side's held fields load nothing across a ring reset only because synthesis encodes the slot
  state one-hot. A table word written as `rst_n` falls may take any value (the interface specification, Resets). No
  simulation drives a reset inside a setup or hold window.
- The port budget check reads the flat netlists with the platform's nominal extraction, and reports loads above the
  partition's assumed 15 fF without failing on them (stage 0's `obs_out` up to 76 fF and stage 3's `ring_out_*` up to
  89 fF on the first layout); their delay is counted in the arrivals it judges. The top's ECO stage, which meets the
  budgets' hold side, counts through the partition's views in the flow's mode instead: on run 3 its hold margins read
  up to 0.013 ns below the check's on the event and sample outputs and up to 0.1 ns below on the scan inputs, and its
  setup margins up to 0.45 ns above, so it leaves pins of under 1.0 ns of setup alone (148 pins it left between
  0.004 and 0.05 ns of hold margin by its own count).
- The short side-by-side run in CI reaches neither reset case of release 3.1's rules; only the long run does, and the
  table-write case was seen once in its 148 million cycles.
- Release 3.0's top closed after four development runs: the clipper's copy of Tc is fixed in the east zone for global
  placement, the repair runs a second round after the antenna repair, and a scripted ECO stage sizes up the buffers of
  nets that the routed database leaves over a slew or capacitance limit (one buffer of the top,
  runs/release_3_0_first.rst). Release 3.1's flow keeps these stages, and its ECO stage also puts delay cells on the
  top's side of partition pins short of the budgets' hold side (26 cells on 15 pins in run 3).
- Release 2.0's rebuild from its own tree does not repeat the release run's layouts, since the installed OpenROAD's
  `optimize_mirroring` depends on the process environment; of two rebuilds from fresh clones, the first's top failed
  sign-off's capacitance limit on one pin and the second's partition its slew limit on one pin and its top setup
  (runs/release_2_0_rebuild.rst). Release 2.0's flow is frozen with its commit, so this stays open while the installed
  OpenROAD is the one in use; the release run stands as release 2.0's sign-off. Releases 3.0 and 3.1 run the same
  step, so their layouts may differ from run to run too, although release 3.1's release run built its development
  run's final netlists and DEF files byte for byte (runs/make_signoff_7.rst); release 3.0's second `make signoff`, on a
  new machine at commit 394606d, gave
  every figure of the release run (runs/make_signoff_6.rst), but its files were not compared with the release run's,
  which have no committed digests.
- The Liberty views of both levels are written by OpenSTA's `write_timing_model` as single values at zero input slew
  and without derates, so the top's sign-off, which reads the partition's views, times the partition's side of each
  boundary path without its 5% derates and without the slew at the pin. On release 3.1's layouts the partition's views
  read 0.133 to 0.356 ns more setup slack at its inputs than its own constraints give, and the top's views up to
  0.435 ns more at the top's inputs (`make view-margins` on the release run's build; on release 3.0's layouts 0.137 to
  0.338 and 0.434 ns, and 0.358 ns at `u_stage3/obs_in[55]` in the top, whose driver there was weaker); flat timing, which derates every path and takes every slew as it is, passes with
  +0.598 ns of setup and +0.082 ns of hold on release 3.1 (release 3.0: +0.451 and +0.045 ns,
  runs/release_3_0_paths.rst, section Where the 0.357 ns comes from). The
  integration guide gives the margin to keep when timing through the views.
- The flow's timing now reads as sign-off does (capacitance scaled 1.12 and 0.88 at the slow and fast corners, the SDC
  read again on the parasitics), and its final report equals sign-off's on release 2.0's partition and on release
  3.0's trial partition; the repair margins are stated from it in the settings (runs/timing_correlation.rst).
- At a release, sign-off does not count the lowered-T bench (an extra bench) in its mutant runs: release 2.0's top
  control mutant 90 (`window_open` inverted in the error former's load) survives the locked testbench, which loads no
  threshold close to a sample; the lowered-T bench catches it (doc/verification.rst, section Mutants). Release 3.0's
  partition mutant 28 in the Booth recoding is equivalent, shown by the exhaustive check on the mutated RTL.

- The locked testbench does not reach the clock gating: no locked test loads a threshold close to an enable. The
  revision's proof, side-by-side run and lowered-T bench carry it (doc/verification.rst), and `cfr_stage` lists two
  faults of the gating that they catch. The proof shows which gates were open for a flagged slot, not which register
  stands behind which gate, and it replaces the multipliers, allocators, SRAMs and ring node by stand-ins; it does not
  cover the clipper, whose load and clip decision are one comparison.
- Release 2.0's power measure 4 (recovery after routing) is a scripted stage, `make power-recover`, but part of
  neither release's flow: on release 1.1's partition it saved 0.19 mW of an estimated 0.9 for 0.23 ns of setup slack,
  and release 2.0's partition had no slack above the margin to give (doc/power.rst). Release 3.0's partition keeps
  +0.807 ns and meets its power goal without it; the stage was not tried on it.
- Power is measured at the typical corner only, without glitches, and sign-off counts every partition copy with
  `u_stage0`'s power, the busiest stage, so the top's figure overstates stages 1 to 3.
- The router's first pass in a new session lists 957 spacing markers on the routed partition, all on the tapers of the
  clock nets' non-default rule at pins, which the flow's marker stage checks (runs/drt_markers.rst); a later ECO would
  reroute those nets.
- The verification notes give the reasons why nine mutants survive.
- Sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells, and says so in its notes.
- IR drop is static, with ideal supplies at each level's pins; DRC runs without the density rules; the SRAMs are black
  boxes to DRC and LVS, and the partitions are black boxes to the top's LVS, which takes the partition's own run.
- The flat-timing check reads the netlists and parasitics of sign-off's own whole runs, so it must follow them.
- The LEF abstract obstructs every layer over the whole block; chip-level routing cannot cross it.
- The block carries no metal fill; the integrator fills it and checks density (doc/integration.rst).
- Sign-off's antenna check reads no antenna values from the partition's abstract; `make antenna` reads the top's GDS
  with a stricter copy of the kit's deck (release 2.0: worst ratio 200.5, none above the 220 that may stand; release
  1.1: 200.4).
- The testbench locks `ring_clk` to 2.5 `clk` periods for stretches of two tests, and the side-by-side run and the
  lowered-T bench lock it for their directed phases, so those stretches do not exercise an asynchronous ring clock.
- The top's Liberty views are timing models built on the partition's models.
