# Global routing and timing repair of the token slice
source $::env(TS_FLOW)/setup.tcl
source $::env(TS_FLOW)/backend.tcl
source $::env(FLOW_COMMON)/report.tcl
open_built_stage

set summary $::env(REPORTS)/global_route_timing.txt
file delete $summary

# Routing
pin_access
global_route -congestion_report_file [congestion_report_file $::env(REPORTS)/congestion.rpt] -verbose
estimate_parasitics -global_routing
report_lines {{after global routing}} $summary
report_slice_timing $summary

# Repair
# Each round legalizes the new cells and reroutes only the nets it moved
proc reroute_changes {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file [congestion_report_file $report]
  estimate_parasitics -global_routing
}

repair_design
reroute_changes $::env(REPORTS)/congestion_design.rpt
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
reroute_changes $::env(REPORTS)/congestion_timing.rpt

# Antennas
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS)/global_route_antennas.txt

estimate_parasitics -global_routing
report_lines {{after repair}} $summary
report_slice_timing $summary
report_checks -path_delay max -group_path_count 5 > $::env(REPORTS)/global_route_setup.txt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS)/global_route_hold.txt
save_stage
