include = ["signoff/spu_top_lp.limits.toml", "signoff/spu_top.layout.toml"]
design = "designs/spu_top_lp.json"
patience = 3

[files]
synth = "build/spu_top_lp_base/synth/synth.v"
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

# DROP-IN FOR 1.2
# A new layout of the 1.3 RTL, so placement and clock tree are new; what a chip sees of the block stands
[frozen]
start = "build/spu_top_eco2/8_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.3 block takes the 1.2 block's place in a chip"
