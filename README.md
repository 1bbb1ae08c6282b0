# Alloa-CFR

Alloa-CFR is a four-stage crest factor reduction engine for the signal generator of an amplifier tester, in IHP
SG13G2 at 122.88 MHz. It takes one complex sample (16-bit I and Q) every cycle from the upconverter, cancels the
waveform's peaks in four identical stage partitions, each with a 512-word look-ahead delay line and two pulse
allocators, clips what is left, and hands the sample to the predistorter exactly 1,145 cycles later. The top joins the
four hardened partitions in a row and carries the predistorter's 72-bit observation bus through them.

![cfr_top placed: four partitions in a row, the top's logic in the west and east zones, stations in the south strip](runs/cfr_top_placed.png)

**Status: release 1.1 (release 1.0 with ECO 1); the mainline holds release 1.1's function.** ECO 1 drops a
qualified peak whose computed error is zero in both I and Q, so that it takes no allocator from a real peak that
follows (doc/eco1.rst). It was released as a metal-only change of release 1.0's routed partition: 32 spare gates in
ten spare groups, no cell added, removed, moved or resized. Release 1.1 is commit 9696565, and runs/cfr_stage_eco1.png
shows its partition with the gates and new nets of ECO 1 marked.

The mainline's RTL, specification, interface specification, verification notes, model, vectors and testbench now
carry ECO 1's changes as their own, and the configurations `cfr_stage` and `cfr_top` judge them. Release 1.1 keeps its
own sources: `make release-src` extracts the tree of commit 9696565 (RTL, constraints, settings, flow scripts, ECO
stage and patch) into `build/release-1.1`, and `make signoff` builds it there with that commit's own Makefile, so
that no change of the mainline reaches its layouts. It needs a clone with the history of that commit, as `git clone`
gives. The configurations `cfr_stage-eco1` and `cfr_top-eco1` and their design files read the release's files there.
A run of `make signoff` from a fresh clone at commit 5251287 rebuilt release 1.1's layouts and views to the digests of
the release run (runs/release_1_1_layouts.txt; byte for byte but for GDS and SPEF dates and the order of Liberty
groups), and ended in SIGNOFF PASS at both levels with `signoff run --release`, every project check passing
(runs/make_signoff_2.rst). In the workload window, where samples flow, release 1.1 draws 65.24 mW a partition and
295.15 mW at the top at the typical corner; over the whole workload run, most of which is ring configuration with
empty slots, 50.80 and 229.55 mW (doc/power.rst, which also proposes the targets of the low-power release 2.0).

Release 1.0 is commit e7e65a7. Its layouts are rebuilt inside release 1.1's build, which starts from them, but its own
sign-off, whose function is no longer the mainline's, is retired: it last passed with `signoff run --release` at
both levels at commit e7e65a7 (runs/release_1_0.rst).

## RTL freeze

The RTL is frozen at commit 6402d51. Later RTL changes need a reason from a report, a review or a failing test. Since
then a comment changed in rtl/cfr_clipper.sv, which left the synthesized netlists unchanged, and ECO 1's gate on the
peak flag in rtl/cfr_stage.sv, released in release 1.1 through a patch and now part of the mainline's RTL. The outlines that the
starting utilisation of 52% gives are derived in the specification (section Floorplan): a partition of 1,659.36 x
1,024.38 um (core 1,639.2 x 1,001.7 um at 51.99%) and a die of 7,607.04 x 1,130.22 um.

## Targets and results

The figures are those of release 1.1, from the whole sign-off runs of `cfr_stage-eco1` and `cfr_top-eco1` with
`--release` and the release's checks in `make signoff` from a fresh clone at commit 5251287, which rebuilt release
1.1 from its own commit (runs/make_signoff_2.rst). They equal those of the release's own runs at 9696565
(runs/release_1_1.rst). The power figures in the window come from `make power` in the same clone
(runs/power_baseline.rst), the coverage and mutant figures from the mainline configurations `cfr_top` and `cfr_stage`
at commit 45546e9, which equal those of release 1.1's runs. Release 1.0's figures are in runs/release_1_0.rst.
`runs/signoff.csv` holds the figures that sign-off recorded for each configuration.

| Target | Specification | Result | Run |
|---|---|---|---|
| Main clock, setup at slow (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | 8.138 ns, slack >= 0 | partition +0.202 ns, top +0.700 ns, flat +0.202 ns | sign-off runs; flat timing |
| Hold at slow and fast, 50 ps uncertainty | slack >= 0 | partition +0.085 ns, top +0.057 ns, flat +0.052 ns (fast) | sign-off runs; flat timing |
| ECO 1's new logic, flat, both corners | slack >= 0 | setup +3.809 ns at slow (from `u_error.e_i[5]` through spare groups 8_2, 5_2, 4_2 and 3_2 to `peak_pipe[4]`), +6.447 ns at fast; hold +0.945 ns at slow, +0.327 ns at fast (`peak_pipe[3]` through the gate `mux2`) | flat timing |
| Scan shift, 40 ns | slack >= 0 | partition +6.364 ns setup, top +6.413 ns; all 18 chains of the routed top shift intact in simulation | sign-off runs; scan shift |
| Ring clock | 20 ns, asynchronous | met within the slacks above at both levels | sign-off runs |
| Port budgets | top: sample in 3.3 ns, out 3.7 ns, observation 4.4 ns, ring 10 ns; partition: doc/spec.rst | held by sign-off's sdc check at both levels | sign-off runs |
| ECO 1 | no cell added, removed, moved or resized; base layers, pins, pin order, outline and clock tree of release 1.0 | 0, 0, 0, 0 at both levels; all kept (frozen), 32 spare gates used, 174 nets rerouted in the partition (sign-off's count; the change list has 32 nets added and 145 rerouted, 88 of which the router reroutes in any routing of release 1.0's database, runs/eco1.rst) | sign-off `frozen`, goals |
| Die outline (goal of the limits) | at most 1,700,000 um² a partition, 8,600,000 um² the top | 1,699,815 um² and 8,597,629 um² | sign-off runs |
| Partition starting utilisation | 52% | 51.99% (core 1,639.2 x 1,001.7 um); 56.7% routed | doc/spec.rst, sign-off run |
| Channels between partitions | at most 40 um | 39.84 um | doc/spec.rst |
| Static IR drop | 3% per rail, 1.5% a level | partition 0.094%, top 0.156% (ideal supplies at each level's pins) | sign-off runs |
| Chain latency | at most 1,150 cycles, identical on every run | 1,145 in all twelve runs on the mainline's RTL and release 1.1's, and in gate simulation of the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Each hop, port register to port register | at most 2 cycles | 2: one station a hop, traced in the routed flat netlist | hops |
| Observation bus | exactly 4 stations | 4, one a partition, each halfway across it; 4 cycles on RTL and netlists | hops, sign-off `gatesim` |
| Throughput | one sample a cycle | 1,000 samples per kcycle (workload run) | sign-off `bench` |
| Size | 34,000 cells a stage, 26,000 at the top (1.5 times allowed) | partition 36,285 logic cells in the synthesis of release 1.1's RTL (release 1.0's layout: 36,424), top 22,297 | sign-off `size`, `make size` |
| Spare cells | about 1% of the logic cells | 350 gates a partition (50 groups), of which ECO 1 used 32; 224 at the top (32 groups) | floorplan check, spare lists |
| Power, typical corner | not specified | in the workload window (180.4 to 238.6 us): partition 65.24 mW, top 295.15 mW, of which its own logic 34.20 mW; over the whole run, which sign-off's release configurations average since they have no power window, 50.80 mW and 229.55 mW (26.35 mW its own). doc/power.rst proposes 52.0, 235.0 and 27.0 mW in the window for release 2.0 | windowed runs of `make power`; release sign-off runs |
| Testbench quality | 90% line and branch coverage; 26 of 30 and 14 of 20 mutants | top 99.77% lines, 99.45% branches, partition 99.68% and 99.29%; mutants 27 of 30 and 19 of 20 (top), 30 of 30 and 19 of 20 (partition), with the same survivors as on release 1.1's patched copy; the fault that drops ECO 1's gating is caught at both levels; four allocator faults that the low-power revision could bring are all caught (runs/bench_p2_probe.rst) | sign-off `coverage`, `mutants`, `faults` of `cfr_top` and `cfr_stage`; release runs |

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
with the lock, coverage and mutants through `signoff` (`make bench`, `make bench-mutants`), runs the four-state
simulation (`make fourstate`), takes the partition through placement with the flow's own checks (unconstrained
endpoints, constraints that match nothing, macro legality, open supplies, floorplan and scan targets, each also shown
failing on a bad input), and runs `signoff run --early` on both levels (`make ci-flow`). It then extracts release
1.1's tree from its commit and compares it with the commit (`make release-src`), and shows the release's layout
checksums failing on bad inputs (`make release-layouts-fail`). `.ci/run` installs what it needs, fetches the whole
history in a shallow clone, and calls it. From a fresh clone with an empty HOME it passed at commit 0dbc996 in
1,095 seconds on five cores of a 15-core machine, beside two `make signoff` runs, and at 3689b61 in 827 seconds on
eleven cores.

## Sign-off from a clean checkout

```
make signoff
```

It extracts release 1.1's tree, builds release 1.0's partition to GDS with its abstract and the top to GDS, applies
ECO 1 to the partition's routed database and writes the ECO's views and the top's GDS with the ECO partition, all by
the release's own Makefile at a pinned 8 threads for every flow stage. It then compares 39 rebuilt files with the
digests of the release run (`make release-layouts`, runs/release_1_1_layouts.txt), runs the whole `signoff` of
`cfr_stage-eco1` and `cfr_top-eco1`, the stricter antenna deck on the top's GDS and the release's own checks on its
databases (`make release-checks`). It prints each step's result and time (build/signoff_run/summary.txt), fails when
any step fails, and only SIGNOFF PASS at both levels counts as signed off. Its time depends on the machine:
62.1 minutes for release 1.1 at 21a9b5c (with a CI run on six of the cores), 64.7 minutes at dadb80f and
70.3 minutes at 5251287 (each beside another `make signoff` run and a CI run) on a machine of 15 cores and
48 GiB, and 135.5 minutes for release 1.0's flow and sign-off at 1a591aa on another machine of 15 cores. `make
handoff` then writes release 1.1's hand-off, and `make release-checks-fail` shows the release's checks failing on bad
inputs.

## Power baseline

```
make power power-tables
```

`make power` runs sign-off's power check alone on release 1.1's databases in the workload window, from the first to
the last sample (`signoff/cfr_stage-baseline.toml`, `signoff/cfr_top-baseline.toml`), and the activity of the
workload in the same window. `make power-tables` splits the windowed runs and release 1.1's whole runs by kind and by
unit. doc/power.rst gives the figures, what drives them and the proposed targets of the low-power revision.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (`spec.rst`), interface (`interface.rst`), bus plan, integration guide, project checks, verification notes, design review table, ECO 1 (`eco1.rst`), power baseline (`power.rst`) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the four-state simulation |
| model/ | the bit-accurate reference model, its check and the vector generator |
| tests/cases/ | generated vectors and the bad inputs of the project's own checks |
| sdc/ | constraints by mode (`func`, `shift`) for each level |
| flow/, scripts/ | synthesis settings, the flow's own OpenROAD stages, the project's own checks, power tables and activity |
| designs/, signoff/ | the sign-off configuration of each level, of release 1.1 (`*-eco1`) and of its power baseline (`*-baseline`); the `*.limits.toml` files are locked |
| runs/ | the table of runs, a record of each run that decided something, release 1.1's layout digests, layout pictures |

## Hand-off

`make handoff` writes release 1.1's hand-off into build/handoff from the release's databases, after `make signoff`:
the top's GDS with the ECO partition, the top's LEF, its Liberty views at three corners and SDC of each mode written
on the ECO partition's views, release 1.0's top netlist and SPEF (which ECO 1 leaves as they are), the ECO
partition's views with its SDC of each mode, the ECO's change list, both spare lists (the partition's without the
gates that ECO 1 used), the integration guide, the bus plan and the ECO 1 document, and a manifest with the commit,
the `make signoff` run and each level's verdict. It first compares the release's files with the release run's digests.
doc/integration.rst is the guide for the team that places the engine, and its section Release 1.1 and ECO 1 says what
changed against release 1.0.

## Open items and limits of the checks

- A new router session on release 1.0's routed partition reports 129 spacing violations that the kit's DRC deck and
  sign-off's routing check pass, and repairs them, so ECO 1 rerouted 88 nets, 81 of them clock nets, beyond the 57
  that its change rerouted and the 32 that it added (runs/eco1.rst). They are the router's own tapers of the clock
  nets' non-default rule at pins, which it writes without the rule and a new session reads back with it; the ruled
  segments keep double spacing, the tapers add an estimated 1.24 fF, and sign-off's extraction already holds it.
  Release 1.1's partition shows 68 markers of the same kind, so a later ECO would reroute those nets too.
  `make markers` lists them and fails on a marker off a taper or a pin (runs/drt_markers.rst); the revision's flow
  is to run it after detailed routing.
- The testbench checks ECO 1's dropped peaks through the output samples and the counters, not through the stage
  events cycle by cycle, and which allocator takes a peak cannot be seen at the ports. No sign-off mutant fell on the
  gating, so every configuration lists a fault that drops it, which the bench catches.
- The verification notes (doc/verification.rst) give the reasons why five mutants survive.
- Release 1.1's design files name the release's own patched copy of its RTL, testbench and vectors in
  build/release-1.1/build/eco1, which the release's Makefile makes. The mainline names no patched copy. Release 1.1's
  checks (scan shift, hops, flat timing, SDC read-back, four-state simulation) are the release commit's own scripts,
  run in its tree; the mainline's copies of those scripts are not run on release 1.1.
- The testbench and vectors are to stay as they stand for release 2.0. The one fix made to them here: the
  testbench's default vector folder and the four-state script's design file named ECO 1's patched copy and now name
  the mainline's own.
- Power is measured at the typical corner only, without glitches, and sign-off counts every partition copy with
  `u_stage0`'s power, the busiest stage, so the top's figure overstates stages 1 to 3 (doc/power.rst). The savings
  of the low-power measures are estimates from the tables, not runs.
- Sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells, and says so in its notes.
- IR drop is static, with ideal supplies at each level's pins; DRC runs without the density rules; the SRAMs are black
  boxes to DRC and LVS, and the partitions are black boxes to the top's LVS, which takes the partition's own run.
- The flat-timing check reads the netlists and parasitics of sign-off's own whole runs, so it must follow them.
- The LEF abstract obstructs every layer over the whole block; chip-level routing cannot cross it.
- The block carries no metal fill; the integrator fills it and checks density (doc/integration.rst).
- Sign-off's antenna check reads no antenna values from the partition's abstract. `make release-antenna` reads the
  top's GDS with a stricter copy of the kit's deck: worst ratio 200.4, two gates on one net of the top's east zone
  over the limit of 200, none above the 220 that may stand, as in release 1.0 (runs/release_1_1.rst).
- The testbench locks `ring_clk` to 2.5 `clk` periods for stretches of two tests, so those stretches do not
  exercise an asynchronous ring clock; the other runs do.
- The top's Liberty views are timing models built on the partition's models.
