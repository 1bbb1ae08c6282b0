# Bench runs of the power scripts: the simulation models they read, a command run into a log, and the lines that the
# workload bench prints (its window and its verdict). Each function stops through the caller's fail(message).

import os
import re
import subprocess
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

GATE_MODEL = "scripts/checks/sg13g2_slgcp_1.v"
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
STAGES = [f"u_stage{index}" for index in range(4)]


# Run a command in the repository with its output in log; the exit code and the seconds it took
def run(command, log, timeout, what, fail, env=None):
    begin = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=REPOSITORY, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {timeout} s, see {log}")
    except OSError as error:
        fail(f"{what} could not start: {error}")
    return result.returncode, time.time() - begin


# The workload window, from the bench's FIGURE lines
def read_figures(lines, where, fail):
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE" and words[1] in ("workload_start_ns", "workload_end_ns"):
            if words[1] in figures:
                fail(f"{where} gives {words[1]} twice")
            if not re.fullmatch(r"-?\d+", words[2]):
                fail(f"{where}: unparsed line: {line.strip()}")
            figures[words[1]] = int(words[2])
    for name in ("workload_start_ns", "workload_end_ns"):
        if name not in figures:
            fail(f"the window is missing: {where} gives no FIGURE {name}")
    return figures["workload_start_ns"], figures["workload_end_ns"]


# A bench run passes with exit code 0 and only BENCH PASS verdicts
def check_bench(lines, code, log, fail):
    if code != 0:
        fail(f"the bench exited with {code}, see {log}")
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        fail(f"the run does not end with BENCH PASS: it gives no verdict, see {log}")
    failures = [verdict for verdict in verdicts if verdict != "BENCH PASS"]
    if failures:
        fail(f"the run does not end with BENCH PASS: {failures[0]}, see {log}")
