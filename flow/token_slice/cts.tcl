# Clock tree of the token slice
source $::env(TS_FLOW)/setup.tcl
source $::env(TS_FLOW)/backend.tcl
source $::env(FLOW_COMMON)/report.tcl
open_stage $::env(FLOW_SDC)
set_clock_tree_rc

# Port buffers
# Every switching port meets one buffer and nothing else, so that the top
# sees the same load and drive on every slice. The flow constraints leave
# scan_en and test_mode free, so they get theirs too.
buffer_ports -inputs -outputs
detailed_placement

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# SRAM clock pins
# They come off core_clk before the tree is built and get a branch of their
# own below
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} { error "[$inst getName] is not clocked by core_clk" }
  $pin disconnect
  lappend sram_pins $pin
}

# Tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

proc inst_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [regsub {buf} $name {}]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# SRAM branch
# The SRAMs take their clock from the root, through a buffer beside the
# root's load nearest them, one buffer at the centre of each bank side and
# one beside each clock pin. Fed from the register tree, they were clocked
# 80 ps after the fill registers at ff (217 against 137 ps), and with their
# 50 ps hold time every write input took four or five hold buffers. From
# the root they are clocked ahead of the registers, which costs the write
# paths setup slack that they have to spare (377 ps at ss).
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set sides {}
set sum_x 0
set sum_y 0
foreach pin $sram_pins {
  lassign [inst_centre $pin] x y
  dict lappend sides [expr {$x < $middle ? "west" : "east"}] $pin
  incr sum_x $x
  incr sum_y $y
}
set centre [list [expr {$sum_x / [llength $sram_pins]}] [expr {$sum_y / [llength $sram_pins]}]]
set root_load ""
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [inst_centre [$iterm getInst]] x y
  set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
  if {$root_load eq "" || $distance < [lindex $root_load 1]} { set root_load [list [$iterm getInst] $distance] }
}
if {$root_load eq ""} { error "core_clk drives no tree" }
set root_net [add_clock_buffer BUFx12_ASAP7_75t_L sram_clkbuf_root $clock_net {*}[inst_centre [lindex $root_load 0]]]
set index 0
dict for {side pins} $sides {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [inst_centre $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  set side_net [add_clock_buffer BUFx12_ASAP7_75t_L sram_clkbuf_$side $root_net \
    [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  foreach pin $pins {
    set net [add_clock_buffer BUFx4_ASAP7_75t_L sram_clkbuf_$index $side_net {*}[inst_centre $pin]]
    $pin connect $net
    puts [format "%s clk through sram_clkbuf_root, sram_clkbuf_%s and sram_clkbuf_%d" \
      [[$pin getInst] getName] $side $index]
    incr index
  }
}
global_connect
detailed_placement

# Constraints with the tree built
# The port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set summary $::env(REPORTS)/cts_timing.txt
file delete $summary
report_lines {{before repair}} $summary
report_slice_timing $summary
report_clock_skew

# Repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_lines {{after repair}} $summary
report_slice_timing $summary
report_clock_skew
report_checks -path_delay max -group_path_count 5 > $::env(REPORTS)/cts_setup.txt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS)/cts_hold.txt
save_stage
