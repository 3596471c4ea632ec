# Global routing and timing repair of the top
source flow/mismi_sae/backend.tcl
open_top_stage 4_cts
set summary $build/reports/global_route_timing.txt
file delete $summary

# Routing
# Only M7 crosses the slices, so the spine carries every horizontal wire. With
# a quarter of each layer held back, as in the slice, the list's corner of the
# spine still overflowed by 11,226 before the congestion passes. A tenth
# leaves the detailed router enough at the spine's 30% usage.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.10
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_lines {{after global routing}} $summary
report_top_timing $summary

# Repair
# Each round legalizes the new cells and reroutes only the nets it moved
proc reroute_changes {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
  estimate_parasitics -global_routing
}

repair_design
reroute_changes $build/reports/congestion_design.rpt
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
reroute_changes $build/reports/congestion_timing.rpt

# Antennas
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $build/reports/global_route_antennas.txt

estimate_parasitics -global_routing
report_lines {{after repair}} $summary
report_top_timing $summary
report_clock_balance $summary
write_skew_report $build/reports/global_route_skew.txt
report_checks -path_delay max -scenes SS -group_path_count 5 > $build/reports/global_route_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 > $build/reports/global_route_hold.txt
save_top_stage 5_1_global_route
