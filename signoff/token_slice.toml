include = "signoff/token_slice.limits.toml"
design = "designs/token_slice.json"

# layout = "10_place" judges the placed database while the flow ends there, and
# slice_build = "build/token_slice/lanes16" the slice at 16 lanes
[vars]
layout = "final"
slice_build = "build/token_slice"

[files]
synth = "$slice_build/1_synth.v"
odb = "$slice_build/$layout.odb"
gds = "$slice_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/token_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/token_slice.shift.sdc"]

# Every input comes from a spine register and every output goes to one
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.46875]
output_ns = [0.0, 0.46875]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the flow after synthesis, and scan_en is low in the functional mode"

[[allow]]
what = "unread_input"
names = ["cmd_arg[68]", "cmd_arg[69]", "cmd_arg[70]", "cmd_arg[71]", "qb_index[2]", "qb_index[3]", "qb_index[4]"]
reason = "no command uses cmd_arg[71:68], and list entries come on a fixed schedule, so the slice reads only the query beat number qb_index[1:0]"

[power]
workload = "test=workload"

