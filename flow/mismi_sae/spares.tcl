# Spare clusters on a grid over the spine rows, inputs tied low
source flow/mismi_sae/settings.tcl
read_db $build/2_5_taps.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Spine extent and the top's own cell area
set rows [$block getRows]
set low 1e12
set high 0
set west 1e12
set east 0
foreach row $rows {
  set box [$row getBBox]
  set low [expr {min($low, [$box yMin])}]
  set high [expr {max($high, [$box yMax])}]
  set west [expr {min($west, [$box xMin])}]
  set east [expr {max($east, [$box xMax])}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}

# Grid of at most spare_pitch in both directions
set pitch [ord::microns_to_dbu $spare_pitch]
set columns [expr {int(ceil(double($east - $west) / $pitch))}]
set lines [expr {int(ceil(double($high - $low) / $pitch))}]
set step_x [expr {double($east - $west) / $columns}]
set step_y [expr {double($high - $low) / $lines}]

# Copies of the cell set in each cluster to reach the area share
set masters {}
set set_area 0
foreach name $spare_masters {
  set master [$db findMaster ${name}_ASAP7_75t_R]
  lappend masters $master
  set set_area [expr {$set_area + [$master getWidth] * double([$master getHeight])}]
}
set copies [expr {int(ceil($spare_share * $cell_area / ($columns * $lines * $set_area)))}]
set tie [$db findMaster $spare_tie]

# Occupied spans of each row
proc row_spans {row} {
  set spans {}
  set box [$row getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set ib [$inst getBBox]
    if {[$ib yMin] >= [$box yMax] || [$ib yMax] <= [$box yMin]} continue
    lappend spans [list [$ib xMin] [$ib xMax]]
  }
  return $spans
}

# Leftmost free site span of the given width at or after x, else before it
proc free_x {row x width} {
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set box [$row getBBox]
  set spans [row_spans $row]
  foreach direction {1 -1} {
    set try [expr {$origin + round(double($x - $origin) / $site) * $site}]
    while {$try >= [$box xMin] && $try + $width <= [$box xMax]} {
      set clear 1
      foreach span $spans {
        if {[lindex $span 0] < $try + $width && [lindex $span 1] > $try} { set clear 0; break }
      }
      if {$clear} { return $try }
      incr try [expr {$direction * $site}]
    }
  }
  error "no room for a spare cluster in row [$row getName]"
}

set clock_net [[$block findBTerm $spare_clock] getNet]
set spares {}
set placed 0
set spare_area 0
set centres {}

# One tie cell and the copies, abutted in the row as near x as it has room
proc add_cluster {cluster row x} {
  global block tie masters copies clock_net spare_tie spares placed spare_area centres
  set cells [list [odb::dbInst_create $block $tie ${cluster}_tie]]
  for {set copy 0} {$copy < $copies} {incr copy} {
    foreach master $masters {
      set kind [string tolower [regsub {x[0-9]+$} [regsub {_ASAP7.*} [$master getName] {}] {}]]
      lappend cells [odb::dbInst_create $block $master ${cluster}_${kind}_$copy]
    }
  }
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  set left [free_x $row [expr {$x - $width / 2}] $width]
  lappend centres [list [expr {$left + $width / 2}] [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2}]]
  set tie_net [odb::dbNet_create $block ${cluster}_low]
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $left [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {[[$inst getMaster] getName] eq $spare_tie} { $iterm connect $tie_net }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    lappend spares $inst
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    incr placed
  }
}

proc nearest_cluster {x y} {
  global centres
  set best 1e18
  foreach centre $centres {
    set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
  }
  return $best
}

# Grid clusters
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {round($west + ($column + 0.5) * $step_x)}]
    set y [expr {round($low + ($line + 0.5) * $step_y)}]
    set row ""
    foreach candidate $rows {
      set box [$candidate getBBox]
      if {[$box yMin] <= $y && $y < [$box yMax]} { set row $candidate; break }
    }
    add_cluster "spare_${column}_${line}" $row $x
  }
}

# Gap clusters
# A grid cluster that finds its sites taken moves along the row, and on the
# placed top one moved 6 um and left row points 16.9 um from every cluster.
# Every row point more than 14 um from all clusters gets one of its own,
# which keeps 1 um of the 15 um reach for the cluster's own width.
set reach [ord::microns_to_dbu 14.0]
set gaps 0
foreach row $rows {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [ord::microns_to_dbu 1.0]} {
    if {[nearest_cluster $x $y] > $reach} {
      add_cluster "spare_gap_$gaps" $row [expr {min(max($x, [$box xMin] + [ord::microns_to_dbu 6.0]), [$box xMax] - [ord::microns_to_dbu 6.0])}]
      incr gaps
    }
  }
}
puts "spares: $gaps gap clusters"
global_connect

# Spare flops stay free, because a dont_touch flop stops the tree builder
foreach inst $spares {
  if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
puts [format "spares: %d clusters of %d sets on %.1f x %.1f um, %d cells, %.1f um2, %.2f%% of %.1f um2" \
  [expr {$columns * $lines + $gaps}] $copies [ord::dbu_to_microns [expr {round($step_x)}]] \
  [ord::dbu_to_microns [expr {round($step_y)}]] $placed \
  [expr {$spare_area / 1e6}] [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / 1e6}]]

write_db $build/2_6_spares.odb
