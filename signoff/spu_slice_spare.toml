include = ["signoff/spu_slice_spare.limits.toml"]
design = "designs/spu_slice.json"

[files]
synth = "build/spu_slice/synth/synth.v"
def = "build/spu_slice_spare/8_final.def"
gds = "build/spu_slice_spare/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["in_tdata[56]", "test_mode"]
reason = "bit 56 of the input word is reserved and ignored; test_mode only serves the top's reset synchronizers, and the slice keeps the port so that every slice and the top share one test interface"

# SPARE CELLS
# The released slice is the start. Spare clusters take free sites only: no placed cell moves, changes or goes,
# and the only new clock sinks are spare flops on ungated leaves.
[frozen]
start = "build/spu_slice/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare clusters (gates, tie cells and a flop where an ungated flop stands near) are added in free sites, and each spare flop joins the clock leaf of its named neighbour"

# SIZE OF THE CHANGE
# Set from the spare stage ahead of the first sign-off run: 36 clusters of at most 14 cells, whose tie nets
# (72) and the clock leaves of their flops (at most 36) gain pins; the router may move about as many neighbours again.
[[goal]]
figure = "cells_added"
max = 504

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 220
# PORT BUDGETS
# The slice's own budget set, derived in the budget notes; it holds in all eight positions.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "crossing_*"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
