# Hold buffers of a routed database, by the endpoints they serve
# From the repository root: HOLD_LEVEL=token_slice|mismi_sae HOLD_DB=... HOLD_SPEF=... openroad -no_init -exit scripts/hold_classes.tcl
# Optional: HOLD_STAGES (earlier databases, oldest first), HOLD_REPORT, HOLD_THREADS, HOLD_UNCLASSIFIED_SHARE
set level [expr {[info exists ::env(HOLD_LEVEL)] ? $::env(HOLD_LEVEL) : ""}]
set threads [expr {[info exists ::env(HOLD_THREADS)] ? $::env(HOLD_THREADS) : 3}]
set unclassified_share [expr {[info exists ::env(HOLD_UNCLASSIFIED_SHARE)] ? $::env(HOLD_UNCLASSIFIED_SHARE) : 0.02}]
set report_channel ""
set classes {spine scan sram gate_branch rest}
set class_titles {
  spine "inputs from the spine"
  scan "scan inputs (SI)"
  sram "SRAM outputs"
  gate_branch "register to register across clock-gate branches"
  rest "the rest"
}

proc env_or {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $default }
  return $::env($name)
}

proc say {line} {
  puts $line
  if {$::report_channel ne ""} { puts $::report_channel $line }
}

proc ps {seconds} { return [sta::time_sta_ui $seconds] }

proc sta_name {object} { return [string map {\\ {}} [$object getName]] }

proc is_hold_buffer {inst} { return [regexp {^hold\d+$} [lindex [split [$inst getName] /] end]] }

proc hold_buffer_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} { dict set names [$inst getName] [[$inst getMaster] getName] }
  }
  return $names
}

# Database and constraints as the level's stages open them
proc open_level {level database spef threads} {
  global hold_scene spine_master
  if {![file exists $database]} { error "no database $database" }
  if {![file exists $spef]} { error "no SPEF $spef" }
  set ::hold_spef $spef
  switch $level {
    token_slice {
      env_or FLOW_COMMON flow/common
      env_or TS_FLOW flow/token_slice
      env_or FUNC_SDC constraints/token_slice.func.sdc
      env_or FLOW_SDC $::env(TS_FLOW)/flow.sdc
      set ::env(THREADS) $threads
      set ::env(STAGE_IN) $database
      uplevel #0 {
        source $::env(TS_FLOW)/setup.tcl
        source $::env(TS_FLOW)/backend.tcl
        open_built_stage
        foreach corner $corners { read_spef -corner $corner $::hold_spef }
        read_sdc $::env(FLOW_SDC)
      }
      set hold_scene ff
      set spine_master ""
    }
    mismi_sae {
      env_or TOP_BUILD [file dirname $database]
      env_or TOP_SLICE_LEF build/token_slice/views/token_slice.lef
      env_or TOP_SLICE_LIB_SS build/token_slice/views/token_slice_ss.lib
      env_or TOP_SLICE_LIB_FF build/token_slice/views/token_slice_ff.lib
      set ::env(TOP_THREADS) $threads
      if {[file normalize [file dirname $database]] ne [file normalize $::env(TOP_BUILD)]} {
        error "the top's stages open databases in TOP_BUILD ($::env(TOP_BUILD)), not [file dirname $database]"
      }
      set ::hold_stage [file rootname [file tail $database]]
      uplevel #0 {
        source flow/mismi_sae/backend.tcl
        open_top_stage $::hold_stage
        foreach corner $corners { read_spef -corner $corner $::hold_spef }
        read_sdc $flow_sdc
      }
      set hold_scene FF
      set spine_master token_slice
    }
    default { error "HOLD_LEVEL is '$level', not token_slice or mismi_sae" }
  }
}

# ICG instances between the clock root and a clock pin, root first
proc clock_branch {iterm} {
  global branch_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set key [$net getName]
  if {[info exists branch_of_net($key)]} { return $branch_of_net($key) }
  set branch {}
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set branch [concat [clock_branch [$driver findITerm CLK]] [list [sta_name $driver]]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} { set branch [clock_branch $input] }
    }
  }
  set branch_of_net($key) $branch
  return $branch
}

proc branch_name {branch} {
  return [expr {[llength $branch] ? [join $branch >] : "ungated"}]
}

proc inst_is_block {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

# Kind of endpoint pin, for the breakdown of a class
proc endpoint_kind {pin} {
  global spine_master
  if {[$pin is_top_level_port]} { return "output port" }
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  set name [get_property $pin lib_pin_name]
  if {[inst_is_block $inst]} {
    return [expr {$master eq $spine_master ? "slice input" : "SRAM input"}]
  }
  if {[string match ICG* $master]} { return "clock gate $name" }
  return "flop $name"
}

proc stats {values} {
  set count [llength $values]
  if {!$count} { return {0 0 0 0 0} }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / $count}]
  set squares 0.0
  foreach value $values { set squares [expr {$squares + ($value - $mean) ** 2}] }
  return [list $count $mean [expr {sqrt($squares / $count)}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc format_stats {values} {
  lassign [stats $values] count mean sd low high
  return [format "%7.1f %6.1f %7.1f %7.1f" $mean $sd $low $high]
}

# Early arrival of the rising clock at a register's clock pin in the hold
# scene, in ps
proc clock_pin_arrival {pin} {
  global hold_scene
  set vertex [lindex [$pin vertices] 0]
  set earliest ""
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene] || $scene ne $hold_scene} continue
    set time [ps [$path arrival]]
    if {$earliest eq "" || $time < $earliest} { set earliest $time }
  }
  $paths finish
  return $earliest
}

# Clock arrivals, delays and class of one hold path, in ps
proc path_row {path_end} {
  global spine_master
  set end_pin [$path_end pin]
  set row [dict create endpoint [get_full_name $end_pin]]
  set capture_path [$path_end target_clk_path]
  if {$capture_path eq "NULL" || $capture_path eq ""} { return [dict set row problem "no capture clock"] }
  set start_path [[$path_end path] start_path]
  set start [$start_path pin]

  # Delay of the hold buffers on the path, input to output
  set buffer_delay 0.0
  set previous_pin ""
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_pin ne "" && ![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "Y"
        && [$pin instance] eq [$previous_pin instance] && [is_hold_buffer [sta::sta_to_db_inst [$pin instance]]]} {
      set buffer_delay [expr {$buffer_delay + $arrival - $previous_arrival}]
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }

  # Launch at the clock pin of the start register or macro, or at the port
  # with its input delay
  set port [$start is_top_level_port]
  set launch_pin ""
  if {$port} {
    set launch [ps [$start_path arrival]]
  } else {
    set launch_pin [get_pins -quiet -of_objects [$start instance] -filter "is_register_clock == 1"]
    if {[llength $launch_pin] != 1} { return [dict set row problem "no clock pin at [get_full_name $start]"] }
    set launch [clock_pin_arrival $launch_pin]
    if {$launch eq ""} { return [dict set row problem "no clock at [get_full_name $launch_pin]"] }
  }
  set capture [ps [$capture_path arrival]]
  set required [ps [$path_end data_required_time]]
  set arrival [ps [$path_end data_arrival_time]]
  set library_hold [ps [$path_end margin]]
  set slack [ps [$path_end slack]]
  set capture_branch [clock_branch [sta::sta_to_db_pin [$capture_path pin]]]

  # Class
  set macro [expr {!$port && [inst_is_block [$start instance]]}]
  set launch_branch ""
  if {!$port} { set launch_branch [clock_branch [sta::sta_to_db_pin $launch_pin]] }
  set crossing [expr {$launch_branch ne $capture_branch}]
  if {$port} {
    set class spine
    set source "port [regsub {[\[_].*} [get_full_name $start] {}]"
  } elseif {$macro && [get_property [$start instance] ref_name] eq $spine_master} {
    set class spine
    set source "slice output"
  } elseif {![$end_pin is_top_level_port] && [get_property $end_pin lib_pin_name] eq "SI"} {
    set class scan
    set source [expr {$crossing ? "across branches" : "same branch"}]
  } elseif {$macro} {
    set class sram
    set source [get_property [$start instance] ref_name]
  } else {
    set class [expr {$crossing ? "gate_branch" : "rest"}]
    set source [expr {$crossing ? "across branches" : "same branch"}]
  }
  return [dict merge $row [dict create class $class launch $launch capture $capture skew [expr {$capture - $launch}] \
    library_hold $library_hold other [expr {$required - $capture - $library_hold}] \
    requirement [expr {$required - $launch}] data [expr {$arrival - $launch}] buffers $buffer_delay \
    slack $slack before [expr {$slack - $buffer_delay}] kind [endpoint_kind $end_pin] source $source \
    pair "[branch_name $launch_branch] -> [branch_name $capture_branch]"]]
}

proc main {} {
  global level threads unclassified_share classes class_titles hold_scene spine_master hold_margin
  if {[catch {set database $::env(HOLD_DB)}]} { error "HOLD_DB is not set" }
  if {[catch {set spef $::env(HOLD_SPEF)}]} { error "HOLD_SPEF is not set" }
  open_level $level $database $spef $threads
  set block [ord::get_db_block]
  set report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : ""}]
  if {$report ne ""} { set ::report_channel [open $report w] }
  say "hold classes of $level, $database with $spef, hold at $hold_scene, repair margin $hold_margin ps"

  # Hold buffers
  # The repair names its buffers hold<N>, in the hierarchy of the net it cuts
  set names [hold_buffer_names $block]
  if {![dict size $names]} { error "no hold buffers (instances named hold<N>) in $database" }
  dict for {name master} $names {
    if {![string match BUF* $master]} { error "$name is a $master, not a buffer" }
  }
  say "[dict size $names] hold buffers"

  # Stage of each buffer
  # Each buffer belongs to the first earlier database that holds it. The
  # first of them comes before any repair, so that the name is seen to be
  # the repair's own.
  set stage_of {}
  set stages [expr {[info exists ::env(HOLD_STAGES)] ? $::env(HOLD_STAGES) : ""}]
  foreach stage_db $stages {
    if {![file exists $stage_db]} { error "no database $stage_db" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $stage_db
    set stage_names [hold_buffer_names [[$db getChip] getBlock]]
    odb::dbDatabase_destroy $db
    set stage [file rootname [file tail $stage_db]]
    set added 0
    set dropped 0
    dict for {name master} $stage_names {
      if {![dict exists $names $name]} { incr dropped; continue }
      if {[dict get $names $name] ne $master} { error "$name is a $master in $stage_db but a [dict get $names $name] here" }
      if {![dict exists $stage_of $name]} { dict set stage_of $name $stage; incr added }
    }
    say [format "%-20s %6d hold buffers, %6d first seen here, %d not in the routed database" \
      $stage [dict size $stage_names] $added $dropped]
    if {$stage_db eq [lindex $stages 0] && [dict size $stage_names]} {
      error "$stage_db, the first of HOLD_STAGES, already holds [dict size $stage_names] instances named hold<N>"
    }
  }
  if {[llength $stages]} {
    set later [expr {[dict size $names] - [dict size $stage_of]}]
    if {$later} { say [format "%-20s %6d first seen in the routed database" later $later] }
  }
  dict for {name master} $names {
    if {![dict exists $stage_of $name]} { dict set stage_of $name [expr {[llength $stages] ? "later" : "all"}] }
  }

  # Chains
  # A chain starts at a buffer not driven by another and takes every hold
  # buffer downstream of it
  set heads {}
  dict for {name master} $names {
    set inst [$block findInst $name]
    set head 1
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} { set head 0 }
    }
    if {$head} { lappend heads $inst }
  }
  set chains {}
  set chained 0
  foreach head $heads {
    set members {}
    set frontier [list $head]
    while {[llength $frontier]} {
      set inst [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      lappend members [$inst getName]
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} { lappend frontier [$iterm getInst] }
      }
    }
    incr chained [llength $members]
    dict set chains [$head getName] $members
  }
  if {$chained != [dict size $names]} { error "chains hold $chained buffers of [dict size $names]; a chain loops or forks into another" }
  say "[dict size $chains] chains"
  sta::worst_slack_cmd min
  puts "timed"

  # Endpoints of each chain
  # Every endpoint downstream of a chain is timed through it at the hold
  # corner. Its slack less the chain's delay on the path tells whether it
  # needed the chain. The chain serves every endpoint that did, and the worst
  # one when none does any more. The next search frees the path ends, so
  # each is read at once.
  set endpoint_rows {}
  set chain_endpoints {}
  set chain_unserved {}
  set unclassified {}
  set count 0
  dict for {head members} $chains {
    set head_pin [get_pins [string map {\\ {}} $head]/A]
    set tail_pins [lmap name $members { get_pins [string map {\\ {}} $name]/Y }]
    set ends [get_fanout -from $tail_pins -endpoints_only -flat]
    if {![llength $ends]} { dict lappend chain_unserved "no endpoint" $head; continue }
    set served {}
    set worst {}
    foreach path_end [find_timing_paths -path_delay min -scene $hold_scene -through $head_pin -to $ends \
                        -endpoint_path_count 1 -group_path_count [llength $ends]] {
      set row [dict merge [path_row $path_end] [dict create stage [dict get $stage_of $head]]]
      set endpoint [dict get $row endpoint]
      if {[dict exists $row problem]} { lappend unclassified "$endpoint: [dict get $row problem]"; continue }
      set before [dict get $row before]
      if {![llength $worst] || $before < [dict get $worst before]} { set worst $row }
      if {$before < $hold_margin} { dict set served $endpoint $row }
    }
    if {![llength $worst]} { dict lappend chain_unserved "no hold path through it" $head; continue }
    if {![dict size $served]} { dict set served [dict get $worst endpoint] $worst }
    dict set chain_endpoints $head [dict keys $served]
    dict for {endpoint row} $served {
      if {![dict exists $endpoint_rows $endpoint]
          || [dict get $row before] < [dict get $endpoint_rows $endpoint before]} {
        dict set endpoint_rows $endpoint $row
      }
    }
    if {[incr count] % 500 == 0} { puts "$count chains traced" }
  }
  set rows {}
  foreach class $classes { dict set rows $class {} }
  dict for {endpoint row} $endpoint_rows { dict lappend rows [dict get $row class] $row }

  # Buffers by class, each with the class of the worst endpoint its chain serves
  set buffer_class {}
  set mixed 0
  dict for {head endpoints} $chain_endpoints {
    set chain_classes [lsort -unique [lmap endpoint $endpoints { dict get $endpoint_rows $endpoint class }]]
    if {[llength $chain_classes] > 1} { incr mixed }
    set worst 1e9
    foreach endpoint $endpoints {
      set before [dict get $endpoint_rows $endpoint before]
      if {$before < $worst} { set worst $before; set class [dict get $endpoint_rows $endpoint class] }
    }
    foreach name [dict get $chains $head] { dict set buffer_class $name $class }
  }
  dict for {reason heads} $chain_unserved {
    foreach head $heads {
      lappend unclassified "chain at $head: $reason"
      foreach name [dict get $chains $head] { dict set buffer_class $name unclassified }
    }
  }

  # Summary
  set stage_names [lsort -unique [dict values $stage_of]]
  set endpoint_total [dict size $endpoint_rows]
  say ""
  say [format "%-50s %9s %8s  %s" class endpoints buffers [join [lmap stage $stage_names {format "%8s" $stage}] " "]]
  foreach class [concat $classes unclassified] {
    set endpoints [expr {$class eq "unclassified" ? [llength $unclassified] : [llength [dict get $rows $class]]}]
    set by_stage {}
    set buffers 0
    dict for {name buffer} $buffer_class {
      if {$buffer ne $class} continue
      incr buffers
      dict incr by_stage [dict get $stage_of $name]
    }
    set title [expr {$class eq "unclassified" ? "unclassified" : [dict get $class_titles $class]}]
    say [format "%-50s %9d %8d  %s" $title $endpoints $buffers [join [lmap stage $stage_names {
      format "%8d" [expr {[dict exists $by_stage $stage] ? [dict get $by_stage $stage] : 0}]
    }] " "]]
  }
  say [format "%-50s %9d %8d" total $endpoint_total [dict size $buffer_class]]
  say "$mixed chains serve endpoints of more than one class and count in the class of their worst endpoint"

  # Clock arrival and hold requirement by class, in ps at the hold corner.
  # The requirement is the least data path delay that meets hold: capture
  # less launch, plus library hold, plus uncertainty less CRPR.
  say ""
  say "by class, ps at $hold_scene: mean, standard deviation, min, max"
  set columns {launch "launch clock" capture "capture clock" skew "capture - launch" library_hold "library hold"
               other "uncertainty - CRPR" requirement "hold requirement" data "data path now"
               buffers "hold buffer delay" before "slack without them" slack "slack now"}
  foreach class $classes {
    set class_rows [dict get $rows $class]
    if {![llength $class_rows]} continue
    say ""
    say "[dict get $class_titles $class]: [llength $class_rows] endpoints"
    say [format "  %-22s %7s %6s %7s %7s" quantity mean sd min max]
    foreach {key title} $columns {
      say [format "  %-22s %s" $title [format_stats [lmap row $class_rows { dict get $row $key }]]]
    }
    foreach {key title limit} {stage "stage of the buffers" 8 kind "endpoint kind" 8 source "source" 8
                               pair "launch -> capture branch" 10} {
      set groups {}
      foreach row $class_rows { dict lappend groups [dict get $row $key] $row }
      set ordered [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap {name group} $groups {
        list $name [llength $group]
      }]]]
      say "  by $title:"
      set shown 0
      foreach {name size} $ordered {
        if {[incr shown] > $limit} { say "    ... [expr {[dict size $groups] - $limit}] more"; break }
        set group [dict get $groups $name]
        lassign [stats [lmap row $group { dict get $row skew }]] count skew
        lassign [stats [lmap row $group { dict get $row requirement }]] count requirement
        lassign [stats [lmap row $group { dict get $row before }]] count before
        say [format "    %6d  skew %6.1f  requirement %6.1f  slack without buffers %6.1f  %s" \
          $size $skew $requirement $before $name]
      }
    }
  }

  # Unclassified share
  foreach line [lrange $unclassified 0 19] { say "unclassified: $line" }
  set share [expr {double([llength $unclassified]) / max(1, $endpoint_total + [llength $unclassified])}]
  say [format "unclassified share %.4f (endpoints without a class and chains without an endpoint), allowed %.4f" \
    $share $unclassified_share]
  if {$::report_channel ne ""} { close $::report_channel }
  if {$share > $unclassified_share} { error [format "%.1f %% of the endpoints are unclassified" [expr {100 * $share}]] }
  if {!$endpoint_total} { error "the hold buffers serve no endpoint" }
  puts "hold_classes: PASS"
}

if {[catch main message]} {
  puts "hold_classes: FAIL, $message"
  exit 1
}
exit 0
