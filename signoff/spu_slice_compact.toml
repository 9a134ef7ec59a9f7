include = ["signoff/spu_slice_compact.limits.toml"]
design = "designs/spu_slice_compact.json"

[files]
synth = "build/spu_slice_compact_base/synth/synth.v"
def = "build/spu_slice_compact/8_final.def"
gds = "build/spu_slice_compact/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spu_slice_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_slice_compact_shift.sdc"]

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

# PORT BUDGETS
# The slice's own budget set: 1.3's as the first set, revised once from the flat run over both compact levels
# (budget notes, Compact slice), which changed no value. It holds in all eight positions.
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
