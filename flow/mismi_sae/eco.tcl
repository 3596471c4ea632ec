# Timing ECO on the routed top
# Cells change threshold-voltage flavour only, which keeps every outline and
# pin, so no wire changes. Each step loads one corner: with SS and FF in one
# session, swaps gave wrong FF hold figures (run top-eco-probe). The clock
# steps move the slices' clock, timing each choice at SS (clock_ss) and
# then at FF (clock), the setup step mends SS, the hold step FF. Nets that
# still break a slew or load limit are listed for the electrical step
# (eco_electrical.tcl), which rewires spare cells and routes them again.
# Its route changes the wires of the whole top, and its repeaters cost
# setup (run top-f: +5.9 ps before, -38.7 ps at sign-off), so the setup and
# hold steps run once more on the rerouted top with its own extraction, as
# resetup and rehold.
source flow/mismi_sae/backend.tcl
set step $::env(ECO_STEP)
set corner [dict get {clock_ss SS clock FF setup SS hold FF resetup SS rehold FF} $step]
set spef $build/[expr {$step in {resetup rehold} ? "5_2_eco_routed" : "5_2_route"}].spef
set corners [list $corner]

# The database opens without routing layers and without the resizer's
# repair commands. A repair_timing swap marked its nets for the global
# router, which crashed with no routing loaded (SIGSEGV in addDirtyNet),
# and with an incremental routing loaded it left 3,549 nets without their
# wires. Plain swaps keep every wire.
define_corners $corner
foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
read_db $build/[dict get {clock_ss 5_2_route clock 5_2_route setup 5_2_eco_clock hold 5_2_eco_setup \
  resetup 5_2_eco_routed rehold 5_2_eco_resetup} $step].odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
read_spef $spef
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose from the timing at the time they are read.
# Read before the parasitics, they chose a register 70 ps from the mean at
# FF (run top-c at global routing), and hold repair slowed every fill input
# by that much. They are read again with the parasitics in, and these are
# read after them once more, as a load set by the constraints needs.
read_sdc $flow_sdc
read_spef $spef
set summary $build/reports/eco_timing.txt
if {$step eq "clock_ss"} { file delete $summary }
set block [ord::get_db_block]

proc report_step {title} {
  global corner summary
  set path_delay [expr {$corner eq "SS" ? "max" : "min"}]
  report_lines [list $title [format "%s %s  WNS %8.1f ps  TNS %10.1f ps" \
    [expr {$corner eq "SS" ? "setup" : "hold "}] $corner \
    [worst_slack_at $corner $path_delay] [total_slack_at $corner $path_delay]]] $summary
}

# Pins over a slew or load limit at this corner, or within electrical_margin
# of it, for the electrical step: one line a pin, with the limit and
# whether the pin is over it or only within the margin. Sign-off
# read 23.1 fF on reduce/_17016_/Y at FF against 23.04, where this timer
# reads 22.99 to 23.10 fF, the load's two pin capacitances (run top-e).
set electrical_margin 0.02
proc list_electrical {file} {
  global electrical_margin
  report_check_types -max_slew -max_capacitance -max_count 500 > $file.report
  set channel [open $file.report]
  set lines [split [read $channel] \n]
  close $channel
  set kind ""
  set listed {}
  set over {slew 0 capacitance 0}
  set read {slew 0 capacitance 0}
  set past {slew 0 capacitance 0}
  foreach line $lines {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit slack]} {
      if {$kind eq ""} { error "electrical report: a pin outside a section: $line" }
      dict incr read $kind
      if {$slack < 0} { dict incr over $kind }
      if {$slack >= $electrical_margin * $limit} { dict set past $kind 1 }
      if {$slack < $electrical_margin * $limit} { lappend listed "$pin $kind [expr {$slack < 0 ? "over" : "within"}]" }
    } elseif {[regexp {VIOLATED|MET} $line]} {
      error "electrical report: line not understood: $line"
    }
  }
  # The report reached past the margin, and the timer's own counts agree
  foreach kind {slew capacitance} {
    if {[dict get $read $kind] == 0 || ([dict get $read $kind] >= 500 && ![dict get $past $kind])} {
      error "electrical report: [dict get $read $kind] $kind pins read, none past the margin"
    }
  }
  # The timer's count of load pins can be lower than its report: on the
  # routed top of run top-f it counted 0 where the report gave
  # reduce/_17016_/Y at 23.10 fF against 23.04, so the report must hold at
  # least the pins the timer counts
  if {[dict get $over slew] < [sta::max_slew_violation_count] || [dict get $over capacitance] < [sta::max_capacitance_violation_count]} {
    error "electrical report: read [dict get $over slew] slew and [dict get $over capacitance] load pins over,\
      the timer counts [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count]"
  }
  set channel [open $file w]
  foreach line $listed { puts $channel $line }
  close $channel
  return [llength $listed]
}

# Flavour swap
# ASAP7 names a cell's flavour by its suffix: SL is the fastest, then L,
# then R. Returns 1 if the cell changed.
proc swap_flavour {inst flavour {quiet ""}} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem current] || $current eq $flavour} { return 0 }
  if {[llength [get_lib_cells -quiet */$stem$flavour]] == 0} { return 0 }
  replace_cell [$inst getName] $stem$flavour
  if {$quiet eq ""} { puts [format "swap %-60s %s to %s" [$inst getName] $master $flavour] }
  return 1
}

proc faster_flavour {inst} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> current]} { return 0 }
  if {$current eq "SL"} { return 0 }
  return [swap_flavour $inst [dict get {R L L SL} $current]]
}

# Cells of a path between its launch and capture, and the launch
proc path_cells {path_end} {
  set path [$path_end path]
  set start_pin [[$path start_path] pin]
  set start [$start_pin instance]
  set end [[$path_end pin] instance]
  set cells {}
  foreach pin [$path pins] {
    if {$pin eq $start_pin} break
    set inst [$pin instance]
    if {$inst eq $start} break
    if {![$inst is_leaf] || $inst eq $end} continue
    lappend cells [sta::sta_to_db_inst $inst]
  }
  return [list [lsort -unique $cells] [sta::sta_to_db_inst $start]]
}

# Outline and pins of every cell, to prove that no wire needs to change
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
  }
  return $places
}
set before [cell_places]

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
set routed_before [routed_nets]

# Slice clock
# The clock skew check compares the mean clock arrival at the registers on
# each side of the slice ports, both ways across them, at SS and at FF.
# Moving the slices' clock earlier takes the same amount off the lead of
# the slices' capturing registers over the top's launching ones and adds it
# to the lead of the top's capturing registers over the slices' launching
# ones. The slices share the trunk of their tree from the clock port to the
# middle of the core, so every slice moves by the same amount. In run
# top-f the clock step took slice_clk_root and slice_clk_trunk_2 to SL,
# which moved the slices about 5.3 ps earlier at FF and 15.6 ps at SS; FF
# then passed with 5.7 ps against the 8 ps hold uncertainty, and SS failed
# with 11.5 ps: a cell's delay falls more at SS than at FF for the same
# swap. So each trunk buffer may take any of the three flavours, each choice
# is timed at SS (step clock_ss) and at FF (step clock), and the one kept
# leaves the most room against both limits, counted from run top-f's
# choice: at FF it may move up to 2.3 ps less than that choice, and at SS it
# must move at least 3.5 ps less.
set slice_clock_reference {slice_clk_root SL slice_clk_trunk_2 SL}
set slice_clock_ff_room 2.3
set slice_clock_ss_excess 3.5

proc slice_trunk {} {
  set trunk {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^slice_clk_(root|trunk_[0-9]+|middle)$} [$inst getName]]} { lappend trunk $inst }
  }
  if {[llength $trunk] < 2} { error "the slice clock trunk has [llength $trunk] buffers" }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk]
}

proc slice_clock_pins {} {
  set pins {}
  dict for {id inst} [slice_numbers] { lappend pins [get_pins [$inst getName]/core_clk] }
  return $pins
}

proc slice_clock_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# A choice is a dictionary from trunk buffer to flavour
proc trunk_choice {trunk} {
  set choice {}
  foreach inst $trunk {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      error "[$inst getName] has no flavour: [[$inst getMaster] getName]"
    }
    dict set choice [$inst getName] $flavour
  }
  return $choice
}

proc trunk_choices {trunk} {
  set choices [list {}]
  foreach inst $trunk {
    regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem
    set next {}
    foreach choice $choices {
      foreach flavour {R L SL} {
        if {[llength [get_lib_cells -quiet */$stem$flavour]] == 0} continue
        lappend next [concat $choice [list [$inst getName] $flavour]]
      }
    }
    set choices $next
  }
  return $choices
}

proc apply_choice {choice} {
  set block [ord::get_db_block]
  dict for {name flavour} $choice { swap_flavour [$block findInst $name] $flavour quiet }
}

if {$step eq "clock_ss"} {
  # Advance of the slice pins' mean clock at SS for every choice of the
  # trunk's flavours, for the clock step. Nothing is saved.
  report_step {routed and extracted}
  set trunk [slice_trunk]
  set slice_pins [slice_clock_pins]
  set routed [trunk_choice $trunk]
  set clock_before [slice_clock_mean $slice_pins]
  set channel [open $build/5_2_eco_clock_SS.txt w]
  set choices [trunk_choices $trunk]
  foreach choice $choices {
    apply_choice $choice
    puts $channel [list $choice [expr {$clock_before - [slice_clock_mean $slice_pins]}]]
  }
  close $channel
  apply_choice $routed
  if {abs([slice_clock_mean $slice_pins] - $clock_before) > 0.01} { error "the trunk did not return to its routed flavours" }
  report_lines [list "slice clock at SS: [llength $choices] choices of the trunk's flavours timed"] $summary
  exit
} elseif {$step eq "clock"} {
  # Slice abstract
  # The stages before may have been built against an earlier abstract of
  # the slice (make TOP_VIEWS=... for the clock-tree views). The database
  # takes the master of the abstract given now, so that the DEF, the GDS
  # and sign-off see its obstructions. A library keeps the name of its
  # file, so the abstract is read from a copy with a name of its own.
  set old [[ord::get_db] findMaster $slice_master]
  set copy $build/slice_refresh.lef
  file copy -force $slice_lef $copy
  read_lef $copy
  file delete $copy
  set new [[[ord::get_db] findLib slice_refresh] findMaster $slice_master]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $old} continue
    if {![$inst swapMaster $new]} { error "[$inst getName] takes no master from $slice_lef" }
    incr swapped
  }
  set old_lib [$old getLib]
  odb::dbMaster_destroy $old
  if {[llength [$old_lib getMasters]] == 0} { odb::dbLib_destroy $old_lib }
  report_lines [list "slice master from $slice_lef on $swapped instances"] $summary

  # Well taps
  # Sign-off counts a tap inside a slice only if the top places the same
  # tap cell, so the spine's taps take the slice's flavour. The two share
  # one abstract. A top from the taps stage since then has them already.
  set slice_tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match TAPCELL_ASAP7_75t_* [[$inst getMaster] getName]] || $slice_tap eq [$inst getMaster]} continue
    $inst swapMaster $slice_tap
    incr swapped
  }
  report_lines [list "well taps to [$slice_tap getName]: $swapped"] $summary
  report_step {routed and extracted}

  # Slice clock
  # Every choice of the trunk's flavours was timed at SS by the clock_ss
  # step; this one times them at FF and keeps the one that leaves the most
  # room in both corners.
  set ss_advance [read [set channel [open $build/5_2_eco_clock_SS.txt]]]
  close $channel
  set trunk [slice_trunk]
  set slice_pins [slice_clock_pins]
  set routed [trunk_choice $trunk]
  set clock_before [slice_clock_mean $slice_pins]
  set reference $routed
  dict for {name flavour} $slice_clock_reference {
    if {![dict exists $routed $name]} { error "the slice clock trunk has no $name" }
    dict set reference $name $flavour
  }
  set ff_advance {}
  foreach choice [trunk_choices $trunk] {
    if {![dict exists $ss_advance $choice]} { error "the clock_ss step did not time the trunk choice $choice" }
    apply_choice $choice
    dict set ff_advance $choice [expr {$clock_before - [slice_clock_mean $slice_pins]}]
  }
  if {![dict exists $ff_advance $reference]} { error "the reference choice $reference was not timed" }
  set slice_clock_ff_least [expr {[dict get $ff_advance $reference] - $slice_clock_ff_room}]
  set slice_clock_ss_most [expr {[dict get $ss_advance $reference] - $slice_clock_ss_excess}]
  set best ""
  set best_room -1e9
  dict for {choice ff} $ff_advance {
    set ss [dict get $ss_advance $choice]
    set room [expr {min($ff - $slice_clock_ff_least, $slice_clock_ss_most - $ss)}]
    if {$room > $best_room} {
      set best $choice
      set best_room $room
      set best_advance [list $ss $ff]
    }
  }
  apply_choice $best
  set changed {}
  dict for {name flavour} $best {
    if {[dict get $routed $name] ne $flavour} { lappend changed "$name to $flavour" }
  }
  set arrivals [lmap pin $slice_pins { get_property $pin arrival_max_rise }]
  report_lines [list \
    [format "slice clock: %s; slice pins %.1f ps earlier at SS (at most %.1f) and %.1f ps at FF (at least %.1f), %.1f ps of room" \
      [expr {[llength $changed] ? [join $changed ", "] : "trunk as routed"}] [lindex $best_advance 0] \
      $slice_clock_ss_most [lindex $best_advance 1] $slice_clock_ff_least $best_room] \
    [format "slice pins at FF now %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]] $summary
  if {$best_room < 0} {
    report_lines [list "slice clock: no choice of the trunk's flavours meets both corners"] $summary
  }
  report_step {after the slice clock}
} elseif {$step in {setup resetup}} {
  report_step [dict get {setup {after the clock step} resetup {rerouted after the electrical step and extracted}} $step]

  # Setup
  # Each round takes every cell of the failing paths one flavour faster
  for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 5]
    set cells {}
    foreach path_end $paths {
      lassign [path_cells $path_end] between launch
      foreach inst [concat $between [list $launch]] {
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { dict set cells [$inst getName] $inst }
      }
    }
    set swapped 0
    dict for {name inst} $cells { incr swapped [faster_flavour $inst] }
    report_lines [list "setup round $round: [llength $paths] endpoints under 5 ps, $swapped cells faster"] $summary
    if {$swapped == 0} break
  }
  report_step {after flavour swaps on setup paths}

  # Scan inputs of the slices
  # Timed flat across the hierarchy, scan_in[6] into slice 3's first scan
  # flop missed setup at SS by 25.6 ps (run top-c), while the slice's view,
  # which this timer reads, meets it; the path is the port buffer and the
  # repeaters of the placement stage, up to 450 um of wire. They take SL.
  set swapped 0
  set repeaters 0
  foreach inst [$block getInsts] {
    if {![string match scan_in_*_repeater_* [$inst getName]]} continue
    incr repeaters
    incr swapped [swap_flavour $inst SL]
  }
  report_lines [list "scan inputs: $swapped of $repeaters repeaters to SL"] $summary
  report_step {after the scan input repeaters}

  # Slew
  # The driver of each net over the slew limit takes the fastest flavour
  set file $build/reports/eco_slew_before.txt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set pins [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} [read $channel]]
  close $channel
  set drivers {}
  foreach {match pin} $pins {
    set net_pins [get_pins -of_objects [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]]
    foreach driver $net_pins {
      if {[get_property $driver direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst ne "NULL"} { dict set drivers [$inst getName] $inst }
    }
  }
  set swapped 0
  dict for {name inst} $drivers {
    if {![[$inst getMaster] isBlock]} { incr swapped [swap_flavour $inst SL] }
  }
  report_lines [list "slew: [expr {[llength $pins] / 2}] pins over, $swapped of [dict size $drivers] drivers to SL"] $summary
  report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_slew_after.txt
  report_step {after flavour swaps on slew}
  set count [list_electrical $build/5_2_eco_electrical_SS.txt]
  report_lines [list "electrical at SS: $count pins left for the electrical step"] $summary

  # Setup margin of each flop at SS, for the hold step: the worse of the
  # paths into its D and out of its QN, in ps
  set channel [open $build/5_2_eco_margins.txt w]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
    set margin 1e9
    foreach pin {D QN} {
      set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
      if {$slack ne "" && $slack < $margin} { set margin $slack }
    }
    puts $channel [list [$inst getName] $margin]
  }
  close $channel
  # and the setup slack at SS of each flop's D and SI
  # The timer gets names without the database's escapes. Inside a list, the
  # escaped brackets of a name such as query/slice_cmd_op\[3\]$_DFF_P_
  # matched nothing, which left 9,026 of 9,273 flops out of this file in
  # run top-f.
  set channel [open $build/5_2_eco_pin_slack.txt w]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
    set plain [string map {\\ {}} [$inst getName]]
    foreach name {D SI} {
      if {[$inst findITerm $name] eq "NULL"} continue
      set pin [get_pins -quiet $plain/$name]
      if {[llength $pin] != 1} { error "no pin $plain/$name for the timer" }
      set slack [get_property $pin slack_max]
      if {$slack ne ""} { puts $channel [list [get_full_name $pin] $slack] }
    }
  }
  close $channel
} else {
  # Hold
  # Each failing path's cells after its launch take the slowest flavour. A
  # path straight from a flop's QN to the next flop's SI has none, so its
  # launch flop takes it.
  report_step [dict get {hold {after the setup step} rehold {after the setup step on the rerouted top}} $step]
  set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
  set cells {}
  foreach path_end $paths {
    lassign [path_cells $path_end] between launch
    if {[llength $between] == 0} { set between [list $launch] }
    foreach inst $between {
      if {$inst ne "NULL"} { dict set cells [$inst getName] $inst }
    }
  }
  set swapped 0
  dict for {name inst} $cells {
    if {![[$inst getMaster] isBlock]} { incr swapped [swap_flavour $inst R] }
  }
  report_lines [list "hold: [llength $paths] failing endpoints, $swapped of [dict size $cells] cells to R"] $summary
  report_step {after flavour swaps on hold paths}

  # A capture flop of a path that still fails takes the slowest flavour
  # too, if its setup margin at SS allows: an R flop for an L one cost
  # 8 ps on its D and 27 ps on its QN at SS, and gained 2.5 ps of hold at FF
  # on f_addr[0] to fill/taken_addr[0] (run top-eco, sign-off parasitics).
  set capture_margin 40.0
  set margins [read [set channel [open $build/5_2_eco_margins.txt]]]
  close $channel
  set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
  set swapped 0
  set short 0
  set kept 0
  # The timer's path ends go stale once a cell changes: their pins are taken first
  set ends [lmap path_end $paths { $path_end pin }]
  foreach pin $ends {
    set end [sta::sta_to_db_inst [$pin instance]]
    if {$end eq "NULL" || [[$end getMaster] isBlock]} continue
    if {![dict exists $margins [$end getName]] || [dict get $margins [$end getName]] < $capture_margin} {
      incr short
      continue
    }
    # An R flop has a longer hold time on SI: the 28 scan links of run
    # top-c went from -10.4 to -12.6 ps, so a swap stays only if the
    # endpoint gains
    set slack [get_property $pin slack_min]
    regexp {_ASAP7_75t_(R|L|SL)$} [[$end getMaster] getName] -> flavour
    if {![swap_flavour $end R]} continue
    if {[get_property $pin slack_min] > $slack} {
      incr swapped
    } else {
      swap_flavour $end $flavour
      incr kept
    }
  }
  report_lines [list "hold: [llength $ends] endpoints still failing, $swapped capture flops to R, $short without the setup margin, $kept kept as they were since R did not help"] $summary
  report_step {after flavour swaps on capture flops}
  set count [list_electrical $build/5_2_eco_electrical_FF.txt]
  report_lines [list "electrical at FF: $count pins left for the electrical step"] $summary
}

# No cell moved, grew or appeared, and every wire stayed
set after [cell_places]
if {[routed_nets] != $routed_before} { error "the ECO left [expr {$routed_before - [routed_nets]}] nets without wires" }
if {[dict size $after] != [dict size $before]} { error "the ECO changed the cell count" }
dict for {name place} $before {
  if {[dict get $after $name] ne $place} { error "the ECO moved or resized $name" }
}

save_top_stage [dict get {clock 5_2_eco_clock setup 5_2_eco_setup hold 5_2_eco_hold resetup 5_2_eco_resetup rehold 5_2_eco} $step]
