#!/usr/bin/env python3
# Workload activity of cfr_top

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

from bench_run import GATE_MODEL, SRAM_MODELS, STAGES, check_bench, read_figures, run

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MONITOR = "scripts/power/activity_monitor.sv"

STAGE_ROWS = [
    ("cycles", "clk cycles, every one worked by the error former"),
    ("enable", "stage enabled (enable)"),
    ("valid_in", "valid slots in (in_valid)"),
    ("above_threshold", "P > T^2 at the detector (power_now)"),
    ("error_former_candidate", "P > T^2 at the error former (power)"),
    ("peak_qualified", "peaks qualified (peak)"),
    ("peak_nonzero_error", "peaks with e not zero (peak_pipe[4])"),
    ("grant", "grants (grant)"),
    ("grant_0", "  to allocator 0"),
    ("grant_1", "  to allocator 1"),
    ("evt_peak", "evt_peak"),
    ("evt_overflow", "evt_overflow"),
    ("busy_0", "allocator 0 busy (busy)"),
    ("busy_1", "allocator 1 busy (busy)"),
    ("delay_a_write", "delay line port A writes"),
    ("delay_a_read", "delay line port A reads"),
    ("delay_b_read", "delay line port B reads"),
    ("delay_b_write", "delay line port B writes"),
    ("alloc0_read", "allocator 0 SRAM reads"),
    ("alloc0_write", "allocator 0 SRAM writes"),
    ("alloc1_read", "allocator 1 SRAM reads"),
    ("alloc1_write", "allocator 1 SRAM writes"),
]

CLIPPER_ROWS = [
    ("cycles", "clk cycles, every one worked by the error former"),
    ("clip_enable", "clipper enabled (clip_enable)"),
    ("valid_in", "valid slots in (y_valid)"),
    ("above_tc", "|y| > Tc (power > Tc^2)"),
    ("clipped", "slots clipped (clip)"),
    ("clipped_changed", "  with an error not zero"),
]

# Clock gates of release 1.1: every one must be seen, and any other is listed as well
FIFO_GATES = [f"u_ring_node.gen_fifo[{entry}].u_entry_gate" for entry in range(9)]
RING_GATES = ["u_ring_node.u_slot_gate"] + FIFO_GATES + ["u_ring_node.u_capture_gate", "u_ring_node.u_response_gate"]
STAGE_GATES = RING_GATES + [
    "u_regs.u_post_gate",
    "u_regs.u_thresh_gate",
    "u_regs.u_window_gate",
    "u_regs.u_halflen_gate",
] + [f"gen_alloc[{alloc}].u_alloc.{gate}" for alloc in range(2)
     for gate in ("gen_slot[0].u_gate", "gen_slot[1].u_gate", "gen_slot[2].u_gate", "u_wdata_gate")]
TOP_GATES = RING_GATES + [
    "u_clipper.u_base_gate",
    "u_clipper.u_square_gate",
    "u_top_regs.u_gain_gate",
    "u_top_regs.u_clip_thresh_gate",
    "u_counters.u_snapshot_gate",
] + [f"u_counters.gen_counter[{counter}].u_count_gate" for counter in range(8)]
GATE_NAMES = ["edges", "enable", "test_enable"]


def fail(message):
    print(f"FAIL activity: {message}")
    sys.exit(1)


def note(message):
    print(f"activity: {message}", flush=True)


def read_activity(lines, log):
    counts = {}
    for line in lines:
        if not line.startswith("ACTIVITY "):
            continue
        match = re.fullmatch(r"ACTIVITY (\S+?)\.u_activity\.u_tally\S* (\w+) (-?\d+) (\d+)", line.strip())
        if not match:
            fail(f"{log}: unparsed line: {line.strip()}")
        scope = match.group(1).split(".dut.", 1)[-1]
        key = (scope, match.group(2))
        if key in counts:
            fail(f"{log}: {scope} reports {match.group(2)} twice")
        counts[key] = (int(match.group(3)), int(match.group(4)))
    return counts


parser = argparse.ArgumentParser(description="Count the activity of cfr_top in the workload window")
parser.add_argument("--out", required=True, help="table to write")
parser.add_argument("--build", default="build/activity", help="build folder")
parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
parser.add_argument("--seed", type=int, default=1, help="Verilator seed of the bench run")
source = parser.add_mutually_exclusive_group()
source.add_argument("--window", nargs=2, type=int, metavar=("FROM_NS", "TO_NS"), help="window in ns")
source.add_argument("--figures", help="log whose FIGURE workload_start_ns and workload_end_ns lines give the window")
options = parser.parse_args()

os.chdir(REPOSITORY)
build = os.path.abspath(options.build)
out = os.path.abspath(options.out)
os.makedirs(build, exist_ok=True)
os.makedirs(os.path.dirname(out), exist_ok=True)

# Read the design file as sign-off does
design_path = "designs/cfr_top.json"
if not os.path.isfile(design_path):
    fail(f"missing {design_path}")
design = json.load(open(design_path))
bench = design["bench"]
clock = [entry for entry in design["clocks"] if entry["port"] == "clk"]
if len(clock) != 1:
    fail(f"{design_path} names no clock clk")
period_ns = clock[0]["period_ns"]
includes = bench.get("inc", [])
sram_folder = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
models = [os.path.join(sram_folder, name) for name in SRAM_MODELS] + [GATE_MODEL]
sources = models + design["files"] + bench["files"] + [MONITOR]
headers = sorted(os.path.join(folder, name) for folder in includes for name in os.listdir(folder)
                 if name.endswith((".svh", ".vh")))
for path in sources + headers:
    if not os.path.isfile(path):
        fail(f"missing {path}")
for tool in ("verilator", "make"):
    if shutil.which(tool) is None:
        fail(f"no {tool} on the PATH")

# Build the bench with the monitor bound in
objects = os.path.join(build, "obj")
binary = os.path.join(objects, "bench")
top = bench["top"]
verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
            "--x-initial", "unique", "--x-assign", "unique", "--output-split", "20000",
            "--output-split-cfuncs", "1000", "--top-module", top, "-Mdir", objects, "-o", "bench"]
verilate += [f"-I{folder}" for folder in includes] + sources

# Compile without optimisation. The bench's main process becomes one coroutine of about 280,000 lines of C++,
# which takes over 13 minutes at -O1 and about a minute at -O0; the run then takes seconds.
compile_command = ["make", "-s", "-C", objects, "-f", f"V{top}.mk", f"-j{options.jobs}",
                   "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]

version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
digest = hashlib.sha256("\n".join([version] + verilate + compile_command).encode())
for path in sources + headers:
    digest.update(open(path, "rb").read())
stamp = os.path.join(build, "bench.sha256")
if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read().strip() == digest.hexdigest():
    note(f"bench in {objects} is up to date")
else:
    note(f"building {top} with the monitor in {objects} ({version})")
    if os.path.exists(stamp):
        os.remove(stamp)
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    build_log = os.path.join(build, "build.log")
    code, seconds = run(verilate, build_log, 1800, "Verilator", fail)
    if code != 0:
        log_text = open(build_log).read()
        missing = re.findall(r"%Error.*(?:Can't find definition|Cannot find|not found).*", log_text)
        if missing:
            fail(f"a counted signal is not found: {missing[0].strip()}")
        print(log_text[-3000:])
        fail(f"Verilator failed, see {build_log}")
    code, seconds_compile = run(compile_command, os.path.join(build, "compile.log"), 3600, "the C++ compile", fail)
    if code != 0 or not os.path.isfile(binary):
        fail(f"the C++ compile failed, see {os.path.join(build, 'compile.log')}")
    open(stamp, "w").write(digest.hexdigest() + "\n")
    note(f"built in {seconds + seconds_compile:.0f} s")

bench_command = [binary, f"+verilator+seed+{options.seed}", "+test=workload", f"+period_ns={period_ns}"]

# Find the window: from the command line, from a log, or from a first run of the same bench
if options.window:
    start_ns, end_ns = options.window
    window_source = "the command line"
elif options.figures:
    if not os.path.isfile(options.figures):
        fail(f"missing {options.figures}")
    start_ns, end_ns = read_figures(open(options.figures).readlines(), options.figures, fail)
    window_source = f"the FIGURE lines of {options.figures}"
else:
    first_log = os.path.join(build, "run_figures.log")
    note(f"running the workload once for its window: {' '.join(bench_command)}")
    code, seconds = run(bench_command, first_log, 600, "the first bench run", fail)
    first_lines = open(first_log).readlines()
    check_bench(first_lines, code, first_log, fail)
    start_ns, end_ns = read_figures(first_lines, first_log, fail)
    window_source = "the FIGURE lines of the same bench run"
    note(f"window {start_ns} ns to {end_ns} ns, run took {seconds:.1f} s")
if end_ns <= start_ns:
    fail(f"the window from {start_ns} ns to {end_ns} ns is empty")

# Count in the window
window_log = os.path.join(build, "run_window.log")
window_command = bench_command + [f"+activity_from_ns={start_ns}", f"+activity_to_ns={end_ns}"]
note(f"running the workload with the window: {' '.join(window_command)}")
code, seconds = run(window_command, window_log, 600, "the windowed bench run", fail)
lines = open(window_log).readlines()
check_bench(lines, code, window_log, fail)
note(f"run took {seconds:.1f} s")
run_start_ns, run_end_ns = read_figures(lines, window_log, fail)
if (run_start_ns, run_end_ns) != (start_ns, end_ns):
    if not options.window and not options.figures:
        fail(f"the second run's window {run_start_ns} to {run_end_ns} ns differs from the first's")
    note(f"the run's own window is {run_start_ns} ns to {run_end_ns} ns, the window counted is {start_ns} ns to "
         f"{end_ns} ns")
counts = read_activity(lines, window_log)

# Every counted signal must have reported
expected = [(stage, name) for stage in STAGES for name, _ in STAGE_ROWS]
expected += [("u_clipper", name) for name, _ in CLIPPER_ROWS]
expected += [(f"{stage}.{gate}", name) for stage in STAGES for gate in STAGE_GATES for name in GATE_NAMES]
expected += [(gate, name) for gate in TOP_GATES for name in GATE_NAMES]
missing = [f"{scope} {name}" for scope, name in expected if (scope, name) not in counts]
if missing:
    fail(f"a counted signal is not found: {len(missing)} counters missing, first {missing[0]}")
if any(window < 0 for window, _ in counts.values()):
    fail("the monitor saw no window; +activity_from_ns and +activity_to_ns did not reach it")
cycles = counts[("u_stage0", "cycles")]
if cycles[0] == 0:
    fail(f"the window from {start_ns} ns to {end_ns} ns is empty: it holds no rising edge of clk")
for scope in STAGES + ["u_clipper"]:
    if counts[(scope, "cycles")] != cycles:
        fail(f"{scope} counted {counts[(scope, 'cycles')]} cycles, u_stage0 {cycles}")
other_gates = sorted({scope for scope, name in counts if name == "edges"} - {scope for scope, _ in expected})

# Hold the whole-run events to the counters that the bench reads back after the stream
readback = [line for line in lines if re.search(r"workload: peaks [\d ]+, overflows [\d ]+$", line.strip())]
if len(readback) != 1:
    fail(f"{window_log} holds {len(readback)} counter read-back lines, expected 1")
numbers = [int(word) for word in re.findall(r"\d+", readback[0].split("peaks", 1)[1])]
for index, stage in enumerate(STAGES):
    seen = (counts[(stage, "evt_peak")][1], counts[(stage, "evt_overflow")][1])
    if seen != (numbers[index], numbers[4 + index]):
        fail(f"{stage}: evt_peak and evt_overflow counted {seen}, the counters read back "
             f"{(numbers[index], numbers[4 + index])}")
note("event counts match the counters read back by the bench")


# Write the table
def cell(count, total):
    share = count / total if total else 0.0
    return f"{count:>8} {share:7.4f}"


def section(title, column):
    total_cycles = cycles[column]
    rows = [title, ""]
    rows.append(f"{'Stage partitions, count and share of clk cycles':<50}" + "".join(f"{stage:>17}" for stage in STAGES))
    for name, label in STAGE_ROWS:
        rows.append(f"{label:<50}" + "".join(f" {cell(counts[(stage, name)][column], total_cycles)}"
                                              for stage in STAGES))
    rows.append("")
    rows.append(f"{'Top, count and share of clk cycles':<50}{'u_clipper':>17}")
    for name, label in CLIPPER_ROWS:
        rows.append(f"{label:<50} {cell(counts[('u_clipper', name)][column], total_cycles)}")
    rows.append("")
    rows.append(f"{'Stage clock gates, enable high at the edges':<50}{'edges':>8}"
                + "".join(f"{stage:>17}" for stage in STAGES))
    for gate in STAGE_GATES:
        edges = counts[(f"{STAGES[0]}.{gate}", "edges")][column]
        rows.append(f"{gate:<50}{edges:>8}" + "".join(
            f" {cell(counts[(f'{stage}.{gate}', 'enable')][column], counts[(f'{stage}.{gate}', 'edges')][column])}"
            for stage in STAGES))
    rows.append("")
    rows.append(f"{'Top clock gates, enable high at the edges':<50}{'edges':>8}")
    for gate in TOP_GATES + other_gates:
        edges = counts[(gate, "edges")][column]
        rows.append(f"{gate:<50}{edges:>8} {cell(counts[(gate, 'enable')][column], edges)}")
    scan = sum(counts[(scope, "test_enable")][column] for scope, name in counts if name == "test_enable")
    rows.append("")
    rows.append(f"test_enable (scan_en) high at {scan} gate edges in all")
    return rows


lines_out = [
    "Workload activity of cfr_top",
    "",
    f"Written by scripts/power/activity.py from the bench run {' '.join(window_command)}",
    f"with {MONITOR} bound in, built by Verilator from {design_path} ({version}).",
    f"Window: {start_ns} ns to {end_ns} ns, from {window_source}: the clk edges at or after its start and before its "
    f"end, {cycles[0]} of them.",
    f"Whole run: {cycles[1]} clk edges, every rising edge of clk from time 0 to the end of the run.",
    "A share is the count over the clk cycles of the same span, or for a clock gate over its own clock's edges.",
    "",
]
lines_out += section(f"Workload window ({start_ns} ns to {end_ns} ns)", 0)
lines_out += ["", ""]
lines_out += section("Whole run", 1)
with open(out, "w") as handle:
    handle.write("\n".join(lines_out) + "\n")
print("\n".join(lines_out))
note(f"table written to {out}")
note("PASS")
