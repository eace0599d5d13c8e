# Stream a routed level to GDS with the kit's cell layouts
#
# KLayout reads the DEF through the platform's technology, so the layer map
# and via geometry are the kit's. Cells whose layout we have (the standard
# cells, and the slice at the top) come from their GDS; the SRAM macros have
# none and stay abstract.
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.path.abspath(os.environ["DEF"])
out_file = os.path.abspath(os.environ["OUT"])
lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
layout_files = [os.path.abspath(path) for path in os.environ["CELL_GDS"].split()]

for path in [def_file, *lef_files, *layout_files]:
    if not os.path.isfile(path):
        sys.exit(f"missing input {path}")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layout_files = layout_files
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

# Top cell
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"expected one top cell, found {[cell.name for cell in tops]}")

# Abstract cells left without layout would carry only LEF pins
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    print(f"cells without layout: {' '.join(sorted(set(missing))[:20])}")

layout.write(out_file)
print(f"wrote {out_file} with top cell {tops[0].name}")
