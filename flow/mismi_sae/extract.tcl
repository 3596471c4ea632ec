# Parasitics of the routed top for the ECO
# Extraction rewrites the wires in memory and drops the router's patches,
# so it runs in a session of its own and the ECO reads its SPEF.
source flow/mismi_sae/settings.tcl
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build/5_2_route.odb
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef.new
file rename -force $build/5_2_route.spef.new $build/5_2_route.spef
