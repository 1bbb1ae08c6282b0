#!/usr/bin/env python3
"""Compare each port's worst slack in a level's own timing with that in its views' conditions.

Usage: view_margins.py OWN VIEW [OWN VIEW ...] --names NAME [NAME ...]

Each OWN and VIEW file holds lines "port direction slack" written by view_margins.tcl. For every pair it prints, by
direction, how many ports were compared and the least and most by which the view's conditions read more slack,
with the port of the most. A port missing from one side or listed twice, an unparsed line or an empty file fails.
"""
import argparse
import sys


def read(path):
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("input", "output"):
                sys.exit(f"FAIL view margins: {path}:{number}: unparsed line {line.rstrip()!r}")
            if fields[0] in ports:
                sys.exit(f"FAIL view margins: {path}:{number}: port {fields[0]} listed twice")
            try:
                ports[fields[0]] = (fields[1], float(fields[2]))
            except ValueError:
                sys.exit(f"FAIL view margins: {path}:{number}: unparsed slack {fields[2]!r}")
    if not ports:
        sys.exit(f"FAIL view margins: {path} holds no port")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--names", nargs="+", required=True)
    args = parser.parse_args()
    if len(args.files) != 2 * len(args.names):
        sys.exit("FAIL view margins: give one OWN and one VIEW file for each name")
    print("name direction ports least most port_of_most")
    for index, name in enumerate(args.names):
        own = read(args.files[2 * index])
        view = read(args.files[2 * index + 1])
        if set(own) != set(view):
            missing = sorted(set(own) ^ set(view))
            sys.exit(f"FAIL view margins: {name}: ports timed on one side only: {' '.join(missing[:5])}")
        for direction in ("input", "output"):
            gains = sorted((view[port][1] - own[port][1], port) for port in own if own[port][0] == direction)
            if not gains:
                sys.exit(f"FAIL view margins: {name}: no {direction} timed")
            print(f"{name} {direction} {len(gains)} {gains[0][0]:+.3f} {gains[-1][0]:+.3f} {gains[-1][1]}")


if __name__ == "__main__":
    main()
