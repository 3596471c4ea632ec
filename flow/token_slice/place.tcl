# Timing repair and detailed placement of the token slice
source $::env(TS_FLOW)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
open_stage

# Repair
# Slew, capacitance and fanout first, then setup, where the slow corner
# binds. The clock is still ideal. repair_design leaves nets under case
# analysis alone, so the case analysis on scan_en and test_mode is lifted
# while it runs. Their nets reach every scan flop and clock gate and would
# otherwise reach the shift mode unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_scan_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}

save_stage
source $::env(TS_FLOW)/timing.tcl
