#!/usr/bin/env python3
# Power estimate of a placed level with the workload's activity

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

from bench_run import GATE_MODEL, SRAM_MODELS, STAGES, check_bench, read_figures, run
from rst_tables import read_table

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = "scripts/power"
WRAPPER = f"{HERE}/estimate_tb.sv"
LEVEL_SOURCES = {"cfr_stage": "cfr_stage.sv", "cfr_top": "cfr_top.sv"}
DIODES = {"sg13g2_antennanp"}
PARTITION = "cfr_stage"
RUN_SECONDS = 900
started = time.time()


def fail(message):
    print(f"FAIL estimate: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"[{time.time() - started:7.1f} s] estimate: {message}", flush=True)


def read_info(path):
    info = {}
    for line in open(path):
        key, _, value = line.strip().partition(" ")
        info[key] = value
    for key in ("clock_tree_built", "guides", "routed", "instances"):
        if key not in info:
            fail(f"{path} has no line {key}")
    return info


def digest_of(paths, extra):
    digest = hashlib.sha256("\n".join(extra).encode())
    for path in paths:
        digest.update(open(path, "rb").read())
    return digest.hexdigest()


parser = argparse.ArgumentParser(description="Estimate a level's power in the workload window before routing")
parser.add_argument("--level", required=True, choices=sorted(LEVEL_SOURCES))
parser.add_argument("--db", required=True, help="database of the level")
parser.add_argument("--out", required=True, help="folder of the run")
parser.add_argument("--sdc", help="constraints of the level, default sdc/LEVEL.sdc")
parser.add_argument("--partition-lib", help="typical Liberty view of the partition, for the top")
parser.add_argument("--partition-report", help="report.json of the partition's estimate, counted at the top")
parser.add_argument("--design", default="designs/cfr_top.json", help="design file of the bench and the RTL")
parser.add_argument("--root", default=".", help="folder that the design file's paths start from")
parser.add_argument("--sim", help="folder of the bench's build, default OUT/sim; another run's serves its netlist")
parser.add_argument("--vcd", help="VCD of an earlier run of the same netlist, read instead of simulating")
parser.add_argument("--keep-vcd", action="store_true", help="keep the window's VCD")
parser.add_argument("--reuse", help="folder of an earlier run with --keep-vcd whose VCD and window serve a database "
                    "with the same cells and nets, such as the same database after resizing")
parser.add_argument("--baseline", help="power tables of sign-off's run to compare with")
parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
parser.add_argument("--threads", type=int, default=4, help="OpenROAD threads")
parser.add_argument("--seed", type=int, default=1, help="Verilator seed of the bench run")
source = parser.add_mutually_exclusive_group()
source.add_argument("--window", nargs=2, type=int, metavar=("FROM_NS", "TO_NS"), help="window in ns")
source.add_argument("--figures", help="log whose FIGURE workload_start_ns and workload_end_ns lines give the window")
options = parser.parse_args()

os.chdir(REPOSITORY)
if options.reuse:
    if options.vcd or options.window or options.figures:
        fail("--reuse takes the VCD and the window of its run, so it goes without --vcd, --window and --figures")
    earlier = os.path.join(options.reuse, "report.json")
    options.vcd = os.path.join(options.reuse, "window.vcd")
    for path in (earlier, options.vcd):
        if not os.path.isfile(path):
            fail(f"missing {path}, which --reuse needs from a run with --keep-vcd")
    earlier_figures = json.load(open(earlier)).get("figures", {})
    options.window = [earlier_figures.get("window_from_ns"), earlier_figures.get("window_to_ns")]
    if not all(isinstance(value, int) for value in options.window):
        fail(f"{earlier} gives no window")
level = options.level
out = os.path.abspath(options.out)
database = os.path.abspath(options.db)
sdc = os.path.abspath(options.sdc or f"sdc/{level}.sdc")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
liberty = os.path.join(flow_home, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
sram_views = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram")
for tool in ("openroad", "verilator", "yosys", "make"):
    if shutil.which(tool) is None:
        fail(f"no {tool} on the PATH")
required = [database, sdc, liberty, options.design, WRAPPER, GATE_MODEL, f"{HERE}/estimate_export.tcl",
            f"{HERE}/estimate_power.tcl", f"{HERE}/power_tables.py"]
required += [os.path.join(sram_views, "verilog", name) for name in SRAM_MODELS]
if level == "cfr_top":
    if not options.partition_lib:
        fail("the top needs --partition-lib, the partition's typical Liberty view")
    required.append(options.partition_lib)
for path in required + [path for path in (options.partition_report, options.vcd, options.figures,
                                           options.baseline) if path]:
    if not os.path.isfile(path):
        fail(f"missing {path}")
os.makedirs(out, exist_ok=True)
note(f"{level} from {database} into {out}")

# Export the netlist and tell the stage
netlist = os.path.join(out, f"{level}.v")
info_path = os.path.join(out, "export.info")
environment = dict(os.environ, ESTIMATE_LEVEL=level, ESTIMATE_DB=database, ESTIMATE_NETLIST=netlist,
                   ESTIMATE_INFO=info_path, FLOW_HOME=flow_home, PDK_ROOT=pdk_root)
openroad = ["openroad", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit"]
code, seconds = run(openroad + [f"{HERE}/estimate_export.tcl"], os.path.join(out, "export.log"), 600,
                    "the netlist export", fail, environment)
if code != 0 or not os.path.isfile(info_path):
    fail(f"the netlist export failed, see {os.path.join(out, 'export.log')}")
info = read_info(info_path)
parasitics = "extract" if info["routed"] == "1" else "global_routing" if info["guides"] == "1" else "placement"
note(f"exported {info['instances']} instances in {seconds:.0f} s: clock tree built {info['clock_tree_built']}, "
     f"parasitics by {parasitics}")

# Read the design file as sign-off does: the bench, its includes, its vectors and the RTL around the level's netlist
design = json.load(open(options.design))
bench = design["bench"]
root = os.path.relpath(options.root)
clock = [entry for entry in design["clocks"] if entry["port"] == "clk"]
if len(clock) != 1:
    fail(f"{options.design} names no clock clk")
period_ns = clock[0]["period_ns"]
includes = [os.path.join(root, folder) for folder in bench.get("inc", [])]
replaced = [path for path in design["files"] if os.path.basename(path) == LEVEL_SOURCES[level]]
if len(replaced) != 1:
    fail(f"{options.design} lists {len(replaced)} files {LEVEL_SOURCES[level]}, which the netlist replaces")
rtl = [os.path.join(root, path) for path in design["files"] if path not in replaced]
bench_files = [os.path.join(root, path) for path in bench["files"]]
cases = [os.path.join(root, folder) for folder in bench.get("data", [])]
if len(cases) != 1 or not os.path.isdir(cases[0]):
    fail(f"{options.design} gives no folder of vectors")
headers = sorted(os.path.join(folder, name) for folder in includes for name in os.listdir(folder)
                 if name.endswith((".svh", ".vh")))
for path in rtl + bench_files + headers:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# Write the cell models and the trace scope
sim = os.path.abspath(options.sim or os.path.join(out, "sim"))
os.makedirs(sim, exist_ok=True)
cells = os.path.join(sim, "sg13g2_cells.v")
code, _ = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
              os.path.join(sim, "cells.log"), 300, "the cell models", fail)
if code != 0 or not os.path.isfile(cells):
    fail(f"the cell models failed, see {os.path.join(sim, 'cells.log')}")
dut = "estimate_tb.bench.dut"
config = os.path.join(sim, "trace.vlt")
if level == "cfr_stage":
    scope = f"{dut}.{STAGES[0]}"
    rules = [f'tracing_on -scope "{scope}*"']
else:
    scope = dut
    rules = [f'tracing_on -scope "{dut}*"'] + [f'tracing_off -scope "{dut}.{stage}.*.*"' for stage in STAGES]
open(config, "w").write("\n".join(["`verilator_config", 'tracing_off -scope "estimate_tb*"'] + rules) + "\n")

# Build the bench with the netlist in place of the level's RTL
sources = [cells, GATE_MODEL] + [os.path.join(sram_views, "verilog", name) for name in SRAM_MODELS]
sim_netlist = os.path.join(sim, f"{level}.v")
sources += [sim_netlist] + rtl + bench_files + [WRAPPER]
objects = os.path.join(sim, "obj")
binary = os.path.join(objects, "bench")
verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
            "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
            "--output-groups", "16", "--output-split-cfuncs", "1000", "--top-module", "estimate_tb",
            "-Mdir", objects, "-o", "bench"]
verilate += [f"-I{folder}" for folder in includes] + [config] + sources

# Compile without optimisation, since the bench's main process is one coroutine that -O1 takes many minutes over
compile_command = ["make", "-s", "-C", objects, "-f", "Vestimate_tb.mk", f"-j{options.jobs}",
                   "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
stamp = os.path.join(sim, "bench.sha256")
content = [netlist if path == sim_netlist else path for path in sources]
digest = digest_of(content + headers + [config], [version] + verilate + compile_command)
if options.vcd:
    note(f"reading {options.vcd} instead of simulating")
elif os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read().strip() == digest:
    note(f"bench in {objects} is up to date")
else:
    note(f"building the bench with the netlist of {level} in {objects} ({version})")
    if os.path.exists(stamp):
        os.remove(stamp)
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    shutil.copyfile(netlist, sim_netlist)
    build_log = os.path.join(sim, "build.log")
    code, seconds = run(verilate, build_log, 1800, "Verilator", fail)
    if code != 0:
        print(open(build_log).read()[-3000:])
        fail(f"Verilator failed, see {build_log}")
    code, seconds_compile = run(compile_command, os.path.join(sim, "compile.log"), 3600, "the C++ compile", fail)
    if code != 0 or not os.path.isfile(binary):
        fail(f"the C++ compile failed, see {os.path.join(sim, 'compile.log')}")
    open(stamp, "w").write(digest + "\n")
    note(f"built in {seconds:.0f} s and compiled in {seconds_compile:.0f} s")

bench_command = [binary, f"+verilator+seed+{options.seed}", "+test=workload", f"+cases={cases[0]}",
                 f"+period_ns={period_ns}"]

# Find the window: from the command line, from a log, or from a whole run of the same bench
if options.window:
    start_ns, end_ns = options.window
    window_source = "the command line"
elif options.figures:
    start_ns, end_ns = read_figures(open(options.figures).readlines(), options.figures, fail)
    window_source = f"the FIGURE lines of {options.figures}"
elif options.vcd:
    fail("--vcd needs the window that it was dumped for, by --window or --figures")
else:
    first_log = os.path.join(out, "run_figures.log")
    note(f"running the whole workload on the netlist for its window: {' '.join(bench_command[1:])}")
    code, seconds = run(bench_command, first_log, RUN_SECONDS, "the whole bench run", fail)
    first_lines = open(first_log).readlines()
    check_bench(first_lines, code, first_log, fail)
    start_ns, end_ns = read_figures(first_lines, first_log, fail)
    window_source = "the FIGURE lines of the whole run on the same netlist, which ended with BENCH PASS"
    note(f"window {start_ns} ns to {end_ns} ns, the run took {seconds:.1f} s and ended with BENCH PASS")
if end_ns <= start_ns:
    fail(f"the window from {start_ns} ns to {end_ns} ns is empty")
expected_edges = (end_ns - start_ns) / period_ns

# Dump the window
vcd = os.path.abspath(options.vcd) if options.vcd else os.path.join(out, "window.vcd")
if not options.vcd:
    window_log = os.path.join(out, "run_window.log")
    if os.path.exists(vcd):
        os.remove(vcd)
    window_command = bench_command + [f"+estimate_vcd={vcd}", f"+estimate_from_ns={start_ns}",
                                      f"+estimate_to_ns={end_ns}"]
    note(f"dumping {scope} from {start_ns} ns to {end_ns} ns")
    code, seconds = run(window_command, window_log, RUN_SECONDS, "the windowed bench run", fail)
    lines = open(window_log).readlines()
    failures = [line.strip() for line in lines if line.startswith(("ESTIMATE FAIL", "BENCH FAIL"))]
    if code != 0 or failures:
        fail(f"the windowed run failed ({failures[0] if failures else f'exit {code}'}), see {window_log}")
    ends = [re.fullmatch(r"ESTIMATE dump to ([\d.]+) ns, (\d+) clk edges", line.strip()) for line in lines]
    ends = [match for match in ends if match]
    if len(ends) != 1 or not os.path.isfile(vcd):
        fail(f"the windowed run wrote no dump, see {window_log}")
    edges = int(ends[0].group(2))
    if edges == 0:
        fail(f"the window from {start_ns} ns to {end_ns} ns is empty: it holds no rising edge of clk")
    if abs(edges - expected_edges) > 1:
        fail(f"the dump holds {edges} clk edges, the window {expected_edges:.1f} periods of {period_ns} ns")
    note(f"dumped {edges} clk edges in {seconds:.1f} s, {os.path.getsize(vcd) / 1e6:.0f} MB")

# Estimate the power
power_dir = os.path.join(out, "power")
figures_path = os.path.join(power_dir, "figures.txt")
if os.path.exists(figures_path):
    os.remove(figures_path)
environment.update(ESTIMATE_SDC=sdc, ESTIMATE_VCD=vcd, ESTIMATE_SCOPE=scope.replace(".", "/"),
                   ESTIMATE_POWER_DIR=power_dir, ESTIMATE_PARASITICS=parasitics,
                   ESTIMATE_CLOCK_TREE=info["clock_tree_built"])
if level == "cfr_top":
    environment["ESTIMATE_PARTITION_LIB"] = os.path.abspath(options.partition_lib)
power_log = os.path.join(out, "power.log")
note(f"reading the VCD and estimating the power at the typical corner ({power_log})")
code, seconds = run(openroad + [f"{HERE}/estimate_power.tcl"], power_log, 1800, "the power session", fail, environment)
if code != 0 or not os.path.isfile(figures_path):
    print(open(power_log).read()[-3000:])
    fail(f"the power session failed, see {power_log}")
note(f"power session took {seconds:.0f} s")
if not options.keep_vcd and not options.vcd:
    os.remove(vcd)

# Read the session's figures
groups, pins = {}, {}
for line in open(figures_path):
    words = line.split()
    try:
        if words[0] == "power" and len(words) == 6:
            groups[words[1]] = [float(value) * 1e3 for value in words[2:]]
        elif words[0] == "pins" and len(words) == 3:
            pins[words[1]] = int(words[2])
        elif words[0] != "parasitics":
            raise ValueError
    except ValueError:
        fail(f"{figures_path}: unparsed line: {line.strip()}")
for group in ("total", "sequential", "combinational", "clock", "macro"):
    if group not in groups:
        fail(f"{figures_path} has no power of the group {group}")

# Every pin of the netlist's cells must be in the VCD. Cells that the netlist leaves out, and antenna diodes that a
# later stage added to a database read with an earlier VCD, have no activity of their own: a diode only loads its net.
netlist_cells = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open(netlist).read(), re.M):
    netlist_cells[match.group(2).lstrip("\\")] = match.group(1)
annotation = open(os.path.join(power_dir, "annotation.txt")).read().split("\n")
counts = {words[0]: int(words[1]) for words in (line.split() for line in annotation)
          if len(words) == 2 and words[1].isdigit()}
if "unannotated" not in counts:
    fail(f"{power_dir}/annotation.txt gives no count of unannotated pins")
counts.setdefault("vcd", 0)
listed = [line.strip() for line in annotation[annotation.index("Unannotated pins:") + 1:] if line.strip()] \
    if "Unannotated pins:" in annotation else []
if len(listed) != counts["unannotated"]:
    fail(f"{power_dir}/annotation.txt counts {counts['unannotated']} unannotated pins and lists {len(listed)}")
physical = [pin for pin in listed if "/" in pin and pin.rsplit("/", 1)[0].replace("\\", "") not in netlist_cells]
diodes = [pin for pin in listed if "/" in pin and netlist_cells.get(pin.rsplit("/", 1)[0].replace("\\", "")) in DIODES]
missing = [pin for pin in listed if pin not in physical + diodes]
if missing:
    fail(f"{len(missing)} pins of {level} are not in the VCD, for instance {', '.join(missing[:3])}; "
         f"the VCD is not of this netlist or scope {scope}")
note(f"{counts['vcd']:,} pins annotated from the VCD, {len(physical)} pins of cells outside the netlist, "
     f"{len(diodes)} of antenna diodes that the VCD does not hold")

# Tables by kind and by unit, with the partitions counted at the top as their estimate gives, or at zero
report = {"name": f"estimate {level} {os.path.basename(database)}", "figures": {}}
partition_mw = 0.0
tables_command = ["python3", f"{HERE}/power_tables.py", "--level", level, "--netlist", netlist,
                  "--tsv", os.path.join(power_dir, "instances.tsv"), "--report", os.path.join(out, "report.json"),
                  "--liberty", liberty, "--out", os.path.join(out, "tables.rst")]
for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"):
    tables_command += ["--liberty", os.path.join(sram_views, "lib", f"{name}_typ_1p20V_25C.lib")]
if level == "cfr_top":
    partition_report = options.partition_report
    if not partition_report:
        partition_report = os.path.join(out, "partition_not_counted.json")
        json.dump({"name": "not counted", "figures": {"power_mw": 0.0, "internal_power_mw": 0.0,
                                                      "switching_power_mw": 0.0, "leakage_power_mw": 0.0}},
                  open(partition_report, "w"), indent=1)
    partition_mw = json.load(open(partition_report))["figures"]["power_mw"]
    tables_command += ["--liberty", os.path.abspath(options.partition_lib),
                       "--partition", f"{PARTITION}={os.path.abspath(partition_report)}"]
own_internal, own_switching, own_leakage, own_total = groups["total"]
figures = report["figures"]
figures["power_mw"] = own_total + len(STAGES) * partition_mw * (level == "cfr_top")
figures["own_power_mw"] = own_total
figures["internal_power_mw"] = own_internal
figures["switching_power_mw"] = own_switching
figures["leakage_power_mw"] = own_leakage
for group in ("clock", "sequential", "combinational", "macro"):
    figures[f"{group}_power_mw"] = groups[group][3]
figures["macro_power_mw"] += figures["power_mw"] - own_total
figures["window_from_ns"] = start_ns
figures["window_to_ns"] = end_ns
report["parasitics"] = parasitics
report["pins"] = pins
json.dump(report, open(os.path.join(out, "report.json"), "w"), indent=1)
code, seconds = run(tables_command, os.path.join(out, "tables.log"), 600, "the power tables", fail)
if code != 0:
    print(open(os.path.join(out, "tables.log")).read()[-2000:])
    fail(f"the power tables failed, see {os.path.join(out, 'tables.log')}")

# Write the summary, beside sign-off's tables where given
unreached = pins.get("unknown", 0)
summary = [f"Power estimate of {level} from {database}",
           f"Window {start_ns} ns to {end_ns} ns from {window_source}; typical corner; parasitics by {parasitics}.",
           f"Pins: {counts['vcd']:,} annotated from the VCD ({pins.get('vcd_quiet', 0):,} of them quiet in the "
           f"window), {pins.get('clock', 0):,} of the clock network at their clock's activity, {unreached:,} that "
           f"propagation does not reach and that count with no activity (unreached.txt), {len(physical)} of "
           f"cells outside the netlist, {len(diodes)} of antenna diodes that the VCD does not hold.",
           "", open(os.path.join(power_dir, "report_power.txt")).read().strip(), ""]
tables = {caption: read_table(os.path.join(out, "tables.rst"), f"Power of {level} by {caption}", fail)
          for caption in ("kind", "unit")}
baseline = {caption: read_table(options.baseline, f"Power of {level} by {caption}", fail)
            for caption in ("kind", "unit")} if options.baseline else None
for caption, rows in tables.items():
    summary.append(f"{'By ' + caption + ' (mW)':<46}{'estimate':>10}" + (f"{'sign-off':>10}{'change':>9}"
                                                                        if baseline else ""))
    labels = list(rows) + ([label for label in baseline[caption] if label not in rows] if baseline else [])
    for label in labels:
        line = f"{label:<46}" + (f"{rows[label]:>10.3f}" if label in rows else f"{'--':>10}")
        if baseline:
            other = baseline[caption].get(label)
            line += f"{other:>10.3f}" if other is not None else f"{'--':>10}"
            if other and label in rows:
                line += f"{100 * (rows[label] - other) / other:>+8.1f}%"
        summary.append(line)
    summary.append("")
own_label = f"Own logic of {level}" + (" beside its partitions" if level == "cfr_top" else "")
summary.append(f"{own_label}: {own_total:.3f} mW (internal {own_internal:.3f}, switching {own_switching:.3f}, "
               f"leakage {own_leakage:.4f})")
if baseline:
    others = [baseline["kind"].get(label, 0.0) for label in baseline["kind"]
              if label.startswith("Hardened partitions")]
    signoff_own = baseline["kind"]["Total"] - sum(others)
    summary.append(f"Sign-off's own logic in the same tables: {signoff_own:.3f} mW; the estimate is "
                   f"{100 * (own_total - signoff_own) / signoff_own:+.1f}% off")
open(os.path.join(out, "summary.txt"), "w").write("\n".join(summary) + "\n")
print("\n".join(summary))
note(f"PASS {level} {own_total:.3f} mW of its own logic in the window, summary in {os.path.join(out, 'summary.txt')}")
