# Alloa-CFR

Alloa-CFR is a four-stage crest factor reduction engine for the signal generator of an amplifier tester, in IHP
SG13G2 at 122.88 MHz. It takes one complex sample (16-bit I and Q) every cycle from the upconverter, cancels the
waveform's peaks in four identical stage partitions, each with a 512-word look-ahead delay line and two pulse
allocators, clips what is left, and hands the sample to the predistorter exactly 1,145 cycles later. The top joins the
four hardened partitions in a row and carries the predistorter's 72-bit observation bus through them.

![cfr_top placed: four partitions in a row, the top's logic in the west and east zones, stations in the south strip](runs/cfr_top_placed.png)

**Status: release 1.0, signed off at both levels.** Release 1.0 is commit e7e65a7. One run of `make signoff` from a
fresh clone built the partition and the top to GDS, with spare cells at both levels, and on those databases
`signoff run --release` ended in SIGNOFF PASS at each level, in both modes (func, shift) at the slow, typical and
fast corners, with an empty pending list. The project's own checks (scan shift, hops and stations, flat timing,
four-state simulation) passed on the same routed databases. The records are runs/make_signoff_1.rst and
runs/release_1_0.rst. The commits after it change run records and documents and add a bad-input target for the
hand-off's manifest. None of them changes what the flow or sign-off reads.

## RTL freeze

The RTL is frozen at commit 6402d51. Later RTL changes need a reason from a report, a review or a failing test; the
one since is a comment in rtl/cfr_clipper.sv, which left the synthesized netlists unchanged. The outlines that the
starting utilisation of 52% gives are derived in the specification (section Floorplan): a partition of 1,659.36 x
1,024.38 um (core 1,639.2 x 1,001.7 um at 51.99%) and a die of 7,607.04 x 1,130.22 um.

## Targets and results

The layouts were built by `make signoff` at commit a01d674 and signed off on those databases by its second run at
commit 97af4fa (`SIGNOFF_ARGS=--record`, after the first run's top failed only the comparison with the recorded
figures) and by the release runs at commit e7e65a7, which gave the same figures. `runs/signoff.csv` holds the
figures that sign-off recorded, and the project's checks passed in both runs of `make signoff`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Main clock, setup at slow (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | 8.138 ns, slack >= 0 | partition +0.200 ns, top +0.700 ns, flat +0.200 ns | sign-off runs; flat timing |
| Hold at slow and fast, 50 ps uncertainty | slack >= 0 | partition +0.084 ns, top +0.057 ns, flat +0.052 ns (fast) | sign-off runs; flat timing |
| Scan shift, 40 ns | slack >= 0 | partition +6.364 ns setup, top +6.413 ns; all 18 chains of the routed top shift intact in simulation | sign-off runs; scan shift |
| Ring clock | 20 ns, asynchronous | met within the slacks above at both levels | sign-off runs |
| Port budgets | top: sample in 3.3 ns, out 3.7 ns, observation 4.4 ns, ring 10 ns; partition: doc/spec.rst | held by sign-off's sdc check at both levels | sign-off runs |
| Die outline (goal of the limits) | at most 1,700,000 um² a partition, 8,600,000 um² the top | 1,699,815 um² and 8,597,629 um² | sign-off runs |
| Partition starting utilisation | 52% | 51.99% (core 1,639.2 x 1,001.7 um); 56.7% routed | doc/spec.rst, sign-off run |
| Channels between partitions | at most 40 um | 39.84 um | doc/spec.rst |
| Static IR drop | 3% per rail, 1.5% a level | partition 0.094%, top 0.156% (ideal supplies at each level's pins) | sign-off runs |
| Chain latency | at most 1,150 cycles, identical on every run | 1,145 in all twelve runs on the RTL and in gate simulation of the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Each hop, port register to port register | at most 2 cycles | 2: one station a hop, traced in the routed flat netlist | hops |
| Observation bus | exactly 4 stations | 4, one a partition, each halfway across it; 4 cycles on RTL and netlists | hops, sign-off `gatesim` |
| Throughput | one sample a cycle | 1,000 samples per kcycle (workload run) | sign-off `bench` |
| Size | 34,000 cells a stage, 26,000 at the top (1.5 times allowed) | partition 36,424 logic cells, top 22,297 (synthesized); by unit in doc/spec.rst | sign-off `size`, `make size` |
| Spare cells | about 1% of the logic cells | 350 gates a partition (50 groups), 224 at the top (32 groups) | floorplan check, spare lists |
| Power, workload | not specified | 229.5 mW, of which the four partitions 203.2 mW | top sign-off run |
| Testbench quality | 90% line and branch coverage; 26 of 30 and 14 of 20 mutants | top 99.77% lines, 99.45% branches, partition 99.68% and 99.29%; mutants 27 of 30 and 19 of 20 (top), 30 of 30 and 19 of 20 (partition) | sign-off `coverage`, `mutants` |

## Tools

The project needs, on the machine's PATH: `signoff` (the project's sign-off command, which judges every level:
only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, OpenSTA, Python 3, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

```
make ci
```

It checks the reference model and its vectors (`make model`), runs the testbench on the RTL of both levels with the
lock, coverage and mutants through `signoff` (`make bench`, `make bench-mutants`), runs the four-state simulation
(`make fourstate`), takes the partition through placement with the flow's own checks (unconstrained endpoints,
constraints that match nothing, macro legality, open supplies, floorplan and scan targets, each also shown failing on
a bad input), and runs `signoff run --early` on both levels (`make ci-flow`). `.ci/run` installs what it needs and
calls it. A run takes about 15 minutes on five cores (`.ci/run` from a fresh clone of the release commit e7e65a7
with an empty HOME: 916 seconds).

## Sign-off from a clean checkout

```
make signoff
```

It builds the partition to GDS with its abstract, the top to GDS, runs the whole `signoff` of each level and then the
project's checks on those routed databases, at a pinned 8 threads for every flow stage, and prints each step's
result and time (build/signoff_run/summary.txt). It fails when any step fails, and only SIGNOFF PASS at both levels
counts as signed off. It took 64 minutes from a fresh clone, outside CI. `make handoff` then writes the hand-off
from its databases, and `make antenna` reads the top's GDS with the stricter antenna deck (about 20 minutes).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (`spec.rst`), interface (`interface.rst`), bus plan, integration guide, project checks, verification notes, design review table |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the four-state simulation |
| model/ | the bit-accurate reference model, its check and the vector generator |
| tests/cases/ | generated vectors and the bad inputs of the project's own checks |
| sdc/ | constraints by mode (`func`, `shift`) for each level |
| flow/, scripts/ | synthesis settings, the flow's own OpenROAD stages, the project's own checks |
| designs/, signoff/ | the sign-off configuration of each level; the `*.limits.toml` files are locked |
| runs/ | the table of runs, a record of each run that decided something, layout pictures |

## Hand-off

`make handoff` writes build/handoff/ from the final databases: the top's GDS, LEF abstract, Liberty views at three
corners, netlist, SPEF and SDC of each mode, the partition's views with its SDC of each mode, the spare cell lists,
the integration guide and bus plan, and a manifest with the commit, the `make signoff` run and each level's verdict.
`make handoff-readback` times both levels' plain SDC files against their own constraints. doc/integration.rst is the
guide for the team that places the engine.

## Open items and limits of the checks

- The verification notes (doc/verification.rst) give the reasons why five mutants survive.
- Sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells, and says so in its notes.
- IR drop is static, with ideal supplies at each level's pins; DRC runs without the density rules; the SRAMs are black
  boxes to DRC and LVS, and the partitions are black boxes to the top's LVS, which takes the partition's own run.
- The flat-timing check reads the netlists and parasitics of sign-off's own whole runs, so it must follow them.
- The LEF abstract obstructs every layer over the whole block; chip-level routing cannot cross it.
- The block carries no metal fill; the integrator fills it and checks density (doc/integration.rst).
- Sign-off's antenna check reads no antenna values from the partition's abstract. `make antenna` reads the top's
  GDS with a stricter copy of the kit's deck: worst ratio 200.4, two gates on one net of the east zone over the limit
  of 200, none above the 220 that may stand (runs/make_signoff_1.rst).
- The testbench locks `ring_clk` to 2.5 `clk` periods for stretches of two tests, so those stretches do not
  exercise an asynchronous ring clock; the other runs do.
- The top's Liberty views are timing models built on the partition's models.
