#!/usr/bin/env python3
# Hop and station check of the top-level buses

import argparse
import os
import sys

# Keep the source tree free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

STAGES = ["u_stage0", "u_stage1", "u_stage2", "u_stage3"]
SAMPLE_BITS = ["valid"] + [f"i[{bit}]" for bit in range(16)] + [f"q[{bit}]" for bit in range(16)]
RING_BITS = ["valid", "first"] + [f"data[{bit}]" for bit in range(8)]


def read_places(path):
    """Die, partition boxes and clocked cells' centres of one level, in um."""
    places = {"blocks": {}, "registers": {}}
    with open(path) as handle:
        for line in handle:
            kind, *fields = line.split()
            if kind == "die":
                places["die"] = [float(value) for value in fields]
            elif kind == "block":
                places["blocks"][fields[0]] = [float(value) for value in fields[1:]]
            elif kind == "register":
                places["registers"][fields[0].replace("\\", "")] = (float(fields[1]), float(fields[2]))
    return places


class Check:
    def __init__(self, graph, report, places):
        self.graph = graph
        self.report = report
        self.places = places
        self.failures = 0

    def where(self, register):
        """Where a register stands: a zone, channel or strip of the top, or its place across its partition."""
        stage = self.partition(register)
        if stage != "top":
            local = register.split("/", 1)[1]
            if "cfr_stage" not in self.places or local not in self.places["cfr_stage"]["registers"]:
                return "unplaced"
            x, _ = self.places["cfr_stage"]["registers"][local]
            width = self.places["cfr_stage"]["die"][2]
            return f"{stage} at x = {x:.0f} of {width:.0f} um"
        if "cfr_top" not in self.places or register not in self.places["cfr_top"]["registers"]:
            return "unplaced"
        x, y = self.places["cfr_top"]["registers"][register]
        blocks = self.places["cfr_top"]["blocks"]
        boxes = [blocks[stage] for stage in STAGES]
        if x < boxes[0][0]:
            return "west zone"
        if x > boxes[-1][2]:
            return "east zone"
        for index, box in enumerate(boxes):
            if box[0] <= x <= box[2]:
                return f"south strip under {STAGES[index]}" if y < box[1] else f"over {STAGES[index]}"
            if index + 1 < len(boxes) and box[2] < x < boxes[index + 1][0]:
                return f"channel {index}-{index + 1}"
        return "unplaced"

    def line(self, text):
        print(text)
        self.report.write(text + "\n")

    def fail(self, text):
        self.line(f"FAIL {text}")
        self.failures += 1

    def port_net(self, stage, port):
        _, mapping = self.graph.hierarchy[stage]
        return self.graph.find(mapping[port])

    def partition(self, path):
        head, _, _ = path.partition("/")
        return head if head in STAGES else "top"

    def sample_port(self, direction, bit):
        return "smp_" + direction + ("_valid" if bit == "valid" else "_" + bit)

    def port_register(self, stage, port):
        """The register behind an output port, through buffers only."""
        driver, inverted = self.graph.back_through_buffers(self.port_net(stage, port))
        if driver is None or driver[0] == "port" or not self.graph.is_register(driver[0]) or inverted:
            return None
        return driver[0]

    def input_registers(self, stage, port):
        """The registers that an input port reaches without passing a register."""
        registers, _, _ = self.graph.functional_fanout(self.port_net(stage, port))
        return {register for register in registers if self.partition(register) == stage}

    def hop(self, hop, bit):
        """One bit of one sample-chain hop: the sending port register, the station and the receiving port
        register, with every path between the two port registers through exactly one register."""
        name = f"hop {hop} {bit}"
        if hop == 0:
            target = self.port_net(STAGES[0], self.sample_port("in", bit))
            stations, ports = self.graph.functional_fanin(target)
            if len(stations) != 1 or ports:
                self.fail(f"{name}: stage 0's input is driven from {sorted(stations) + sorted(ports)}")
                return
            station = stations.pop()
            sources, ports = self.graph.functional_fanin(self.graph.pin_net(station, "D"))
            if len(sources) != 1 or ports:
                self.fail(f"{name}: station {station} is fed from {sorted(sources) + sorted(ports)}")
                return
            source = sources.pop()
            start = self.graph.pin_net(source, "Q")
        else:
            port = self.sample_port("out", bit)
            source = self.port_register(STAGES[hop - 1], port)
            if source is None:
                self.fail(f"{name}: {STAGES[hop - 1]}/{port} does not come from a register")
                return
            start = self.port_net(STAGES[hop - 1], port)

        first_registers, first_others, first_nets = self.graph.functional_fanout(start)
        if hop < 4:
            target_stage = STAGES[hop]
            target_net = self.port_net(target_stage, self.sample_port("in", bit))
            if target_net in first_nets:
                self.fail(f"{name}: {source} reaches {target_stage} without passing a register")
                return
        if len(first_registers) != 1 or first_others:
            found = sorted(first_registers) + sorted(f"{path}/{pin}" for path, pin in first_others)
            self.fail(f"{name}: {source} reaches {len(found)} endpoints, not one station: {found[:4]}")
            return
        station = next(iter(first_registers))
        if self.partition(station) != "top":
            self.fail(f"{name}: station {station} lies inside a partition")
            return

        receivers, others, nets = self.graph.functional_fanout(self.graph.pin_net(station, "Q"))
        if hop < 4:
            if target_net not in nets:
                self.fail(f"{name}: station {station} does not reach {target_stage}'s input")
                return
            targets = self.input_registers(target_stage, self.sample_port("in", bit))
            stray = sorted(register for register in receivers if self.partition(register) != target_stage)
            if stray or others:
                self.fail(f"{name}: station {station} also reaches {stray + sorted(map(str, others))}")
                return
        else:
            targets = receivers
            if others or any(self.partition(register) != "top" for register in receivers):
                self.fail(f"{name}: station {station} reaches {sorted(receivers) + sorted(map(str, others))}")
                return
        if not targets:
            self.fail(f"{name}: no receiving port register")
            return
        place = self.where(station)
        if 1 <= hop <= 3 and self.places and place != f"channel {hop - 1}-{hop}":
            self.fail(f"{name}: station {station} stands in {place}, not in channel {hop - 1}-{hop}")
            return
        self.line(f"{name}: {source} -> {station} ({place}) -> {self.receiver(targets, bit)}: 1 station, 2 cycles")

    def receiver(self, targets, bit):
        """The receiving register named after the bit, and how many others the bit reaches."""
        named = [target for target in sorted(targets) if target.split("/")[-1].split("$")[0].endswith("_" + bit)]
        first = named[0] if named else sorted(targets)[0]
        more = len(targets) - 1
        return first + (f" and {more} more" if more else "")

    def observation(self, bit):
        """One bit of the observation bus from obs_in to obs_out: one register in each partition, east to west."""
        name = f"observation [{bit}]"
        net = self.graph.net(f"obs_in[{bit}]")
        stations = []
        for _ in range(8):
            registers, others, _ = self.graph.functional_fanout(net)
            if ("port", f"obs_out[{bit}]") in others:
                break
            if len(registers) != 1 or others:
                found = sorted(registers) + sorted(f"{path}/{pin}" for path, pin in others)
                self.fail(f"{name}: after {len(stations)} registers the bus reaches {found[:4]}")
                return
            station = registers.pop()
            stations.append(station)
            net = self.graph.pin_net(station, "Q")
        else:
            self.fail(f"{name}: no obs_out within 8 registers")
            return
        if others != {("port", f"obs_out[{bit}]")} or registers:
            also = sorted(registers) + sorted(f"{path}/{pin}" for path, pin in others if path != "port")
            self.fail(f"{name}: obs_out is reached after {len(stations)} registers, beside {also[:4]}")
            return
        places = [self.partition(station) for station in stations]
        if places != list(reversed(STAGES)):
            self.fail(f"{name}: {len(stations)} registers in {', '.join(places)}, not one in each partition "
                      f"from stage 3 to stage 0")
            return
        placed = [f"{station} ({self.where(station).removeprefix(self.partition(station) + ' ')})" for station in stations]
        self.line(f"{name}: obs_in -> {' -> '.join(placed)} -> obs_out: 4 registers")

    def ring(self, link, bit):
        """One bit of a ring link: node register to node register, with no station."""
        port = "ring_out_" + bit
        if link == 0:
            target = self.port_net(STAGES[0], "ring_in_" + bit)
        elif link < 4:
            target = self.port_net(STAGES[link], "ring_in_" + bit)
        else:
            target = self.graph.net(f"{port}")
        name = f"ring link {link} {bit}"
        driver, inverted = self.graph.back_through_buffers(target)
        expected = "top" if link == 0 else STAGES[link - 1]
        if driver is None or driver[0] == "port" or not self.graph.is_register(driver[0]) or inverted \
                or self.partition(driver[0]) != expected:
            self.fail(f"{name}: not driven by a register of {expected} through buffers alone: {driver}")
            return
        self.line(f"{name}: {driver[0]} -> {'ring_out' if link == 4 else STAGES[link]}: no station")

    def event(self, stage, port):
        name = f"event {stage} {port}"
        source = self.port_register(stage, port)
        if source is None:
            self.fail(f"{name}: not driven by a register")
            return
        registers, others, _ = self.graph.functional_fanout(self.port_net(stage, port))
        if len(registers) != 1 or others or self.partition(next(iter(registers))) != "top":
            self.fail(f"{name}: reaches {sorted(registers) + sorted(map(str, others))}, not one station")
            return
        station = next(iter(registers))
        self.line(f"{name}: {source} -> {station} ({self.where(station)}): 1 station")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--macros", action="append", default=[])
    parser.add_argument("--places", action="append", default=[], help="LEVEL=PATH, from scripts/checks/export.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    places = {}
    for item in arguments.places:
        level, path = item.split("=", 1)
        if not os.path.exists(path):
            netlist.fail(f"hops: no placement record {path}")
        places[level] = read_places(path)

    print(f"hops: reading {', '.join(arguments.netlist)}")
    try:
        graph = netlist.Graph(arguments.netlist, arguments.cells, arguments.macros, "cfr_top")
    except netlist.NetlistError as error:
        netlist.fail(str(error))
    missing = [stage for stage in STAGES if stage not in graph.hierarchy]
    if missing:
        netlist.fail(f"hops: the netlist has no partition {', '.join(missing)}")
    print(f"hops: {len(graph.instances)} cells, partitions {', '.join(STAGES)} linked flat")

    with open(arguments.report, "w") as report:
        check = Check(graph, report, places)
        counts = {}
        for name, run in (
                ("sample chain", lambda: [check.hop(hop, bit) for hop in range(5) for bit in SAMPLE_BITS]),
                ("observation", lambda: [check.observation(bit) for bit in range(72)]),
                ("ring", lambda: [check.ring(link, bit) for link in range(5) for bit in RING_BITS]),
                ("events", lambda: [check.event(stage, port) for stage in STAGES
                                    for port in ("evt_peak", "evt_overflow")])):
            before = check.failures
            paths = len(run())
            counts[name] = (paths, check.failures - before)
        for name, (paths, failed) in counts.items():
            check.line(f"hops: {name}: {paths} paths, {failed} failed")
    print(f"hops: report in {arguments.report}")
    if check.failures:
        print(f"FAIL hops: {check.failures} paths off the plan")
        sys.exit(1)
    print("hops: PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL hops: {type(error).__name__}: {error}")
        raise
