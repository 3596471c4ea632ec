# Timing ECO on the routed top
# Repairs slew, capacitance, setup and hold on the extracted database, moves
# only the cells it adds or resizes, and routes again only the nets whose
# pins changed or moved; every other wire stays as the router left it.
source flow/mismi_sae/backend.tcl
open_top_stage 5_2_route
set summary $build/reports/eco_timing.txt
file delete $summary

# Slice abstract
# The stages before may have been built against an earlier abstract of the
# slice (make TOP_VIEWS=... for the clock-tree views). The database takes
# the master of the abstract given now, so that routing, the DEF and the
# GDS see its obstructions. A library keeps the name of its file, so the
# abstract is read from a copy with a name of its own.
proc refresh_slice_master {} {
  global build slice_master slice_lef
  set db [ord::get_db]
  set old [$db findMaster $slice_master]
  set copy $build/slice_refresh.lef
  file copy -force $slice_lef $copy
  read_lef $copy
  set lib [$db findLib slice_refresh]
  if {$lib eq "NULL"} { error "the slice abstract $slice_lef was not read" }
  set new [$lib findMaster $slice_master]
  if {$new eq "NULL"} { error "no $slice_master in $slice_lef" }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $old} continue
    if {![$inst swapMaster $new]} { error "[$inst getName] takes no master from $slice_lef" }
    incr swapped
  }
  set old_lib [$old getLib]
  odb::dbMaster_destroy $old
  if {[llength [$old_lib getMasters]] == 0} { odb::dbLib_destroy $old_lib }
  file delete $copy
  report_lines [list "slice master from $slice_lef on $swapped instances"] $::summary
}
refresh_slice_master

# Well taps
# Sign-off counts a tap inside a slice only if the top places the same tap
# cell, so the spine's taps take the slice's flavour. The two share one
# abstract.
set slice_tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master || $tap_master eq [$slice_tap getName]} continue
  $inst swapMaster $slice_tap
  incr swapped
}
report_lines [list "well taps to [$slice_tap getName]: $swapped"] $summary

# Parasitics from the extraction stage, one set for both corners
foreach corner $corners { read_spef -corner $corner $build/5_2_route.spef }
report_lines {{routed and extracted}} $summary
report_top_timing $summary
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_electrical_in.txt

# Pins and places of every net before the repair
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend terms [list [$bterm getName]] }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}
set before [net_signatures]
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
report_lines {{after repair, before routing}} $summary
report_top_timing $summary

# Legalization moves only new and resized cells: every other cell is
# locked in place meanwhile and gets its status back after.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  lassign [dict get $placed $name] master status
  if {[[$inst getMaster] getName] ne $master || $status ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set after [net_signatures]
set changed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict exists $after $name]
      && [dict get $before $name] eq [dict get $after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}

# Neighbours of changed cells
# A cell's pin access depends on the cells beside it, so the router can
# find no access point on an untouched pin next to a new cell and stop
# (DRT-1231). The nets of every cell within a micron of a new or resized
# one, in its row and the rows above and below, are routed again too.
set block [ord::get_db_block]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach [$block micronsToDbu 1.0]
set rows {}
set changed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  }
}
set neighbour_nets {}
foreach inst $changed_cells {
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $rows $y]} continue
    foreach entry [dict get $rows $y] {
      lassign $entry x_min x_max other
      if {$x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        dict set neighbour_nets [$net getName] 1
      }
    }
  }
}
report_lines [list "nets routed again: $changed changed, [dict size $neighbour_nets] beside [llength $changed_cells] new or resized cells"] $summary
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Detailed routing
# Should the router still stop on a pin without access, that pin's net
# loses its wire and the route starts again.
proc route_eco {args} {
  global build
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {detailed_route {*}$args} message]} return
    if {![string match *DRT-1231* $message]} { error $message }
    set log [open $build/logs/5_2_eco.log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    set pin [lindex $pins end]
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin]] }
    if {$iterm eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} { error "no access point on $pin" }
    puts "routing again without the wire of [[$iterm getNet] getName], for $pin"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  error "detailed routing stopped [expr {$attempt}] times on pins without access"
}
set route_args [list -verbose 1 -output_drc $build/reports/eco_drc.rpt]
route_eco {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  route_eco {*}$route_args
}
check_antennas -report_file $build/reports/eco_antennas.txt

save_top_stage 5_2_eco
