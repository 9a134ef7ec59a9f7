import fnmatch
import os
import sys

import pya

# The reader looks for a relative LEF path beside the DEF, and leaves out one that it can't find
for path in lefs.split():
    if not os.path.isabs(path):
        print(f"gds merge: {path} must be given by its full path")
        sys.exit(1)

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()
print(f"gds merge: {top.name} from the DEF, {layout.cells()} cells")

# Cells and blocks named by the LEF files are emptied and marked as ghosts, so that each is filled once,
# from the first GDS that holds it. A block's GDS repeats the kit cells that it uses, and those copies
# are skipped, since the cells are already filled from the kit's own GDS.
macros = set()
for path in lefs.split():
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
placed = {instance.cell.name for instance in top.each_inst()} & macros
for name in placed:
    cell = layout.cell(name)
    cell.clear()
    cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds.split():
    layout.read(path, merge)

# Every placed cell needs a drawn layout, but for the black boxes (the SRAM has no GDS and stays empty)
boxes = black_boxes.split()
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.name != top.name:
        cell.ghost_cell = False
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in boxes):
            missing.append(cell.name)
if missing:
    print("gds merge: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# Only the design and what it instantiates are written
top = layout.cell(top.name)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No time stamps, so that the same layout streams to the same bytes and a sign-off run's GDS can be matched
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds merge: wrote {out}, {layout.cells()} cells")
