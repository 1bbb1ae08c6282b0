#!/usr/bin/env python3
# Multipliers and squarers of the RTL against the * operator

import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
import traceback

import instances

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "harness.cpp")
CXX_FLAGS = "-O2"


def slug(label):
    return re.sub(r"[^0-9a-z]+", "_", label.lower()).strip("_")


def defines(item):
    parameters = item["parameters"]
    if item["module"] == "cfr_square":
        return {"SQUARE": 1, "A_WIDTH": parameters["WIDTH"], "A_SIGNED": parameters["SIGNED"]}
    return {"SQUARE": 0, **parameters}


def operand_bits(item):
    return sum(value for key, value in item["parameters"].items() if key.endswith("WIDTH"))


# Verilate one set's model with the harness unless its inputs are unchanged since the last build
def build(item, rtl, out):
    folder = os.path.join(out, slug(item["label"]))
    binary = os.path.join(folder, "arith_check")
    source = os.path.join(rtl, item["module"] + ".sv")
    if not os.path.isfile(source):
        return None, f"missing {source}"
    flags = " ".join([CXX_FLAGS, "-std=c++17"] + [f"-D{key}={value}" for key, value in defines(item).items()])
    command = ["verilator", "--cc", "--exe", "--build", "-j", "1", "--prefix", "Vdut", "--top-module", item["module"],
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-y", rtl, "-Mdir", folder, "-o", "arith_check", "-CFLAGS", flags, "-LDFLAGS", "-pthread",
               "--MAKEFLAGS", f"OPT_FAST={CXX_FLAGS} OPT_SLOW={CXX_FLAGS} OPT_GLOBAL={CXX_FLAGS}"]
    command += [f"-G{key}={value}" for key, value in item["parameters"].items()]
    command += [source, HARNESS]

    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    digest = hashlib.sha256("\n".join([version] + command).encode())
    for path in sorted(os.listdir(rtl)) if os.path.isdir(rtl) else []:
        digest.update(path.encode())
        digest.update(open(os.path.join(rtl, path), "rb").read())
    digest.update(open(HARNESS, "rb").read())
    stamp = os.path.join(out, slug(item["label"]) + ".sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read().strip() == digest.hexdigest():
        return binary, None

    if os.path.exists(stamp):
        os.remove(stamp)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    log = os.path.join(out, slug(item["label"]) + "_build.log")
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=options.build_timeout)
        except subprocess.TimeoutExpired:
            return None, f"the build took more than {options.build_timeout} s (log {log})"
    if result.returncode != 0 or not os.path.isfile(binary):
        tail = open(log).read().splitlines()[-15:]
        return None, f"the build failed (log {log}):\n" + "\n".join(tail)
    with open(stamp, "w") as output:
        output.write(digest.hexdigest() + "\n")
    return binary, None


# Run one set's check, passing its lines through, and stop it at the time limit
def run(item, binary):
    command = [binary, "--label", item["label"], "--mode", options.mode, "--pairs", str(options.pairs),
               "--seed", str(options.seed), "--threads", str(options.threads)]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    lines = []

    def relay():
        for line in process.stdout:
            lines.append(line.rstrip("\n"))
            print(line, end="", flush=True)

    reader = threading.Thread(target=relay)
    reader.start()
    start = time.monotonic()
    try:
        process.wait(timeout=options.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        reader.join()
        return False, f"ARITH FAIL {item['label']}: no verdict within {options.timeout:g} s", time.monotonic() - start
    reader.join()
    seconds = time.monotonic() - start
    verdicts = [line for line in lines if line.startswith(("ARITH PASS", "ARITH FAIL"))]
    if process.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("ARITH PASS"):
        if not any(line.startswith("ARITH FAIL") for line in lines):
            return False, f"ARITH FAIL {item['label']}: the check stopped with exit code {process.returncode}", seconds
        return False, None, seconds

    # Confirm the count of an exhaustive run against the operand space
    match = re.search(r": (\d+) (pairs|operands) in", verdicts[0])
    if not match:
        return False, f"ARITH FAIL {item['label']}: cannot read the verdict {verdicts[0]!r}", seconds
    if options.mode == "exhaustive" and int(match.group(1)) != 1 << operand_bits(item):
        return False, (f"ARITH FAIL {item['label']}: {match.group(1)} compared, "
                       f"not the {1 << operand_bits(item)} of the operand space"), seconds
    return True, None, seconds


def main():
    os.makedirs(options.build, exist_ok=True)
    print(f"arith: {options.mode} check of the multipliers and squarers in {options.rtl}", flush=True)
    try:
        sets = instances.find_sets(options.rtl)
    except instances.ParseError as error:
        print(f"ARITH FAIL instances: {error}", flush=True)
        return 1
    except Exception:
        traceback.print_exc()
        print(f"ARITH FAIL instances: the lister stopped on {options.rtl}", flush=True)
        return 1
    if not sets:
        print(f"ARITH FAIL instances: no cfr_mult or cfr_square instance in {options.rtl}", flush=True)
        return 1
    for item in sets:
        print(f"arith: {item['label']}: {', '.join(item['instances'])}", flush=True)
    if options.only:
        missing = [label for label in options.only if label not in [item["label"] for item in sets]]
        if missing:
            print(f"ARITH FAIL instances: the RTL has no set {', '.join(missing)}", flush=True)
            return 1
        sets = [item for item in sets if item["label"] in options.only]

    # Note the sources as built, and build every set's model side by side
    digests = [(source, hashlib.sha256(open(source, "rb").read()).hexdigest()[:16])
               for source in sorted({os.path.join(options.rtl, item["module"] + ".sv") for item in sets})
               if os.path.isfile(source)]
    print(f"arith: building {len(sets)} models in {options.build}", flush=True)
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.threads) as pool:
        builds = list(pool.map(lambda item: build(item, options.rtl, options.build), sets))
    print(f"arith: models built in {time.monotonic() - start:.0f} s", flush=True)

    # Run the sets one after another, each on every thread
    results = []
    for item, (binary, error) in zip(sets, builds):
        if error:
            print(f"ARITH FAIL {item['label']}: {error}", flush=True)
            results.append((item["label"], "FAIL", 0.0))
            continue
        passed, message, seconds = run(item, binary)
        if message:
            print(message, flush=True)
        results.append((item["label"], "PASS" if passed else "FAIL", seconds))
        if not passed:
            break

    skipped = [item["label"] for item in sets[len(results):]]
    if skipped:
        print(f"arith: not run after the failure: {', '.join(skipped)}", flush=True)
    with open(os.path.join(options.build, "summary.txt"), "w") as output:
        output.write(f"{options.mode} check of {options.rtl} on {options.threads} threads\n")
        output.writelines(f"{source} sha256 {digest}\n" for source, digest in digests)
        for label, verdict, seconds in results:
            output.write(f"{verdict} {label} {seconds:.1f} s\n")
        for label in skipped:
            output.write(f"NOT RUN {label}\n")
    passed = len(results) == len(sets) and all(verdict == "PASS" for _, verdict, _ in results)
    total = sum(seconds for _, _, seconds in results)
    print(f"arith: {len(results)} of {len(sets)} sets run in {total:.0f} s", flush=True)
    print("ARITH PASS" if passed else "ARITH FAIL", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Compare cfr_mult and cfr_square with the * operator")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--mode", choices=["sampled", "exhaustive"], default="sampled")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pairs", type=int, default=4000000, help="random pairs a set in the sampled mode")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", action="append", help="check only this set, e.g. 'cfr_mult 16x17 s/u'")
    parser.add_argument("--timeout", type=float, default=300, help="seconds for one set's run")
    parser.add_argument("--build-timeout", type=float, default=600)
    options = parser.parse_args()
    sys.exit(main())
