# Scan flop swap and chain stitching by odb

proc net_of_bterm {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_buffer_or_inverter {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Flops of the reset pipeline: those whose D comes from the reset port, or
# from another such flop, through buffers and inverters only. They stay out
# of the chains, so that shifting never resets the slice.
proc reset_flops {port} {
  set frontier [list [net_of_bterm $port]]
  set seen_nets {}
  set flops {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen_nets $net]} continue
    dict set seen_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer_or_inverter $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
        }
      } elseif {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
        set out [$inst findITerm QN]
        if {[$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
      }
    }
  }
  return [lsort -unique $flops]
}

# dbInst swapMaster wants the same pins on both masters, so the scan flop is
# a new instance that takes over the connections and the name of the old one
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set new [odb::dbInst_create $block $master "${name}_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { [$new findITerm [[$iterm getMTerm] getName]] connect $net }
  }
  odb::dbInst_destroy $inst
  $new rename $name
  return $new
}

# Swaps every DFFHQNx<n> outside exclude for SDFHx<n> of the same Vt, with
# SE on the enable port, and returns the scan flops. We do this ourselves
# because scan_replace crashes on ASAP7. SDFH has QN only, like the DFFHQN it
# replaces, so the swap keeps the logic and every chain inverts at each flop.
proc swap_scan_flops {enable_port exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [net_of_bterm $enable_port]
  set swapped {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} continue
    if {[lsearch -exact $exclude $inst] >= 0} continue
    set scan_master [$db findMaster SDFH${drive}_$suffix]
    if {$scan_master eq "NULL"} { error "no scan flop for $name" }
    set flop [replace_master $inst $scan_master]
    [$flop findITerm SE] connect $enable
    lappend swapped $flop
  }
  return $swapped
}

proc scan_flops {enable_port} {
  set flops {}
  foreach iterm [[net_of_bterm $enable_port] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops along columns of about column_um, up the first column and
# down the next, so that a chain with an even number of columns starts and
# ends at the south edge
proc serpentine {flops x_min x_max column_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set columns [expr {2 * max(1, int(ceil(($x_max - $x_min) / double($dbu) / $column_um / 2.0)))}]
  set width [expr {double($x_max - $x_min) / $columns}]
  set keyed {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    set column [expr {min($columns - 1, int(($x - $x_min) / $width))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key [$flop getName] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Splits the scan flops at the median x into one chain per port pair and
# links scan_in -> SI ... QN -> SI ... QN -> scan_out. Writes the order.
proc stitch_scan_chains {enable_port in_ports out_ports column_um report} {
  set block [ord::get_db_block]
  set flops [scan_flops $enable_port]
  set chains [llength $in_ports]
  set by_x {}
  foreach flop $flops { lappend by_x [list [lindex [inst_centre $flop] 0] [$flop getName] $flop] }
  set by_x [lsort -integer -index 0 [lsort -index 1 $by_x]]
  set out [open $report w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $chains}]
    set last [expr {($chain + 1) * [llength $by_x] / $chains - 1}]
    set members [lmap item [lrange $by_x $first $last] {lindex $item 2}]
    set x_min [lindex $by_x $first 0]
    set x_max [expr {[lindex $by_x $last 0] + 1}]
    set order [serpentine $members $x_min $x_max $column_um]

    set previous [net_of_bterm [lindex $in_ports $chain]]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "[$flop getName]_scan"] }
      set previous [$qn getNet]
      puts $out "$chain [$flop getName]"
    }
    reconnect_output [lindex $out_ports $chain] $previous
    puts "chain $chain: [llength $order] flops, [lindex $in_ports $chain] -> [lindex $out_ports $chain]"
  }
  close $out
}

# Moves an output port onto a new driver net and removes the tie cell that
# drove it before, when nothing else hangs on it
proc reconnect_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} return
  set loads 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} { incr loads } else { lappend ties [$iterm getInst] }
  }
  if {$loads} return
  foreach tie $ties {
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  odb::dbNet_destroy $old
}

# Scan inputs and ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set flops {}
  set ports {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[is_buffer_or_inverter $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
        }
      }
    }
  }
  return [list $flops $ports]
}

# Walks each chain from its scan_in port, from QN to the next SI through
# any buffers the repair added, and checks that it ends on its scan_out port
proc check_scan_chains {in_ports out_ports} {
  set block [ord::get_db_block]
  foreach in_port $in_ports out_port $out_ports {
    set net [[$block findBTerm $in_port] getNet]
    set count 0
    while 1 {
      lassign [scan_loads $net] flops ports
      if {[llength $flops] > 1} { error "$in_port: the chain forks at [$net getName]" }
      if {![llength $flops]} break
      incr count
      if {$count > 100000} { error "$in_port: the chain loops" }
      set net [[[lindex $flops 0] findITerm QN] getNet]
    }
    if {[lsearch -exact $ports $out_port] < 0} {
      error "$in_port: the chain ends at [$net getName] after $count flops, not on $out_port"
    }
    puts "$in_port -> $out_port: $count flops"
  }
}
