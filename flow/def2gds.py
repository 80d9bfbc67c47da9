"""GDS of a routed DEF: wires and vias from the DEF, cells from their own GDS files, kept as instances.

Run by KLayout with -rd design=, out=, tech= (the platform's .lyt), lefs= and cells= (both lists parted by spaces).
"""

import re
import sys

import pya

ALLOWED_EMPTY = re.compile(r"fakeram")

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The .lyt names its LEF relative to the DEF's folder; named in full here, the vias are found from anywhere.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design, options)
tops = [cell for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"def2gds: {design} gives {len(tops)} top cells")
top = tops[0]

# The LEF views of the cells give way to their layouts; the vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# Only the design's own tree is written, without the other cells of the libraries
result = pya.Layout()
result.dbu = layout.dbu
written = result.create_cell(top.name)
written.copy_tree(top)

empty = sorted({result.cell(index).name for index in written.each_child_cell() if result.cell(index).is_empty()})
missing = [name for name in empty if not ALLOWED_EMPTY.search(name)]
if missing:
    sys.exit(f"def2gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
print(f"def2gds: {top.name} with {len(list(written.each_child_cell()))} cells; without layout, as black boxes: {' '.join(empty)}")
result.write(out)
print(f"def2gds: wrote {out}")
