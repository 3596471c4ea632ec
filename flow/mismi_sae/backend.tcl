# Settings of the mismi_sae stages from the clock tree on
source flow/mismi_sae/settings.tcl
source flow/common/area.tcl
source flow/common/report.tcl
suppress_message STA 1212

set corners {SS FF}
set flow_sdc flow/mismi_sae/flow.sdc

# Hold repair keeps 10 ps at every corner, for the slices' final views
set hold_margin 10

# Clock tree wires
# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 to
# M7, so its wires take M5's RC (19 ohm/um), as in the slice.
proc set_clock_tree_rc {} {
  set_wire_rc -clock -layer M5
}

# Opens a stage's database with both repair corners and the flow constraints.
# Stages after the tree read them with the clock propagated.
proc open_top_stage {stage {built 1}} {
  global build corners platform min_routing_layer max_routing_layer dont_use flow_sdc
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
  }
  read_db $build/$stage.odb
  if {$built} { set ::clock_tree_built 1 }
  read_sdc $flow_sdc
  source $platform/setRC.tcl
  set_clock_tree_rc
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_dont_use $dont_use
}

proc save_top_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# Setup at SS and hold at FF, as summary lines
proc report_top_timing {file} {
  report_lines [list \
    [format "setup SS  WNS %8.1f ps  TNS %10.1f ps" [worst_slack_at SS max] [total_slack_at SS max]] \
    [format "hold  FF  WNS %8.1f ps  TNS %10.1f ps" [worst_slack_at FF min] [total_slack_at FF min]]] $file
}

# Slice insertion delay
# The mean of the early and late clock-tree arcs on the slice view's clock
# pin, rise and fall, in ps
proc slice_insertion {corner} {
  set file [open $::env(TOP_SLICE_LIB_$corner)]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} { error "no core_clk pin in the $corner view" }
  set end [string first {pin(} $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set values [regexp -all -inline {values\("([-0-9.]+)"\)} $body]
  set delays {}
  foreach {match value} $values { lappend delays $value }
  if {[llength $delays] != 4} { error "the $corner view's core_clk has [llength $delays] tree arcs, not 4" }
  return [expr {[tcl::mathop::+ {*}$delays] / 4.0}]
}

# Clock balance between the top's registers and the slices' clock pins, in ps
proc report_clock_balance {file} {
  global corners
  set block [ord::get_db_block]
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set lines {}
  foreach corner $corners {
    foreach clock {core_clk ring_clk} {
      set times {}
      dict for {pin by_corner} [dict get $registers $clock] {
        lappend times [expr {[dict get $by_corner $corner] * 1e12}]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "%-8s %s registers  mean %6.1f  from %6.1f to %6.1f ps  (%d)" $clock $corner \
        $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
      if {$clock ne "core_clk"} continue
      set pins {}
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/core_clk]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        lappend pins [expr {[dict get $arrival core_clk $corner] * 1e12}]
      }
      set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
      set insertion [slice_insertion $corner]
      lappend lines [format "%-8s %s slice pins mean %6.1f  from %6.1f to %6.1f ps, insertion %6.1f ps, slice registers %+6.1f ps from the top's" \
        $clock $corner $pin_mean [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $insertion \
        [expr {$pin_mean + $insertion - $mean}]]
    }
  }
  report_lines $lines $file
}

# Worst clock-pin slew over the registers and the slices at one corner, in ps
proc report_clock_slew {corner file} {
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  set where ""
  set over 0
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 3])}]
    }
    if {$slew > 60.0} { incr over }
    if {$slew > $worst} { set worst $slew; set where [get_full_name $pin] }
  }
  report_lines [list [format "clock slew %s worst %6.1f ps at %s, %d pins over 60 ps" $corner $worst $where $over]] $file
}

# Output of a report command that takes no redirection, into a file
proc write_report {file args} {
  sta::redirect_file_begin $file
  {*}$args
  sta::redirect_file_end
}

# Skew among our registers and the slices' pins, then with the slices'
# insertion delay counted in
proc write_skew_report {file} {
  write_report $file report_clock_skew
  sta::redirect_file_append_begin $file
  report_clock_skew -include_internal_latency
  sta::redirect_file_end
}

# Slice clock trunk
# Its nets run up to 300 um along the spine. With the layer range of every
# tree net, the west leg came out on M2 to M4 and the east on M6, and the
# slices' clock pins lay 65 ps apart at FF once routed (run top-e). The
# trunk is routed again alone, with M6 and M7 for its buffers' nets, and the
# detailed router follows the guides it leaves. The router keeps only these
# nets from then on, so this is a session's last global route.
proc route_slice_trunk {summary} {
  global build min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  set trunk_nets {}
  foreach net [$block getNets] {
    if {[string match slice_clk_*_net [$net getName]]} { lappend trunk_nets [$net getName] }
  }
  if {![llength $trunk_nets]} { error "no slice clock trunk nets" }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
  set_nets_to_route $trunk_nets
  global_route -congestion_report_file [congestion_report_file $build/reports/congestion_trunk.rpt]
  set lines {}
  foreach name $trunk_nets {
    set lengths {}
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}]
      if {$length >= 1.0} { dict incr lengths [[$guide getLayer] getName] [expr {round($length)}] }
    }
    lappend lines "trunk $name guides (um): $lengths"
  }
  report_lines $lines $summary
}

