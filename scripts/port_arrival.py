#!/usr/bin/env python3
import argparse
import json
import sys

CLOCKS = ("clk", "pclk")
CORNERS = ("SS", "TT", "FF")


def arrivals(path):
    with open(path) as stream:
        figures = json.load(stream)["figures"]
    found = {}
    for clock in CLOCKS:
        for corner in CORNERS:
            name = f"clock_arrival_{clock}_func_{corner}_ns"
            if name not in figures or not isinstance(figures[name], (int, float)):
                raise ValueError(f"{path}: no figure {name}")
            found[(clock, corner)] = 1000.0 * figures[name]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        base = arrivals(args.base)
        new = arrivals(args.new)
    except (OSError, ValueError, KeyError) as error:
        print(f"port arrival: FAIL, {error}")
        return 1

    lines = [f"mean clock arrival at the port registers, functional mode, limit {args.limit_ps:.1f} ps",
             f"  base {args.base}", f"  new  {args.new}",
             "  clock  corner      base        new   difference"]
    over = 0
    for clock, corner in base:
        difference = new[(clock, corner)] - base[(clock, corner)]
        flag = ""
        if abs(difference) > args.limit_ps:
            over += 1
            flag = "  over the limit"
        lines.append(f"  {clock:5}  {corner:6} {base[(clock, corner)]:7.1f} ps {new[(clock, corner)]:7.1f} ps "
                     f"{difference:+7.1f} ps{flag}")
    lines.append(f"port arrival: {'PASS' if over == 0 else 'FAIL'}, {over} of {len(base)} means over the limit")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 0 if over == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
