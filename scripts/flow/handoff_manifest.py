#!/usr/bin/env python3
"""Hand-off manifest"""

import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A variant's runs are named after its configurations, such as cfr_stage-eco1
if len(sys.argv) not in (4, 5):
    fail("usage: handoff_manifest.py HANDOFF_DIR SIGNOFF_RUN_HISTORY SIGNOFF_DIR [CONFIGURATION_SUFFIX]")
handoff, summary_path, signoff_dir = sys.argv[1:4]
suffix = sys.argv[4] if len(sys.argv) == 5 else ""

# Read the commit and the make signoff run
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
modified = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                          check=True).stdout.split("\n")
modified = [line for line in modified if line.strip()]
if not os.path.isfile(summary_path):
    fail(f"no {summary_path}, so the make signoff run that built the views is unknown")
with open(summary_path) as handle:
    summary = handle.read().rstrip("\n").split("\n")

# Read each level's verdict and check it judged the layout handed off
levels = {"cfr_stage": "cfr_stage/cfr_stage.gds", "cfr_top": "cfr_top.gds"}
verdicts = []
for level, copy in levels.items():
    report_path = os.path.join(signoff_dir, level + suffix, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no {report_path}, so the verdict of {level} is unknown")
    with open(report_path) as handle:
        report = json.load(handle)
    judged = [digest for path, digest in report["inputs"].items() if path.endswith(f"final/{level}.gds")]
    if len(judged) != 1:
        fail(f"{report_path} names no single GDS of {level}")
    if judged[0] != sha256(os.path.join(handoff, copy)):
        fail(f"{copy} is not the layout that {report_path} judged")
    kind = "release run" if report["release"] else "whole run"
    verdicts.append(f"{level}{suffix}: SIGNOFF {report['verdict']}, {kind} of signoff {report['version']}, on this {copy}")

# Check that the partition's views handed off are those that the top's sign-off read
top_report = os.path.join(signoff_dir, "cfr_top" + suffix, "report.json")
with open(top_report) as handle:
    top_inputs = json.load(handle)["inputs"]
views = {"cfr_stage/cfr_stage.lef": "abstract/cfr_stage.lef", "cfr_stage/cfr_stage_slow.lib": "abstract/cfr_stage_slow.lib",
         "cfr_stage/cfr_stage_fast.lib": "abstract/cfr_stage_fast.lib", "cfr_stage/cfr_stage_typ.lib": "abstract/cfr_stage_typ.lib",
         "cfr_stage/cfr_stage.gds": "final/cfr_stage.gds"}
for copy, tail in views.items():
    read = [digest for path, digest in top_inputs.items() if path.endswith("cfr_stage" + suffix + "/" + tail)]
    if len(read) != 1:
        fail(f"{top_report} names no single {tail} of the partition")
    if read[0] != sha256(os.path.join(handoff, copy)):
        fail(f"{copy} is not the view that {top_report} read")
verdicts.append(f"cfr_top{suffix} read this partition's LEF, Liberty views and GDS ({len(views)} files, SHA-256)")

# Write the manifest with a checksum of every file
lines = [f"commit {commit}" + (f", {len(modified)} tracked files modified" if modified else ""), "",
         "make signoff runs in this build, oldest first:"] + [f"  {line}" for line in summary] + ["", "verdicts:"]
lines += [f"  {verdict}" for verdict in verdicts] + ["", "files (MD5, bytes):"]
for folder, _, files in sorted(os.walk(handoff)):
    for name in sorted(files):
        path = os.path.join(folder, name)
        relative = os.path.relpath(path, handoff)
        if relative in ("manifest.txt", "manifest.md5"):
            continue
        with open(path, "rb") as handle:
            digest = hashlib.md5(handle.read()).hexdigest()
        lines.append(f"  {digest}  {os.path.getsize(path):>12,}  {relative}")
with open(os.path.join(handoff, "manifest.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[: lines.index("files (MD5, bytes):")]))
