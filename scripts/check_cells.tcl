# Cell mix of a placed or final token_slice or mismi_sae: SLVT share, spare area and spare reach
# CHECK_DB=build/x/placed.odb openroad -exit -no_init scripts/check_cells.tcl
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

set slvt_limit 25.0
set spare_share_floor 2.0
set spare_reach 15.0
set sample_step 1.0

proc physical_only {name} {
  foreach pattern {TAPCELL* FILLER* DECAP*} {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Cluster of a spare from its name: spare_<cluster>_tie and spare_<cluster>_<kind>_<copy>
proc spare_cluster {name} {
  if {[regexp {^(spare_.+)_(tie|[a-z][a-z0-9]*_\d+)$} $name -> cluster]} { return $cluster }
  return $name
}

proc run_check {} {
  global slvt_limit spare_share_floor spare_reach sample_step
  if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    error "no database: set CHECK_DB to a placed or final .odb"
  }
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$::env(CHECK_DB) holds no block" }
  set design [$block getName]
  if {$design ni {token_slice mismi_sae}} { error "unknown design $design" }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Counts and areas of the standard cells
  set counts {L 0 R 0 SL 0}
  set other {}
  set cells 0
  set cell_area 0.0
  set spare_area 0.0
  set spares 0
  set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [physical_only $name]} continue
    incr cells
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr counts $vt
    } else {
      lappend other $name
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
      if {![$inst isPlaced]} {
        miss "spare [$inst getName] is not placed"
        continue
      }
      set box [$inst getBBox]
      dict lappend members [spare_cluster [$inst getName]] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {!$cells} { error "$design has no standard cells" }
  if {[llength $other]} {
    miss "[llength $other] cells of no ASAP7 threshold flavour, first [lindex $other 0]"
  }

  # Threshold flavours by count
  set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] $slvt]
  if {$slvt > $slvt_limit} {
    miss [format "SLVT is %.1f%% of the cells, above %.0f%%" $slvt $slvt_limit]
  }

  # Spare area over the standard cell area, spares included
  set share [expr {100.0 * $spare_area / $cell_area}]
  puts [format "spares %d cells in %d clusters, %.1f um2 of %.1f um2 (%.2f%%)" $spares [dict size $members] \
    $spare_area $cell_area $share]
  if {$share < $spare_share_floor} {
    miss [format "spares are %.2f%% of the cell area, below %.0f%%" $share $spare_share_floor]
  }

  # Cluster centres, in buckets as wide as the reach
  set buckets {}
  set centres {}
  dict for {cluster points} $members {
    set x 0.0
    set y 0.0
    foreach {px py} $points {
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [expr {[llength $points] / 2}]
    set centre [list [expr {$x / $count}] [expr {$y / $count}]]
    lappend centres $centre
    dict lappend buckets [expr {int(floor([lindex $centre 0] / $spare_reach))}],[expr {int(floor([lindex $centre 1] / $spare_reach))}] $centre
  }
  if {![llength $centres]} {
    miss "no spare clusters"
    return $design
  }

  # Reach: every row is sampled along its centre line at sample_step or finer
  set points 0
  set far 0
  set worst 0.0
  set where {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set steps [expr {max(1, int(ceil(($x1 - $x0) / $sample_step)))}]
    for {set i 0} {$i <= $steps} {incr i} {
      set x [expr {$x0 + ($x1 - $x0) * $i / $steps}]
      incr points
      set column [expr {int(floor($x / $spare_reach))}]
      set line [expr {int(floor($y / $spare_reach))}]
      set nearest 1e9
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$column + $dx}],[expr {$line + $dy}]
          if {![dict exists $buckets $key]} continue
          foreach centre [dict get $buckets $key] {
            set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
          }
        }
      }
      if {$nearest > $spare_reach} {
        incr far
        foreach centre $centres {
          set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set where [list $x $y]
      }
    }
  }
  if {!$points} { error "$design has no rows" }
  puts [format "spare reach %.1f um at worst, at (%.1f, %.1f), over %d row points" $worst {*}$where $points]
  if {$far} {
    miss [format "%d of %d row points lie over %.0f um from every spare cluster, the worst %.1f um at (%.1f, %.1f)" \
      $far $points $spare_reach $worst {*}$where]
  }
  return $design
}

if {[catch run_check design]} {
  puts "check_cells: FAIL, $design"
  exit 1
}
if {[llength $misses]} {
  puts "check_cells: [llength $misses] misses in $design"
  exit 1
}
puts "check_cells: $design passes"
