# Alloa-CFR

Alloa-CFR is a four-stage crest factor reduction engine for the signal generator of an amplifier tester, in IHP
SG13G2 at 122.88 MHz. It takes one complex sample (16-bit I and Q) every cycle from the upconverter, cancels the
waveform's peaks in four identical stage partitions, each with a 512-word look-ahead delay line and two pulse
allocators, clips what is left, and hands the sample to the predistorter exactly 1,145 cycles later. The top joins the
four hardened partitions in a row and carries the predistorter's 72-bit observation bus through them.

![cfr_top of release 2.0 routed: four partitions in a row, the top's logic in the west and east zones, stations in the south strip](runs/release_2_0_cfr_top.png)

**Status: release 2.0, the low-power revision, signed off: `make signoff` from a fresh clone at commit c791e23 gave SIGNOFF PASS with `--release` at both levels, and every project check passed.** Release 2.0 does release 1.1's work at every port in
every cycle, with the same pins, pin order, outlines, latency (1,145 cycles), memories, timing targets and hand-off
views, for less power. The error former of each stage and the clipper's load only for a slot that can become a peak,
each allocator stops its registers while idle, and the clock tree is built for its loads (doc/spec.rst, section
Error path clock gating; runs/revision_clock_tree.rst). In the workload window, where samples flow, it draws
40.24 mW a partition (target 52.0, release 1.1 65.24), 181.15 mW at the top (target 235.0, release 1.1
295.15) and 20.18 mW in the top's own logic (target 27.0, release 1.1 34.20), at the typical corner
(doc/power.rst). ![release 2.0's routed partition](runs/release_2_0_cfr_stage.png) and
runs/release_2_0_cfr_top.png show the routed levels.

`make signoff` from a fresh clone at commit c791e23 built both levels in 55.1 minutes and gave `SIGNOFF PASS cfr_stage: 30 passed` and `SIGNOFF PASS cfr_top: 31 passed` with `--release`, every power goal met, and its project checks passed: scan shift through every chain, hops and stations, flat timing at both corners in both modes, the plain SDC read-back, the stricter antenna deck, the four-state simulation, the proof, the long side-by-side run (148 million cycles) and the lowered-T bench on both releases (runs/make_signoff_4.rst). Its layouts equal those of the development build's whole runs at commit 00a8c29 (runs/release_2_0.rst), whose figures it repeated. `make handoff` wrote the hand-off from it at commit 5cda1af.

Release 1.1 (release 1.0 with ECO 1, commit 9696565) keeps its own sources and still builds: `make release-src`
extracts that commit's tree into `build/release-1.1`, and `make signoff-1.1` builds release 1.0's layouts and ECO 1
there with the commit's own Makefile, compares 39 rebuilt files with the release run's digests and signs both ECO
levels off with `--release`. A fresh clone at commit f60c348 rebuilt every layout to the digests and passed every step
in 97.8 minutes, with sign-off run without `--release`; the same clone at commit 77043b8, where `make signoff-1.1`
adds `--release`, ended in SIGNOFF PASS at both levels with `--release` in 50.7 minutes, every step passing (runs/make_signoff_3.rst). Release 1.0 is commit e7e65a7, whose own sign-off
retired at release 1.1.

## RTL freeze

The RTL was frozen at commit 6402d51 for release 1.0 and lifted for release 2.0, with the power baseline (doc/power.rst)
as its reason. It is frozen again at commit ce218d0, whose RTL every full layout of release 2.0 used. Later RTL
changes need a reason from a report, a review or a failing test. The outlines are release 1.1's, read and not derived
again: a partition of 1,659.36 x 1,024.38 um and a die of 7,607.04 x 1,130.22 um (die-area goals 1,700,000 and
8,600,000 um²). The floorplan stage stops unless the built outline equals them.

## Targets and results

The figures are release 2.0's, from its release run, `make signoff` from a fresh clone at commit c791e23
(runs/make_signoff_4.rst), whose sign-off figures equal, but for the top's control mutants, those of the whole runs
`signoff run signoff/cfr_stage.toml --record` and `signoff run signoff/cfr_top.toml --record` on the same layouts,
made by the development build at commit 00a8c29 (partition run 5 and top run 5, runs/release_2_0.rst). The whole-run
power comes from `make power-whole` on the development build's layouts, which equal the release run's.
`runs/signoff.csv` holds the figures that sign-off recorded. Release 1.1's figures are in runs/make_signoff_2.rst,
runs/make_signoff_3.rst and runs/release_1_1.rst.

| Target | Specification | Result | Run |
|---|---|---|---|
| Power in the workload window, typical corner (release 2.0's goals) | partition at most 52.0 mW, top 235.0 mW, top's own logic 27.0 mW | partition 40.24 mW (release 1.1 65.24), top 181.15 mW (295.15), own logic 20.18 mW (34.20); over the whole run 29.09, 130.48 and 14.14 mW (50.80, 229.55, 26.35) | sign-off `power` and `goals`; `make power-whole` |
| Main clock, setup at slow (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | 8.138 ns, slack >= 0 | partition +0.061 ns, top +0.508 ns | sign-off runs |
| Hold at slow and fast, 50 ps uncertainty | slack >= 0 | partition +0.066 ns, top +0.147 ns | sign-off runs |
| Clock slew, skew at port registers | sign-off's limits (port skew at most 0.5 ns) | partition 72.3 ps, port skew 0.307 ns; top 73.0 ps, 0.832 (the top's own limit, met) ns | sign-off `clocks` |
| Scan shift, 40 ns | slack >= 0 | partition +6.49 ns setup (plain SDC read-back), top +6.676 ns | sign-off runs; read-back |
| Port budgets | top: sample in 3.3 ns, out 3.7 ns, observation 4.4 ns, ring 10 ns; partition: doc/spec.rst | held by sign-off's `sdc` check at both levels; the plain SDC files read back equal to the own constraints (0 of 51 items differ, both levels and modes) | sign-off runs; `make handoff-readback` |
| Die outline (goal of the limits) | at most 1,700,000 um² a partition, 8,600,000 um² the top | 1,699,815 um² and 8,597,629 um², release 1.1's outlines read | sign-off runs |
| Partition utilisation | 52% at the start | 52.1% at the start, 55.6% routed | floorplan, sign-off |
| Static IR drop | 3% per rail, 1.5% a level | partition 0.093%, top 0.124% (ideal supplies at each level's pins) | sign-off runs |
| DRC, LVS | none, match | partition 0, match; top 0, match | sign-off runs |
| Chain latency | at most 1,150 cycles, identical on every run | 1,145 in all twelve runs, RTL and gate-level, at both levels | sign-off `bench`, `gatesim` |
| Function against release 1.1 | every port, every cycle | short side-by-side run passed (245k cycles, both levels); the long run of 148M cycles passed on 8 of 10 seeds and the other two after release 1.1's wrong clipper assertion was left out; the lowered-T bench passes on both releases | `make sidebyside`, `sidebyside-long`, `lowered-t` |
| Gating proof | a flagged slot loaded its error path | proved with `OPEN_CYCLES` = 1, counterexample at 0 | `make proof` |
| Size | 34,000 cells a stage, 26,000 at the top (1.5 times allowed) | partition 36,508 logic cells, top 22,297 | sign-off `size` |
| Registers behind a clock gate | not specified | partition 73.8% (release 1.1 16.7%), top 53.7% (30.6%) | doc/spec.rst, synthesis |
| Testbench quality | 90% line and branch coverage; 26 of 30 and 14 of 20 mutants | top 99.78% lines, 99.23% branches; mutants 29/30 and 18/20 (partition), 28/30 and 16/20 (top; 17/20 in the whole run, where the lowered-T bench counts); faults 3 of 3 at the partition | sign-off `coverage`, `mutants`, `faults` |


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
(`make ci-flow`). It extracts release 1.1's tree from its commit and compares it with the commit (`make release-src`)
and shows the release's layout checksums failing on bad inputs (`make release-layouts-fail`). It then runs the
revision's checks of the clock gating, each beside its bad inputs: the proof (`make proof`, `make proof-fail`), the
short side-by-side run against release 1.1 (`make sidebyside`, `make sidebyside-fail`) and the lowered-T bench on both
releases' RTL (`make lowered-t`, `make lowered-t-fail`). `.ci/run` installs what it needs, fetches the whole history
in a shallow clone, and calls it. From a fresh clone with an empty HOME it passed at commit c23708a in 12 minutes on the 15 cores of a quiet machine, and at f3d7d05 in 13.2 minutes on eleven (30.1 minutes at 00a8c29 beside a layout run and a `make signoff-1.1` run).

## Sign-off from a clean checkout

```
make signoff
```

It builds release 2.0's partition to GDS with its abstract, signs it off, builds the top to GDS with its views, signs
it off, and runs the project's checks: the stricter antenna deck on the top's GDS (`make antenna`), scan shift
through every chain, hops and stations, flat timing at both corners in both modes (`make checks`), the plain SDC
read-back (`make handoff-readback`), the four-state simulation, the proof, the long side-by-side run and the lowered-T
bench on both releases' RTL. Every flow stage runs at a pinned 8 threads. It prints each step's result and time
(build/signoff_run/summary.txt), fails when any step fails, and only SIGNOFF PASS at both levels counts as signed
off. `make signoff-1.1` does the same for release 1.1 from its own commit (build/signoff_run_1_1). Times on a machine
of 15 cores and 48 GiB: `make signoff-1.1` took 97.8 minutes from a fresh clone at f60c348 and, with every flow stage current, 50.7 minutes at 77043b8, each beside release 2.0's layout runs (runs/make_signoff_3.rst). `make signoff` took 55.1 minutes from a fresh clone at c791e23 (partition flow 18.6, top flow 17.1, partition sign-off 10.7 and top sign-off 8.9 minutes, the function checks and the antenna deck beside them; runs/make_signoff_4.rst), with only a power estimate of another checkout beside it at the start.

## Power

```
make power-whole power-tables-2.0
```

Sign-off's own configurations `cfr_stage` and `cfr_top` measure release 2.0's power in the workload window and hold
its targets as goals. `make power-whole` adds the whole-run figure (`signoff/cfr_*-whole.toml`), and `make
power-tables-2.0` splits both by kind and by unit beside release 1.1's tables. `make power-estimate` estimates a
placed or clock-tree database of either release in the window before routing, and `make power-recover` runs the
recovery stage on a routed partition. `make power power-tables` repeat release 1.1's baseline. doc/power.rst gives
the figures, the measures' savings against their estimates and what was not measured.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (`spec.rst`), interface (`interface.rst`), bus plan, integration guide, project checks, verification notes, design review table, ECO 1 (`eco1.rst`), power (`power.rst`, with generated tables in `doc/power_tables`) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the four-state simulation (locked) |
| tests/benches/ | the side-by-side benches and the lowered-T bench |
| formal/ | the proof of the error path's gating, with its stand-ins |
| model/ | the bit-accurate reference model, its check and the vector generator |
| tests/cases/ | generated vectors (locked) and the bad inputs of the project's own checks |
| sdc/ | constraints by mode (`func`, `shift`) for each level |
| flow/, scripts/ | synthesis settings, the flow's own OpenROAD stages, the project's own checks, power tables, estimate and activity |
| designs/, signoff/ | the sign-off configuration of each level, of release 1.1 (`*-eco1`), of its power baseline (`*-baseline`) and of release 2.0's whole-run power (`*-whole`); the `*.limits.toml` files are locked; `signoff/pending` is the one pending list |
| mk/ | make fragments of the revision's checks and the power estimate, which the Makefile includes |
| runs/ | the table of runs, a record of each run that decided something, release 1.1's layout digests, layout pictures |

## Hand-off

`make handoff` writes release 2.0's hand-off into build/handoff from the final results of `make signoff`: both
levels' GDS, LEF, Liberty views at three corners, netlists, SPEF and SDC of each mode, both spare lists, the
integration guide and the bus plan, and a manifest with the commit, the `make signoff` run and each level's verdict.
doc/integration.rst is the guide for the team that places the engine; its section Release 2.0 says what changes for
the integrator. Each Liberty view is written in an OpenROAD session of its own corner, so the fast view holds the fast
corner's delays. In the clone of the release run, `make handoff` wrote 24 files with their checksums in 2 s, and its
manifest reads SIGNOFF PASS from the release run at both levels (runs/make_signoff_4.rst). `make handoff-1.1` writes
release 1.1's hand-off from the release's tree after `make signoff-1.1`.

## Open items and limits of the checks

`signoff/pending` is empty: both levels pass their release sign-off.

- At a release, sign-off does not count the lowered-T bench (an extra bench) in its mutant runs: top control mutant
  90 (`window_open` inverted in the error former's load) survives the locked testbench, which loads no threshold
  close to a sample; the lowered-T bench catches it (doc/verification.rst, section Mutants).
- The partition's setup slack at sign-off is thin (+0.061 ns). The flow's own timing reads about 0.3 ns better than
  sign-off's, so repair at global route keeps a 0.3 ns setup margin (runs/release_2_0.rst).

- The locked testbench does not reach the clock gating: no locked test loads a threshold close to an enable. The
  revision's proof, side-by-side run and lowered-T bench carry it (doc/verification.rst), and `cfr_stage` lists two
  faults of the gating that they catch. The proof shows which gates were open for a flagged slot, not which register
  stands behind which gate, and it replaces the multipliers, allocators, SRAMs and ring node by stand-ins; it does not
  cover the clipper, whose load and clip decision are one comparison.
- Release 1.1's clipper assertion `square_ready_when_enabled` is wrong after a reset of `rst_n` alone, when a packet
  already in the ring node enables the clipper while the Tc squarer restarts; no valid sample is in reach, so no port
  changes. The mainline asserts the rule for valid samples, and the side-by-side run leaves the release's assertion
  out of its renamed copy.
- Measure 4 (recovery after routing) is a scripted stage, `make power-recover`, but not part of release 2.0's flow:
  on release 1.1's partition it saved 0.19 mW of an estimated 0.9 for 0.23 ns of setup slack, and release 2.0's
  partition has no slack above the margin to give (doc/power.rst).
- Power is measured at the typical corner only, without glitches, and sign-off counts every partition copy with
  `u_stage0`'s power, the busiest stage, so the top's figure overstates stages 1 to 3.
- The router's first pass in a new session lists 957 spacing markers on the routed partition, all on the
  tapers of the clock nets' non-default rule at pins, which the flow's marker stage checks (runs/drt_markers.rst); a
  later ECO would reroute those nets.
- The verification notes give the reasons why eight mutants survive.
- Sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells, and says so in its notes.
- IR drop is static, with ideal supplies at each level's pins; DRC runs without the density rules; the SRAMs are black
  boxes to DRC and LVS, and the partitions are black boxes to the top's LVS, which takes the partition's own run.
- The flat-timing check reads the netlists and parasitics of sign-off's own whole runs, so it must follow them.
- The LEF abstract obstructs every layer over the whole block; chip-level routing cannot cross it.
- The block carries no metal fill; the integrator fills it and checks density (doc/integration.rst).
- Sign-off's antenna check reads no antenna values from the partition's abstract; `make antenna` reads the top's GDS
  with a stricter copy of the kit's deck (release 2.0: worst ratio 200.5, none above the 220 that may stand; release 1.1: 200.4).
- The testbench locks `ring_clk` to 2.5 `clk` periods for stretches of two tests, and the side-by-side run and the
  lowered-T bench lock it for their directed phases, so those stretches do not exercise an asynchronous ring clock.
- The top's Liberty views are timing models built on the partition's models.
