#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_def import PHYSICAL, LayoutError, fail, placed_box, read_def, read_lef, rect_in_box, union_area  # noqa: E402

SCRIPT = "measure_slice_density"
COLUMNS = 8
ROWS = 16

# Named regions as column and row ranges of the grid, counted from the west and south edges of the core. The
# last two columns are the SRAM band at the spine edge, whose ends beyond the SRAMs are the east corners; the
# first column is the stream band on the west edge.
REGIONS = [
    ("west stream band", (0, 1), (1, 15)),
    ("middle logic", (1, 6), (1, 15)),
    ("SRAM band", (6, 8), (2, 14)),
    ("south end", (1, 6), (0, 1)),
    ("north end", (1, 6), (15, 16)),
    ("south-west corner", (0, 1), (0, 1)),
    ("north-west corner", (0, 1), (15, 16)),
    ("south-east corner", (6, 8), (0, 2)),
    ("north-east corner", (6, 8), (14, 16)),
]

parser = argparse.ArgumentParser(description="standard-cell density of a slice layout by region")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--halo", type=float, default=2.16, help="keep-out around each SRAM, um")
parser.add_argument("--sparse", type=float, default=30.0, help="density under which a bin counts as empty, %%")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

try:
    sizes, _ = read_lef(arguments.lef)
    layout = read_def(arguments.layout)
    if not layout["rows"]:
        raise LayoutError("no ROW statement, so no core")
    row_height = min(b - a for a, b in zip(sorted({r[1] for r in layout["rows"]}),
                                         sorted({r[1] for r in layout["rows"]})[1:]))
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[0] + r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + row_height)

    # CELLS AND KEEP-OUTS
    cells, keepouts = [], []
    macros = 0
    for component in layout["components"]:
        box = placed_box(component, sizes)
        if component[1].startswith("fakeram"):
            macros += 1
            keepouts.append((box[0] - arguments.halo, box[1] - arguments.halo,
                             box[2] + arguments.halo, box[3] + arguments.halo))
        elif not PHYSICAL.match(component[1]):
            cells.append(box)
    if macros == 0:
        raise LayoutError("no SRAM in the layout, so no SRAM band to leave out")
except LayoutError as error:
    fail(SCRIPT, f"{arguments.layout}: {error}")

# GRID
bin_width = (core[2] - core[0]) / COLUMNS
bin_height = (core[3] - core[1]) / ROWS
cell_area = [[0.0] * COLUMNS for _ in range(ROWS)]
free_area = [[0.0] * COLUMNS for _ in range(ROWS)]
for row in range(ROWS):
    for column in range(COLUMNS):
        box = (core[0] + column * bin_width, core[1] + row * bin_height,
               core[0] + (column + 1) * bin_width, core[1] + (row + 1) * bin_height)
        free_area[row][column] = (box[2] - box[0]) * (box[3] - box[1]) - union_area(keepouts, box)
for cell in cells:
    first_column = max(0, int((cell[0] - core[0]) // bin_width))
    first_row = max(0, int((cell[1] - core[1]) // bin_height))
    for row in range(first_row, min(ROWS, first_row + 2)):
        for column in range(first_column, min(COLUMNS, first_column + 2)):
            box = (core[0] + column * bin_width, core[1] + row * bin_height,
                   core[0] + (column + 1) * bin_width, core[1] + (row + 1) * bin_height)
            cell_area[row][column] += rect_in_box(cell, box)

total_cells = sum(map(sum, cell_area))
placed_cells = sum((c[2] - c[0]) * (c[3] - c[1]) for c in cells)
if abs(total_cells - placed_cells) > 0.01 * placed_cells:
    fail(SCRIPT, f"{placed_cells - total_cells:.1f} um2 of cells lie outside the core")


def density(cell, free):
    return 100.0 * cell / free if free > 1.0 else None


lines = [f"layout {arguments.layout}",
         f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, {macros} SRAMs with a {arguments.halo} um halo",
         f"cells {len(cells)}, {total_cells:.1f} um2 (taps, fill and decaps left out)",
         f"free site area {sum(map(sum, free_area)):.1f} um2, density {density(total_cells, sum(map(sum, free_area))):.1f}%",
         "",
         f"density by bin, % ({COLUMNS} columns of {bin_width:.3f} um west to east, "
         f"{ROWS} rows of {bin_height:.3f} um, north at the top; '--' is inside a keep-out)"]
for row in reversed(range(ROWS)):
    values = [density(cell_area[row][column], free_area[row][column]) for column in range(COLUMNS)]
    lines.append(f"row {row:2d}  " + " ".join("   --" if value is None else f"{value:5.1f}" for value in values))

lines += ["", f"{'region':<20} {'cells um2':>10} {'free um2':>10} {'density %':>10}"]
region_density = {}
for name, (west, east), (south, north) in REGIONS:
    cell = sum(cell_area[row][column] for row in range(south, north) for column in range(west, east))
    free = sum(free_area[row][column] for row in range(south, north) for column in range(west, east))
    region_density[name] = density(cell, free)
    lines.append(f"{name:<20} {cell:10.1f} {free:10.1f} {region_density[name]:10.1f}")

sparse = [(row, column) for row in range(ROWS) for column in range(COLUMNS)
          if (value := density(cell_area[row][column], free_area[row][column])) is not None and value < arguments.sparse]
sparse_free = sum(free_area[row][column] for row, column in sparse)
sparse_cells = sum(cell_area[row][column] for row, column in sparse)
lines += ["", f"bins under {arguments.sparse:.0f}%: {len(sparse)} of {ROWS * COLUMNS}, "
          f"{sparse_free:.1f} um2 of free area holding {sparse_cells:.1f} um2 of cells",
          "rows of such bins: " + ", ".join(f"row {row} x{sum(1 for r, c in sparse if r == row)}"
                                            for row in sorted({r for r, c in sparse}))]

os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
