include = ["signoff/spu_top_eco2.limits.toml", "signoff/spu_top.layout.toml"]
design = "designs/spu_top_eco2.json"
patience = 3

[files]
synth = "build/spu_top_eco2/synth/synth.v"
def = "build/spu_top_eco2/8_final.def"
gds = "build/spu_top_eco2/8_final.gds"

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

# METAL ONLY
# The spare top is the start, and everything but metal and vias stands: no exception
[frozen]
start = "build/spu_top_spare/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "ECO 2 maps its gates onto free spares and changes wires and vias alone"

# SIZE OF THE CHANGE
# Set from the mapping ahead of each sign-off run of a new mapping: 31 gates on spares and the eight inverters
# that they replace touch 83 nets (patch nets, the flops' old D nets, the nets that the patch taps and the ties
# that the spares leave); the router may move about as many neighbours again. The first run, of a mapping with
# 21 gates and 65 nets (at most 130), stopped on slew at the enables' long wires, and the repeaters that fixed
# it brought the rest.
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
max = 170
