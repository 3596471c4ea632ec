# Placed floorplan against the plan, for token_slice or mismi_sae
# CHECK_DB=build/x/placed.odb CHECK_SETTINGS=flow/x/settings openroad -exit -no_init scripts/check_floorplan.tcl
read_db $::env(CHECK_DB)
set settings $::env(CHECK_SETTINGS)
set block [ord::get_db_block]
set design [$block getName]
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

proc um {value} { return [format %.2f [ord::dbu_to_microns $value]] }

proc is_signal {bterm} { return [expr {[$bterm getSigType] ni {POWER GROUND}}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { miss "no macros placed" }

# Plan of each level
switch $design {
  token_slice {
    set orients {R0 MY}
    set top_layer M6
  }
  mismi_sae {
    set orients {R0 MX}
    set top_layer M7
  }
  default {
    puts "MISS unknown design $design"
    exit 1
  }
}

# Routing layer in the flow settings
set text [read [open $settings]]
set layer ""
foreach pattern {
  {max_routing_layer\s+(M\d+)}
  {MAX_ROUTING_LAYER\s*[?:]?=\s*(M\d+)}
  {set_routing_layers\s+-signal\s+M\d+-(M\d+)}
} {
  if {[regexp $pattern $text -> layer]} break
}
if {$layer ne $top_layer} {
  miss "routing layer in $settings is '$layer', not $top_layer"
}

# Macro orientation and keep-outs
set rows [$block getRows]
set keepout [ord::microns_to_dbu 1.0]
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni $orients} {
    miss "macro $name is [$inst getOrient], not one of $orients"
  }
  if {![$inst isPlaced]} {
    miss "macro $name is not placed"
    continue
  }
  set halo [$inst getHalo]
  if {$halo ne "NULL" && [$halo getDX] > 0} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $keepout}]
  set y1 [expr {[$box yMin] - $keepout}]
  set x2 [expr {[$box xMax] + $keepout}]
  set y2 [expr {[$box yMax] + $keepout}]
  foreach row $rows {
    set rb [$row getBBox]
    if {[$rb xMin] < $x2 && [$rb xMax] > $x1 && [$rb yMin] < $y2 && [$rb yMax] > $y1} {
      miss "macro $name has no keep-out: row [$row getName] comes within 1 um"
      break
    }
  }
}

if {$design eq "token_slice"} {
  # Utilization: cells with spares, taps and ties, and macros, over the core; no fill or decap
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match -nocase *FILL* [$master getName]] || [string match -nocase *DECAP* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  puts [format "utilization %.1f%%" $utilization]
  if {abs($utilization - 56.0) > 3.0} {
    miss [format "utilization %.1f%% is outside 56%% +-3" $utilization]
  }

  # Every signal port on the south edge
  foreach bterm [$block getBTerms] {
    if {![is_signal $bterm]} continue
    foreach bpin [$bterm getBPins] {
      if {[[$bpin getBBox] yMin] > [$die yMin]} {
        miss "port [$bterm getName] is not on the south edge"
      }
    }
  }
} else {
  # Outline near 2:1
  set ratio [expr {double([$die dx]) / [$die dy]}]
  puts [format "outline %s x %s um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]
  if {abs($ratio - 2.0) > 0.2} {
    miss [format "outline ratio %.3f is not 2:1 within 10%%" $ratio]
  }

  # Rows of slices: north upright, south mirrored, facing the spine
  set north {}
  set south {}
  foreach inst $macros {
    if {[$inst getOrient] eq "MX"} { lappend south $inst } else { lappend north $inst }
  }
  if {[llength $north] != 4 || [llength $south] != 4} {
    miss "[llength $north] slices upright and [llength $south] mirrored, not 4 and 4"
  }
  set spine_low 0
  set spine_high [$die yMax]
  foreach inst $south { set spine_low [expr {max($spine_low, [[$inst getBBox] yMax])}] }
  foreach inst $north { set spine_high [expr {min($spine_high, [[$inst getBBox] yMin])}] }
  if {$spine_high <= $spine_low} { miss "the north row does not lie above the south row" }
  puts "spine [um $spine_low] to [um $spine_high] um"

  # Slice pins on the spine edge
  foreach inst $macros {
    set box [$inst getBBox]
    set facing [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
    set off {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {($facing eq "south" && [$pin yMin] > [$box yMin] + $keepout) ||
          ($facing eq "north" && [$pin yMax] < [$box yMax] - $keepout)} {
        lappend off [[$iterm getMTerm] getName]
      }
    }
    if {[llength $off]} {
      miss "slice [$inst getName]: [llength $off] signal pins off its $facing edge, first [lindex $off 0]"
    }
  }

  # Channels between slices in a row
  foreach group [list $north $south] {
    set boxes {}
    foreach inst $group { lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]] }
    set boxes [lsort -integer -index 0 $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
      if {$gap > [ord::microns_to_dbu 8.0] || $gap < 0} {
        miss "channel of [um $gap] um between [lindex $boxes [expr {$i - 1}] 2] and [lindex $boxes $i 2]"
      }
    }
  }

  # Ports on their edges within the spine: the east edge for the patterns
  # of east_pins in the flow settings, the west edge for every other port
  if {![regexp {set east_pins \{([^\}]*)\}} $text -> east_patterns]} {
    miss "no east_pins in $settings"
    set east_patterns {}
  }
  set off {}
  foreach bterm [$block getBTerms] {
    if {![is_signal $bterm]} continue
    set name [$bterm getName]
    set edge west
    foreach pattern $east_patterns {
      if {[string match $pattern $name]} { set edge east }
    }
    foreach bpin [$bterm getBPins] {
      set pin [$bpin getBBox]
      set x [expr {$edge eq "west" ? [$pin xMin] == [$die xMin] : [$pin xMax] == [$die xMax]}]
      if {!$x || [$pin yMin] < $spine_low || [$pin yMax] > $spine_high} {
        dict lappend off $edge $name
      }
    }
  }
  dict for {edge names} $off {
    miss "[llength $names] ports off the $edge edge within the spine, first [lindex $names 0]"
  }
}

# Scan chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]} { incr scan_flops }
}
puts "scan flops $scan_flops"
if {!$scan_flops} { miss "no scan flops" }
set chain_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  incr chain_ports
  set net [$bterm getNet]
  set connected 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match TIE* [$master getName]]} continue
      if {[string match scan_in* $name] ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { set connected 1 }
    }
  }
  if {!$connected} { miss "chain port $name is not connected" }
}
if {!$chain_ports} { miss "no chain ports" }

if {[llength $misses]} {
  puts "check_floorplan: [llength $misses] misses in $design"
  exit 1
}
puts "check_floorplan: $design passes"
