include = ["signoff/spu_top_lp.limits.toml", "signoff/spu_top.layout.toml"]
design = "designs/spu_top_lp.json"
patience = 3

[files]
synth = "build/spu_top_lp/synth/synth.v"
def = "build/spu_top_lp/8_final.def"
gds = "build/spu_top_lp/8_final.gds"

# SLICE
# The 1.3 slice, signed off on its own
[[macro]]
name = "spu_slice"
lef = "build/spu_slice_lp/views/spu_slice.lef"
gds = "build/spu_slice_lp/8_final.gds"
lib = { slow = "build/spu_slice_lp/views/spu_slice_ss.lib", typical = "build/spu_slice_lp/views/spu_slice_tt.lib", fast = "build/spu_slice_lp/views/spu_slice_ff.lib" }
report = "build/signoff/spu_slice_lp/report.json"

[[mode]]
name = "func"
sdc = ["constraints/spu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_top_shift.sdc"]

# DROP-IN FOR 1.2, IN METAL
# ECO 2's layout is the start, and everything but metal and vias stands: no exception. Ports, pins, pin order and
# outline are what a chip sees of the block; clock tree and base layers keep its port timing.
[frozen]
start = "build/spu_top_eco2/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "the 1.3 block takes the 1.2 block's place in a chip; its only change of its own is ID's bit 0, in metal"

# SIZE OF THE CHANGE
# One input of ECO 2's gate id_0 moves from the id_read net to its cluster's tie-low: two nets change, and the
# router may move about as many neighbours again.
[[goal]]
figure = "cells_added"
max = 0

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
max = 8
