import fnmatch
import os

import pya

# Settings come from the command line as -rd NAME=VALUE: design, def, out,
# technology (the platform's .lyt), lefs, cells (the cell GDS files) and
# blackboxes (patterns of macros that have no layout).
# KLayout takes relative LEF paths from the DEF's folder, and a LEF that it
# does not find leaves a dummy macro without a size (a mirrored block then
# lands a block's height away from its place): name every file in full.
lef_files = [os.path.abspath(path) for path in lefs.split()]
absent = [path for path in lef_files if not os.path.isfile(path)]
if absent:
    raise SystemExit(f"no LEF file {absent[0]}")
cell_files = cells.split()
empty_patterns = blackboxes.split()

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
# the LEF files are named in full here, since the .lyt names them relative
# to the DEF's folder and a DEF streamed from elsewhere loses its vias
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"{def_file} holds no cell {design}")

# The cells that the DEF made from their LEF views take their drawn layout
# from the kit's GDS files instead.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_files:
    layout.read(path, overwrite)

# Macros without a layout stay as empty cells, which the layout checks take
# as black boxes with their LEF pins.
used = set(top.called_cells()) | {top.cell_index()}
for index in used:
    cell = layout.cell(index)
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_patterns):
        cell.clear()

# kit cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_patterns):
        missing.append(cell.name)
if missing:
    raise SystemExit(f"no layout for {len(missing)} cells, first {sorted(missing)[0]}")

layout.write(out)
print(f"gds: {out}, {len(top.called_cells())} cells below {design}")
