#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_sim import CELL_LIBRARIES, prepare_netlists  # noqa: E402

parser = argparse.ArgumentParser(description="simulator sources of a gate-level run, on the kit's cell models")
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--work", required=True, help="folder that gets the netlist copies")
arguments = parser.parse_args()

for path in arguments.netlist:
    if not os.path.isfile(path):
        sys.exit(f"FAIL missing netlist {path}")
if "FLOW_HOME" not in os.environ:
    sys.exit("FAIL FLOW_HOME is not set, so the kit's cell models cannot be found")
cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
os.makedirs(arguments.work, exist_ok=True)

# Zero delay, without the models' specify blocks, as in the scan run
words = ["-nospecify"] + prepare_netlists(arguments.netlist, arguments.work)
for library in CELL_LIBRARIES:
    words += ["-v", os.path.join(cells, library)]
print(" ".join(words))
