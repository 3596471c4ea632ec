# Cell mix of a placed or final token_slice or mismi_sae: SLVT share, free spare area and free spare reach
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
set spare_clock core_clk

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

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} { lappend pins $iterm }
  }
  return $pins
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
}

# Clock tree of the spare flops
# A net is on it when it is the clock port's net or is driven by a buffer or
# inverter whose input is on it. The flops hang on the tree's leaves after
# clock tree synthesis.
proc on_spare_clock {net} {
  global clock_tree
  if {$net eq "NULL"} { return 0 }
  if {[dict exists $clock_tree $net]} { return [dict get $clock_tree $net] }
  dict set clock_tree $net 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inputs [signal_pins [$driver getInst] INPUT]
    if {[llength $inputs] == 1} {
      dict set clock_tree $net [on_spare_clock [[lindex $inputs 0] getNet]]
    }
  }
  return [dict get $clock_tree $net]
}

# Why a spare is in use, or "" while it is free
# A spare is free while its outputs are open, its clock pin is on the spare
# clock's tree and every other input is on its cluster's tie net, the rule
# by which the ECO scripts pick spares.
proc spare_use {inst tie_net} {
  foreach iterm [signal_pins $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL"} {
      return "output [[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
    }
  }
  foreach iterm [signal_pins $inst INPUT] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![on_spare_clock $net]} { return "clock $pin on [net_name $net], off the $::spare_clock tree" }
    } elseif {$net ne $tie_net} {
      return "input $pin on [net_name $net], off the cluster's tie net"
    }
  }
  return ""
}

proc by_type {counts} {
  if {![dict size $counts]} { return none }
  set parts {}
  foreach type [lsort [dict keys $counts]] { lappend parts "$type [dict get $counts $type]" }
  return [join $parts ", "]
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

  # Counts and areas of the standard cells, with the spares and their tie cells aside
  set counts {L 0 R 0 SL 0}
  set other {}
  set cells 0
  set cell_area 0.0
  set spares {}
  set ties {}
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
    if {![string match spare_* [$inst getName]]} continue
    if {![$inst isPlaced]} { miss "spare [$inst getName] is not placed" }
    if {[string match *_tie [$inst getName]]} {
      dict set ties [spare_cluster [$inst getName]] $inst
    } else {
      lappend spares $inst $area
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

  # Free and used spares
  global spare_clock clock_tree
  set clock_port [$block findBTerm $spare_clock]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { error "$design has no $spare_clock net" }
  set clock_tree [dict create [$clock_port getNet] 1]
  set clusters [dict keys $ties]
  set members {}
  set free 0
  set free_area 0.0
  set free_types {}
  set used {}
  set used_types {}
  foreach {inst area} $spares {
    set cluster [spare_cluster [$inst getName]]
    lappend clusters $cluster
    set tie_net ""
    if {[dict exists $ties $cluster]} {
      set outputs [signal_pins [dict get $ties $cluster] OUTPUT]
      if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        set tie_net [[lindex $outputs 0] getNet]
      }
    }
    set type [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
    set use [spare_use $inst $tie_net]
    if {$use ne ""} {
      dict incr used_types $type
      lappend used "used spare [$inst getName] ([[$inst getMaster] getName]): $use"
      continue
    }
    incr free
    dict incr free_types $type
    set free_area [expr {$free_area + $area}]
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend members $cluster \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  puts [format "spares %d cells in %d clusters: %d free, %d used, and %d tie cells" [expr {[llength $spares] / 2}] \
    [llength [lsort -unique $clusters]] $free [llength $used] [dict size $ties]]
  puts "spares free by type: [by_type $free_types]"
  puts "spares used by type: [by_type $used_types]"
  foreach line $used { puts $line }

  # Free spare area over the standard cell area, spares and ties included
  # The tie cells hold no logic, so they count only in the cell area.
  set share [expr {100.0 * $free_area / $cell_area}]
  puts [format "spares free %d cells in %d clusters, %.1f um2 of %.1f um2 (%.2f%%)" $free [dict size $members] \
    $free_area $cell_area $share]
  if {$share < $spare_share_floor} {
    miss [format "free spares are %.2f%% of the cell area, below %.0f%%" $share $spare_share_floor]
  }

  # Centres of the free spares of each cluster, in buckets as wide as the reach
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
    miss "no spare cluster has a free spare"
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
  puts [format "spares free reach %.1f um at worst, at (%.1f, %.1f), over %d row points" $worst {*}$where $points]
  if {$far} {
    miss [format "%d of %d row points lie over %.0f um from every spare cluster with a free spare,\
      the worst %.1f um at (%.1f, %.1f)" $far $points $spare_reach $worst {*}$where]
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
