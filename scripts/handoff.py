#!/usr/bin/env python3
"""Collect and check the hand-off views of Yorkton-ATTN.

handoff.py collect LEVEL DIR SOURCE=NAME ...   copy the views and write DIR/MANIFEST.txt
handoff.py check HANDOFF                       check both levels' views, print PASS or FAIL
handoff.py faults HANDOFF                      the check must fail on broken copies
"""

import hashlib
import os
import re
import shutil
import sys
import tempfile

SLICE = "attn_slice"
TOP = "yorkton_attn"
SLICE_COPIES = [f"u_slice_{index}" for index in range(8)]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def collect(level, folder, pairs):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    lines = [f"# hand-off views of {level}: name, bytes, sha256, built as"]
    for pair in pairs:
        source, name = pair.split("=", 1)
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            sys.exit(f"FAIL {level}: missing or empty view {source}")
        target = os.path.join(folder, name)
        shutil.copyfile(source, target)
        lines.append(f"{name} {os.path.getsize(target)} {digest(target)} {source}")
    with open(os.path.join(folder, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{level}: {len(pairs)} views in {folder}")


# Checks
# Each returns a list of faults found.

def manifest_faults(folder, level):
    path = os.path.join(folder, "MANIFEST.txt")
    if not os.path.isfile(path):
        return [f"{level}: no MANIFEST.txt"]
    faults = []
    listed = set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                faults.append(f"{level}: unreadable manifest line: {line.strip()}")
                continue
            name, size, sha, _ = fields
            listed.add(name)
            view = os.path.join(folder, name)
            if not os.path.isfile(view):
                faults.append(f"{level}: {name} is listed but missing")
            elif os.path.getsize(view) != int(size):
                faults.append(f"{level}: {name} has {os.path.getsize(view)} bytes, listed {size}")
    expected = {f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"}
    expected |= {f"{level}_{corner}.lib" for corner in CORNERS}
    expected |= {f"{level}.{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS}
    if level == TOP:
        expected |= {f"{copy}.spef" for copy in SLICE_COPIES}
    faults += [f"{level}: view {name} is not in the manifest" for name in sorted(expected - listed)]
    return faults


def gds_faults(path, level, slice_instances):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return [f"{level}: GDS unreadable: {error}"]
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"{level}: GDS top cells are {tops}, expected {level} alone"]
    if slice_instances is None:
        return []
    top = layout.cell(level)
    count = sum(instance.size() for instance in top.each_inst()
                if layout.cell(instance.cell_index).name == SLICE)
    if count != slice_instances:
        return [f"{level}: GDS holds {count} {SLICE} instances, expected {slice_instances}"]
    slice_cell = layout.cell(SLICE)
    if slice_cell.bbox().empty() or slice_cell.child_cells() == 0:
        return [f"{level}: the {SLICE} cell in the GDS holds no layout"]
    return []


def text_faults(path, level, patterns):
    try:
        with open(path, errors="replace") as stream:
            text = stream.read()
    except OSError as error:
        return [f"{level}: {os.path.basename(path)} unreadable: {error}"]
    return [f"{level}: {os.path.basename(path)} lacks {description}"
            for description, pattern in patterns if not re.search(pattern, text, re.M)]


def level_faults(folder, level, slice_instances):
    faults = manifest_faults(folder, level)
    if faults:
        return faults
    view = lambda name: os.path.join(folder, name)
    faults += gds_faults(view(f"{level}.gds"), level, slice_instances)
    faults += text_faults(view(f"{level}.lef"), level,
                          [("its macro", rf"^MACRO {level}\b"), ("a signal pin", r"^\s*PIN \w"),
                           ("a power pin", r"USE POWER")])
    for corner in CORNERS:
        faults += text_faults(view(f"{level}_{corner}.lib"), level,
                              [("its cell", rf"cell\s*\(\s*\"?{level}\"?\s*\)"), ("a timing arc", r"timing\s*\(")])
    faults += text_faults(view(f"{level}.v"), level, [("its module", rf"^module {level}\b")])
    spefs = [f"{level}.spef"] + ([f"{copy}.spef" for copy in SLICE_COPIES] if level == TOP else [])
    for name in spefs:
        design = level if name == f"{level}.spef" else SLICE
        faults += text_faults(view(name), level, [(f"the design {design}", rf'^\*DESIGN "?{design}"?')])
    for mode in MODES:
        for corner in CORNERS:
            faults += text_faults(view(f"{level}.{mode}.{corner}.sdc"), level,
                                  [("a clock", r"^create_clock"),
                                   ("port budgets against a reference register", r"-reference_pin")])
    return faults


def check(handoff, slice_instances=8):
    faults = level_faults(os.path.join(handoff, SLICE), SLICE, None)
    faults += level_faults(os.path.join(handoff, TOP), TOP, slice_instances)
    banks = text_faults(os.path.join(handoff, "bank_paths.txt"), TOP,
                        [(f"a passing bank path table at {corner}", rf"^PASS {TOP}\.bank_paths\.{corner}$")
                         for corner in ["SS", "FF"]])
    faults += banks
    for fault in faults:
        print(f"FAIL {fault}")
    if not faults:
        print(f"PASS handoff: {SLICE} and {TOP} views, eight slice instances, bank path tables at SS and FF")
    return not faults


# Faults
# Small stand-ins for the views: a top GDS with seven slice instances, and a
# manifest without the last copy's SPEF.

def faults(handoff):
    import klayout.db as db

    results = []
    with tempfile.TemporaryDirectory() as scratch:
        layout = db.Layout()
        slice_cell = layout.create_cell(SLICE)
        slice_cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
        top = layout.create_cell(TOP)
        for index in range(7):
            top.insert(db.CellInstArray(slice_cell.cell_index(), db.Trans(db.Point(index * 2000, 0))))
        short_gds = os.path.join(scratch, "seven.gds")
        layout.write(short_gds)
        found = gds_faults(short_gds, TOP, 8)
        results.append(("a top GDS with seven slice instances", found))

        copy = os.path.join(scratch, TOP)
        os.makedirs(copy)
        with open(os.path.join(handoff, TOP, "MANIFEST.txt")) as stream:
            kept = [line for line in stream if not line.startswith("u_slice_7.spef ")]
        with open(os.path.join(copy, "MANIFEST.txt"), "w") as stream:
            stream.writelines(kept)
        for line in kept:
            if not line.startswith("#"):
                name = line.split()[0]
                os.symlink(os.path.abspath(os.path.join(handoff, TOP, name)), os.path.join(copy, name))
        found = manifest_faults(copy, TOP)
        results.append(("a manifest without u_slice_7.spef", found))

    missed = False
    for case, found in results:
        if found:
            print(f"caught {case}: {found[0]}")
        else:
            print(f"MISSED {case}")
            missed = True
    return not missed


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "collect":
        collect(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) == 3 and sys.argv[1] == "check":
        sys.exit(0 if check(sys.argv[2]) else 1)
    elif len(sys.argv) == 3 and sys.argv[1] == "faults":
        sys.exit(0 if faults(sys.argv[2]) else 1)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
