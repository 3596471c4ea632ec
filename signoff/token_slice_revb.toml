include = "signoff/token_slice.limits.toml"
design = "$design"

# revb is the folder of the last change (make REVB_BUILD=...), start the
# routed revision A database the changes were made on, and design a copy of
# the design file whose RTL is another folder's patched copy
[vars]
design = "designs/token_slice_revb.json"
revb = "build/token_slice/revision_b/rounding-spared"
start = "build/token_slice/final.odb"

[files]
synth = "$revb/synth/1_synth.v"
odb = "$revb/spared.odb"
gds = "$revb/spared.gds"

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

# Metal-only change on revision A's routed slice
[frozen]
start = "$start"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
