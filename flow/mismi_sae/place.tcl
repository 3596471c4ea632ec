# Placement of the top
source flow/mismi_sae/settings.tcl
read_db $build/2_7_scan.odb

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_sdc constraints/mismi_sae.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use

# Sign-off holds the test controls low in this mode, which hides their nets from repair. The flow
# frees them and leaves their timing to the shift mode, so that their trees are built here.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# Global placement
global_placement -timing_driven -routability_driven -density $place_density -skip_io
estimate_parasitics -placement

# Port buffers, then slew, load and fanout repair
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
repair_timing -setup -skip_last_gasp
estimate_parasitics -placement

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/3_place.odb
