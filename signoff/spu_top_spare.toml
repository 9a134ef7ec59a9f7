include = ["signoff/spu_top_spare.limits.toml", "signoff/spu_top.layout.toml"]
design = "designs/spu_top_eco1.json"
patience = 3

[files]
synth = "build/spu_top_eco1/synth/synth.v"
def = "build/spu_top_spare/8_final.def"
gds = "build/spu_top_spare/8_final.gds"

# SLICE
# The spare slice, signed off on its own
[[macro]]
name = "spu_slice"
lef = "build/spu_slice_spare/views/spu_slice.lef"
gds = "build/spu_slice_spare/8_final.gds"
lib = { slow = "build/spu_slice_spare/views/spu_slice_ss.lib", typical = "build/spu_slice_spare/views/spu_slice_tt.lib", fast = "build/spu_slice_spare/views/spu_slice_ff.lib" }
report = "build/signoff/spu_slice_spare/report.json"

[[mode]]
name = "func"
sdc = ["constraints/spu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_top_shift.sdc"]

# SPARE CELLS
# The 1.1 top is the start. Spare clusters take free sites over the spine and the channels only: no placed cell
# moves, changes or goes, and the only new clock sinks are spare flops on ungated leaves.
[frozen]
start = "build/spu_top_eco1/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare clusters (gates, tie cells and a flop where an ungated flop stands near) are added in free sites, and each spare flop joins the clock leaf of its named neighbour"

# SIZE OF THE CHANGE
# Set from the spare stage ahead of the first sign-off run: 45 clusters of at most 14 cells, whose tie nets
# (90) and the clock leaves of their flops (at most 45) gain pins; the router may move about as many neighbours again.
[[goal]]
figure = "cells_added"
max = 630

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
max = 270
