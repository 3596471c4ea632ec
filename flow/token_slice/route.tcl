# Detailed routing of the token slice
source $::env(TS_FLOW)/setup.tcl
source $::env(TS_FLOW)/backend.tcl
open_built_stage

set route_args [list -verbose 1 \
  -output_drc $::env(REPORTS)/route_drc.rpt]
detailed_route {*}$route_args

# Antennas
# A diode changes the nets it joins, so each round routes again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS)/route_antennas.txt

save_stage
