include = ["signoff/spu_top.limits.toml", "signoff/spu_top.layout.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/spu_top/synth/synth.v"
def = "build/spu_top/8_final.def"
gds = "build/spu_top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_top_shift.sdc"]
