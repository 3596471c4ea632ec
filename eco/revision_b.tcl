# One revision B change on the routed token slice, in spare cells and wires only
source $::env(TS_FLOW)/setup.tcl
source $::env(TS_FLOW)/backend.tcl
source $::env(FLOW_COMMON)/report.tcl
source [file dirname [info script]]/spare_eco.tcl
set ::clock_tree_built 1
open_stage
set block [ord::get_db_block]
set out [file rootname $::env(STAGE_OUT)]
set change $::env(CHANGE)
set summary $::env(REPORTS)/$change.txt
file delete $summary

# Changed paths
# The gate list names the endpoint groups, and the new flops join them once
# they are wired. Each group reports its worst setup slack at ss and hold at
# ss and ff.
proc sta_cell {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach cell [get_cells -quiet [string map {[ ? ] ?} $name]] {
    if {[get_full_name $cell] eq $name} { return $cell }
  }
  error "no timing instance for $name"
}

proc group_slack {insts side corner} {
  set pins {}
  foreach inst $insts { lappend pins [get_pins -of_objects [sta_cell $inst] -filter "lib_pin_name == D"] }
  set path [lindex [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -scenes $corner] 0]
  if {$path eq ""} { return "   unconstrained" }
  return [format "%9.1f ps" [sta::time_sta_ui [$path slack]]]
}

proc report_changed_paths {title groups file} {
  set lines [list $title]
  lappend lines [format "  %-28s %12s %12s %12s" group "setup ss" "hold ss" "hold ff"]
  dict for {group insts} $groups {
    if {![llength $insts]} continue
    lappend lines [format "  %-28s %12s %12s %12s" "$group ([llength $insts])" [group_slack $insts max ss] \
      [group_slack $insts min ss] [group_slack $insts min ff]]
  }
  lappend lines [format "  %-28s %9.1f ps %9.1f ps %9.1f ps" "whole slice" [worst_slack_at ss max] \
    [worst_slack_at ss min] [worst_slack_at ff min]]
  lappend lines [format "  %-28s %9.1f ps %9.1f ps %9.1f ps" "total negative" [total_slack_at ss max] \
    [total_slack_at ss min] [total_slack_at ff min]]
  report_lines $lines $file
}

set registers [register_index $block]
proc registers_named {pattern} {
  global registers
  set insts {}
  dict for {name inst} $registers { if {[regexp "^($pattern)\$" $name]} { lappend insts $inst } }
  if {![llength $insts]} { error "no register matches $pattern" }
  return $insts
}
set list [read_gate_list $::env(GATES)]
set gates [dict get $list gates]
set groups {}
dict for {group pattern} [dict get $list endpoints] { dict set groups $group [registers_named $pattern] }

# Before, on the routed database's own parasitics
# The port budgets follow the extracted tree, so the constraints are read
# again once the parasitics are in.
foreach corner $corners { read_spef -corner $corner $::env(SPEF_IN) }
read_sdc $::env(FUNC_SDC)
report_changed_paths "before, [file tail $::env(STAGE_IN)], extracted" $groups $summary

# Spares
if {[info exists ::env(TAPS)]} { read_taps $::env(TAPS) }
set free_before [free_spares $block]
set allowed [spares_outside $free_before [dict get $list avoid]]
set picks [lindex [pick_spares $gates [dict get $list moves] $registers $allowed] 0]
set used [lmap pick [dict values $picks] {lindex $pick 0}]
set free_after {}
dict for {type insts} $free_before {
  dict set free_after $type [lmap inst $insts {expr {$inst in $used ? [continue] : $inst}}]
}

set picked [open $::env(REPORTS)/${change}_spares.txt w]
foreach gate $gates {
  lassign $gate type name pins
  lassign [dict get $picks $name] inst distance
  lassign [inst_centre $inst] x y
  puts $picked [format "%-12s %-6s %-28s at (%6.2f, %6.2f), %5.1f um from its target" \
    $name $type [$inst getName] $x $y $distance]
}
close $picked

# Rewiring and incremental routing
# Every net whose pins changed loses its wire, the tie nets of the used
# spares included, and is routed again. Nothing is placed or resized.
# The detailed route takes about 40 minutes on four threads, and it also
# reroutes untouched neighbours while it clears its markers. DETAILED_ROUTE=0
# stops at the global route for a first look, with before and after both on
# global-route parasitics.
set detailed [expr {![info exists ::env(DETAILED_ROUTE)] || $::env(DETAILED_ROUTE)}]
global_route -start_incremental
if {!$detailed} {
  estimate_parasitics -global_routing
  report_changed_paths "before, [file tail $::env(STAGE_IN)], global route" $groups $summary
}
set cells_before [cell_places $block]
set touched [apply_gate_list $block $list $picks $registers]

# Nets that stopped the detailed router
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the change leaves alone. Each such pin is listed in REROUTE, and its
# net loses its wire as well and is routed again.
if {[info exists ::env(REROUTE)]} {
  set reroute_file [open $::env(REROUTE)]
  foreach line [split [read $reroute_file] "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    set slash [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "REROUTE: no instance for $line" }
    set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "REROUTE: no net on $line" }
    if {[lsearch -exact $touched [$iterm getNet]] < 0} { lappend touched [$iterm getNet] }
    puts "REROUTE: [[$iterm getNet] getName] at $line"
  }
  close $reroute_file
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

if {$detailed} {
  detailed_route -verbose 1 -output_drc $::env(REPORTS)/${change}_drc.rpt
  check_antennas -report_file $::env(REPORTS)/${change}_antennas.txt
}

# Metal only
# Every instance must keep its master, place and orientation.
set cells_after [cell_places $block]
set cells_changed [expr {[llength [dict keys $cells_before]] != [llength [dict keys $cells_after]]}]
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $place} { incr cells_changed }
}
if {$cells_changed} { error "$cells_changed instances added, removed, moved or resized" }

# Outputs, ahead of extraction, as in the final stage
write_db $out.odb.new
write_def $out.def
write_verilog $out.v

# After, extracted or from the global routes
if {$detailed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out.spef
  foreach corner $corners { read_spef -corner $corner $out.spef }
  set parasitics extracted
} else {
  estimate_parasitics -global_routing
  set parasitics "global route"
}
read_sdc $::env(FUNC_SDC)

set flops {}
foreach gate $gates {
  if {[lindex $gate 0] eq "sdfh"} { lappend flops [lindex [dict get $picks [lindex $gate 1]] 0] }
}
if {[llength $flops]} { dict set groups "new flops" $flops }
report_changed_paths "after, [file tail $out.odb], $parasitics" $groups $summary

set drc_count "not routed in detail"
if {$detailed} {
  set drc_file [open $::env(REPORTS)/${change}_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}
report_lines [list "gates            [llength $gates]" "nets rerouted    [llength $touched]" \
  "route violations $drc_count" "cells changed    $cells_changed"] $summary
report_lines [spare_summary $gates $picks $free_before $free_after] $summary

# Worst setup path into each group
set paths $::env(REPORTS)/${change}_paths.txt
file delete $paths
dict for {group insts} $groups {
  set pins {}
  foreach inst $insts { lappend pins [get_pins -of_objects [sta_cell $inst] -filter "lib_pin_name == D"] }
  report_lines [list "" $group] $paths
  report_checks -path_delay max -to $pins -scenes ss -fields {fanout cap slew} >> $paths
}

file rename -force $out.odb.new $out.odb
