# Placement of the top
source flow/mismi_sae/settings.tcl
read_db $build/2_7_scan.odb

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_sdc constraints/mismi_sae.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use

# Sign-off holds the test controls low in this mode, which hides their nets from repair. The flow
# frees them and leaves their timing to the shift mode, so that their trees are built here.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# Link port flops
# core_rst_n reaches q_ready, f_ready and o_valid through the set arcs of the
# flops that block them, which STA skips unless told. The flow times those
# arcs, so that each path from the pin to a port is repaired to the port's
# budget. The reset synchronizers' own reset arcs stay untimed, like the
# resets of the registers that they feed.
sta::set_preset_clr_arcs_enabled 1
set_disable_timing -from RESETN -to QN [get_cells {core_reset/stages* ring_reset/stages*}]

# Link port gates
# Each of q_ready, f_ready and o_valid is its register gated by the output of
# a flop that core_rst_n sets. Left to the placer, f_ready's gate sat beside
# the fill route's ready register in the middle of the die, and the path from
# the reset pin missed by 74 ps at SS (run top-i-pin). Moved to its port after
# global placement, the gate left the register 240 um away, placed for a gate
# beside it, and that path missed by 12.7 ps (run top-i-east). Each gate and
# its flop are therefore held at the pin through global placement, so that
# the placer places the register against them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set held {}
foreach port {q_ready f_ready o_valid} {
  set bterm [$block findBTerm $port]
  set gate [[[$bterm getNet] getFirstOutput] getInst]
  if {![string match AND2* [[$gate getMaster] getName]]} {
    error "$port is driven by [$gate getName], not by its reset gate"
  }
  set blocking {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match DFFASRHQN* [[[$driver getInst] getMaster] getName]]} {
      set blocking [$driver getInst]
    }
  }
  if {$blocking eq ""} { error "$port's gate [$gate getName] has no input from a blocking flop" }

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set west [expr {[$pin xMin] < $core_middle}]
  set x [expr {$west ? [$core xMin] : [$core xMax]}]
  foreach inst [list $gate $blocking] {
    if {[lsearch $held $inst] >= 0} continue
    set width [[$inst getMaster] getWidth]
    if {$west} {
      $inst setLocation $x $y
      incr x $width
    } else {
      incr x -$width
      $inst setLocation $x $y
    }
    $inst setPlacementStatus FIRM
    lappend held $inst
    puts "$port: [$inst getName] held at its pin"
  }
}

# Global placement
# With -skip_io the placer left out the nets to the pins, which are placed
# by now: the fill route's input registers sat among their loads, 140 to
# 150 ps of wire from their pins on the east edge (run top-next, -125.3 ps
# at SS after global routing). The nets to the pins count here. The
# placer's timing passes then repair for real, and buffered scan_en and the
# slices' scan inputs into 65-load pieces that the trees below could not
# see, so their repairs are taken back (-keep_resize_below_overflow 0) and
# the repair of this stage comes after the trees.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
foreach inst $held { $inst setPlacementStatus PLACED }
estimate_parasitics -placement

# Port buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# scan_en's tree
# Left to repair_design, the scan enable's loads were buffered as one chain
# of 45 BUFx16f, 4.2 ns at SS (run top-eco), and the slices' SE pins missed
# the shift mode by 876 ps in flat timing. Recursive cuts of the loads'
# locations build a tree instead: leaves of about tree_leaf loads under a
# BUFx4f, at most four branches under each BUFx12f above. Each node's
# leaves are shared among its branches first, so that no level splits a
# group that is already small (cutting every group in four left leaves of
# nine loads and 1,364 buffers in a trial).
set tree_leaf 32
proc load_point {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Cuts loads into groups of the given leaf counts, across their longer spread
proc cut {loads leaves} {
  if {[llength $leaves] == 1} { return [list $loads] }
  set xs [lsort -integer [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -integer [lmap load $loads { lindex $load 2 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $leaves] / 2}]
  set first [lrange $leaves 0 [expr {$half - 1}]]
  set share [expr {[tcl::mathop::+ {*}$first] / double([tcl::mathop::+ {*}$leaves])}]
  set at [expr {int(round([llength $sorted] * $share))}]
  return [concat [cut [lrange $sorted 0 [expr {$at - 1}]] $first] \
    [cut [lrange $sorted $at end] [lrange $leaves $half end]]]
}
# A point inside a slice moves to the slice's edge that faces the spine
proc outside_slices {x y} {
  global slice_boxes die_middle
  foreach box $slice_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return [list $x [expr {$y0 >= $die_middle ? $y0 - 2000 : $y1 + 1000}]]
    }
  }
  return [list $x $y]
}
set slice_boxes {}
dict for {number inst} [slice_numbers] {
  set box [$inst getBBox]
  lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_box [[ord::get_db_block] getDieArea]
set die_middle [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
proc tree_buffer {net group cell name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
  lassign [outside_slices $x $y] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}
# Returns the number of buffers under net for loads spread over leaves
proc fanout_tree {net loads leaves prefix} {
  if {$leaves <= 4} {
    set index 0
    foreach group [cut $loads [lrepeat $leaves 1]] {
      set output [tree_buffer $net $group BUFx4f_ASAP7_75t_R ${prefix}_$index]
      foreach load $group { [lindex $load 0] connect $output }
      incr index
    }
    return $leaves
  }
  set shares [lmap part {0 1 2 3} { expr {($leaves * ($part + 1)) / 4 - ($leaves * $part) / 4} }]
  set count 0
  set index 0
  foreach group [cut $loads $shares] share $shares {
    set output [tree_buffer $net $group BUFx12f_ASAP7_75t_R ${prefix}_$index]
    incr count [expr {1 + [fanout_tree $output $group $share ${prefix}_$index]}]
    incr index
  }
  return $count
}
set enable_port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set enable_net ""
foreach iterm [$enable_port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$enable_net eq ""} { error "scan_en has no port buffer" }
set enable_loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} { lappend enable_loads [load_point $iterm] }
}
foreach load $enable_loads { [lindex $load 0] disconnect }
set tree_buffers [fanout_tree $enable_net $enable_loads \
  [expr {max(1, int(round([llength $enable_loads] / double($tree_leaf))))}] scan_en_tree]
puts "scan_en: [llength $enable_loads] loads under $tree_buffers tree buffers"

# Scan inputs of the slices
# scan_in[2s+p] runs from its pin on the west edge straight to slice s, up
# to 450 um. The functional mode times the slice's view from that pin, and
# unbuffered the wire took 619 ps at SS into slice 3 (a trial of the run
# top-next), which repair after the tree left. A repeater every 100 um.
set repeater_pitch 100.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set repeaters 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port_net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set net ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
      set net [[$driver findITerm Y] getNet]
    }
  }
  if {$net eq ""} { error "scan_in\[$chain\] has no port buffer" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [load_point $iterm] }
  }
  set box [$driver getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [lindex $loads 0] -> x1 y1
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / ($repeater_pitch * $dbu))}]
  if {$count == 0} continue
  foreach load $loads { [lindex $load 0] disconnect }
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / ($count + 1)}]
    set net [tree_buffer $net [list [list {} $x $y]] BUFx4f_ASAP7_75t_R scan_in_${chain}_repeater_$index]
    incr repeaters
  }
  foreach load $loads { [lindex $load 0] connect $net }
}
puts "scan_in: $repeaters repeaters into the slices"

# Outputs of the slices
# The views drive each output through a weak cell (137 ps of rise slew at
# 23 fF at SS), and repair judges the top's wires by estimates: routed, the
# reduce chain's fourth stage had 35 D pins over the 320 ps slew limit at
# SS, each one wire of about 150 um from a pin of slice 3 or 7 (run top-c,
# worst 382.3 ps). An output whose farthest load lies more than
# slice_output_reach um from its pin gets a buffer at the pin, in the
# spine, which then drives the wire.
set slice_output_reach 60.0
set output_buffers 0
dict for {number slice} [slice_numbers] {
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads {}
    set reach 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lappend loads $load
      set load_box [$load getBBox]
      set reach [expr {max($reach, abs(([$load_box xMin] + [$load_box xMax]) / 2 - $x0) \
        + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $y0))}]
    }
    if {[llength [$net getBTerms]] || ![llength $loads] || $reach <= $slice_output_reach * $dbu} continue
    foreach load $loads { $load disconnect }
    set name slice_output_${number}_$output_buffers
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] $name]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [outside_slices $x0 $y0] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $loads { $load connect $output }
    incr output_buffers
  }
}
puts "slice outputs: $output_buffers buffers at their pins"
global_connect

# Slew, load and fanout repair
repair_design
repair_timing -setup -skip_last_gasp
estimate_parasitics -placement

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/3_place.odb
