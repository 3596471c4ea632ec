# Parasitics of the routed top for the ECO
# Extraction rewrites the wires in memory and drops the router's patches,
# so it runs in a session of its own and the ECO reads its SPEF. It reads
# the routed stage that EXTRACT_STAGE names, 5_2_route unless given.
source flow/mismi_sae/settings.tcl
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_2_route"}]
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build/$stage.odb
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef.new
file rename -force $build/$stage.spef.new $build/$stage.spef
