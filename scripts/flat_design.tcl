# Loads mismi_sae flat with its slices in sta, for one corner and mode

# Plain sta names this command differently from OpenROAD
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} { suppress_msg $id }
}
source flow/common/asap7.tcl

set slice_macros {fakeram_256x64 fakeram_256x128 fakeram7_64x28}

# An input from the environment, else the default; it must exist unless empty is allowed
proc flat_input {name default {optional 0}} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {$path eq "" && $optional} { return "" }
  if {![file isfile $path]} { error "$name: no file '$path'" }
  return $path
}

proc elapsed {} { return "[expr {[clock seconds] - $::flat_start}] s" }

# Slice instances of the linked top, by name
proc slice_cells {} {
  set cells [get_cells -quiet -filter "ref_name == token_slice" *]
  if {![llength $cells]} { error "the top has no token_slice instance" }
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $cells]
}

# Leaf pins that the slice's own core_clk net drives, the roots of its tree
proc slice_clock_roots {slice} {
  set roots {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet "[escaped_name $slice]/core_clk"]] {
    if {[$pin is_leaf]} { lappend roots $pin }
  }
  return $roots
}

proc escaped_name {cell} { return [string map {[ \\[ ] \\]} [get_full_name $cell]] }

# Ports of a module from its header, and the ports that the instances of
# it connect in another netlist. sta links a connection to a port that the
# module lacks without a word, so the two lists are compared here.
proc module_ports {file module} {
  set channel [open $file]
  set text [read $channel 1000000]
  close $channel
  if {![regexp "(?:^|\n)module $module \\((\[^)\]*)\\);" $text -> ports]} {
    error "$file has no module $module"
  }
  return [lsort [lmap port [split $ports ,] { string trim $port }]]
}

proc instance_ports {file module} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach {start end} [join [regexp -all -indices -inline "\n\\s*$module\\s+\[^(\]+\\(" $text]] {
    set stop [string first ");" $text $end]
    set names [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\(} [string range $text $end $stop]]
    lappend found [lsort -unique [lmap {match name} $names { set name }]]
  }
  return $found
}

proc check_slice_ports {slice_netlist top_netlist} {
  set ports [module_ports $slice_netlist token_slice]
  set instances [instance_ports $top_netlist token_slice]
  if {![llength $instances]} { error "$top_netlist instantiates no token_slice" }
  set open {}
  foreach connected $instances {
    set extra [lmap name $connected { expr {$name in $ports ? [continue] : $name} }]
    if {[llength $extra]} {
      error "the slice's port list differs between the netlists: the top connects [llength $extra]\
ports that $slice_netlist lacks, such as [join [lrange $extra 0 4] {, }]"
    }
    lappend open {*}[lmap name $ports { expr {$name in $connected ? [continue] : $name} }]
  }
  foreach name [lsort -unique $open] {
    lappend ::flat_notes "slice port $name is left open by [llength [lsearch -all $open $name]] slices"
  }
  return [llength $instances]
}

proc read_flat {corner mode} {
  global slice_macros flat_notes
  set flat_notes {}
  set ::flat_ideal_latency 0.0
  set ::flat_start [clock seconds]
  set slice_netlist [flat_input FLAT_SLICE_NETLIST build/token_slice/final.v]
  set slice_spef [flat_input FLAT_SLICE_SPEF build/token_slice/final.spef]
  set top_netlist [flat_input FLAT_TOP_NETLIST build/mismi_sae/6_final.v]
  set top_spef [flat_input FLAT_TOP_SPEF build/mismi_sae/6_final.spef 1]
  set sdc [flat_input FLAT_SDC constraints/mismi_sae.$mode.sdc]

  check_slice_ports $slice_netlist $top_netlist

  # Liberty of one corner; the slice view is not read, so that the slice links as its netlist
  read_kit_libs $corner $slice_macros
  read_verilog $slice_netlist
  read_verilog $top_netlist
  if {![link_design mismi_sae]} { error "mismi_sae does not link with $slice_netlist" }
  set slices [slice_cells]
  puts "linked [llength $slices] slices from $slice_netlist and the top from $top_netlist ([elapsed])"

  foreach slice $slices {
    read_spef -path [escaped_name $slice] $slice_spef
  }
  if {$top_spef ne ""} {
    read_spef $top_spef
    set ::clock_tree_built 1
  }
  puts "parasitics read ([elapsed])"

  # Before the top has a tree, core_clk is read without its driving cell,
  # which would drive the 5,300 pins of the unbuffered clock net and put
  # some 8 ns in front of every slice's tree.
  if {$top_spef eq ""} {
    rename set_driving_cell flat_set_driving_cell
    proc set_driving_cell {args} {
      set ports [lmap port [lindex $args end] { expr {[get_full_name $port] eq "core_clk" ? [continue] : $port} }]
      flat_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
  set status [catch {read_sdc $sdc} message]
  if {$top_spef eq ""} {
    rename set_driving_cell ""
    rename flat_set_driving_cell set_driving_cell
  }
  if {$status} { error "$sdc: $message" }

  # The top's SDC derates every cell by 5%. The SRAMs sit inside the slices
  # and have only a typical view, so they take the slice's 10% here as well.
  set srams [get_lib_cells [lmap name $slice_macros { string cat */ $name }]]
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams

  # Before the top has a tree, only the slices' own trees are propagated,
  # from an ideal edge at their roots. The top's registers take the slices'
  # mean insertion as ideal latency, as a tree balanced to them would give.
  if {$top_spef eq ""} {
    foreach slice $slices {
      set roots [slice_clock_roots $slice]
      if {![llength $roots]} { error "[get_full_name $slice] has no clock root behind core_clk" }
      set_propagated_clock $roots
    }
    set insertion [slice_insertion]
    set_clock_latency $insertion [all_clocks]
    set ::flat_ideal_latency $insertion
    lappend flat_notes [format "no SPEF for the top: its nets have no wires, and its registers are clocked\
ideally %.1f ps late, the slices' mean insertion" $insertion]
  }
  puts "constraints $sdc, corner $corner ([elapsed])"
  return $slices
}

# Mean arrival of core_clk at the registers of the slices, in ps
proc slice_insertion {} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match {slice\[*} [get_full_name $pin]]} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk]} continue
    set sum [expr {$sum + [lindex [dict values [dict get $times core_clk]] 0]}]
    incr count
  }
  if {!$count} { error "no slice register is clocked by core_clk" }
  return [sta::time_sta_ui [expr {$sum / $count}]]
}

# Drivers without parasitics that have a load, inside the slices and at the
# top. Drivers of unloaded nets (clock tree dummy loads) have nothing to
# annotate and are left out.
proc unannotated_drivers {{top_too 1}} {
  set counts {slices 0 top 0}
  set ::unannotated_examples {}
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    # Loads of a partly annotated driver come indented under it
    if {[string match "  *" $line]} continue
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set side [expr {[string match {slice\\\[*} $name] ? "slices" : "top"}]
    if {$side eq "top" && !$top_too} { dict incr counts top; continue }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      if {[is_loaded $pin]} {
        dict incr counts $side
        if {[llength $::unannotated_examples] < 5} { lappend ::unannotated_examples $name }
      }
    } elseif {[llength [get_ports -quiet $name]]} {
      dict incr counts $side
    }
  }
  return $counts
}

proc is_loaded {driver} {
  set net [$driver net]
  if {$net eq "NULL" || $net eq ""} { return 0 }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {$pin ne $driver} { return 1 }
  }
  return 0
}
