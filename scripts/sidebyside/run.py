#!/usr/bin/env python3
# Side-by-side simulation of release 2.0 and the revised RTL

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
LEVELS = {
    "cfr_stage": {"bench": "tests/benches/sidebyside_stage_tb.sv", "top": "sidebyside_stage_tb",
                  "design": "designs/cfr_stage.json", "release": "designs/cfr_stage.json"},
    "cfr_top": {"bench": "tests/benches/sidebyside_top_tb.sv", "top": "sidebyside_top_tb",
                "design": "designs/cfr_top.json", "release": "designs/cfr_top.json"},
}
SRAM_MODELS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
GATE_MODEL = "scripts/checks/sg13g2_slgcp_1.v"
HEADERS = ["tests/benches/sidebyside_common.svh"]

# The reference is a copy of release 2.0's RTL with these patches, which bring it to the mainline's rules, so that
# the run compares every port and differs from release 2.0 in these cases alone. Release 2.0 forms a peak's error
# from T of t4 for B and of t5 for A and the threshold test, where the mainline qualifies and cancels every granted
# peak with T of t4. Release 2.0 clears the SRAM address and controls as rst_n falls and completes a transfer
# answered at the last clk edge before it with that answer, where the mainline completes a table write already at
# the macro pins and answers such a transfer refused.
REFERENCE_PATCHES = ["tests/cases/sidebyside/reference/one_threshold.patch",
                     "tests/cases/sidebyside/reference/reset_assertion.patch"]

# Runs of each mode: level, seeds, clk cycles of each seed. The simulated clk rate is about 80,000 cycles a
# second at the partition and 7,500 to 8,000 at the top on one core.
RUNS = {
    "short": [("cfr_stage", [1], 100000), ("cfr_top", [1], 120000)],
    "long": [("cfr_stage", [11, 12, 13, 14], 25000000), ("cfr_top", [21, 22, 23, 24, 25, 26], 8000000)],
}


def fail(message):
    print(f"SIDEBYSIDE FAIL: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"sidebyside: {message}", flush=True)


def design_files(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return json.load(open(path))["files"]


# Verilate one level's bench unless its inputs are unchanged since the last build
def build_level(level, rtl, release, out, jobs):
    settings = LEVELS[level]
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(sram, name) for name in SRAM_MODELS] + [GATE_MODEL]
    mainline = [os.path.join(rtl, os.path.basename(path)) for path in design_files(settings["design"])]
    released = [os.path.join(release, os.path.basename(path))
                for path in design_files(os.path.join(reference, settings["release"]))]
    sources = models + mainline + released + [settings["bench"]]
    for path in sources + HEADERS:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    objects = os.path.join(out, level)
    binary = os.path.join(objects, "V" + settings["top"])
    command = ["verilator", "--binary", "--timing", "-O2", "-j", str(jobs), "--top-module", settings["top"],
               "-Mdir", objects, "-Itests/benches", "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-Wno-ZERODLY",
               "--MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"] + sources
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    digest = hashlib.sha256("\n".join([version] + command).encode())
    for path in sources + HEADERS:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(out, f"{level}.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read().strip() == digest.hexdigest():
        note(f"{level}: bench in {objects} is up to date")
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    os.makedirs(objects)
    log = os.path.join(out, f"{level}_build.log")
    note(f"{level}: building with {version}, {jobs} jobs")
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=900).returncode
        except subprocess.TimeoutExpired:
            fail(f"{level}: the build ran past 900 s, see {log}")
    if code != 0 or not os.path.isfile(binary):
        print(open(log).read()[-3000:])
        fail(f"{level}: the build failed, see {log}")
    open(stamp, "w").write(digest.hexdigest() + "\n")
    note(f"{level}: built in {time.time() - start:.0f} s")
    return binary


# Run one seed; the result is (level, seed, cycles, passed, summary)
def run_seed(level, binary, seed, cycles, out, timeout):
    log = os.path.join(out, f"{level}_seed{seed}.log")
    command = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+seed={seed}", f"+cycles={cycles}",
               f"+cases={options.cases}"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return (level, seed, cycles, False, f"time-out after {timeout} s, see {log}", 0)
    seconds = time.time() - start
    lines = open(log).read().splitlines()
    passes = [line for line in lines if line.startswith("SIDEBYSIDE PASS")]
    failures = [line for line in lines if line.startswith("SIDEBYSIDE FAIL") or line.startswith("%Error")
                or "Assertion failed" in line]
    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    if code != 0 or failures or len(passes) != 1:
        reason = failures[0] if failures else f"exit code {code}, {len(passes)} PASS lines"
        for line in mismatches[:5]:
            print(f"  {level} seed {seed}: {line}")
        return (level, seed, cycles, False, f"{reason} (see {log})", len(mismatches))
    match = re.search(r": (\d+) clk cycles", passes[0])
    if not match or int(match.group(1)) < cycles:
        return (level, seed, cycles, False, f"the PASS line gives fewer than {cycles} clk cycles: {passes[0]}", 0)
    return (level, seed, int(match.group(1)), True, f"{passes[0]} [{seconds:.0f} s]", 0)


parser = argparse.ArgumentParser(description="Side-by-side simulation of release 2.0 and the revised RTL")
parser.add_argument("--mode", choices=sorted(RUNS), default="short")
parser.add_argument("--rtl", default="rtl", help="folder of the revised RTL")
parser.add_argument("--release-root", default="build/release-2.0", help="release 2.0's extracted tree")
parser.add_argument("--build", default="build/sidebyside")
parser.add_argument("--cases", default="tests/cases")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--level", choices=sorted(LEVELS), action="append", help="run only this level")
parser.add_argument("--seeds", type=int, nargs="+", help="seeds in place of the mode's")
parser.add_argument("--cycles", type=int, help="clk cycles of each seed in place of the mode's")
parser.add_argument("--expect-mismatch", action="store_true",
                    help="pass only if some run reports port mismatches (a check on a faulty RTL)")
options = parser.parse_args()

os.chdir(REPOSITORY)
started = time.time()
if shutil.which("verilator") is None:
    fail("no verilator on the PATH")
os.makedirs(options.build, exist_ok=True)

# Copy release 2.0's RTL and design files and apply the reference patches
if shutil.which("patch") is None:
    fail("no patch on the PATH")
reference = os.path.join(options.build, "reference")
if os.path.isdir(reference):
    shutil.rmtree(reference)
for folder in ("rtl", "designs"):
    if not os.path.isdir(os.path.join(options.release_root, folder)):
        fail(f"no folder {os.path.join(options.release_root, folder)}; run make release-src first")
    shutil.copytree(os.path.join(options.release_root, folder), os.path.join(reference, folder))
for patch in REFERENCE_PATCHES:
    if not os.path.isfile(patch):
        fail(f"missing {patch}")
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", reference, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail(f"{patch} does not apply to {options.release_root}")
    note(f"reference: release 2.0's RTL with {patch}")

# Rename the reference's modules under the prefix that the benches instantiate
release = os.path.join(options.build, "release")
rename = [sys.executable, "scripts/sidebyside/rename.py", "--design",
          os.path.join(reference, LEVELS["cfr_top"]["release"]), "--root", reference,
          "--against", LEVELS["cfr_top"]["design"], "--prefix", "r20_", "--out", release]
if subprocess.run(rename).returncode != 0:
    fail("renaming release 2.0's modules failed")

# Build both levels side by side, then run the seeds
runs = [(level, options.seeds or seeds, options.cycles or cycles) for level, seeds, cycles in RUNS[options.mode]
        if not options.level or level in options.level]
with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
    builds = {level: pool.submit(build_level, level, options.rtl, release, options.build,
                                 max(1, options.jobs // len(runs))) for level, _, _ in runs}
    binaries = {level: future.result() for level, future in builds.items()}

rates = {"cfr_stage": 40000, "cfr_top": 5000}
jobs = [(level, seed, cycles) for level, seeds, cycles in runs for seed in seeds]
note(f"{options.mode} run: " + ", ".join(f"{level} seeds {' '.join(map(str, seeds))} at {cycles} clk cycles"
                                          for level, seeds, cycles in runs))
results = []
with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
    futures = [pool.submit(run_seed, level, binaries[level], seed, cycles, options.build,
                           300 + cycles // rates[level]) for level, seed, cycles in jobs]
    for future in concurrent.futures.as_completed(futures):
        result = future.result()
        results.append(result)
        print(f"  {result[0]} seed {result[1]}: {result[4]}", flush=True)

seconds = time.time() - started
total = sum(result[2] for result in results)
failed = [result for result in results if not result[3]]
caught = [result for result in failed if len(result) > 5 and result[5] > 0]
length = f"{len(results)} runs, {total} clk cycles, seeds " + \
         ", ".join(f"{level} {' '.join(map(str, seeds))}" for level, seeds, _ in runs)
if options.expect_mismatch:
    if caught:
        print(f"SIDEBYSIDE CAUGHT {options.mode}: {len(caught)} of {len(results)} runs report port mismatches on "
              f"{options.rtl} ({length}, {seconds:.0f} s)")
        sys.exit(0)
    fail(f"no run reports a port mismatch on {options.rtl} ({length}, {seconds:.0f} s)")
if failed:
    fail(f"{len(failed)} of {len(results)} runs failed ({length}, {seconds:.0f} s)")
print(f"SIDEBYSIDE PASS {options.mode}: {length}, {seconds:.0f} s")
