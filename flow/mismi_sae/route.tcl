# Detailed routing of the top
source flow/mismi_sae/backend.tcl
open_top_stage 5_1_global_route

set route_args [list -verbose 1 -output_drc $build/reports/route_drc.rpt]
detailed_route {*}$route_args

# Antennas
# A diode changes the nets it joins, so each round routes again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/route_antennas.txt

save_top_stage 5_2_route
