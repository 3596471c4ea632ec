# Loads mismi_sae flat with its slices in sta, for one corner and mode

# Plain sta names this command differently from OpenROAD
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} { suppress_msg $id }
}
source flow/common/asap7.tcl

set slice_macros {fakeram_256x64 fakeram_256x128 fakeram7_64x28}
set flat_design [file normalize [info script]]
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/flat_timing"}]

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

proc in_slice {pin} { return [string match {slice\[*} [get_full_name $pin]] }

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
  file mkdir $reports
  set stamp [lmap file [list $top_spef $slice_spef $::flat_design] {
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

proc read_flat {corner mode reports} {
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
  if {$top_spef ne ""} { set top_spef [joined_spef $top_spef $slice_spef $reports] }
  set ::flat_top_spef $top_spef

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
    if {![in_slice $pin]} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk]} continue
    set sum [expr {$sum + [lindex [dict values [dict get $times core_clk]] 0]}]
    incr count
  }
  if {!$count} { error "no slice register is clocked by core_clk" }
  return [sta::time_sta_ui [expr {$sum / $count}]]
}

# Loaded drivers without parasitics, inside the slices and at the top once
# the top has a SPEF: every driver with no parasitics that drives a wire,
# and every partly annotated one, whose loads past its network are left out.
proc parasitic_problems {} {
  set counts {slices 0 top 0}
  set examples {slices {} top {}}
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
    if {[llength [dict get $examples $side]] < 5} { dict lappend examples $side $name }
  }
  puts "unannotated loaded drivers: [dict get $counts slices] in the slices, [dict get $counts top] at the top"
  set problems {}
  foreach side {slices top} level {slice top} {
    if {$side eq "top" && $::flat_top_spef eq ""} continue
    if {[dict get $counts $side]} {
      lappend problems "[dict get $counts $side] $level drivers without parasitics,\
such as [join [dict get $examples $side] {, }]"
    }
  }
  return $problems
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

