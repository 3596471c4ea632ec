# Reports shared by the slice and the top

# Congestion report files
# The global router keeps a pointer to the name given with
# -congestion_report_file, not a copy, and writes every later congestion
# report of the session there, from incremental routes and antenna repair
# too. A name made in the call itself is freed when the call returns, and a
# later report then goes to whatever the freed memory holds: a file with a
# garbage name in the working folder, or, where that is no path that can be
# opened, an ODB-0269 error that ends the stage. Each name given to the
# router is therefore held here for the whole session.
proc congestion_report_file {path} {
  lappend ::congestion_report_files $path
  return [lindex $::congestion_report_files end]
}

# Hierarchical unit of an instance, from its flat name. Buffers that the
# resizer adds at the top are left out of the units a path crosses.
proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] < 2} { return token_slice }
  return [join [lrange $parts 0 end-1] /]
}

# Worst setup paths, one per endpoint, with logic depth and the units crossed
proc report_worst_paths {count file} {
  set out [open $file w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                        -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set pins [lreverse [$path pins]]
    set start [[$path start_path] pin]
    set end [$path_end pin]
    set insts {}
    set units {}
    foreach pin $pins {
      set inst [$pin instance]
      if {![$inst is_leaf] || $inst eq [$start instance] || $inst eq [$end instance]} continue
      if {[lsearch -exact $insts $inst] >= 0} continue
      lappend insts $inst
    }
    foreach inst [list [$start instance] {*}$insts [$end instance]] {
      if {![$inst is_leaf]} {
        set unit port
      } elseif {[regexp {^(place|rebuffer|split|clone|wire|max_length|input|output)\d+$} [get_full_name $inst]]} {
        continue
      } else {
        set unit [unit_of [get_full_name $inst]]
      }
      if {[lindex $units end] ne $unit} { lappend units $unit }
    }
    puts $out [format "%8.1f ps  levels %2d  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
      [llength $insts] [get_full_name $start] [get_full_name $end]]
    puts $out "           units: [join $units { > }]"
  }
  close $out
}

# Setup at ss and hold at ff, as summary lines
proc report_slice_timing {file} {
  set lines [list \
    [format "setup ss  WNS %8.1f ps  TNS %10.1f ps" [worst_slack_at ss max] [total_slack_at ss max]] \
    [format "hold  ff  WNS %8.1f ps  TNS %10.1f ps" [worst_slack_at ff min] [total_slack_at ff min]]]
  report_lines $lines $file
}

proc worst_slack_at {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc total_slack_at {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# Distance from the worst-served point of the rows to the nearest spare
# cluster, taking each cluster at the centre of its placed cells. Rows are
# sampled every 2 um along and every fourth row across.
proc report_spare_reach {file} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set sums {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z0-9]+_\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend sums $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set centres {}
  dict for {cluster points} $sums {
    set x 0.0
    set y 0.0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set worst 0.0
  set where {}
  set index 0
  foreach row [$block getRows] {
    if {[incr index] % 4} continue
    set box [$row getBBox]
    set y [expr {[$box yMin] / $dbu}]
    for {set x [expr {[$box xMin] / $dbu}]} {$x <= [$box xMax] / $dbu} {set x [expr {$x + 2.0}]} {
      set nearest 1e9
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
      }
      if {$nearest > $worst} { set worst $nearest; set where [list $x $y] }
    }
  }
  report_lines [list [format "spare reach      %10.1f um at (%.1f, %.1f), %d clusters" \
    $worst {*}$where [llength $centres]]] $file
}
