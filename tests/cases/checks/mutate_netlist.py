#!/usr/bin/env python3
# Bad netlists for the project's checks

import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(((?:\\\S+ |[^()])*)\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, match.group(2).strip().lstrip("\\"), dict(PIN.findall(match.group(3)))


def replace_pin(block, pin, net):
    return re.sub(rf"\.{pin}\(((?:\\\S+ |[^()])*)\)", lambda _: f".{pin}({net})", block, count=1)


def reset_without_bypass(text):
    """Feed every partition its resets from the retiming registers, as if the scan_mode bypass were missing."""
    count = 0
    for stage in range(4):
        for port, sync in (("rst_n", "u_rst_sync"), ("ring_rst_n", "u_ring_rst_sync")):
            pattern = re.compile(rf"(^ cfr_stage u_stage{stage} \(.*?\.{port}\()((?:\\\S+ |[^()])*)(\))", re.S | re.M)
            text, found = pattern.subn(lambda match: match.group(1) + f"\\{sync}.retimed_n[{stage + 1}] " +
                                       match.group(3), text)
            count += found
    if count != 8:
        sys.exit(f"mutate: found {count} of 8 partition reset connections")
    print("mutate: u_stage0 to u_stage3 take rst_n and ring_rst_n from the retiming registers")
    return text


def bypass_station(text, name):
    """Pass by one register: its functional loads read its D net instead of its Q net."""
    target = [(match, pins) for match, instance, pins in instances(text) if instance == name]
    if len(target) != 1:
        sys.exit(f"mutate: no single instance {name}")
    _, pins = target[0]
    q_net, d_net = pins["Q"].strip(), pins["D"].strip()
    token = re.compile(re.escape(q_net) + (r" " if q_net.startswith("\\") else r"\b"))
    pieces = []
    last = 0
    count = 0
    for match in token.finditer(text):
        pin = re.findall(r"\.(\w+)\(", text[max(0, match.start() - 20000):match.start()])
        if not pin or pin[-1] in ("Q", "SCD"):
            continue
        pieces.append(text[last:match.start()] + d_net + (" " if d_net.startswith("\\") else ""))
        last = match.end()
        count += 1
    text = "".join(pieces) + text[last:]
    if count == 0:
        sys.exit(f"mutate: {name} has no functional load")
    print(f"mutate: {count} loads of {name} read {d_net} instead of {q_net}")
    return text


def skip_flop(text):
    """Leave one flop out of its chain: the flop after it shifts from the flop before it, and it from itself."""
    q_owner = {}
    flops = []
    for match, instance, pins in instances(text):
        if "SCD" in pins:
            q_owner[pins["Q"].strip()] = (match, instance, pins)
            flops.append((match, instance, pins))
    for match, instance, pins in flops:
        previous = q_owner.get(pins["SCD"].strip())
        if previous is None or previous[1] == instance:
            continue
        skipped_match, skipped, skipped_pins = previous
        edits = [(match, replace_pin(match.group(0), "SCD", skipped_pins["SCD"])),
                 (skipped_match, replace_pin(skipped_match.group(0), "SCD", skipped_pins["Q"]))]
        for edited, block in sorted(edits, key=lambda edit: -edit[0].start()):
            text = text[:edited.start()] + block + text[edited.end():]
        print(f"mutate: {instance} shifts from {skipped_pins['SCD'].strip()}, and {skipped} from itself, out of its chain")
        return text
    sys.exit("mutate: no scan flop fed straight from another")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: mutate_netlist.py MODE IN OUT [NAME]")
    mode, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    if mode == "reset-without-bypass":
        text = reset_without_bypass(text)
    elif mode == "bypass-station":
        text = bypass_station(text, sys.argv[4])
    elif mode == "skip-flop":
        text = skip_flop(text)
    else:
        sys.exit(f"mutate: unknown mode {mode}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
