#!/usr/bin/env python3
"""Writes a copy of a netlist in which two neighbouring flops of one scan chain swap their scan inputs."""

import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Tracer, read_lef_directions, read_verilog  # noqa: E402


def read_case(path):
    case = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("chain", "position") or not words[1].isdigit():
            sys.exit(f"{path}: cannot read '{line}'")
        case[words[0]] = int(words[1])
    if set(case) != {"chain", "position"}:
        sys.exit(f"{path}: needs a chain and a position")
    return case


def verilog_reference(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def set_scan_input(text, inst, old, new):
    start = re.search(r"\s" + re.escape(verilog_reference(inst)) + r"\s*\(", text)
    if not start:
        sys.exit(f"instance {inst} not found")
    end = text.index(";", start.end())
    body = text[start.end():end]
    changed, count = re.subn(r"\.SI\(\s*" + re.escape(verilog_reference(old).strip()) + r"\s*\)",
                             lambda _: f".SI({verilog_reference(new).strip()})", body)
    if count != 1:
        sys.exit(f"{inst} has no scan input on {old}")
    return text[:start.end()] + changed + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: break_scan_link.py CASE IN.v OUT.v LEF...")
    case = read_case(sys.argv[1])
    source, target = Path(sys.argv[2]), Path(sys.argv[3])
    modules = read_verilog(source)
    if len(modules) != 1:
        sys.exit(f"{source}: expected one flat module, found {len(modules)}")
    netlist = next(iter(modules.values()))
    chain = Tracer(netlist, read_lef_directions(sys.argv[4:]), {}).trace(case["chain"])
    if chain["error"]:
        sys.exit(f"chain {case['chain']}: {chain['error']}")
    flops = chain["members"]
    position = case["position"]
    if position + 1 >= len(flops):
        sys.exit(f"chain {case['chain']} has only {len(flops)} flops")

    first, second = flops[position], flops[position + 1]
    first_input = netlist.pins[first]["SI"]
    second_input = netlist.pins[second]["SI"]
    text = source.read_text()
    text = set_scan_input(text, first, first_input, second_input)
    text = set_scan_input(text, second, second_input, first_input)
    target.write_text(text)
    print(f"chain {case['chain']}: scan inputs of flops {position} ({first}) and {position + 1} ({second}) swapped")


if __name__ == "__main__":
    main()
