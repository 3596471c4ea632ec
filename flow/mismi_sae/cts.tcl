# Clock tree of the top
source flow/mismi_sae/backend.tcl
open_top_stage 3_place 0
set block [ord::get_db_block]
set summary $build/reports/cts_timing.txt
file delete $summary

# Clock ports
# repair_design at placement can split a long clock net with signal buffers
# (wire*). They come out again, so that each tree starts at its port.
proc unbuffer_port {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    puts "$name: removed [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return $net
}
set clock_net [unbuffer_port core_clk]
unbuffer_port ring_clk

# Slice clock pins
# The tree builder puts the slices on a macro tree and pads the register
# tree by their Liberty insertion delay, which it takes as the mean of the
# late arcs alone. In a trial with routed slice views that clocked the
# slices' registers 52 ps ahead of ours at SS. The pins come off here, the
# register tree is built alone, and the slices get a tree of their own below.
set slice_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm core_clk]
  if {[$pin getNet] ne $clock_net} { error "[$inst getName] is not on core_clk" }
  $pin disconnect
  lappend slice_pins $pin
}

# Register tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { lappend register_roots $iterm }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain of count buffers between the pins and their net
proc delay_pins {pins count prefix {cell BUFx12_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set feed [[lindex $pins 0] getNet]
  set type [$feed getSigType]
  lassign [inst_centre [[lindex $pins 0] getInst]] x y
  foreach pin $pins { $pin disconnect }
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    $output setSigType $type
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $output
  }
  foreach pin $pins { $pin connect $feed }
}

proc register_mean {clock corner} {
  set times {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [expr {[dict get $by_corner $corner] * 1e12}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Arrivals are read straight from the timer, so it must be up to date
proc slice_pin_mean {pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins [[$pin getInst] getName]/core_clk] vertices] 0] rise]
    lappend times [expr {[dict get $arrival core_clk $corner] * 1e12}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Slice tree
# An H-tree of our own over the eight pins. A root buffer at the clock port
# feeds a repeater every 100 um to the middle of the core, which feeds one
# buffer for each half and then one for each column of two slices. The tree
# builder stopped on these eight sinks 500 um apart (CTS-0065).
proc clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set columns {}
dict for {id inst} [slice_numbers] {
  set box [[$inst findITerm core_clk] getBBox]
  dict lappend columns [expr {$id % 4}] [$inst findITerm core_clk] [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set start_x [$core xMin]
set start_y [$port_box yMin]
set net [clock_buffer slice_clk_root $clock_net $start_x $start_y]
set slice_root [$block findInst slice_clk_root]
set repeaters [expr {int(($middle_x - $start_x) / (100.0 * $dbu))}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set share [expr {double($index) / ($repeaters + 1)}]
  set net [clock_buffer slice_clk_trunk_$index $net [expr {$start_x + $share * ($middle_x - $start_x)}] \
    [expr {$start_y + $share * ($middle_y - $start_y)}]]
}
set middle [clock_buffer slice_clk_middle $net $middle_x $middle_y]
foreach {half pair} {west {0 1} east {2 3}} {
  set half_x [expr {([lindex [dict get $columns [lindex $pair 0]] 1] + [lindex [dict get $columns [lindex $pair 1]] 1]) / 2.0}]
  set half_net [clock_buffer slice_clk_$half $middle $half_x $middle_y]
  foreach column $pair {
    set column_net [clock_buffer slice_clk_column_$column $half_net [lindex [dict get $columns $column] 1] $middle_y]
    foreach {pin x} [dict get $columns $column] { $pin connect $column_net }
  }
}
set_propagated_clock [all_clocks]

# Balance
# The slices' registers sit their insertion delay (the mean of the early
# and late clock-tree arcs of the view) behind their pins. A chain of
# buffers ahead of the earlier of the two trees puts them at our registers'
# mean. A chained BUFx12 adds about 22.5 ps at SS, and a second round takes
# up what the first missed.
set buffer_delay 22.5
set insertion [slice_insertion SS]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set offset [expr {[slice_pin_mean $slice_pins SS] + $insertion - [register_mean core_clk SS]}]
  set count [expr {int(round(abs($offset) / $buffer_delay))}]
  puts [format "core_clk at SS: slice registers %+.1f ps from ours, %d buffers ahead of the %s" $offset $count \
    [expr {$offset < 0 ? "slices" : "registers"}]]
  if {!$count} break
  if {$offset < 0} {
    delay_pins [list [$slice_root findITerm A]] $count slice_delay_$round
  } else {
    delay_pins $register_roots $count register_delay_$round
  }
}

# ring_clk
# The shift mode times scan_en against both clocks from the one port, so the
# ring's 65 registers are delayed to the core's mean. Otherwise hold repair
# would have to slow scan_en at every core register.
set ring_loads {}
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend ring_loads $iterm }
}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set offset [expr {[register_mean core_clk SS] - [register_mean ring_clk SS]}]
  set count [expr {max(0, int(round($offset / $buffer_delay)))}]
  puts [format "ring_clk at SS: %+.1f ps from core_clk, %d buffers ahead" [expr {-$offset}] $count]
  if {!$count} break
  delay_pins $ring_loads $count ring_delay_$round
}

# Far clock pins
# The tree builder clusters sinks by count, and a cluster can hold a pin far
# from the rest: ring_clk's leaf at x = 114.6 um drove four settings
# registers at 156 to 160 um and the ring's reset synchronizer at 4.6 um,
# whose clock pins then had 66.7 ps of slew at TT against the limit of
# 60 ps (run top-c). Pins more than far_clock_pin um from their leaf driver
# get a buffer of their own, one for each 20 um square of them.
set far_clock_pin 60.0
set far_groups {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver $other }
  }
  if {$driver eq ""} continue
  set driver_xy [$driver getAvgXY]
  set pin_xy [$iterm getAvgXY]
  if {[lindex $driver_xy 0] == 0 || [lindex $pin_xy 0] == 0} continue
  set distance [expr {(abs([lindex $driver_xy 1] - [lindex $pin_xy 1]) + abs([lindex $driver_xy 2] - [lindex $pin_xy 2])) / double($dbu)}]
  if {$distance <= $far_clock_pin} continue
  set square [list [$net getName] [expr {int([lindex $pin_xy 1] / (20.0 * $dbu))}] [expr {int([lindex $pin_xy 2] / (20.0 * $dbu))}]]
  dict lappend far_groups $square $iterm
  puts [format "far clock pin %s: %.1f um from %s" [get_full_name $pin] $distance [[$driver getInst] getName]]
}
set far_index 0
dict for {square pins} $far_groups {
  delay_pins $pins 1 far_clock_$far_index BUFx4f_ASAP7_75t_L
  incr far_index
}
puts "far clock pins: $far_index buffers"

global_connect
detailed_placement

# Constraints with the tree built
# The port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_lines {{before repair}} $summary
report_clock_balance $summary
report_top_timing $summary
report_checks -path_delay min -scenes FF -group_path_count 40 -format end > $build/reports/cts_hold_before.txt

# scan_en
# Its budget counts from the registers' mean arrival, so every register
# clocked later than the mean misses hold on its scan enable, by up to 69 ps
# at FF in a trial. A chain after the port buffer delays the whole net rather
# than a buffer at each pin, which costs nothing at the 10 ns shift period.
# The count allows 10 ps a buffer at FF, which errs on the long side.
proc enable_slack {net} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      set slack [get_property [get_pins [$inst getName]/SE] slack_min]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set worst [expr {min($worst, [enable_slack [[$inst findITerm Y] getNet]])}]
    }
  }
  return $worst
}
set enable_buffer ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal]} { set enable_buffer [$iterm getInst] }
}
set enable_net [[$enable_buffer findITerm Y] getNet]
for {set round 0} {$round < 2} {incr round} {
  set worst [enable_slack $enable_net]
  set count [expr {max(0, int(ceil(($hold_margin - $worst) / 10.0)))}]
  puts [format "scan_en: worst hold %.1f ps at FF, %d buffers after the port buffer" $worst $count]
  if {!$count} break
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  delay_pins $loads $count scan_enable_delay_$round BUFx2_ASAP7_75t_R
  detailed_placement
  estimate_parasitics -placement
}

# Repair
repair_timing -setup -repair_tns 100

# Clock gates behind a port
# The tree clocks a gate a subtree ahead of its registers: the output FIFO's
# gate 250 ps ahead in run top-final, where o_ready reached its enable from
# the port and missed setup by 31.2 ps at SS after global routing, and no
# sizing helps on that path. A chain of buffers ahead of such a gate's clock
# pin moves the gate and its registers later together. Their own paths have
# the room: they gain on their inputs, and lose on the outputs and on hold,
# which repair then sees. Gates are judged after setup repair, which mends
# the rest. Each buffer adds about 22.5 ps at SS, and the count leaves
# 30 ps for routing (the path lost 6 ps from the tree to global routing).
set gate_margin 30.0
set delayed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {$slack eq "" || $slack >= $gate_margin} continue
  set path [lindex [find_timing_paths -to [get_pins [$inst getName]/ENA] -path_delay max] 0]
  set start [get_full_name [get_property $path startpoint]]
  if {![llength [get_ports -quiet $start]]} continue
  set count [expr {min(4, int(ceil(($gate_margin - $slack) / $buffer_delay)))}]
  puts [format "%s: enable slack %.1f ps at SS, %d buffers ahead of its clock" [$inst getName] $slack $count]
  delay_pins [list [$inst findITerm CLK]] $count "gate_delay_[$inst getId]"
  incr delayed
}
if {$delayed} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
}

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_lines {{after repair}} $summary
report_clock_balance $summary
report_top_timing $summary
write_skew_report $build/reports/cts_skew.txt
report_checks -path_delay max -scenes SS -group_path_count 5 > $build/reports/cts_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 > $build/reports/cts_hold.txt
save_top_stage 4_cts
