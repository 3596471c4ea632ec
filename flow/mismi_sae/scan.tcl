# Scan flops and chains of the top
source flow/mismi_sae/settings.tcl
read_db $build/2_6_spares.odb

set db [ord::get_db]
set block [ord::get_db_block]
set slices [slice_numbers]

# Port that a clock pin traces back to, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
      }
    }
    set net $next
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      $iterm connect $net
    }
    return $net
  }
}

# Flops of each domain
set domains {}
set skipped 0
foreach inst [$block getInsts] {
  if {![string match DFFHQNx* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} { set excluded 1 }
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$excluded || $clock eq ""} {
    incr skipped
    continue
  }
  dict lappend domains $clock $inst
}
dict for {clock flops} $domains { puts "$clock: [llength $flops] flops" }
puts "left out of the chains: $skipped flops"

# Swap each flop for the scan flop of its size and flavour, under the same name
set scan_en [port_net scan_en]
set swapped {}
dict for {clock flops} $domains {
  set scan_flops {}
  foreach inst $flops {
    set name [$inst getName]
    regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size flavour
    set scan [odb::dbInst_create $block [$db findMaster SDFH$size$flavour] ${name}_swap]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan rename $name
    lappend scan_flops $scan
  }
  dict set swapped $clock $scan_flops
}
global_connect

# Rough placement for the chain order
# The pins are placed by now, and the placer pulls each port register to
# its pin, so that no chain runs a port register through the middle.
global_placement -density $place_density

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest neighbour from a starting point
proc chain_order {flops start} {
  set order {}
  set here $start
  set left {}
  foreach inst $flops { lappend left [list $inst {*}[location $inst]] }
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - [lindex $here 0]) + abs([lindex $entry 2] - [lindex $here 1])}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    set entry [lindex $left $best]
    lappend order [lindex $entry 0]
    set here [lrange $entry 1 2]
    set left [lreplace $left $best $best]
  }
  return $order
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Core chains by column, then by row
set core_flops {}
foreach inst [dict get $swapped core_clk] { lappend core_flops [list $inst {*}[location $inst]] }
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set chains {}
for {set column 0} {$column < 4} {incr column} {
  set group [lrange $core_flops [expr {$column * $count / 4}] [expr {($column + 1) * $count / 4 - 1}]]
  set group [lsort -integer -index 2 $group]
  set size [llength $group]
  foreach {slice part} [list [expr {$column + 4}] 0 [expr {$column + 4}] 1 $column 0 $column 1] {
    set quarter [expr {($slice < 4 ? 2 : 0) + $part}]
    set members {}
    foreach entry [lrange $group [expr {$quarter * $size / 4}] [expr {($quarter + 1) * $size / 4 - 1}]] {
      lappend members [lindex $entry 0]
    }
    dict set chains [expr {2 * $slice + $part}] $members
  }
}

# Stitch: port, slice chain, flops, port
# The RTL wires scan_in[2s+p] to slice s's scan_in[p] and that slice's
# scan_out[p] to scan_out[2s+p], so the slices' inputs keep their RTL drivers
# and only the spine's flops and the scan_out ports are added or rewired.
set released {}
proc stitch {chain flops slice_chain} {
  global slices released
  set block [ord::get_db_block]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$slice_chain eq ""} {
    set previous [port_net "scan_in\[$chain\]"]
    set start [port_location "scan_in\[$chain\]"]
  } else {
    lassign $slice_chain slice part
    set inst [dict get $slices $slice]
    set slice_in [$inst findITerm "scan_in\[$part\]"]
    set slice_out [$inst findITerm "scan_out\[$part\]"]
    set in_net [$slice_in getNet]
    if {$in_net eq "NULL" || ![llength [$in_net getBTerms]]} {
      error "chain $chain: [$inst getName]/scan_in\[$part\] is not on a port, as the RTL wires it"
    }
    # A fresh net, so that none keeps the name of the port it was on
    set old_net [$slice_out getNet]
    if {$old_net ne "NULL"} {
      lappend released [$old_net getName]
      $slice_out disconnect
    }
    set previous [odb::dbNet_create $block "scan_chain_$chain"]
    $slice_out connect $previous
    set box [$inst getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[$out_bterm getNet] ne "NULL"} {
    lappend released [[$out_bterm getNet] getName]
    $out_bterm disconnect
  }
  foreach inst [chain_order $flops $start] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  $out_bterm connect $previous
  puts "chain $chain: [expr {$slice_chain eq "" ? "" : "slice [lindex $slice_chain 0] chain [lindex $slice_chain 1], then "}][llength $flops] flops"
}

dict for {chain flops} [lsort -stride 2 -integer -index 0 $chains] {
  stitch $chain $flops [list [expr {$chain / 2}] [expr {$chain % 2}]]
}
stitch $scan_ring_chain [dict get $swapped ring_clk] ""

# Cells that the chains left driving nothing: the ties and buffers that held the ports and slice
# inputs low. A dangling net that keeps a port's name would alias the port in the netlist.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} return
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    odb::dbInst_destroy $inst
  }
  set names {}
  foreach input $inputs { lappend names [$input getName] }
  odb::dbNet_destroy $net
  foreach name [lsort -unique $names] {
    set input [[ord::get_db_block] findNet $name]
    if {$input ne "NULL"} { drop_unloaded $input }
  }
}

foreach name [lsort -unique $released] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { drop_unloaded $net }
}

write_db $build/2_7_scan.odb
