# Alloa-CFR

Alloa-CFR is a four-stage crest factor reduction engine for the signal generator of an amplifier tester, in IHP
SG13G2 at 122.88 MHz. It takes one complex sample (16-bit I and Q) every cycle from the upconverter, cancels the
waveform's peaks in four identical stage partitions, each with a 512-word look-ahead delay line and two pulse
allocators, clips what is left, and hands the sample to the predistorter exactly 1,145 cycles later. The top joins the
four hardened partitions in a row and carries the predistorter's 72-bit observation bus through them.

![cfr_top placed: four partitions in a row, west and east zones, south strip](runs/cfr_top_placed.png)

**Status: not signed off.** Both levels are built at full size. The partition is routed, filled and streamed to GDS,
and its first whole `signoff` run passed slack in both modes at every corner, clocks, DRC, LVS, IR drop,
equivalence, crossings, coverage and mutants, with four misses listed in signoff/pending. The top is placed; its clock
tree and routing are in progress, so it has no whole run yet (see Open items).

## Targets and results

The partition's figures come from its whole sign-off run (runs/stage_signoff_1.rst: flow database of RTL commit
4db9650, configuration of commit e74929a). The testbench figures come from `make ci` at commit e74929a. The top's
figures come from `make flow` on RTL commit 4db9650 and are the flow's own placement estimates, not sign-off's.

| Target | Specification | Result | Run |
|---|---|---|---|
| Main clock, setup at slow (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | 8.138 ns, slack >= 0 | partition +0.316 ns (signed off, extracted); top +0.111 ns (placed, ideal clocks) | runs/stage_signoff_1.rst; flow `detail_place` |
| Hold at slow and fast, 50 ps uncertainty | slack >= 0 | partition +0.205 ns slow, +0.060 ns fast; top not yet routed | runs/stage_signoff_1.rst |
| Scan shift, 40 ns | slack >= 0 | partition +6.48 ns setup, +0.060 ns hold; all 18 chains of the placed top shift intact in simulation | runs/stage_signoff_1.rst; `make scan-shift` |
| Ring clock | 20 ns, asynchronous | partition met within the slack above; top not yet routed | runs/stage_signoff_1.rst |
| Port budgets | top: sample in 3.3 ns, out 3.7 ns, observation 4.4 ns, ring 10 ns; partition: doc/spec.rst | held by sign-off's sdc check at both levels | `make early`, runs/stage_signoff_1.rst |
| Partition starting utilisation | 52% | 51.97% (core 1,639.2 x 1,001.7 um) | runs/stage_first.rst |
| Channels between partitions | at most 40 um | 39.84 um | runs/runs.rst |
| Static IR drop | 3% per rail, 1.5% a level | partition 0.126% (1.51 mV, ideal supplies at its pins); top not measured | runs/stage_signoff_1.rst |
| Chain latency | at most 1,150 cycles, identical on every run | 1,145 in all twelve testbench runs (RTL); netlist not yet measured | `make bench` |
| Each hop, port register to port register | at most 2 cycles | 2: one station a hop, traced in the placed flat netlist | `make hops` |
| Observation bus | exactly 4 stations | 4, one register a partition (placed netlist); 4 cycles in every testbench run | `make hops`, `make bench` |
| Throughput | one sample a cycle | 1,000 samples per kcycle (workload run) | `make bench` |
| Size | 34,000 cells a stage, 26,000 at the top (1.5 times allowed) | partition 36,424 logic cells (45,240 with buffers and ties); top 23,317 with them | runs/stage_signoff_1.rst; `make flow` |
| Testbench quality | 90% line and branch coverage; 26 of 30 and 14 of 20 mutants | 99.75% lines, 99.41% branches; 27 of 30 and 18 of 20 | `make bench`, `make bench-mutants` |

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
calls it. A run takes about 20 minutes on four cores (`make ci` at commit e74929a).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (`spec.rst`), interface (`interface.rst`), design review table |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the four-state simulation |
| model/ | the bit-accurate reference model, its check and the vector generator |
| tests/cases/ | generated vectors and the bad inputs of the project's own checks |
| sdc/ | constraints by mode (`func`, `shift`) for each level |
| flow/, scripts/ | synthesis settings, the flow's own OpenROAD stages, the project's own checks |
| designs/, signoff/ | the sign-off configuration of each level; the `*.limits.toml` files are locked |
| runs/ | the table of runs, a record of each run that decided something, layout pictures |

## Open items

- The partition's sign-off misses in signoff/pending: gate simulation from random starts, one SRAM output over its
  capacitance limit, and the record of figures.
- The top's clock tree, routing and GDS, and its whole `signoff` run: the top's global route was still congested in
  the last run.
- Flat timing with extracted parasitics across both levels (`make flat-timing`): the last run rested on placement
  estimates for the top, and found the SRAM hold misses that the partition's clock tree has since fixed.
- The chain and observation latencies on the netlist, which come with gate simulation.
- The observation stations sit 19 to 487 um from each partition's west edge, not halfway across, which makes the
  observation bus the tightest of the buses (+0.521 ns in the last flat run).
- RTL freeze is not declared.
