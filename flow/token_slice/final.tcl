# Final database, netlist, parasitics and timing of the token slice
source $::env(TS_FLOW)/setup.tcl
source $::env(TS_FLOW)/backend.tcl
source $::env(FLOW_COMMON)/report.tcl
set ::clock_tree_built 1
open_stage
set out $::env(STAGE_OUT)

# Outputs
# Written ahead of extraction, which drops the router's patches. The
# database goes last into place, so that make sees it only when all is done.
write_db $out.odb.new
write_def $out.def
write_verilog $out.v

# Parasitics
# One extraction serves both corners, since the kit has one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out.spef
foreach corner $corners { read_spef -corner $corner $out.spef }

# The port budgets are set again on the extracted clock tree
read_sdc $::env(FUNC_SDC)

# Reports in the functional mode
set summary $::env(REPORTS)/final_timing.txt
file delete $summary
report_slice_timing $summary
report_utilization $summary
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(REPORTS)/final_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $::env(REPORTS)/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/final_electrical.txt

file rename -force $out.odb.new $out.odb
