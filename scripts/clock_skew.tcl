# Clock arrival at the registers on both sides of every slice port, flat, one corner a session
# FLAT_CORNER=ss|ff sta -no_init -exit scripts/clock_skew.tcl
source scripts/flat_design.tcl

set corner [string tolower [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]]
set mode func

proc ps {seconds} { return [sta::time_sta_ui $seconds] }

# A setting of core_clk as the mode's SDC gives it, in ps
proc sdc_value {sdc pattern} {
  set text [read [set channel [open $sdc]]]
  close $channel
  if {![regexp $pattern $text -> value]} { error "$sdc has no line matching '$pattern'" }
  return $value
}

# Clock pins of the registers behind the given data pins. Clock gates and
# macros are left out, because they are no register of a port path.
proc register_clock_pins {data_pins} {
  set clock_pins {}
  foreach pin $data_pins {
    if {[string first / [get_full_name $pin]] < 0} continue
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}

# Mean of early and late arrival of core_clk's rising edge, in ps. An
# ideal clock's latency is not in its arrival, so it is added here.
proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk]} { return "" }
  set time [ps [lindex [dict values [dict get $times core_clk]] 0]]
  if {![in_slice $pin]} { set time [expr {$time + $::flat_ideal_latency}] }
  return $time
}

proc stats {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

proc main {} {
  global corner mode reports
  if {$corner ni {ss ff}} { error "FLAT_CORNER is '$corner', not ss or ff" }
  sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]
  set slices [read_flat $corner $mode $reports]
  set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/mismi_sae.$mode.sdc"}]

  # Threshold
  # Each level counts its half of the period from the mean arrival at its
  # own registers, so a difference between the two sides comes off a path
  # that crosses the boundary and only the clock uncertainty stands for it.
  # A capture later than its launch costs hold margin, an earlier one setup.
  set period [sdc_value $sdc {create_clock -name core_clk -period ([0-9.]+)}]
  set setup_limit [sdc_value $sdc {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]}]
  set hold_limit [sdc_value $sdc {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks core_clk\]}]
  puts [format "threshold: a side's mean may lead the other's by up to %.3f ps (hold uncertainty) where it launches,\
and trail it by up to %.3f ps (setup uncertainty); half the %.1f ps period is each side's budget" \
    $hold_limit $setup_limit $period]

  # Registers on both sides of the ports
  set inputs [get_pins -of_objects $slices -filter "direction == input"]
  set outputs [get_pins -of_objects $slices -filter "direction == output"]
  # The clock, the tied slice_id and the test controls, which reach every
  # register or none, are no port path
  set inputs [lmap pin $inputs {
    expr {[regexp {^(core_clk|scan_en|test_mode|slice_id\[\d\])$} [regsub {.*/} [get_full_name $pin] {}]] ? [continue] : $pin}
  }]
  set groups [dict create \
    top_launch [register_clock_pins [get_fanin -to $inputs -startpoints_only -flat]] \
    slice_capture [register_clock_pins [get_fanout -from $inputs -endpoints_only -flat]] \
    slice_launch [register_clock_pins [get_fanin -to $outputs -startpoints_only -flat]] \
    top_capture [register_clock_pins [get_fanout -from $outputs -endpoints_only -flat]]]
  sta::worst_slack_cmd max
  puts "registers found and timed ([elapsed])"

  set problems [parasitic_problems]
  set summary {}
  set extremes {}
  puts [format "%-14s %6s %9s %9s %9s" side flops "min ps" "max ps" "mean ps"]
  dict for {group pins} $groups {
    set times {}
    set named {}
    set stray 0
    foreach pin $pins {
      set wanted [string match slice* $group]
      if {[in_slice $pin] != $wanted} { incr stray; continue }
      set time [arrival $pin]
      if {$time eq ""} { lappend problems "[get_full_name $pin] has no core_clk arrival"; continue }
      lappend times $time
      lappend named [list $time [get_full_name $pin]]
    }
    if {![llength $times]} { error "no $group registers" }
    if {$stray} { puts "note: $stray $group registers lie on the other side and are left out" }
    dict set summary $group [stats $times]
    set named [lsort -real -index 0 $named]
    dict set extremes $group [list [lindex $named 0 1] [lindex $named end 1]]
    puts [format "%-14s %6d %9.1f %9.1f %9.1f" $group [llength $times] {*}[dict get $summary $group]]
  }
  dict for {group pins} $extremes {
    puts "$group: earliest [lindex $pins 0], latest [lindex $pins 1]"
  }

  # Capture minus launch of the means, both ways across the boundary
  foreach {launch capture} {top_launch slice_capture slice_launch top_capture} {
    set skew [expr {[lindex [dict get $summary $capture] 2] - [lindex [dict get $summary $launch] 2]}]
    set worst_late [expr {[lindex [dict get $summary $capture] 1] - [lindex [dict get $summary $launch] 0]}]
    set worst_early [expr {[lindex [dict get $summary $capture] 0] - [lindex [dict get $summary $launch] 1]}]
    set verdict pass
    if {$skew > $hold_limit || -$skew > $setup_limit} { set verdict FAIL }
    puts [format "%s to %s: mean skew %+.1f ps (extremes %+.1f and %+.1f), allowed %+.3f to %+.3f, %s" \
      $launch $capture $skew $worst_early $worst_late -$setup_limit $hold_limit $verdict]
    if {$verdict eq "FAIL"} { lappend problems [format "%s to %s skew %+.1f ps" $launch $capture $skew] }
  }

  foreach note $::flat_notes { puts "note: $note" }
  foreach problem $problems { puts "problem: $problem" }
  set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
  puts "clock_skew $corner: $verdict ([elapsed])"
  return [expr {$verdict eq "PASS"}]
}

if {[catch main passed]} {
  puts "clock_skew $corner: FAIL, $passed"
  exit 1
}
exit [expr {!$passed}]
