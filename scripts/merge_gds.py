import fnmatch
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()
print(f"gds merge: {top.name} from the DEF, {layout.cells()} cells")

# Standard cells and macros named by the LEF files are emptied and refilled from the cell GDS; DEF vias stay
macros = set()
for path in lefs.split():
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
placed = {instance.cell.name for instance in top.each_inst()} & macros
for name in placed:
    layout.cell(name).clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds.split():
    layout.read(path, merge)

# Every placed cell needs a drawn layout, but for the black boxes (the SRAM has no GDS and stays empty)
boxes = black_boxes.split()
missing = []
for name in sorted(placed):
    if layout.cell(name).is_empty() and not any(fnmatch.fnmatch(name, pattern) for pattern in boxes):
        missing.append(name)
if missing:
    print("gds merge: no layout for " + " ".join(missing))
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
