include = ["signoff/spu_top.limits.toml", "signoff/spu_top.layout.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/spu_top/synth/synth.v"
def = "build/spu_top/8_final.def"
gds = "build/spu_top/8_final.gds"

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
