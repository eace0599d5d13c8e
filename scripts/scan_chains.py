#!/usr/bin/env python3
"""Scan chain lengths from a layout, and the check of a scan shift capture against them."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path


class Netlist:
    """Instances, ports and nets of one flat level, from a DEF or a Verilog netlist."""

    def __init__(self, name):
        self.name = name
        self.masters = {}
        self.pins = {}
        self.port_nets = {}
        self.port_directions = {}
        self.net_pins = {}
        self.net_ports = {}

    def connect(self, inst, pin, net):
        self.pins.setdefault(inst, {})[pin] = net
        self.net_pins.setdefault(net, []).append((inst, pin))

    def add_port(self, port, direction, net):
        self.port_nets[port] = net
        self.port_directions[port] = direction
        self.net_ports.setdefault(net, []).append(port)


def read_lef_directions(paths):
    """Pin directions of every macro in the LEF files, as {master: {pin: direction}}."""
    directions = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return directions


def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_def(path):
    netlist = None
    section = None
    net = None
    connecting = False
    port = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and netlist is None:
                netlist = Netlist(words[1])
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                netlist.masters[def_name(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = [def_name(words[1]), None, None]
                if "NET" in words:
                    port[1] = def_name(words[words.index("NET") + 1])
                if "DIRECTION" in words:
                    port[2] = words[words.index("DIRECTION") + 1]
                if port and port[1] and port[2]:
                    netlist.add_port(port[0], port[2], port[1])
                    port = None
            elif section == "NETS":
                if words[0] == "-":
                    net = def_name(words[1])
                    connecting = True
                if connecting:
                    head = re.split(r"\s\+\s|;", line, maxsplit=1)
                    for inst, pin in connection.findall(head[0]):
                        if inst == "PIN":
                            continue
                        if inst != "*":
                            netlist.connect(def_name(inst), def_name(pin), net)
                    if len(head) > 1:
                        connecting = False
    if netlist is None:
        raise ValueError(f"{path}: no DESIGN line")
    return netlist


def verilog_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_verilog(path):
    """Every module of a structural Verilog netlist, as {name: Netlist}."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        netlist = Netlist(verilog_name(match[1]))
        aliases = {}
        for statement in match[3].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)
            keyword = head[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = head[1]
                vector = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                low, high, names = 0, 0, rest
                if vector:
                    high, low, names = int(vector[1]), int(vector[2]), vector[3]
                if keyword == "wire":
                    continue
                for name in re.split(r",\s*", names):
                    name = verilog_name(name)
                    bits = [f"{name}[{i}]" for i in range(min(low, high), max(low, high) + 1)] if vector else [name]
                    for bit in bits:
                        netlist.add_port(bit, keyword.upper(), bit)
            elif keyword == "assign":
                target, source = [verilog_name(side) for side in head[1].split("=", 1)]
                aliases[target] = source
            else:
                instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    raise ValueError(f"{path}: cannot read statement '{statement[:80]}'")
                master, inst, body = instance[1], verilog_name(instance[2]), instance[3]
                netlist.masters[inst] = master
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body, re.S):
                    if net.startswith("{"):
                        parts = [verilog_name(part) for part in net[1:-1].split(",")]
                        for offset, part in enumerate(reversed(parts)):
                            netlist.connect(inst, f"{pin}[{offset}]", part)
                    elif net:
                        netlist.connect(inst, pin, verilog_name(net))
        # An assign joins two nets into one; the source's name is kept.
        for target, source in aliases.items():
            root = source
            while root in aliases:
                root = aliases[root]
            for inst, pin in netlist.net_pins.pop(target, []):
                netlist.pins[inst][pin] = root
                netlist.net_pins.setdefault(root, []).append((inst, pin))
            for port in netlist.net_ports.pop(target, []):
                netlist.port_nets[port] = root
                netlist.net_ports.setdefault(root, []).append(port)
        modules[netlist.name] = netlist
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


class Tracer:
    """Follows scan chains from scan_out back to scan_in."""

    def __init__(self, netlist, directions, blocks):
        self.netlist = netlist
        self.directions = directions
        self.blocks = blocks
        self.drivers = {}
        for net, pins in netlist.net_pins.items():
            for inst, pin in pins:
                if self.direction(inst, pin) == "OUTPUT":
                    self.drivers.setdefault(net, []).append((inst, pin))
        self.clock_cache = {}

    def direction(self, inst, pin):
        master = self.netlist.masters.get(inst)
        if master is None:
            raise ValueError(f"instance {inst} has no master")
        if master in self.blocks:
            port = self.blocks[master]["directions"].get(pin)
            if port is None:
                raise ValueError(f"block {master} has no port {pin}")
            return port
        pins = self.directions.get(master)
        if pins is None:
            raise ValueError(f"no LEF view of {master}")
        if pin not in pins:
            raise ValueError(f"{master} has no pin {pin}")
        return pins[pin]

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise ValueError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def inputs(self, inst):
        return [pin for pin in self.netlist.pins[inst] if self.direction(inst, pin) == "INPUT"]

    def clock_root(self, net):
        path = []
        root = "none"
        for _ in range(64):
            if net is None:
                break
            if net in self.clock_cache:
                root = self.clock_cache[net]
                break
            path.append(net)
            ports = [p for p in self.netlist.net_ports.get(net, []) if self.netlist.port_directions[p] == "INPUT"]
            if ports:
                root = ports[0]
                break
            driver = self.driver(net)
            if driver is None:
                break
            inst, _ = driver
            master = self.netlist.masters[inst]
            pins = self.netlist.pins[inst]
            if master.startswith("ICG"):
                net = pins.get("CLK")
            elif re.match(r"(BUF|INV|HB|CKINV)", master) and len(self.inputs(inst)) == 1:
                net = pins.get(self.inputs(inst)[0])
            else:
                break
        for seen in path:
            self.clock_cache[seen] = root
        return root

    def trace(self, index):
        """Scan flops, inverting stages, blocks and clocks of one chain, input to output."""
        chain = {"index": index, "flops": 0, "parity": 0, "members": [], "blocks": [], "clocks": set(), "error": ""}
        out_port = f"scan_out[{index}]"
        in_port = f"scan_in[{index}]"
        net = self.netlist.port_nets.get(out_port)
        if net is None:
            chain["error"] = f"no port {out_port}"
            return chain
        for _ in range(400000):
            if in_port in self.netlist.net_ports.get(net, []):
                break
            driver = self.driver(net)
            if driver is None:
                chain["error"] = f"net {net} has no driver"
                break
            inst, pin = driver
            master = self.netlist.masters[inst]
            pins = self.netlist.pins[inst]
            if master in self.blocks:
                link = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not link:
                    chain["error"] = f"chain reaches {inst}/{pin}"
                    break
                inner = self.blocks[master]["chains"].get(str(int(link[1])))
                if inner is None:
                    chain["error"] = f"{master} has no chain {link[1]}"
                    break
                chain["flops"] += inner["flops"]
                chain["parity"] ^= inner["parity"]
                chain["blocks"].append([inst, int(link[1])])
                chain["members"].append(f"{inst}/chain{link[1]}")
                chain["clocks"].add(self.clock_root(pins.get("clk")))
                net = pins.get(f"scan_in[{link[1]}]")
            elif master.startswith("SDFH") and pin == "QN":
                chain["flops"] += 1
                chain["parity"] ^= 1
                chain["members"].append(inst)
                chain["clocks"].add(self.clock_root(pins.get("CLK")))
                net = pins.get("SI")
            elif master.startswith("DLL") and pin == "Q":
                net = pins.get("D")
            elif re.match(r"(BUF|HB|INV)", master) and len(self.inputs(inst)) == 1:
                if master.startswith("INV"):
                    chain["parity"] ^= 1
                net = pins.get(self.inputs(inst)[0])
            else:
                chain["error"] = f"chain reaches {inst}/{pin} ({master})"
                break
            if net is None:
                chain["error"] = f"open input behind {inst}"
                break
        else:
            chain["error"] = "no scan input after 400000 steps"
        chain["members"].reverse()
        chain["blocks"].reverse()
        chain["clocks"] = sorted(chain["clocks"])
        return chain


def scan_ports(netlist):
    indices = []
    for port in netlist.port_nets:
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if match:
            indices.append(int(match[1]))
    return sorted(indices)


# Expected chains from the layout
def expect(args):
    directions = read_lef_directions(args.lef)
    blocks = {}
    for entry in args.block:
        master, path = entry.split("=", 1)
        blocks[master] = json.loads(Path(path).read_text())
    netlist = read_def(args.layout)
    tracer = Tracer(netlist, directions, blocks)
    chains = [tracer.trace(index) for index in scan_ports(netlist)]
    if not chains:
        sys.exit(f"{args.layout}: no scan_in port")

    scan_flops = 0
    for master, count in Counter(netlist.masters.values()).items():
        if master.startswith("SDFH"):
            scan_flops += count
        elif master in blocks:
            scan_flops += count * blocks[master]["scan_flops"]

    result = {
        "level": netlist.name,
        "layout": str(args.layout),
        "scan_flops": scan_flops,
        "directions": {port: netlist.port_directions[port] for port in netlist.port_nets},
        "chains": {},
    }
    failed = False
    for chain in chains:
        index = chain["index"]
        result["chains"][index] = {
            "flops": chain["flops"],
            "parity": chain["parity"],
            "clocks": chain["clocks"],
            "blocks": chain["blocks"],
            "members": chain["members"] if args.members else [],
            "error": chain["error"],
        }
        state = "traced" if not chain["error"] else "BROKEN " + chain["error"]
        print(f"chain {index}: {chain['flops']} scan flops, {'inverting' if chain['parity'] else 'true'}, "
              f"clock {','.join(chain['clocks'])}, {len(chain['blocks'])} blocks, {state}")
        failed |= bool(chain["error"])
    result["chains"] = {str(k): v for k, v in result["chains"].items()}
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    traced = sum(chain["flops"] for chain in chains)
    print(f"{netlist.name}: {traced} scan flops in chains, {scan_flops} in the layout")
    if args.cycles_file:
        margin = args.margin
        Path(args.cycles_file).write_text(f"+cycles={max(c['flops'] for c in chains) + margin}\n")
    if failed:
        sys.exit(f"{args.layout}: a chain could not be traced")


# Scan flops in the simulated netlist
def netlist_scan_flops(paths, top):
    modules = {}
    for path in paths:
        modules.update(read_verilog(path))
    if top not in modules:
        raise ValueError(f"no module {top} in {', '.join(map(str, paths))}")

    def count(name, depth=0):
        if depth > 8:
            raise ValueError(f"module {name} nests too deep")
        total = 0
        for master in modules[name].masters.values():
            if master.startswith("SDFH"):
                total += 1
            elif master in modules:
                total += count(master, depth + 1)
        return total

    return count(top)


def read_capture(path, chains):
    """Input and output bit streams of each chain, as strings of 0, 1 and x."""
    inputs = {index: [] for index in chains}
    outputs = {index: [] for index in chains}
    cycles = None
    expected_cycle = 0
    width = max(chains) + 1
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            cycles = int(words[1])
            continue
        if len(words) != 3 or not words[0].isdigit() or len(words[1]) != width or len(words[2]) != width:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        if int(words[0]) != expected_cycle:
            raise ValueError(f"{path}:{number}: cycle {words[0]}, expected {expected_cycle}")
        expected_cycle += 1
        for index in chains:
            inputs[index].append(words[1][width - 1 - index].lower())
            bit = words[2][width - 1 - index].lower()
            outputs[index].append(bit if bit in "01" else "x")
    if cycles is None or cycles != expected_cycle:
        raise ValueError(f"{path}: capture ends after {expected_cycle} cycles without its END line")
    for index in chains:
        if set(inputs[index]) - set("01"):
            raise ValueError(f"{path}: scan_in[{index}] was not driven to 0 or 1")
    return {i: "".join(v) for i, v in inputs.items()}, {i: "".join(v) for i, v in outputs.items()}


INVERT = str.maketrans("01", "10")


def match_at(inputs, outputs, delay, parity):
    """Whether every bit driven in comes out `delay` cycles later, with the given inversion."""
    window = len(outputs) - delay
    source = inputs[:window]
    if parity:
        source = source.translate(INVERT)
    return outputs[delay:delay + window] == source


def measure(inputs, outputs, least_window):
    """The delays and inversions at which the output repeats the input."""
    found = []
    for delay in range(0, len(outputs) - least_window + 1):
        for parity in (0, 1):
            if match_at(inputs, outputs, delay, parity):
                found.append((delay, parity))
    return found


# Check of a capture
def check(args):
    expected = json.loads(Path(args.expect).read_text())
    chains = {int(k): v for k, v in expected["chains"].items()}
    misses = 0
    try:
        inputs, outputs = read_capture(args.capture, chains)
        netlist_flops = netlist_scan_flops(args.netlist, expected["level"])
    except (OSError, ValueError) as error:
        print(f"FAIL {expected['level']}: {error}")
        sys.exit(1)

    measured_total = 0
    for index in sorted(chains):
        chain = chains[index]
        length, parity = chain["flops"], chain["parity"]
        cycles = len(outputs[index])
        if cycles - length < args.least_window:
            print(f"FAIL chain {index}: {cycles} cycles captured, too few for {length} flops")
            misses += 1
            continue
        found = measure(inputs[index], outputs[index], args.least_window)
        sense = "inverted" if parity else "true"
        if (length, parity) in found and len(found) == 1:
            measured_total += length
            print(f"PASS chain {index}: latency {length} cycles for {length} scan flops, "
                  f"{cycles - length} bits intact ({sense}), clock {','.join(chain['clocks'])}")
        else:
            misses += 1
            if found:
                measured_total += found[0][0]
                seen = "comes out after " + " and ".join(
                    f"{delay} cycles ({'inverted' if p else 'true'})" for delay, p in found)
            else:
                seen = "never comes out intact"
            wrong = sum(1 for a, b in zip(inputs[index], outputs[index][length:]) if (a != b) != bool(parity))
            print(f"FAIL chain {index}: {length} scan flops ({sense}), but the pattern {seen}; "
                  f"{wrong} of {cycles - length} bits wrong at latency {length}")

    layout_flops = expected["scan_flops"]
    total_ok = measured_total == netlist_flops == layout_flops
    print(f"{'PASS' if total_ok else 'FAIL'} total: chain latencies add up to {measured_total}, "
          f"the netlist has {netlist_flops} scan flops, the layout {layout_flops}")
    misses += 0 if total_ok else 1
    print(f"{expected['level']}: {len(chains)} chains, {misses} misses")
    print(f"{'PASS' if misses == 0 else 'FAIL'} scan shift {expected['level']}")
    sys.exit(1 if misses else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    expect_parser = commands.add_parser("expect", help="trace the chains of a DEF")
    expect_parser.add_argument("layout", type=Path)
    expect_parser.add_argument("--lef", nargs="+", required=True, type=Path)
    expect_parser.add_argument("--block", action="append", default=[], metavar="MASTER=JSON")
    expect_parser.add_argument("--members", action="store_true", help="keep the flop names of each chain")
    expect_parser.add_argument("--cycles-file", help="plusarg file with the shift length")
    expect_parser.add_argument("--margin", type=int, default=256)
    expect_parser.add_argument("--out", required=True)

    check_parser = commands.add_parser("check", help="check a capture against the traced chains")
    check_parser.add_argument("expect")
    check_parser.add_argument("capture")
    check_parser.add_argument("--netlist", nargs="+", required=True, type=Path)
    check_parser.add_argument("--least-window", type=int, default=64)

    args = parser.parse_args()
    try:
        {"expect": expect, "check": check}[args.command](args)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        sys.exit(f"FAIL {args.command}: {error!r}")


if __name__ == "__main__":
    main()
