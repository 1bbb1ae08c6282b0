# Alloa-CFR

Alloa-CFR is a four-stage crest factor reduction engine for the signal generator of an amplifier tester, in IHP
SG13G2 at 122.88 MHz. It takes one complex sample (16-bit I and Q) every cycle from the upconverter, cancels the
waveform's peaks in four identical stage partitions, each with a 512-word look-ahead delay line and two pulse
allocators, clips what is left, and hands the sample to the predistorter exactly 1,145 cycles later. The top joins the
four hardened partitions in a row and carries the predistorter's 72-bit observation bus through them.

![cfr_top placed: four partitions in a row, the top's logic in the west and east zones, stations in the south strip](runs/cfr_top_placed.png)

**Status: release 1.1 (release 1.0 with ECO 1).** ECO 1 drops a qualified peak whose computed error is zero in
both I and Q, so that it takes no allocator from a real peak that follows (doc/eco1.rst). It is a metal-only change
of release 1.0's routed partition: 32 spare gates in ten spare groups, no cell added, removed, moved or resized. The
RTL, model, vector and testbench changes are a patch (eco/eco1.patch) that make applies to a copy in build/eco1;
release 1.0's own files stay as they are. Release 1.1 is commit 9696565. A run of `make signoff` from a fresh clone at
21a9b5c built release 1.0's layouts, applied ECO 1 and ended in SIGNOFF PASS at both ECO levels with `signoff run
--release`, in both modes at the slow, typical and fast corners, with an empty pending list, while two of the
project's own scripts failed on faults of their own. With those mended, its second run in the same clone at 9696565
passed whole: SIGNOFF PASS at both levels again and every project check (runs/release_1_1.rst). runs/cfr_stage_eco1.png
shows the partition with the gates and new nets of ECO 1 marked.

Release 1.0 is commit e7e65a7, signed off at both levels by `signoff run --release` on the databases of a `make
signoff` run from a fresh clone (runs/make_signoff_1.rst, runs/release_1_0.rst). It stays buildable from this
checkout: `make signoff` rebuilds its layout before it applies ECO 1, `make signoff SIGNOFF_RELEASE_1_0=1` signs it
off as well, and `make handoff` writes its hand-off.

## RTL freeze

The RTL is frozen at commit 6402d51. Later RTL changes need a reason from a report, a review or a failing test; the
one since is a comment in rtl/cfr_clipper.sv, which left the synthesized netlists unchanged. ECO 1 changes rtl/ only
through eco/eco1.patch, in the copy under build/eco1: one gate on the peak flag in rtl/cfr_stage.sv. The outlines that the
starting utilisation of 52% gives are derived in the specification (section Floorplan): a partition of 1,659.36 x
1,024.38 um (core 1,639.2 x 1,001.7 um at 51.99%) and a die of 7,607.04 x 1,130.22 um.

## Targets and results

The figures are those of release 1.1: the whole sign-off runs of `cfr_stage-eco1` and `cfr_top-eco1` in `make signoff`
from a fresh clone at commit 21a9b5c and in its second run at the release commit 9696565 (both with `--release`,
runs/release_1_1.rst), and the project's checks of the second run. Release 1.0's figures are in runs/release_1_0.rst. `runs/signoff.csv`
holds the figures that sign-off recorded for each configuration.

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
| Chain latency | at most 1,150 cycles, identical on every run | 1,145 in all twelve runs on the patched RTL and in gate simulation of the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Each hop, port register to port register | at most 2 cycles | 2: one station a hop, traced in the routed flat netlist | hops |
| Observation bus | exactly 4 stations | 4, one a partition, each halfway across it; 4 cycles on RTL and netlists | hops, sign-off `gatesim` |
| Throughput | one sample a cycle | 1,000 samples per kcycle (workload run) | sign-off `bench` |
| Size | 34,000 cells a stage, 26,000 at the top (1.5 times allowed) | partition 36,285 logic cells in the patched synthesis (release 1.0's layout: 36,424), top 22,297 | sign-off `size`, `make size` |
| Spare cells | about 1% of the logic cells | 350 gates a partition (50 groups), of which ECO 1 used 32; 224 at the top (32 groups) | floorplan check, spare lists |
| Power, workload | not specified | 229.6 mW, of which the four partitions 203.2 mW | top sign-off run |
| Testbench quality | 90% line and branch coverage; 26 of 30 and 14 of 20 mutants | top 99.77% lines, 99.45% branches, partition 99.68% and 99.29%; mutants 27 of 30 and 19 of 20 (top), 30 of 30 and 19 of 20 (partition); the fault that drops ECO 1's gating is caught at both levels | sign-off `coverage`, `mutants`, `faults` |

## Tools

The project needs, on the machine's PATH: `signoff` (the project's sign-off command, which judges every level:
only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, OpenSTA, Python 3, GNU make, GNU patch, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

```
make ci
```

It checks the reference model and its vectors (`make model`), runs the testbench on the RTL of both levels with the
lock, coverage and mutants through `signoff` (`make bench`, `make bench-mutants`), runs the four-state simulation
(`make fourstate`), takes the partition through placement with the flow's own checks (unconstrained endpoints,
constraints that match nothing, macro legality, open supplies, floorplan and scan targets, each also shown failing on
a bad input), and runs `signoff run --early` on both levels (`make ci-flow`). It then applies ECO 1's patch, checks
the patched model and its vectors (`make eco1-model`) and runs the testbench on the patched RTL of both levels
(`make eco1-bench`). `.ci/run` installs what it needs and calls it. From fresh clones with an empty HOME it passed at
the release commit 9696565 in 1,075 seconds and at 21a9b5c in 1,066 seconds, each on six cores of a 15-core machine
beside a `make signoff` run.

## Sign-off from a clean checkout

```
make signoff
```

It builds release 1.0's partition to GDS with its abstract and the top to GDS, applies ECO 1 to the partition's
routed database, writes the ECO's views and the top's GDS with the ECO partition, runs the whole `signoff` of
`cfr_stage-eco1` and `cfr_top-eco1`, the stricter antenna deck on the top's GDS and the project's checks on the ECO's
databases, at a pinned 8 threads for every flow stage. It prints each step's result and time
(build/signoff_run/summary.txt), fails when any step fails, and only SIGNOFF PASS at both levels counts as signed
off. `make signoff SIGNOFF_RELEASE_1_0=1` also signs off release 1.0's two levels on their own databases.
Its time depends on the machine. From a fresh clone it took 62.1 minutes at 21a9b5c (release 1.1, with a CI run on
six of the cores) and 63.6 minutes at a01d674 (release 1.0, which also signed off both levels of 1.0) on a machine of
15 cores and 48 GiB, and 135.5 minutes for release 1.0's flow and sign-off at 1a591aa on another machine of 15 cores.
`make handoff-eco1` then writes release 1.1's hand-off from its databases, and `make eco1-checks-fail` shows the
ECO's own checks failing on bad inputs.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (`spec.rst`), interface (`interface.rst`), bus plan, integration guide, project checks, verification notes, design review table, ECO 1 (`eco1.rst`); ECO 1's changes to the specification, interface and verification notes are in its patch |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the four-state simulation |
| model/ | the bit-accurate reference model, its check and the vector generator |
| tests/cases/ | generated vectors and the bad inputs of the project's own checks |
| sdc/ | constraints by mode (`func`, `shift`) for each level |
| flow/, scripts/ | synthesis settings, the flow's own OpenROAD stages, ECO 1's stage (flow/eco1), the project's own checks |
| designs/, signoff/ | the sign-off configuration of each level and of ECO 1 (`*-eco1`); the `*.limits.toml` files are locked |
| eco/ | ECO 1's patch of the RTL, specification, model, vectors and testbench, applied by make to a copy in build/eco1 |
| runs/ | the table of runs, a record of each run that decided something, layout pictures |

## Hand-off

`make handoff-eco1` writes release 1.1's hand-off into build/handoff-eco1 from the ECO's databases: the top's GDS
with the ECO partition, the top's LEF, its Liberty views at three corners and SDC of each mode written on the ECO
partition's views, release 1.0's top netlist and SPEF (which ECO 1 leaves as they are), the ECO partition's views
with its SDC of each mode, the ECO's change list, both spare lists (the partition's without the gates that ECO 1
used), the integration guide, the bus plan and the ECO 1 document, and a manifest with the commit, the `make signoff`
run and each level's verdict. `make handoff` writes release 1.0's hand-off in the same form. doc/integration.rst is
the guide for the team that places the engine, and its section Release 1.1 and ECO 1 says what changed.

## Open items and limits of the checks

- ECO 1's routing is not confined to its own nets. The router sees 129 spacing violations on Metal1 and Metal2 in
  release 1.0's partition wiring that the kit's DRC deck passes, and repairs them whenever it routes that database,
  so ECO 1 rerouted 88 nets, 81 of them clock nets, beyond the 57 that its change rerouted and the 32 that it added
  (runs/eco1.rst). The clock tree's cells, places
  and sinks are unchanged, and the slack moved by 2 ps.
- The testbench checks ECO 1's dropped peaks through the output samples and the counters, not through the stage
  events cycle by cycle, and which allocator takes a peak cannot be seen at the ports. No sign-off mutant fell on the
  gating, so both ECO configurations list a fault that drops it, which the bench catches.
- The verification notes (doc/verification.rst) give the reasons why five mutants survive.
- Sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells, and says so in its notes.
- IR drop is static, with ideal supplies at each level's pins; DRC runs without the density rules; the SRAMs are black
  boxes to DRC and LVS, and the partitions are black boxes to the top's LVS, which takes the partition's own run.
- The flat-timing check reads the netlists and parasitics of sign-off's own whole runs, so it must follow them.
- The LEF abstract obstructs every layer over the whole block; chip-level routing cannot cross it.
- The block carries no metal fill; the integrator fills it and checks density (doc/integration.rst).
- Sign-off's antenna check reads no antenna values from the partition's abstract. `make eco1-antenna` reads the top's
  GDS with a stricter copy of the kit's deck: worst ratio 200.4, two gates on one net of the top's east zone over the
  limit of 200, none above the 220 that may stand, as in release 1.0 (runs/release_1_1.rst).
- The testbench locks `ring_clk` to 2.5 `clk` periods for stretches of two tests, so those stretches do not
  exercise an asynchronous ring clock; the other runs do.
- The top's Liberty views are timing models built on the partition's models.
