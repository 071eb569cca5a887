"""Merge the routed DEF with the cells' GDS into one stream, with the cells kept as instances.

Run by KLayout: klayout -zz -r flow/gds.py -rd def=FILE -rd out=FILE -rd tech=LYT -rd lefs="..." -rd layouts="..."

The platform's technology file gives the layer map. Its LEF path is relative to the DEF's folder, so the LEF files
are given here in full instead; without the technology LEF the stream loses its vias with no more than a warning.
A cell that has no layout (the memory macros) stays empty, as a black box.
"""
import os
import sys

import pya

for name in ("def", "out", "tech", "lefs", "layouts"):
    if name not in globals():
        sys.exit(f"gds: -rd {name}=... is missing")

lef_files = [os.path.abspath(path) for path in lefs.split()]
layout_files = [os.path.abspath(path) for path in layouts.split()]
for path in lef_files + layout_files + [globals()["def"], tech]:
    if not os.path.isfile(path):
        sys.exit(f"gds: no file {path}")

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layout_files = layout_files
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)

tops = layout.top_cells()
design = max(tops, key=lambda cell: cell.child_instances())
for cell in tops:
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

# cells placed in the design, and those of them that came without a layout
drawn = set()
for path in layout_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
used = {layout.cell(index).name for index in design.called_cells()}
masters = {name for name in used if not name.startswith("VIA") and "_VIA" not in name}
empty = sorted(name for name in masters if name not in drawn)
print(f"gds: {design.name}, {len(masters)} masters, {design.child_instances()} instances at the top")
if empty:
    print(f"gds: empty, without a layout: {', '.join(empty)}")

layout.write(out)
print(f"gds: wrote {out}")
