#!/usr/bin/env python3
"""Fails on negative slack or router violations in a level's routed summary
unless signoff/pending lists them.

Usage: check_slack.py LEVEL SUMMARY PENDING

A pending row for this check is keyed LEVEL.route.ITEM, for example
yorkton_attn.route.setup_SS or attn_slice.route.violations.
"""
import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit(__doc__)
level, summary, pending = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])

# A missing or unreadable summary is a failure, never a pass.
text = summary.read_text()
items = {}
for check, scene, value in re.findall(r"^(setup|hold) slack (\S+)\s+(-?[\d.]+) ps$", text, re.M):
    items[f"{check}_{scene}"] = float(value)
for name in ("SS", "FF"):
    for check in ("setup", "hold"):
        if f"{check}_{name}" not in items:
            sys.exit(f"FAIL {level}.route: {summary} has no '{check} slack {name}' line")
counts = {}
for label, key in (("route violations", "violations"), ("antenna faults", "antennas")):
    match = re.search(rf"^{label}\s+(\d+)$", text, re.M)
    if not match:
        sys.exit(f"FAIL {level}.route: {summary} has no '{label}' line")
    counts[key] = int(match[1])

listed = set()
if pending.exists():
    listed = {line.split()[0] for line in pending.read_text().splitlines() if line.split()}

failures = 0
for item, slack in sorted(items.items()):
    key = f"{level}.route.{item}"
    if slack >= 0:
        print(f"PASS {key}: {slack:+.1f} ps")
    elif key in listed:
        print(f"OPEN {key}: {slack:+.1f} ps, listed in {pending}")
    else:
        print(f"FAIL {key}: {slack:+.1f} ps and no row in {pending}")
        failures += 1
for item, count in sorted(counts.items()):
    key = f"{level}.route.{item}"
    if count == 0:
        print(f"PASS {key}: 0")
    elif key in listed:
        print(f"OPEN {key}: {count}, listed in {pending}")
    else:
        print(f"FAIL {key}: {count} and no row in {pending}")
        failures += 1
sys.exit(1 if failures else 0)
