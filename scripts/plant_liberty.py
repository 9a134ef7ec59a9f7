#!/usr/bin/env python3
import argparse
import re
import sys

DELAYS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def number(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def shifted(line, amount):
    return re.sub(r'"[^"]*"', lambda text: NUMBER.sub(lambda value: number(float(value.group()) + amount), text.group()), line)


def main():
    parser = argparse.ArgumentParser(description="Copy a timing model with one arc moved, for the hand-off's fault cases")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("change", help="'shift PIN TIMING_TYPE late|early PS': every delay and constraint table of the arc moved by PS")
    args = parser.parse_args()

    words = [line for line in open(args.change) if line.strip() and not line.startswith("#")][0].split()
    if len(words) != 5 or words[0] != "shift" or words[3] not in ("late", "early"):
        sys.exit(f"plant: cannot read the change {' '.join(words)}")
    pin, timing_type, side, amount = words[1], words[2], words[3], float(words[4])

    # The model's groups are one a line, so a group is found by its opening line and its depth
    lines = open(args.source).read().split("\n")
    depth = 0
    pin_depth = timing_start = None
    arcs, tables = 0, 0
    for index, line in enumerate(lines):
        opening = line.count("{") - line.count("}")
        if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*{{', line):
            pin_depth = depth
        elif pin_depth is not None and re.match(r"\s*timing\(\)\s*{", line):
            timing_start = index
        elif timing_start is not None and depth + opening == pin_depth + 1:
            group = lines[timing_start:index + 1]
            early = any("sdf_cond" in text for text in group)
            if any(re.match(rf"\s*timing_type : {timing_type};", text) for text in group) and early == (side == "early"):
                arcs += 1
                inside = False
                for at in range(timing_start, index + 1):
                    if re.match(rf"\s*({'|'.join(DELAYS)})\(", lines[at]):
                        inside = True
                        tables += 1
                    elif re.match(r"\s*}", lines[at]):
                        inside = False
                    elif inside and ("values(" in lines[at] or lines[at].lstrip().startswith('"')):
                        lines[at] = shifted(lines[at], amount)
            timing_start = None
        depth += opening
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
    if arcs != 1 or not tables:
        sys.exit(f"plant: {arcs} {side} {timing_type} arcs of {pin} in {args.source}, with {tables} tables")
    open(args.copy, "w").write("\n".join(lines))
    print(f"plant: {side} {timing_type} arc of {pin} moved by {amount:+g} in {tables} tables")


if __name__ == "__main__":
    main()
