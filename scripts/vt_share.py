#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MODULE = re.compile(r"^\s*module\s+(\w+)")


def read_netlist(path):
    """Standard cells by flavour, and instances of other modules by module name."""
    flavours = {name: 0 for name in FLAVOURS.values()}
    instances = {}
    module = None
    instance = re.compile(r"^\s*(\w+)\s+\\?[\w.\[\]$]+\s*\(")
    with open(path) as stream:
        for line in stream:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                continue
            match = CELL.match(line)
            if match:
                if not PHYSICAL.match(match.group(1)):
                    flavours[FLAVOURS[match.group(2)]] += 1
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances[match.group(1)] = instances.get(match.group(1), 0) + 1
    return module, flavours, instances


parser = argparse.ArgumentParser(description="threshold voltage mix over both levels, each block counted once a copy")
parser.add_argument("top", help="the top's netlist")
parser.add_argument("blocks", nargs="+", help="netlists of the hardened blocks that the top instantiates")
parser.add_argument("--max-slvt-percent", type=float, default=32.0)
parser.add_argument("--report", help="file that gets the table as well")
arguments = parser.parse_args()

top_module, totals, placed = read_netlist(arguments.top)
lines = []
faults = []
rows = [(top_module, arguments.top, 1, dict(totals))]
for path in arguments.blocks:
    module, flavours, _ = read_netlist(path)
    copies = placed.get(module, 0)
    if copies == 0:
        faults.append(f"{module} of {path} is not instantiated in {arguments.top}")
    if sum(flavours.values()) == 0:
        faults.append(f"no standard cells in {path}")
    rows.append((module, path, copies, flavours))
    for name in totals:
        totals[name] += flavours[name] * copies

lines.append(f"{'level':<10} {'copies':>6} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT share':>10}")
for module, path, copies, flavours in rows:
    cells = sum(flavours.values())
    share = 100.0 * flavours["SLVT"] / cells if cells else 0.0
    lines.append(f"{module:<10} {copies:>6} {cells:>8} {flavours['RVT']:>8} {flavours['LVT']:>8} {flavours['SLVT']:>8} {share:>9.1f}%")
cells = sum(totals.values())
share = 100.0 * totals["SLVT"] / cells if cells else 100.0
lines.append(f"all: {cells} cells, {totals['SLVT']} SLVT, {share:.1f}% (limit {arguments.max_slvt_percent:.0f}%)")
if share > arguments.max_slvt_percent:
    faults.append(f"SLVT is {share:.1f}% of all cells, over the limit of {arguments.max_slvt_percent:.0f}%")
lines.extend(f"FAIL {fault}" for fault in faults)
lines.append("vt share: " + ("FAIL" if faults else "PASS"))
print("\n".join(lines))
if arguments.report:
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
sys.exit(1 if faults else 0)
