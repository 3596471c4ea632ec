# Global routing and timing repair of the top
source flow/mismi_sae/backend.tcl
open_top_stage 4_cts
set summary $build/reports/global_route_timing.txt
file delete $summary

# Routing
# Only M7 crosses the slices, so the spine carries every horizontal wire.
# With a tenth of each layer held back (run top-final, 50 um spine), global
# routing had no overflow but detailed routing left 42,796 markers after
# its first pass, most on M2 and M4 around the list. On the 60 um spine a
# quarter, as in the slice, reaches no overflow after 13 congestion passes
# (run top-spine-60).
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read. Read before any parasitics, they
# chose one 70 ps from the mean at FF (run top-c), and hold repair slowed
# every fill input by that much, which then missed setup at SS by 29.9 ps.
# They are read again with this stage's parasitics in.
read_sdc $flow_sdc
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

# Detailed routes run longer than the global router's estimate: after the
# routed top's ECO, 101 pins were over the 320 ps slew limit at SS (worst
# 506 ps) and 8 outputs over their capacitance limit (run top-eco2), and
# the ECO only swaps flavours. A fifth of each limit is kept here.
repair_design -slew_margin 20 -cap_margin 20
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
