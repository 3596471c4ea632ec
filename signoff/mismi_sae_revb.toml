include = "signoff/mismi_sae.limits.toml"
design = "$design"

# Revision A's routed top with revision B slices. top_build is another build
# folder of the top's flow (make TOP_BUILD=...), revb the folder of the last
# slice change (make REVB_BUILD=...), slice_report that slice's sign-off run,
# and design a copy of the design file whose RTL is another folder's
# patched copy.
[vars]
design = "design_revb.json"
revb = "build/token_slice/revision_b/rounding-spared"
slice_report = "build/signoff/token_slice_revb/report.json"
lanes = "8"
layout = "6_final"
top_build = "build/mismi_sae"

[files]
synth = "$top_build/1_synth_lanes$lanes.v"
odb = "$top_build/$layout.odb"
gds = "$top_build/6_final_revb.gds"

[[mode]]
name = "func"
sdc = ["constraints/mismi_sae.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mismi_sae.shift.sdc"]

# The tester drives and samples the links at half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The chains carry nothing in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Memories inside the slices
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.sv"]

[[macro]]
name = "token_slice"
lef = "$revb/views/token_slice.lef"
gds = "$revb/spared.gds"
lib = { slow = "$revb/views/token_slice_ss.lib", typical = "$revb/views/token_slice_tt.lib", fast = "$revb/views/token_slice_ff.lib" }
report = "$slice_report"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the flow after synthesis, and scan_en is low in the functional mode"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode hands both reset pins to every register's reset logic, and the tester holds them steady while it shifts"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through reset_sync in their own domain"

# Settings crossing
[[crossing]]
scheme = "synchroniser"
from = ["settings/request", "settings/acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

# A strobe that powers up high must not reach the other side before its own
# clock has cleared it, so each is gated by its domain's synchronized reset
[[crossing]]
scheme = "synchroniser"
from = ["ring_reset.stages[1]", "core_reset.stages[1]"]
reason = "the sending domain's synchronized reset gates its strobe into the same two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["settings/request_data", "settings/status_core"]
reason = "held while the request (or the acknowledge) is up, and taken only on the synchronized strobe"

# Power comes from the plain workload run with the revision B cases (the
# bench's runs are named by their plusargs, cases included)
[power]
workload = "test=workload,cases=revision_b"
