# Flat timing of mismi_sae and its slices, one corner and mode a session
# FLAT_CORNER=ss|ff FLAT_MODE=func|shift sta -no_init -exit scripts/flat_timing.tcl
source scripts/flat_design.tcl

set corner [string tolower [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : ""}]
set path_count 5

proc ps {seconds} { return [format %.1f [sta::time_sta_ui $seconds]] }

# Worst setup and hold paths through the slice ports, one per endpoint, in
# one filtered search. Each goes into or out of the slices by where it starts.
proc boundary_paths {pins count report} {
  set groups {}
  foreach path_end [find_timing_paths -through $pins -path_delay min_max -group_path_count [expr {40 * $count}] \
                      -endpoint_path_count 1 -sort_by_slack] {
    set start [[[$path_end path] start_path] pin]
    set way [expr {[in_slice $start] ? "out of the slices" : "into the slices"}]
    set key "[expr {[$path_end min_max] eq "max" ? "setup" : "hold"}] paths $way"
    if {[dict exists $groups $key] && [llength [dict get $groups $key]] >= $count} continue
    dict lappend groups $key $path_end
  }
  set lines {}
  sta::redirect_file_begin $report
  foreach key {"setup paths into the slices" "setup paths out of the slices"
               "hold paths into the slices" "hold paths out of the slices"} {
    lappend lines "worst $key:"
    if {![dict exists $groups $key]} {
      lappend lines "  none among the [expr {40 * $count}] worst through the slice ports"
      continue
    }
    foreach path_end [dict get $groups $key] {
      set start [[[$path_end path] start_path] pin]
      lappend lines [format "  %9s ps  %s -> %s" [ps [$path_end slack]] [get_full_name $start] \
        [get_full_name [$path_end pin]]]
    }
    sta::report_path_ends [lrange [dict get $groups $key] 0 0]
  }
  sta::redirect_file_end
  return $lines
}

# Link port flops
# core_rst_n reaches q_ready, f_ready and o_valid only through the set arcs of
# the flops that block them, which STA skips unless told. Those arcs are timed
# in the functional mode, the other asynchronous flops' arcs (the reset
# synchronizers') are left out, and each port must be reached.
proc link_port_problems {} {
  set ports [expr {[info exists ::env(FLAT_LINK_PORTS)] ? $::env(FLAT_LINK_PORTS) : "q_ready f_ready o_valid"}]
  if {![llength $ports]} { return {} }
  sta::set_preset_clr_arcs_enabled 1
  set sets {}
  foreach cell [get_cells -quiet -filter "ref_name =~ DFFASR*" *] {
    if {[string match *_blocked* [get_full_name $cell]]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "SETN"} { lappend sets $pin }
      }
    } else {
      set_disable_timing -from RESETN -to QN $cell
      set_disable_timing -from SETN -to QN $cell
    }
  }
  set problems {}
  set pin [get_ports -quiet core_rst_n]
  foreach port $ports {
    set end [get_ports -quiet $port]
    if {![llength $pin] || ![llength $end] || ![llength $sets]
        || ![llength [find_timing_paths -from $pin -through $sets -to $end -path_delay max]]} {
      lappend problems "no timed path from core_rst_n through a blocking flop's set to $port"
    }
  }
  return $problems
}

proc main {} {
  global corner mode reports path_count flat_notes
  if {$corner ni {ss ff}} { error "FLAT_CORNER is '$corner', not ss or ff" }
  if {$mode ni {func shift}} { error "FLAT_MODE is '$mode', not func or shift" }
  file mkdir $reports
  sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]

  set slices [read_flat $corner $mode $reports]
  set problems [expr {$mode eq "func" ? [link_port_problems] : {}}]

  # Whole design
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_failing [sta::endpoint_violation_count min]
  puts "timed ([elapsed])"

  # Parasitics
  lappend problems {*}[parasitic_problems]

  # Registers that no clock reaches are untimed. In shift, OpenSTA passes no
  # edge through a clock gate whose test enable is held high.
  set unclocked 0
  foreach pin [sta::all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} { incr unclocked }
  }
  if {$unclocked} { lappend flat_notes "$unclocked register clock pins see no clock and are not timed" }
  if {$setup > 1e-3 || $hold > 1e-3} { lappend problems "no constrained path in setup or in hold" }

  # Paths into and out of the slices
  set prefix $reports/${mode}_$corner
  set ports {}
  foreach pin [get_pins -of_objects $slices] {
    if {[regsub {.*/} [get_full_name $pin] {}] ne "core_clk"} { lappend ports $pin }
  }
  puts [join [boundary_paths $ports $path_count $prefix.boundary.rpt] \n]
  puts "boundary paths ([elapsed])"

  # Worst paths of the whole design, for reading
  report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count $path_count -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt

  foreach note $flat_notes { puts "note: $note" }
  foreach problem $problems { puts "problem: $problem" }
  set verdict [expr {[llength $problems] || $setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
  puts [format "flat_timing %s %s: setup %s ps (%d failing), hold %s ps (%d failing), %s (%s)" \
    $corner $mode [ps $setup] $setup_failing [ps $hold] $hold_failing $verdict [elapsed]]
  return [expr {$verdict eq "PASS"}]
}

if {[catch main passed]} {
  puts "flat_timing $corner $mode: FAIL, $passed"
  exit 1
}
exit [expr {!$passed}]
