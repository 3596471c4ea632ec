# Spare cell clusters of the token slice
source $::env(TS_FLOW)/setup.tcl
source $::env(FLOW_COMMON)/units.tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents
# The kit has no 2:1 mux cell, so AO22 stands in for one, with a spare
# inverter on its select. The flop is scan-capable and clocked by core_clk.
set cluster {
  INVx2_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set clock_net [[$block findBTerm core_clk] getNet]

# Rows as boxes in um
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                     [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Nearest point on any row, and its distance
proc nearest_row_point {x y} {
  global rows
  set best {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set px [expr {min(max($x, $x0 + 5.0), $x1 - 5.0)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {![llength $best] || $distance < [lindex $best 2]} { set best [list $px $y0 $distance] }
  }
  return $best
}

proc nearest_cluster {x y points} {
  set best 1e9
  foreach point $points {
    set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
  return $best
}

# Grid
# Points every 21 um at most, so that a point of the rows is at most
# 21/sqrt(2) = 14.8 um from a grid point. A grid point over a macro moves to
# the nearest row, and a row point left more than 14 um from every cluster
# gets its own, which leaves 1 um for legalization within the 15 um reach.
set pitch 21.0
set reach 14.0
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
set lines [expr {int(ceil(($y1 - $y0) / $pitch))}]
set x_step [expr {($x1 - $x0) / $columns}]
set y_step [expr {($y1 - $y0) / $lines}]
set points {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $lines} {incr j} {
    set x [expr {$x0 + ($i + 0.5) * $x_step}]
    set y [expr {$y0 + ($j + 0.5) * $y_step}]
    lassign [nearest_row_point $x $y] px py
    if {[nearest_cluster $px $py $points] > 3.0} { lappend points [list $px $py grid] }
  }
}
foreach row $rows {
  lassign $row rx0 ry0 rx1 ry1
  for {set x $rx0} {$x <= $rx1} {set x [expr {$x + 1.0}]} {
    if {[nearest_cluster $x $ry0 $points] > $reach} {
      lassign [nearest_row_point $x $ry0] px py
      lappend points [list $px $py gap]
    }
  }
}

# Unit clusters
# One beside each unit that the next revision changes, at the centre of its
# cells after global placement
foreach module {exp2_unit importance_unit} {
  set sum_x 0.0
  set sum_y 0.0
  set cells [unit_cells $::env(SYNTH_NETLIST) token_slice $module]
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set count [llength $cells]
  lassign [nearest_row_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]] px py
  lappend points [list $px $py [regsub {_unit$} $module {}]]
}

# Size
# Every cluster holds as many copies of its set as it takes to reach 2.2%
# of the standard cell area in all, which leaves the spares above 2% after
# repair and the clock tree add their buffers.
set set_area 0.0
dict for {name count} $cluster {
  set set_area [expr {$set_area + $count * [master_area [$db findMaster $name]]}]
}
set std_area [dict get [area_by_kind] std]
set copies [expr {int(ceil(0.022 * $std_area / ([llength $points] * $set_area)))}]

# Cells
# Each cluster is laid out in one row, centred on its point, and detailed
# placement legalizes it. Inputs share one tie cell per cluster.
set site_width 0.054
set index 0
set spares {}
foreach point $points {
  lassign $point px py kind
  set prefix [format "spare_%s_%02d" $kind $index]
  incr index
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set placed [list $tie]
  dict for {name count} $cluster {
    set master [$db findMaster $name]
    set kind_name [string tolower [lindex [split $name _] 0]]
    for {set k 0} {$k < $count * $copies} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind_name}_$k]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} { $iterm connect $clock_net } else { $iterm connect $tie_net }
      }
      lappend placed $inst
    }
  }
  set width 0.0
  foreach inst $placed { set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}] }
  set x [expr {$x0 + round(($px - $width / 2.0 - $x0) / $site_width) * $site_width}]
  foreach inst $placed {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($py * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  lappend spares $prefix $placed
}
global_connect

# The combinational cells, the ties and their nets are dont_touch. The flops
# stay free, because the tree builder stops on a dont_touch flop (ODB-0370).
set spare_area 0.0
dict for {prefix placed} $spares {
  foreach inst $placed {
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
    if {![string match SDF* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
  }
  set_dont_touch [get_nets ${prefix}_low]
}

puts [format "spare clusters: %d of %d sets, %.1f um2, %.2f %% of the standard cell area" \
  [llength $points] $copies $spare_area [expr {100.0 * $spare_area / ($std_area + $spare_area)}]]
save_stage
