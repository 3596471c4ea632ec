# Timing of the placed top in one mode, with ideal clocks and placement parasitics
source flow/mismi_sae/settings.tcl
set mode $::env(TOP_MODE)
read_db $build/3_place.odb

define_corners SS FF TT
foreach corner {SS FF TT} {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_sdc constraints/mismi_sae.$mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

set report $build/reports/3_place_$mode.rpt
puts "mode $mode"
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $report
foreach {side corner} {max SS min FF} {
  puts [format "%s %s: worst %.1f ps, total %.1f ps" $side $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
}
check_setup -verbose >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Static drop at TT
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021). The slices
# draw no current here, because their views carry no power.
if {$mode eq "func"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_pdnsim_net_voltage -net VDD -voltage 0.70
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner TT
  }
}
