#!/usr/bin/env python3
"""Counts how many gates of an earlier ECO the spare cells could have served by function.

The ECO's new cells are those of its edit layout that the base layout lacks. Each one whose function is in
the spare mix takes the nearest free spare of that function within the reach, in order of the scarcest
function first; the rest are counted by cause.

Usage: spare_coverage.py BASE.def EDIT.def SPARES.tsv --reach 30 --report OUT
"""
import argparse
import re
import sys
from collections import Counter


def components(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name, master, x, y = match.groups()
                cells[name] = (master, int(x) / 1000.0, int(y) / 1000.0)
    return cells


def function(master):
    """Logic function of a kit cell: the name without drive strength and threshold flavour."""
    match = re.match(r"^([A-Z]+\d*?)(x\d+f?|xp\d+)?_ASAP7_75t_\w+$", master)
    if not match:
        return master
    name = re.sub(r"(HI|LO)x\d$", r"\1", match.group(1))
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("edit")
    parser.add_argument("spares")
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = components(args.base)
    edit = components(args.edit)
    if not base or not edit:
        sys.exit("coverage: a layout has no components")
    new = {name: cell for name, cell in edit.items() if name not in base
           and not re.match(r"^(FILLER|DECAP|TAPCELL)", cell[0])}

    spares = {}
    with open(args.spares) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            spares.setdefault(function(row["type"]), []).append((row["instance"], float(row["x_um"]), float(row["y_um"])))
    if not spares:
        sys.exit("coverage: the spare map is empty")

    served = Counter()
    too_far = Counter()
    not_in_mix = Counter()
    wanted = Counter(function(cell[0]) for cell in new.values())
    order = sorted(new.items(), key=lambda item: (len(spares.get(function(item[1][0]), [])), item[0]))
    free = {kind: list(cells) for kind, cells in spares.items()}
    for name, (master, x, y) in order:
        kind = function(master)
        if kind not in free:
            not_in_mix[kind] += 1
            continue
        best = None
        for index, (spare, spare_x, spare_y) in enumerate(free[kind]):
            distance = abs(spare_x - x) + abs(spare_y - y)
            if distance <= args.reach and (best is None or distance < best[0]):
                best = (distance, index)
        if best is None:
            too_far[kind] += 1
            continue
        free[kind].pop(best[1])
        served[kind] += 1

    lines = [f"ECO gates: {len(new)} new cells in {args.edit} against {args.base}",
             f"spares: {sum(len(cells) for cells in spares.values())} in {args.spares}, reach {args.reach:g} um",
             "",
             f"{'function':10s} {'gates':>6s} {'served':>7s} {'too far':>8s} {'not in mix':>11s}"]
    for kind, count in sorted(wanted.items(), key=lambda item: -item[1]):
        lines.append(f"{kind:10s} {count:6d} {served[kind]:7d} {too_far[kind]:8d} {not_in_mix[kind]:11d}")
    total_served = sum(served.values())
    lines += ["", f"served: {total_served} of {len(new)} gates ({100.0 * total_served / len(new):.1f}%), "
              f"{sum(too_far.values())} of a mix function had no free spare within reach, "
              f"{sum(not_in_mix.values())} are of functions outside the mix"]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
