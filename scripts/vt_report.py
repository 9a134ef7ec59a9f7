import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

parser = argparse.ArgumentParser(description="threshold voltage mix of ASAP7 netlists")
parser.add_argument("netlists", nargs="+", help="NETLIST or NETLIST:COPIES, for a block placed several times")
parser.add_argument("--max-slvt-percent", type=float, default=32.0)
parser.add_argument("--report", help="file that gets the table as well")
arguments = parser.parse_args()

counts = {name: 0 for name in FLAVOURS.values()}
lines = []
for entry in arguments.netlists:
    path, _, copies = entry.partition(":")
    copies = int(copies or 1)
    own = {name: 0 for name in FLAVOURS.values()}
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                own[FLAVOURS[match.group(2)]] += 1
    total = sum(own.values())
    if total == 0:
        sys.exit(f"vt: no standard cells found in {path}")
    share = ", ".join(f"{name} {count} ({100.0 * count / total:.1f}%)" for name, count in own.items())
    lines.append(f"{path} x{copies}: {total} cells, {share}")
    for name in counts:
        counts[name] += own[name] * copies

total = sum(counts.values())
slvt = 100.0 * counts["SLVT"] / total
lines.append(f"all: {total} cells, SLVT {slvt:.1f}% (limit {arguments.max_slvt_percent:.0f}%)")
verdict = "PASS" if slvt <= arguments.max_slvt_percent else "FAIL"
lines.append(f"{verdict} SLVT share")
print("\n".join(lines))
if arguments.report:
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
sys.exit(0 if verdict == "PASS" else 1)
