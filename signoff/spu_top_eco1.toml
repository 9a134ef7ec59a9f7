include = ["signoff/spu_top_eco1.limits.toml", "signoff/spu_top.layout.toml", "signoff/spu_top_eco1.frozen.toml"]
design = "designs/spu_top_eco1.json"
patience = 3

[files]
synth = "build/spu_top_eco1/synth/synth.v"
def = "build/spu_top_eco1/8_final.def"
gds = "build/spu_top_eco1/8_final.gds"

# SLICE
[[macro]]
name = "spu_slice"
lef = "build/spu_slice/views/spu_slice.lef"
gds = "build/spu_slice/8_final.gds"
lib = { slow = "build/spu_slice/views/spu_slice_ss.lib", typical = "build/spu_slice/views/spu_slice_tt.lib", fast = "build/spu_slice/views/spu_slice_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/spu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_top_shift.sdc"]

# SIZE OF THE CHANGE
# Set from the netlist update of the patched synthesis, ahead of the first ECO run: it brings 308 cells, removes
# 257 and gives 952 nets other pins. Repair may add as much again in buffers and their nets; no 1.0 cell moves
# or changes size.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
