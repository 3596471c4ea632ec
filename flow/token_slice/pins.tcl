# Port pins of the token slice
source $::env(TS_FLOW)/setup.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Pin order along the south edge, west to east
# Inputs come first, grouped by link, then the outputs. The bits of a bus
# stay in order, so the spine sees the same sequence on every slice.
set groups {
  fb_valid fb_addr fb_data
  qb_valid qb_kind qb_index qb_data
  cmd_valid cmd_op cmd_arg
  core_rst_n slice_id scan_en test_mode scan_in
  cand_valid cand_slot cand_score
  po_valid po_data
  scan_out
}
proc bit_index {name} {
  return [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
}
set ordered {}
foreach group $groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regsub {\[\d+\]$} $name {}] eq $group} { lappend members [list [bit_index $name] $bterm] }
  }
  if {![llength $members]} { error "no port matches $group" }
  foreach member [lsort -integer -index 0 $members] { lappend ordered [lindex $member 1] }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "core_clk"} continue
  if {[lsearch -exact $ordered $bterm] < 0} { error "port [$bterm getName] has no place in the pin order" }
}

# Slots
# Pins sit on M5 tracks. Tracks under the M5 straps and within 0.1 um of
# them are skipped, so that every pin can leave straight into the core.
# core_clk takes the middle of the edge.
set track_offset 0.012
set track_pitch 0.048
set x_first [expr {[$core xMin] / double($dbu) + 1.0}]
set x_last [expr {[$core xMax] / double($dbu) - 1.0}]
set clearance [expr {[dict get $m5_straps width] / 2.0 + 0.1}]
set slots {}
for {set x [expr {$track_offset + ceil(($x_first - $track_offset) / $track_pitch) * $track_pitch}]} \
    {$x <= $x_last} {set x [expr {$x + $track_pitch}]} {
  set free 1
  foreach strap [m5_strap_centres] {
    if {abs($x - $strap) < $clearance} { set free 0; break }
  }
  if {$free} { lappend slots [format %.3f $x] }
}

set pins [llength $ordered]
set clock_slot [expr {[llength $slots] / 2}]
set clock_x [lindex $slots $clock_slot]
set slots [lreplace $slots $clock_slot $clock_slot]
if {[llength $slots] < 2 * $pins} { error "[llength $slots] slots for $pins pins" }

# The step between pins is a whole number of free slots, and the row of pins
# is centred on the edge
set step [expr {int(([llength $slots] - 1) / ($pins - 1))}]
set first [expr {([llength $slots] - 1 - $step * ($pins - 1)) / 2}]
set y [expr {[$die yMin] / double($dbu)}]
set pin_size {0.024 0.5}
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $y] -pin_size $pin_size -force_to_die_boundary
foreach bterm $ordered {
  place_pin -pin_name [$bterm getName] -layer M5 -location [list [lindex $slots $first] $y] \
    -pin_size $pin_size -force_to_die_boundary
  incr first $step
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}
puts "placed [expr {$pins + 1}] pins, one every $step free M5 tracks"

save_stage
