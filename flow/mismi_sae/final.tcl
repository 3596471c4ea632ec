# Final database, netlist, parasitics, timing and drop of the top
source flow/mismi_sae/backend.tcl
set corners {SS TT FF}
set ::clock_tree_built 1
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build/5_3_fill.odb
source $platform/setRC.tcl

# Outputs
# Written ahead of extraction, which drops the router's patches. The
# database goes last into place, so that make sees it only when all is done.
set out $build/6_final
write_db $out.odb.new
write_def $out.def
write_verilog $out.v

# Parasitics
# One extraction serves every corner, since the kit has one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
foreach corner $corners { read_spef -corner $corner $out.spef }

# Reports in the functional mode, on the extracted clock tree
read_sdc constraints/mismi_sae.func.sdc
set summary $build/reports/final_timing.txt
file delete $summary
report_top_timing $summary
report_clock_balance $summary
report_clock_slew TT $summary
report_utilization $summary
write_skew_report $build/reports/final_skew.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} > $build/reports/final_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {fanout cap slew} > $build/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt

# Static drop at TT
# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021), so they take the extraction rules' values. The slices' views
# carry no power, so only the spine's cells draw current here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner TT -error_file $build/reports/final_ir_$net.rpt
}

file rename -force $out.odb.new $out.odb
