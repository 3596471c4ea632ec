# Area and Vt reports shared by the slice and the top

proc dbu_area {area} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc master_area {master} {
  return [dbu_area [expr {[$master getWidth] * wide([$master getHeight])}]]
}

# Area by kind: std (logic, ties, spares), tap, macro, fill
proc area_by_kind {} {
  set areas {std 0.0 tap 0.0 macro 0.0 fill 0.0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
      set kind fill
    } else {
      set kind std
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [master_area $master]}]
  }
  return $areas
}

proc core_area_um2 {} {
  set core [[ord::get_db_block] getCoreArea]
  return [dbu_area [expr {wide([$core dx]) * [$core dy]}]]
}

# Utilization: cells, taps and macros over the core, without fill and decap
proc report_utilization {{file ""}} {
  set areas [area_by_kind]
  set core [core_area_um2]
  set used [expr {[dict get $areas std] + [dict get $areas tap] + [dict get $areas macro]}]
  set lines [list \
    [format "core area        %10.1f um2" $core] \
    [format "standard cells   %10.1f um2" [dict get $areas std]] \
    [format "taps             %10.1f um2" [dict get $areas tap]] \
    [format "macros           %10.1f um2" [dict get $areas macro]] \
    [format "utilization      %10.1f %%" [expr {100.0 * $used / $core}]]]
  report_lines $lines $file
}

# Share of each Vt among standard cells, by count
proc report_vt_share {{file ""}} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [[$inst getMaster] isBlock]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set lines {}
  dict for {vt count} $counts {
    lappend lines [format "%-3s %7d cells %5.1f %%" ${vt}VT $count [expr {100.0 * $count / max($total, 1)}]]
  }
  report_lines $lines $file
}

# Spare cells are named spare_*; their share of the standard cell area
proc report_spare_share {{file ""}} {
  set spare 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { set spare [expr {$spare + [master_area [$inst getMaster]]}] }
  }
  set std [dict get [area_by_kind] std]
  report_lines [list [format "spares           %10.1f um2, %.2f %% of the standard cells" \
    $spare [expr {100.0 * $spare / $std}]]] $file
}

proc report_lines {lines file} {
  foreach line $lines { puts $line }
  if {$file ne ""} {
    set out [open $file a]
    puts $out [join $lines \n]
    close $out
  }
}
