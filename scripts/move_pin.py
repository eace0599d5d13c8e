"""Moves one pin of a DEF to the middle of another edge of the die."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: move_pin.py IN.def PIN west|east|south|north OUT.def")
    source, pin, edge, target = sys.argv[1:]
    text = open(source).read()

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit("no DIEAREA in " + source)
    x0, y0, x1, y1 = map(int, die.groups())
    spot = {
        "west": (x0, (y0 + y1) // 2, "E"),
        "east": (x1, (y0 + y1) // 2, "W"),
        "south": ((x0 + x1) // 2, y0, "N"),
        "north": ((x0 + x1) // 2, y1, "S"),
    }[edge]

    entry = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )\w+", re.S)
    moved, count = entry.subn(lambda m: f"{m.group(1)}{spot[0]} {spot[1]}{m.group(2)}{spot[2]}", text, count=1)
    if count != 1:
        sys.exit(f"pin {pin} not found in {source}")
    open(target, "w").write(moved)


if __name__ == "__main__":
    main()
