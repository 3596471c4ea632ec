# Flat timing of mismi_sae and its slices, one corner and mode a session
# FLAT_CORNER=ss|ff FLAT_MODE=func|shift sta -no_init -exit scripts/flat_timing.tcl
source scripts/flat_design.tcl

set corner [string tolower [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : ""}]
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/flat_timing"}]
set path_count 5
set script [file normalize [info script]]

proc ps {seconds} { return [format %.1f [sta::time_sta_ui $seconds]] }

proc in_slice {pin} { return [string match {slice\[*} [get_full_name $pin]] }

# Joined parasitics
# The top SPEF ends a net that crosses into a slice at the slice pin, and the
# slice SPEF starts it at the port. sta keeps the two apart, so the driver on
# one side sees neither the wire nor the loads on the other. Each such net is
# written out once with both sides under the top's name for it; sta leaves
# it unused when it is filed under the slice's name.
proc is_spef_header {line} {
  return [regexp {^\*(DIVIDER|DELIMITER|BUS_DELIMITER|T_UNIT|C_UNIT|R_UNIT) } $line]
}

# Fields of a SPEF line; names keep their backslashes
proc words {line} { return [regexp -all -inline {\S+} $line] }

proc expand_name {token names} {
  if {[regexp {^\*([0-9]+)(.*)$} $token -> index rest]} {
    return "[dict get $names $index]$rest"
  }
  return $token
}

# A node of a slice net as the top names it: ports become the instance's
# pins, everything else goes under the instance. A divider in a slice name
# is part of the name there, as in exponent/_0719_, and sta looks for the
# name exponent inside the slice unless it is escaped.
proc slice_node {token names instance} {
  set token [expand_name $token $names]
  if {[string first : $token] < 0} { return "$instance:$token" }
  return "$instance/[regsub -all {([^\\])/} $token {\1\\/}]"
}

# The slice SPEF's design, header lines, name map, and the nets that reach
# a port, by port: {net total conn cap res}
proc slice_port_nets {file} {
  set channel [open $file]
  fconfigure $channel -buffersize 1000000
  set names [dict create]
  set header {}
  set design ""
  set nets [dict create]
  set section header
  while {[gets $channel line] >= 0} {
    if {$section eq "net"} {
      switch -glob -- $line {
        {\*END} {
          set section between
          if {[llength $ports] > 1} { error "$file: net $net_name reaches the ports [join $ports {, }]" }
          if {[llength $ports]} {
            dict set nets [lindex $ports 0] [list [expand_name $net_name $names] $total $conn $cap $res]
          }
        }
        {\*CONN} - {\*CAP} - {\*RES} { set part [string tolower [string range $line 1 end]] }
        {\*P *} { lappend ports [expand_name [lindex [words $line] 1] $names] }
        "" {}
        default { lappend $part $line }
      }
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      lassign [words $line] -> net_name total
      set section net
      set part ""
      set ports {}
      set conn {}
      set cap {}
      set res {}
      continue
    }
    if {$line eq "*NAME_MAP"} {
      set section map
    } elseif {$line eq "*PORTS"} {
      set section ports
    } elseif {[string match {\*DESIGN *} $line]} {
      set design [string trim [lindex [words $line] 1] \"]
    } elseif {$section eq "map" && [regexp {^\*([0-9]+) (.*)$} $line -> index name]} {
      dict set names $index $name
    } elseif {$section eq "header" && [is_spef_header $line]} {
      lappend header $line
    }
  }
  close $channel
  return [list $design $header $names $nets]
}

# A copy of the top SPEF with each net that reaches a slice pin joined to
# the slice's net behind that pin; returns the count of such nets
proc write_joined_spef {top_spef slice_spef file} {
  lassign [slice_port_nets $slice_spef] design slice_header slice_names slice_nets
  set in [open $top_spef]
  set out [open $file.part w]
  fconfigure $in -buffersize 1000000
  fconfigure $out -buffersize 1000000
  set names [dict create]
  set header {}
  set section header
  set count 0
  while {[gets $in line] >= 0} {
    if {$section eq "net"} {
      lappend block $line
      if {[string match "*\\*D $design" $line]} { set crossing 1 }
      if {$line eq "*END"} {
        set section between
        if {$crossing} {
          set block [joined_net $block $names $design $slice_names $slice_nets]
          incr count
        }
        puts $out [join $block \n]
      }
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      if {$section ne "between" && $header ne $slice_header} {
        error "$top_spef and $slice_spef differ in units or delimiters: $header against $slice_header"
      }
      set section net
      set block [list $line]
      set crossing 0
      continue
    }
    puts $out $line
    if {$line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map" && [regexp {^\*([0-9]+) (.*)$} $line -> index name]} {
      dict set names $index $name
    } elseif {$section eq "header" && [is_spef_header $line]} {
      lappend header $line
    }
  }
  close $in
  close $out
  file rename -force $file.part $file
  return $count
}

# One top net with the slice side of each slice pin on it
proc joined_net {block names design slice_names slice_nets} {
  lassign [words [lindex $block 0]] -> net_name total
  set part ""
  set conn {}
  set cap {}
  set res {}
  set sides {}
  foreach line [lrange $block 1 end-1] {
    switch -- $line {
      *CONN - *CAP - *RES { set part [string tolower [string range $line 1 end]]; continue }
      "" { continue }
    }
    set fields [words $line]
    if {$part ne "conn"} {
      lappend $part [lrange $fields 1 end]
      continue
    }
    lappend conn $line
    if {[lindex $fields end] ne $design} continue
    set pin [expand_name [lindex $fields 1] $names]
    set split [string last : $pin]
    set port [string range $pin [expr {$split + 1}] end]
    if {[dict exists $slice_nets $port]} {
      lappend sides [string range $pin 0 [expr {$split - 1}]] [dict get $slice_nets $port]
    }
  }
  foreach {instance side} $sides {
    lassign $side -> side_total side_conn side_cap side_res
    set total [expr {$total + $side_total}]
    foreach line $side_conn {
      set fields [words $line]
      lappend conn [join [lreplace $fields 1 1 [slice_node [lindex $fields 1] $slice_names $instance]]]
    }
    foreach part {cap res} lines [list $side_cap $side_res] {
      foreach line $lines {
        set fields [lrange [words $line] 1 end]
        set nodes [lmap node [lrange $fields 0 end-1] { slice_node $node $slice_names $instance }]
        lappend $part [concat $nodes [lindex $fields end]]
      }
    }
  }
  set lines [list "*D_NET $net_name [format %g $total]" *CONN {*}$conn]
  foreach part {CAP RES} {
    lappend lines *$part
    set index 0
    foreach fields [set [string tolower $part]] { lappend lines "[incr index] [join $fields]" }
  }
  lappend lines *END
  return $lines
}

# The joined copy is kept beside the reports while its inputs and this
# script stay the same
proc joined_spef {top_spef slice_spef reports} {
  set stamp [lmap file [list $top_spef $slice_spef $::script] {
    list [file normalize $file] [file size $file] [file mtime $file]
  }]
  set joined $reports/[file rootname [file tail $top_spef]].joined.spef
  if {[file isfile $joined] && [file isfile $joined.stamp]} {
    set channel [open $joined.stamp]
    set old [read -nonewline $channel]
    close $channel
    if {$old eq $stamp} { return $joined }
  }
  file delete $joined.stamp
  set count [write_joined_spef $top_spef $slice_spef $joined]
  set channel [open $joined.stamp w]
  puts $channel $stamp
  close $channel
  puts "joined $count nets across the slice pins into $joined ([elapsed])"
  return $joined
}

# Loaded drivers without parasitics, inside the slices and at the top: every
# driver with no parasitics that drives a wire, and every partly annotated
# one, whose loads past its network are left out.
proc missing_parasitics {} {
  set counts {slices 0 top 0}
  set ::unannotated_examples {}
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set partly 0
  foreach line [split $text \n] {
    if {[string match "Found * partially *" $line]} { set partly 1; continue }
    # Loads of a partly annotated driver come indented under it
    if {[string match "  *" $line]} continue
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set side [expr {[string match {slice\\\[*} $name] ? "slices" : "top"}]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      if {!$partly && ![drives_wire $pin]} continue
    } elseif {![llength [get_ports -quiet $name]]} {
      # A name that does not resolve counts, so that no driver slips past
      set name "$name (not found)"
    }
    dict incr counts $side
    if {[llength $::unannotated_examples] < 5} { lappend ::unannotated_examples $name }
  }
  return $counts
}

# Wire edges reach loads across the slice boundary, unlike the pins of the
# driver's own net, which end at the slice port.
proc drives_wire {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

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

proc main {} {
  global corner mode reports path_count flat_notes
  if {$corner ni {ss ff}} { error "FLAT_CORNER is '$corner', not ss or ff" }
  if {$mode ni {func shift}} { error "FLAT_MODE is '$mode', not func or shift" }
  file mkdir $reports
  sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]

  set ::flat_start [clock seconds]
  set slice_spef [flat_input FLAT_SLICE_SPEF build/token_slice/final.spef]
  set top_spef [flat_input FLAT_TOP_SPEF build/mismi_sae/6_final.spef 1]
  if {$top_spef ne ""} { set ::env(FLAT_TOP_SPEF) [joined_spef $top_spef $slice_spef $reports] }
  set slices [read_flat $corner $mode]

  # Whole design
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_failing [sta::endpoint_violation_count min]
  puts "timed ([elapsed])"

  # Every loaded net inside the slices carries the slice's parasitics, and
  # every one at the top once the top has a SPEF
  set missing [missing_parasitics]
  puts "unannotated loaded drivers: [dict get $missing slices] in the slices, [dict get $missing top] at the top"
  set problems {}
  set examples [join $::unannotated_examples {, }]
  if {[dict get $missing slices]} {
    lappend problems "[dict get $missing slices] slice drivers without parasitics, such as $examples"
  }
  if {$top_spef ne "" && [dict get $missing top]} {
    lappend problems "[dict get $missing top] top drivers without parasitics, such as $examples"
  }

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
