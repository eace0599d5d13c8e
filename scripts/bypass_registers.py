#!/usr/bin/env python3
"""Copies a netlist with a range of scan flip-flops replaced by inverters, one pipeline edge fewer."""
import re
import sys
from pathlib import Path

source, target, name = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
low, high = int(sys.argv[4]), int(sys.argv[5])

instance = re.compile(r"^ SDFHx\d+_ASAP7_75t_\w+ \\(" + re.escape(name) + r"\[(\d+)\]\S*)\s+\((.*?)\);$",
                      re.M | re.S)
bypassed = []


# A scan flop drives only QN, so an inverter from D keeps the polarity of the data.
def bypass(match):
    if not low <= int(match[2]) <= high:
        return match[0]
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match[3]))
    if "D" not in pins or "QN" not in pins:
        sys.exit(f"{match[1]} has no D or QN connection")
    bypassed.append(match[1])
    return f" INVx1_ASAP7_75t_R \\{match[1]}  (.A({pins['D']}),\n    .Y({pins['QN']}));"


text = instance.sub(bypass, source.read_text())
if len(bypassed) != high - low + 1:
    sys.exit(f"found {len(bypassed)} of the {high - low + 1} flops {name}[{low}..{high}] in {source}")
target.write_text(text)
print(f"{len(bypassed)} flops of {name} bypassed in {target}")
