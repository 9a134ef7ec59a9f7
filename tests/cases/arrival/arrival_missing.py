import json
import sys

report = json.load(open(sys.argv[1]))
del report["figures"]["clock_arrival_pclk_func_TT_ns"]
json.dump(report, open(sys.argv[2], "w"))
