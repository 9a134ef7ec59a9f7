#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys

DROP = re.compile(r"^([-+0-9.eE]+) %")


def rail_drops(path, layout):
    """Static drop of each supply net in percent of the supply, from a sign-off run's ir check."""
    with open(path) as stream:
        run = json.load(stream)
    if layout:
        with open(layout, "rb") as stream:
            if hashlib.sha256(stream.read()).hexdigest() not in run.get("inputs", {}).values():
                raise ValueError(f"the run did not read {layout}")
    drops = {}
    for item in run.get("checks", {}).get("ir", {}).get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if match:
            drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if drops and "ir_drop_pct" not in run.get("figures", {}):
        drops = {}
    return drops


def block_power(path):
    """Power that a run counts in its hardened blocks, if it gives the figure."""
    with open(path) as stream:
        return json.load(stream).get("figures", {}).get("macro_power_mw")


parser = argparse.ArgumentParser(description="static drop of the two levels added up per rail")
parser.add_argument("--slice", required=True, help="the slice's sign-off report.json")
parser.add_argument("--top", required=True, help="the top's sign-off report.json")
parser.add_argument("--slice-def", help="the slice's final layout, which the slice's run must have read")
parser.add_argument("--top-def", help="the top's final layout, which the top's run must have read")
parser.add_argument("--max-percent", type=float, default=3.0)
parser.add_argument("--report", help="file that gets the table as well")
arguments = parser.parse_args()

faults = []
levels = {}
for level, path, layout in (("slice", arguments.slice, arguments.slice_def), ("top", arguments.top, arguments.top_def)):
    try:
        levels[level] = rail_drops(path, layout)
    except (OSError, ValueError) as error:
        faults.append(f"{level}: no sign-off report of the final layout ({error})")
        levels[level] = {}
        continue
    if not levels[level]:
        faults.append(f"{level}: {path} has no ir_drop_pct figure")
    elif level == "top" and block_power(path) == 0.0:
        faults.append(f"top: {path} counts no power in the slices (macro_power_mw 0), so its drop leaves them out")

lines = [f"{'rail':<6} {'slice':>8} {'top':>8} {'sum':>8}"]
rails = sorted(set(levels["slice"]) | set(levels["top"]))
for rail in rails:
    slice_drop = levels["slice"].get(rail)
    top_drop = levels["top"].get(rail)
    if slice_drop is None or top_drop is None:
        shown = [f"{'-':>8}" if value is None else f"{value:>7.2f}%" for value in (slice_drop, top_drop)]
        lines.append(f"{rail:<6} {shown[0]} {shown[1]} {'-':>8}")
        level = "slice" if slice_drop is None else "top"
        if levels[level]:
            faults.append(f"{rail}: no drop figure at the {level}")
        continue
    total = slice_drop + top_drop
    lines.append(f"{rail:<6} {slice_drop:>7.2f}% {top_drop:>7.2f}% {total:>7.2f}%")
    if total > arguments.max_percent:
        faults.append(f"{rail}: slice {slice_drop:.2f}% and top {top_drop:.2f}% add up to {total:.2f}%, "
                      f"over the limit of {arguments.max_percent:g}%")
lines.extend(f"FAIL {fault}" for fault in faults)
lines.append("drop sum: " + ("FAIL" if faults else "PASS"))
print("\n".join(lines))
if arguments.report:
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
sys.exit(1 if faults else 0)
