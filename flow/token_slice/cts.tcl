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
# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the flops and costs hold buffers on every SRAM input. Their
# pins come off core_clk here and go onto the register tree below.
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

# Leaf nets of the ungated tree, each with its driver's location
proc register_leaves {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        # Dummy loads from the tree builder drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend frontier $output }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr flops
      }
    }
    if {!$flops} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend leaves [list $net {*}[inst_centre [$iterm getInst]]] }
    }
  }
  return $leaves
}

proc inst_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest register leaf. It then sees one buffer and a short
# wire after that net, as the flops of the leaf do. Hung on a leaf net
# itself, two SRAMs 27 um away slowed that leaf's edges, and three spare
# flops on it saw 74 ps of clock slew in the first routed trial (limit 60).
set leaves [register_leaves $clock_net]
if {![llength $leaves]} { error "the tree of core_clk has no register leaves" }
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach pin $sram_pins {
  lassign [inst_centre $pin] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  set leaf_net [lindex $best 0]
  set feed ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set feed [[[$iterm getInst] findITerm A] getNet] }
  }
  if {$feed eq "" || $feed eq "NULL"} { error "no net feeds the driver of [$leaf_net getName]" }
  set buffer [odb::dbInst_create $block $sram_buffer sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clk on %s through %s, %.1f um from the leaf %s" [[$pin getInst] getName] [$feed getName] \
    [$buffer getName] [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}] [$leaf_net getName]]
  incr index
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
