#!/usr/bin/env python3
# Scan chain tracer

import argparse
import os
import re
import sys

# Keep the source tree free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def read_flow_report(path):
    """Chains as the flow stitched them: {first flop: (index, clock, length, last flop)}."""
    if not os.path.exists(path):
        netlist.fail(f"no scan chain report {path}")
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$", line.strip())
            if not match:
                netlist.fail(f"{path}: unread line '{line.strip()}'")
            index, clock, length, first, last = match.groups()
            unescape = lambda name: re.sub(r"\\([\[\]])", r"\1", name)
            chains[unescape(first)] = (int(index), clock, int(length), unescape(last))
    if not chains:
        netlist.fail(f"{path} lists no chain")
    return chains


def trace(graph, index):
    """Follow one chain from scan_in[index] to scan_out[index]: flops in order and the chain's inversion."""
    net = graph.net(f"scan_in[{index}]")
    flops = []
    inverted = 0
    seen = set()
    while True:
        steps = [(path, pin, invert) for path, pin, invert in graph.through_buffers(net)
                 if pin == "SCD" or (path == "port" and pin.startswith("scan_out["))]
        if len(steps) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            names = ", ".join(f"{path}/{pin}" for path, pin, _ in steps) or "nothing"
            raise netlist.NetlistError(f"chain {index} breaks after {where}: it reaches {names}")
        path, pin, invert = steps[0]
        inverted ^= invert
        if path == "port":
            if pin != f"scan_out[{index}]":
                raise netlist.NetlistError(f"chain {index} ends on {pin}")
            return flops, inverted
        if path in seen:
            raise netlist.NetlistError(f"chain {index} loops at {path}")
        seen.add(path)
        flops.append(path)
        net = graph.pin_net(path, "Q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--macros", action="append", default=[])
    parser.add_argument("--flow-report", action="append", required=True, help="LEVEL=PATH")
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    print(f"scan chains: reading {', '.join(arguments.netlist)}")
    try:
        graph = netlist.Graph(arguments.netlist, arguments.cells, arguments.macros, arguments.top)
    except netlist.NetlistError as error:
        netlist.fail(str(error))
    expected = {}
    for item in arguments.flow_report:
        level, path = item.split("=", 1)
        expected[level] = read_flow_report(path)

    # Trace every chain of the level
    chain_count = len(graph.top.port_bits("scan_in"))
    rows = []
    failures = 0
    all_flops = set()
    position_of = {}
    for index in range(chain_count):
        try:
            flops, inverted = trace(graph, index)
        except netlist.NetlistError as error:
            print(f"FAIL {error}")
            failures += 1
            rows.append((index, None, 0, 0, None, "broken", "", ""))
            continue
        all_flops.update(flops)
        for position, flop in enumerate(flops, 1):
            position_of[flop] = (index, position)
        clocks = {graph.clock_source(flop) for flop in flops}
        clock = clocks.pop() if len(clocks) == 1 else None
        if clock is None:
            print(f"FAIL chain {index} mixes clocks or has an untraced clock pin")
            failures += 1

        # Compare with the chain that the flow stitched, found by its first flop
        first, last = flops[0], flops[-1]
        partition, _, local_first = first.rpartition("/")
        level = graph.hierarchy[partition][0] if partition else arguments.top
        prefix = partition + "/" if partition else ""
        record = expected.get(level, {}).get(local_first)
        if record is None:
            print(f"FAIL chain {index} starts at {first}, which no chain of the flow's {level} report starts at")
            failures += 1
            flow_length = None
        else:
            _, flow_clock, flow_length, flow_last = record
            if flow_length != len(flops) or prefix + flow_last != last or flow_clock != clock:
                print(f"FAIL chain {index}: {len(flops)} flops on {clock} ending at {last}, against the flow's "
                      f"{flow_length} on {flow_clock} ending at {prefix + flow_last}")
                failures += 1
        status = "ok" if record is not None and flow_length == len(flops) else "mismatch"
        rows.append((index, clock, len(flops), inverted, flow_length, status, first, last))
        print(f"scan chains: chain {index:2d} on {clock}: {len(flops)} flops"
              f"{' inverted' if inverted else ''}, flow report {flow_length}")

    # Every scan flop belongs to one chain
    scan_flops = {path for path, (cell, _) in graph.instances.items() if cell.scan}
    unchained = sorted(scan_flops - all_flops)
    if unchained and not failures:
        print(f"FAIL {len(unchained)} scan flops are on no chain, such as {unchained[0]}")
        failures += 1
    print(f"scan chains: {chain_count} chains, {len(all_flops)} of {len(scan_flops)} scan flops chained")

    # Reset retiming registers and the partitions' reset ports, which the testbench watches
    watched = []
    for path in sorted(position_of):
        if re.match(r"u_(ring_)?rst_sync\.retimed_n\[\d+\]", path):
            chain, position = position_of[path]
            watched.append((path, graph.pin_net(path, "Q"), chain, position))
    reset_ports = [f"{instance}.{port}" for instance in sorted(graph.hierarchy)
                   for port in ("rst_n", "ring_rst_n")]
    if graph.hierarchy and len(watched) != 2 * (len(graph.hierarchy) + 1):
        print(f"FAIL found {len(watched)} reset retiming registers on the chains, not one for each clock and "
              f"destination ({2 * (len(graph.hierarchy) + 1)})")
        failures += 1

    with open(arguments.include, "w") as handle:
        handle.write(f"// Generated by scripts/checks/scan_chains.py from {' '.join(arguments.netlist)}\n\n")
        handle.write(f"localparam integer CHAINS = {chain_count};\n")
        handle.write(f"localparam integer LONGEST = {max(row[2] for row in rows)};\n")
        handle.write(f"localparam integer WATCHED = {len(watched)};\n")
        handle.write(f"localparam integer RESET_PORTS = {len(reset_ports)};\n\n")
        handle.write("function automatic integer chain_length(input integer index);\n  case (index)\n")
        for row in rows:
            handle.write(f"    {row[0]}: return {row[2]};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n\n")
        handle.write("function automatic logic chain_inverted(input integer index);\n  case (index)\n")
        for row in rows:
            handle.write(f"    {row[0]}: return 1'b{row[3]};\n")
        handle.write("    default: return 1'b0;\n  endcase\nendfunction\n\n")
        handle.write(f"logic [{max(len(watched), 1) - 1}:0] watched;\n")
        handle.write(f"logic [{max(len(reset_ports), 1) - 1}:0] reset_ports;\n")
        if not watched:
            handle.write("assign watched = '1;\n")
        for index, (path, net, chain, position) in enumerate(watched):
            handle.write(f"assign watched[{index}] = dut.\\{net} ;\n")
        if not reset_ports:
            handle.write("assign reset_ports = '1;\n")
        for index, name in enumerate(reset_ports):
            handle.write(f"assign reset_ports[{index}] = dut.{name};\n")
        handle.write("\nfunction automatic string watched_name(input integer index);\n  case (index)\n")
        for index, (path, net, chain, position) in enumerate(watched):
            handle.write(f"    {index}: return \"{path} (chain {chain}, flop {position})\";\n")
        handle.write("    default: return \"\";\n  endcase\nendfunction\n\n")
        handle.write("function automatic integer watched_position(input integer index);\n  case (index)\n")
        for index, (path, net, chain, position) in enumerate(watched):
            handle.write(f"    {index}: return {position};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n\n")
        handle.write("function automatic string reset_port_name(input integer index);\n  case (index)\n")
        for index, name in enumerate(reset_ports):
            handle.write(f"    {index}: return \"{name}\";\n")
        handle.write("    default: return \"\";\n  endcase\nendfunction\n")

    with open(arguments.report, "w") as handle:
        handle.write("chain  clock     length  inverted  flow_length  status    first  last\n")
        for index, clock, length, inverted, flow_length, status, first, last in rows:
            handle.write(f"{index:5d}  {clock or '-':8s}  {length:6d}  {inverted:8d}  {flow_length or 0:11d}  "
                         f"{status:8s}  {first}  {last}\n")
        for path, net, chain, position in watched:
            handle.write(f"watched {path} chain {chain} flop {position}\n")
    print(f"scan chains: wrote {arguments.include} and {arguments.report}")

    if failures:
        print(f"FAIL scan chains: {failures} problems in {arguments.top}")
        sys.exit(1)
    print(f"scan chains: {arguments.top} PASS")



if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL scan chains: {type(error).__name__}: {error}")
        raise
