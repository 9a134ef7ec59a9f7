#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef, read_settings, utilization_window  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
RELEASED_SETUP = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "spu_slice", "setup.tcl")


def from_report(path, layout):
    """Cell, macro and core area from a sign-off run's placement figures, if that run read this layout."""
    with open(path) as stream:
        run = json.load(stream)
    figures = run.get("figures", {})
    if layout and os.path.exists(layout):
        with open(layout, "rb") as stream:
            if hashlib.sha256(stream.read()).hexdigest() not in run.get("inputs", {}).values():
                return None
    if not all(key in figures for key in ("cell_area_um2", "macro_area_um2", "core_area_um2")):
        return None
    return figures["cell_area_um2"], figures["macro_area_um2"], figures["core_area_um2"], figures.get("utilisation_pct")


def from_def(path, lefs):
    """Cell, macro and core area from a layout; the core is the extent of the rows."""
    sizes, macro_pins = read_lef(lefs)
    die, rows, components, pins = read_def(path)
    cells = macros = 0.0
    for name, (master, x, y, orient) in components.items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"utilization: no LEF gives the size of {master}")
        width, height = sizes[master]
        if master.startswith("fakeram") or master in arguments.block:
            macros += width * height
        else:
            cells += width * height
    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    left = min(row[0] for row in rows)
    right = max(row[0] + row[2] for row in rows)
    return cells, macros, (right - left) * (heights[-1] + row_height - heights[0]), None


parser = argparse.ArgumentParser(description="utilization of a level: standard cells and macros over the core")
parser.add_argument("--name", required=True)
parser.add_argument("--report", help="the level's sign-off report.json, read first")
parser.add_argument("--def", dest="layout", help="the level's final layout, read when the report has no figures")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--block", action="append", default=[], help="a hardened block, counted as a macro")
parser.add_argument("--floorplan", action="store_true", help="hold the figure to the floorplan check's window")
parser.add_argument("--settings", action="append", default=[],
                    help="the slice settings that give the window, in the flow's order (default: the released setup)")
parser.add_argument("--base-def", help="an earlier layout of the level, against which the change is given")
arguments = parser.parse_args()

found = None
source = None
if arguments.report and os.path.exists(arguments.report):
    found = from_report(arguments.report, arguments.layout)
    source = arguments.report
if found is None and arguments.layout and os.path.exists(arguments.layout):
    found = from_def(arguments.layout, arguments.lef)
    source = arguments.layout
if found is None:
    print(f"{arguments.name}: FAIL no placement figures and no layout to measure")
    sys.exit(1)

cells, macros, core, signoff_pct = found
share = 100.0 * (cells + macros) / core
line = (f"{arguments.name}: utilization {share:.1f}% ({cells:.0f} um2 of cells and {macros:.0f} um2 of macros "
        f"over {core:.0f} um2 of core, from {source})")
if arguments.block:
    line += f", cells {100.0 * cells / (core - macros):.1f}% of the core beside the macros"
if signoff_pct is not None:
    line += f", sign-off's figure with taps {signoff_pct:.1f}%"
print(line)

# The change is taken between two DEF measurements, so that both figures are made the same way
if arguments.base_def:
    if not (arguments.layout and os.path.exists(arguments.layout) and os.path.exists(arguments.base_def)):
        print(f"{arguments.name}: FAIL the change needs both layouts, {arguments.layout} and {arguments.base_def}")
        sys.exit(1)
    now = from_def(arguments.layout, arguments.lef)
    base = from_def(arguments.base_def, arguments.lef)
    now_share = 100.0 * (now[0] + now[1]) / now[2]
    base_share = 100.0 * (base[0] + base[1]) / base[2]
    print(f"{arguments.name}: change {now_share - base_share:+.2f} points, {now_share:.2f}% against {base_share:.2f}% "
          f"of {arguments.base_def} ({now[0] - base[0]:+.0f} um2 of cells)")

if not arguments.floorplan:
    sys.exit(0)
settings = read_settings(arguments.settings or [RELEASED_SETUP])
target, low, high = (100.0 * value for value in utilization_window(settings))
print(f"{arguments.name}: target {target:.0f}%, the floorplan check allows {low:.0f}% to {high:.0f}%")
if not low <= share <= high:
    print(f"{arguments.name}: FAIL utilization {share:.1f}% is outside {low:.0f}% to {high:.0f}%")
    sys.exit(1)
