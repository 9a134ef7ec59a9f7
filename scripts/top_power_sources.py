#!/usr/bin/env python3
"""Write the bump feed points of the top's power grid into its sign-off configuration."""
import argparse
import re

MARKER = "# POWER SOURCES"

parser = argparse.ArgumentParser()
parser.add_argument("sources", help="power_sources.toml written by the top's pdn stage")
parser.add_argument("config", help="sign-off configuration; everything after the marker line is replaced")
parser.add_argument("--target", default="top-power-sources", help="the make target named in the written comment")
arguments = parser.parse_args()

text = open(arguments.sources).read()
lines = [MARKER, f"# Written by make {arguments.target} from the bump list of the pdn stage: three points on each M9",
         "# strap of a rail under each 16 um pad.", "[power]"]
for net, body in re.findall(r"sources\.(\w+) = \[(.*?)\n\]", text, re.S):
    points = re.findall(r"\[[^\[\]]+\]", body)
    rows = [", ".join(points[index:index + 6]) for index in range(0, len(points), 6)]
    lines.append(f"sources.{net} = [")
    lines.append(",\n".join("  " + row for row in rows))
    lines.append("]")

config = open(arguments.config).read()
head = config.split(MARKER)[0].rstrip("\n")
open(arguments.config, "w").write(head + "\n\n" + "\n".join(lines) + "\n")
