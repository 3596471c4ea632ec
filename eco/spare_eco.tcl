# Metal-only ECO from a gate list: picks free spare cells and rewires them

set spare_masters {
  inv   INVx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  sdfh  SDFHx1_ASAP7_75t_L
}
set spare_outputs {sdfh QN}
set eco_net_prefix eco_b_
set taps {}

# Taps: one line a name and its net, from eco/trace_taps.py
proc read_taps {path} {
  global taps
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} { dict set taps {*}$line }
  }
  close $file
}

proc tap_net {name} {
  global taps
  if {![dict exists $taps $name]} { error "no tap $name" }
  set block [ord::get_db_block]
  set net_name [dict get $taps $name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $net_name]] }
  if {$net eq "NULL"} { error "tap $name: no net $net_name" }
  return $net
}

# Gate list
# Returns a dict with the gates in file order (type, name, pins), the
# register pins to move, the endpoint groups to report and the spare
# clusters that the gates must not take.
proc read_gate_list {path} {
  set file [open $path]
  set gates {}
  set moves {}
  set endpoints {}
  set avoid {}
  foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    if {[lindex $line 0] eq "endpoints"} {
      lassign $line keyword group pattern
      dict set endpoints $group $pattern
      continue
    }
    if {[lindex $line 0] eq "avoid"} {
      lappend avoid {*}[lrange $line 1 end]
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set pins {}
    foreach pair [lrange $words 2 end] {
      lassign [split $pair =] pin signal
      lappend pins $pin $signal
    }
    if {[lindex $words 0] eq "reconnect"} {
      lappend moves [list [lindex $words 1] $pins]
    } else {
      lappend gates [list [lindex $words 0] [lindex $words 1] $pins]
    }
  }
  close $file
  return [dict create gates $gates moves $moves endpoints $endpoints avoid $avoid]
}

# Registers by their RTL name, without escapes and the mapper's suffix
proc register_index {block} {
  set index {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}]
    dict set index $name $inst
  }
  return $index
}

proc register_inst {registers name} {
  if {![dict exists $registers $name]} { error "no register $name in the database" }
  return [dict get $registers $name]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A spare is free while every input is on its cluster's tie net (or the
# clock) and its output drives nothing
proc free_spares {block} {
  global spare_masters spare_outputs
  set free {}
  set types {}
  dict for {type master} $spare_masters {
    dict set free $type {}
    dict set types $master $type
  }
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $types $master]} continue
    set type [dict get $types $master]
    set output [expr {[dict exists $spare_outputs $type] ? [dict get $spare_outputs $type] : "Y"}]
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$pin eq $output} {
        if {$net ne "NULL"} { set used 1 }
      } elseif {$pin ne "CLK" && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
        set used 1
      }
    }
    if {!$used} { dict lappend free $type $inst }
  }
  return $free
}

# Free spares outside the given clusters
proc spares_outside {free clusters} {
  set kept {}
  dict for {type insts} $free {
    set left {}
    foreach inst $insts {
      set cluster [regsub {_[a-z0-9]+x[0-9p]+_[0-9]+$} [$inst getName] {}]
      if {$cluster ni $clusters} { lappend left $inst }
    }
    dict set kept $type $left
  }
  return $kept
}

# Target points
# Registers that a gate taps or feeds pull it towards them, and linked gates
# pull each other, so rounds of averaging put each gate between its
# registers. Gates already given a spare stay at that spare.
proc gate_graph {gates moves registers} {
  set anchors {}
  set links {}
  foreach gate $gates {
    lassign $gate type name pins
    dict set anchors $name {}
    dict set links $name {}
  }
  foreach gate $gates {
    lassign $gate type name pins
    foreach {pin signal} $pins {
      if {[regexp {^(qn|d):(.+)$} $signal -> kind register]} {
        dict lappend anchors $name [inst_centre [register_inst $registers $register]]
      } elseif {[regexp {^tap:(.+)$} $signal -> tap]} {
        dict lappend anchors $name [inst_centre [[[tap_net $tap] getFirstOutput] getInst]]
      } else {
        dict lappend links $name $signal
        dict lappend links $signal $name
      }
    }
  }
  foreach move $moves {
    lassign $move register pins
    foreach {pin signal} $pins { dict lappend anchors $signal [inst_centre [register_inst $registers $register]] }
  }
  return [list $anchors $links]
}

proc relax_targets {anchors links targets fixed} {
  for {set round 0} {$round < 50} {incr round} {
    set next $fixed
    dict for {name points} $anchors {
      if {[dict exists $fixed $name]} continue
      foreach other [dict get $links $name] { lappend points [dict get $targets $other] }
      set x 0.0
      set y 0.0
      foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
      dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set targets $next
  }
  return $targets
}

# Nearest free spare of each gate's type, one gate at a time. Gates that
# drive a register pin sit on paths that existed before, so they choose
# first. The rest follow in the order of the list, which runs from the
# tapped registers onwards, and after every choice the targets of the gates
# still open move with the ones placed.
proc pick_spares {gates moves registers free} {
  lassign [gate_graph $gates $moves $registers] anchors links
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {name points} $anchors {
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
  }
  set targets {}
  dict for {name points} $anchors { dict set targets $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }

  set drivers {}
  foreach move $moves { foreach {pin signal} [lindex $move 1] { lappend drivers $signal } }
  set first {}
  set rest {}
  foreach gate $gates {
    if {[lindex $gate 1] in $drivers} { lappend first $gate } else { lappend rest $gate }
  }
  set picks {}
  set fixed {}
  foreach gate [concat $first $rest] {
    lassign $gate type name pins
    set targets [relax_targets $anchors $links $targets $fixed]
    lassign [dict get $targets $name] x y
    set best ""
    set best_distance 1e9
    foreach inst [dict get $free $type] {
      lassign [inst_centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq ""} { error "no free spare left for $type $name" }
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
    dict set picks $name [list $best $best_distance]
    dict set fixed $name [inst_centre $best]
  }
  return [list $picks $free]
}

# Rewiring
# Taps are resolved before any pin moves, so d: always names the old net.
# Spares and their tie nets are dont_touch, so the flag is cleared on what
# changes and put back on the tie nets afterwards. Returns the nets whose
# pins changed.
proc apply_gate_list {block list picks registers} {
  global spare_outputs eco_net_prefix
  set gates [dict get $list gates]
  set outputs {}
  foreach gate $gates {
    set name [lindex $gate 1]
    set net [odb::dbNet_create $block $eco_net_prefix$name]
    if {$net eq "NULL"} { error "net $eco_net_prefix$name exists already" }
    dict set outputs $name $net
  }
  set resolved {}
  foreach gate $gates {
    lassign $gate type name pins
    foreach {pin signal} $pins { dict set resolved $signal [resolve_signal $signal $outputs $registers] }
  }
  foreach move [dict get $list moves] {
    lassign $move register pins
    foreach {pin signal} $pins { dict set resolved $signal [resolve_signal $signal $outputs $registers] }
  }

  set touched [dict values $outputs]
  set ties {}
  foreach gate $gates {
    lassign $gate type name pins
    set inst [lindex [dict get $picks $name] 0]
    $inst setDoNotTouch 0
    foreach {pin signal} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "$type has no pin $pin ($name)" }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} { $old setDoNotTouch 0; lappend ties $old }
        lappend touched $old
        $iterm disconnect
      }
      set net [dict get $resolved $signal]
      $iterm connect $net
      lappend touched $net
    }
    set output [expr {[dict exists $spare_outputs $type] ? [dict get $spare_outputs $type] : "Y"}]
    [$inst findITerm $output] connect [dict get $outputs $name]
  }
  foreach move [dict get $list moves] {
    lassign $move register pins
    set inst [register_inst $registers $register]
    foreach {pin signal} $pins {
      set iterm [$inst findITerm $pin]
      lappend touched [$iterm getNet]
      $iterm disconnect
      $iterm connect [dict get $resolved $signal]
    }
  }
  foreach tie [lsort -unique $ties] { $tie setDoNotTouch 1 }
  return [lsort -unique $touched]
}

proc resolve_signal {signal outputs registers} {
  if {[regexp {^(qn|d):(.+)$} $signal -> kind register]} {
    set inst [register_inst $registers $register]
    set net [[$inst findITerm [expr {$kind eq "qn" ? "QN" : "D"}]] getNet]
    if {$net eq "NULL"} { error "$signal is not connected" }
    return $net
  }
  if {[regexp {^tap:(.+)$} $signal -> tap]} { return [tap_net $tap] }
  if {![dict exists $outputs $signal]} { error "no gate drives $signal" }
  return [dict get $outputs $signal]
}

# Spares used and left, by type
proc spare_summary {gates picks free_before free_after} {
  set lines {}
  dict for {type left} $free_after {
    set used 0
    foreach gate $gates { if {[lindex $gate 0] eq $type} { incr used } }
    lappend lines [format "%-6s used %3d  free before %3d  left %3d" $type $used \
      [llength [dict get $free_before $type]] [llength $left]]
  }
  return $lines
}

# Master, place and orientation of every instance, by name
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
