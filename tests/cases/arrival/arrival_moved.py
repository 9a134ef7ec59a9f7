import json
import sys

report = json.load(open(sys.argv[1]))
report["figures"]["clock_arrival_clk_func_FF_ns"] += 0.011
json.dump(report, open(sys.argv[2], "w"))
