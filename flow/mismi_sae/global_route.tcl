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
global_route -congestion_report_file [congestion_report_file $build/reports/congestion.rpt] -verbose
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

# Gated registers
# The tree builder drives the clock gates from a tree of few, long nets
# (one of 46 fF to eight leaves in run top-c), and the routed wires came
# out slower than this stage's estimate: the clock of list/entry[6] arrived
# 17.6 ps later at FF once extracted, and 42 endpoints behind gates missed
# hold by up to 12.6 ps after the ECO, all but six of them scan links. The
# registers behind a gate therefore keep gated_hold_extra ps more of hold
# margin in this stage's repair. The margin is set as hold uncertainty on
# their clock pins, which the timer uses in place of the clock's 8 ps.
set gated_hold_extra 15.0
proc gated_clock_pins {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm GCLK] getNet] }
  }
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"]
        if {$pin eq ""} { error "no clock pin found for [$inst getName]" }
        lappend pins $pin
      }
    }
  }
  return $pins
}
set gated_pins [gated_clock_pins]
set_clock_uncertainty -hold [expr {8.0 + $gated_hold_extra}] $gated_pins
estimate_parasitics -global_routing
report_lines [list [format "%d registers behind clock gates keep %.1f ps more of hold margin" \
  [llength $gated_pins] $gated_hold_extra]] $summary
report_top_timing $summary

# Repair
# Each round legalizes the new cells and reroutes only the nets it moved
proc reroute_changes {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file [congestion_report_file $report]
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
# Slice clock trunk on M6 and M7, as the stage's last global route
route_slice_trunk $summary

save_top_stage 5_1_global_route
