#!/usr/bin/env python3
"""Fails on negative placed setup slack at a level unless signoff/pending lists it."""
import re
import sys
from pathlib import Path

level, summary, pending = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])

# A missing or unreadable summary is a failure, never a pass.
text = summary.read_text()
match = re.search(r"^worst setup slack\s+(-?[\d.]+) ps", text, re.M)
if not match:
    sys.exit(f"{summary}: no 'worst setup slack' line")
slack = float(match[1])

key = f"{level}:flow_setup_slack"
listed = pending.exists() and any(line.split()[:1] == [key] for line in pending.read_text().splitlines())

if slack >= 0:
    print(f"PASS {key}: {slack:+.1f} ps")
elif listed:
    print(f"OPEN {key}: {slack:+.1f} ps, listed in {pending}")
else:
    sys.exit(f"FAIL {key}: {slack:+.1f} ps and no row in {pending}")
