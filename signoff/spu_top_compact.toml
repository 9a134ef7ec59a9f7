include = ["signoff/spu_top_compact.limits.toml", "signoff/spu_top_compact.layout.toml"]
design = "designs/spu_top_compact.json"
patience = 3

[files]
synth = "build/spu_top_compact_base/synth/synth.v"
def = "build/spu_top_compact/8_final.def"
gds = "build/spu_top_compact/8_final.gds"

# SLICE
# The compact slice, signed off on its own
[[macro]]
name = "spu_slice"
lef = "build/spu_slice_compact/views/spu_slice.lef"
gds = "build/spu_slice_compact/8_final.gds"
lib = { slow = "build/spu_slice_compact/views/spu_slice_ss.lib", typical = "build/spu_slice_compact/views/spu_slice_tt.lib", fast = "build/spu_slice_compact/views/spu_slice_ff.lib" }
report = "build/signoff/spu_slice_compact/report.json"

[[mode]]
name = "func"
sdc = ["constraints/spu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_top_shift.sdc"]
