# Electrical ECO on the routed top, in spare cells
# Each net that the timing steps leave over a slew or load limit (at SS or
# FF) gets a repeater of two spare inverters from one spare cluster, placed
# where they stand: the nets of run top-e were wires of 86 to 147 um from a
# single driver (list/_06847_ from a BUFx2 at SL, merge/_0656_ and
# reduce/_00922_), which no flavour can drive within the limits. So does
# each endpoint that the hold step lists, for the delay. No cell is placed,
# moved or resized. The nets whose pins change lose their wires
# and the detailed router routes them again, with the other wires in place.
#
# A repeater costs setup: in run top-f, pairs of R-flavour spare inverters
# took the worst setup slack at SS from +5.9 to -38.7 ps, on the paths
# through read_entry[30], a net only within the margin of its limit, and
# list/_08044_. So the repeater's inverters take the fastest flavour, which
# keeps their outline; a net only within the margin is left as it is where
# its driver has less than repeater_setup_margin of setup slack at SS; and
# where a net must be mended and its driver has less than that, the load
# with the least setup slack that is not itself listed stays on the driver
# and the others move.
# Setup slack is read at SS from the routed parasitics before any change.
#
# A net that a tie cell drives carries a constant, so a repeater only
# carries its slew further: in run top-j the tie-high net of the slices'
# identity pins also held the reset pins of the two link-blocking flops,
# 440 um apart, and a repeater pair from one cluster left 1.33 ns of slew at
# the east flop at sign-off. Each listed load of such a net gets a constant
# of its own from the spare cluster nearest to it instead: its tie-low net
# for a 0, and for a 1 one of its inverters, whose input is on that net.
source flow/mismi_sae/backend.tcl
set corners SS
open_top_stage 5_2_eco_hold
read_spef $build/5_2_route.spef
read_sdc $flow_sdc
read_spef $build/5_2_route.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary $build/reports/eco_timing.txt
set repeater_setup_margin 50.0
set repeater_master [[ord::get_db] findMaster INVx2_ASAP7_75t_SL]
if {$repeater_master eq "NULL"} { error "no master INVx2_ASAP7_75t_SL" }

# Violating pins from the setup and hold steps, with whether each is over
# its limit in either corner or only within the margin
proc read_pins {file} {
  global pin_over
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3 || [lindex $line 1] ni {slew capacitance} || [lindex $line 2] ni {over within}} {
      error "$file: line not understood: $line"
    }
    lassign $line pin kind state
    if {![dict exists $pin_over $pin]} { dict set pin_over $pin 0 }
    if {$state eq "over"} { dict set pin_over $pin 1 }
  }
  close $channel
}
set pin_over {}
read_pins $build/5_2_eco_electrical_SS.txt
read_pins $build/5_2_eco_electrical_FF.txt
set pins [lsort [dict keys $pin_over]]

# Setup slack at SS of a database pin, in ps; the timer takes the name
# without the database's escapes
proc setup_slack {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "no pin $name for the timer" }
  set slack [get_property $pin slack_max]
  return [expr {$slack eq "" ? 1e9 : $slack}]
}

# Hold endpoints behind the slices
# The slice's views give an output's delay from the clock pin through the
# latest of its registers, so hold through them is judged only in flat
# timing. flow/mismi_sae/eco_hold.pins names the endpoints that flat timing
# shows to lack hold once the clock step has moved the slices' clock; each
# gets a repeater of the cluster's two NOR2 gates, inverters with their
# second input on the tie net and slower than the inverters, placed at the
# endpoint. Its setup slack at SS (from the setup step) must leave room.
set hold_setup_margin 40.0
set pin_slack [read [set channel [open $build/5_2_eco_pin_slack.txt]]]
close $channel
set hold_pins {}
set channel [open flow/mismi_sae/eco_hold.pins]
foreach line [split [read $channel] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} continue
  if {![dict exists $pin_slack $line]} { error "eco_hold.pins: no setup slack for $line" }
  if {[dict get $pin_slack $line] < $hold_setup_margin} {
    error "eco_hold.pins: $line has [dict get $pin_slack $line] ps of setup slack at SS, under $hold_setup_margin"
  }
  lappend hold_pins $line
}
close $channel

proc db_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} { set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]] }
  if {$inst eq "NULL"} { error "no instance for $name" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on $name" }
  return $iterm
}

# Loads to move, by net: the violating loads, or every load where the
# driver itself is over its limit. Each net is a repeater of one kind.
set moves {}
set kinds {}
set net_over {}
set listed {}
foreach name $pins {
  set iterm [db_iterm $name]
  set net [$iterm getNet]
  dict set kinds $net electrical
  dict set listed $iterm 1
  if {![dict exists $net_over $net]} { dict set net_over $net 0 }
  if {[dict get $pin_over $name]} { dict set net_over $net 1 }
  if {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { dict set moves $net $load 1 }
    }
  } else {
    dict set moves $net $iterm 1
  }
}

# Setup at SS of the nets for the limits
set lines {}
set skipped 0
set kept 0
dict for {net loads} $moves {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "[$net getName] has no driver" }
  set slack [setup_slack $driver]
  if {$slack >= $repeater_setup_margin} continue
  if {![dict get $net_over $net]} {
    set moves [dict remove $moves $net]
    set kinds [dict remove $kinds $net]
    lappend lines [format "electrical: %s left as it is, only within the margin and %.1f ps of setup slack at SS" \
      [$net getName] $slack]
    incr skipped
    continue
  }
  # A load that is itself over or near its limit moves in any case
  if {[dict size $loads] < 2} continue
  set worst ""
  set worst_slack 1e9
  dict for {load flag} $loads {
    if {[dict exists $listed $load]} continue
    set load_slack [setup_slack $load]
    if {$load_slack < $worst_slack} { set worst $load; set worst_slack $load_slack }
  }
  if {$worst eq ""} continue
  dict unset moves $net $worst
  lappend lines [format "electrical: %s/%s stays on the driver of %s (%.1f ps of setup slack at SS)" \
    [[$worst getInst] getName] [[$worst getMTerm] getName] [$net getName] $worst_slack]
  incr kept
}
lappend lines "electrical: $skipped nets within the margin left as they are, $kept critical loads kept on their drivers"
foreach name $hold_pins {
  set iterm [db_iterm $name]
  set net [$iterm getNet]
  if {[dict exists $kinds $net] || [dict exists $net_over $net]} { error "$name: its net needs a repeater for the limits as well" }
  dict set kinds $net hold
  dict set moves $net $iterm 1
}

# Free spare clusters by gate: both gates of the type with their inputs on
# the cluster's tie net and their output open
proc free_pairs {type} {
  set block [ord::get_db_block]
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp "^(spare_\\d+_\\d+)_${type}_\\d+\$" [$inst getName] -> cluster]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { set free 0 }
      } elseif {$net eq "NULL" || [$net getName] ne "${cluster}_low"} {
        set free 0
      }
    }
    if {$free} { dict lappend clusters $cluster $inst }
  }
  return [dict filter $clusters script {cluster insts} { expr {[llength $insts] == 2} }]
}

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape" }
  return [list $x $y]
}

# A constant for a load of a tie net, from the spare cluster nearest to it:
# the cluster's tie-low net for a 0 (level LO), or for a 1 (level HI) the
# output of a free inverter of the cluster, on a new net. Returns the net,
# what gives the constant and the distance in um.
set constant_index 0
proc tie_source {load level} {
  global constant_index dbu
  set block [ord::get_db_block]
  lassign [centre $load] lx ly
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$level eq "LO"} {
      if {![regexp {^spare_\d+_\d+_tie$} $name]} continue
    } else {
      if {![regexp {^spare_\d+_\d+_inv_\d+$} $name]} continue
      set a [$inst findITerm A]
      set y [$inst findITerm Y]
      if {[$y getNet] ne "NULL" || [$a getNet] eq "NULL" || ![string match spare_*_low [[$a getNet] getName]]} continue
    }
    lassign [$inst getLocation] x y0
    set distance [expr {abs($x - $lx) + abs($y0 - $ly)}]
    if {$distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  if {$best eq ""} { error "no spare constant $level left for [[$load getInst] getName]" }
  set microns [expr {$best_distance / double($dbu)}]
  if {$level eq "LO"} {
    set net [$block findNet [regsub {_tie$} [$best getName] _low]]
    if {$net eq "NULL"} { error "no tie-low net for [$best getName]" }
    $net setDoNotTouch 0
    return [list $net [$best getName] $microns]
  }
  $best setDoNotTouch 0
  set net [odb::dbNet_create $block eco_t_${constant_index}]
  incr constant_index
  [$best findITerm Y] connect $net
  return [list $net [$best getName] $microns]
}

global_route -start_incremental
set touched {}
set tied 0
set free [dict create electrical [free_pairs inv] hold [free_pairs nor2]]
set index 0
dict for {net loads} $moves {
  set kind [dict get $kinds $net]
  set clusters [dict get $free $kind]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "[$net getName] has no driver" }
  set driver_master [[$driver getInst] getMaster]
  if {[regexp {^TIE(HI|LO)} [$driver_master getName] -> level]} {
    if {$kind ne "electrical"} { error "[$net getName]: a hold endpoint on the tie net of [[$driver getInst] getName]" }
    dict for {load flag} $loads {
      set source [tie_source $load $level]
      $load disconnect
      $load connect [lindex $source 0]
      if {$level eq "LO"} { [lindex $source 0] setDoNotTouch 1 }
      # A cluster with an inverter taken gives no repeater pair
      regexp {^(spare_\d+_\d+)_} [lindex $source 1] -> cluster
      dict set free electrical [dict remove [dict get $free electrical] $cluster]
      lappend touched $net [lindex $source 0]
      lappend lines [format "electrical: %s/%s of tie net %s to %s, %.1f um from it" [[$load getInst] getName] \
        [[$load getMTerm] getName] [$net getName] [lindex $source 1] [lindex $source 2]]
    }
    incr tied
    continue
  }
  lassign [centre $driver] dx dy
  set sx 0.0
  set sy 0.0
  dict for {load flag} $loads {
    lassign [centre $load] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  # A repeater for the limits goes halfway from the driver to the loads it
  # takes, one for hold at its endpoint
  if {$kind eq "hold"} {
    set tx [expr {$sx / [dict size $loads]}]
    set ty [expr {$sy / [dict size $loads]}]
  } else {
    set tx [expr {($dx + $sx / [dict size $loads]) / 2.0}]
    set ty [expr {($dy + $sy / [dict size $loads]) / 2.0}]
  }
  set best ""
  set best_distance 1e18
  dict for {cluster insts} $clusters {
    lassign [centre [[lindex $insts 0] findITerm A]] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$distance < $best_distance} { set best $cluster; set best_distance $distance }
  }
  if {$best eq ""} { error "no free spare pair left for [$net getName]" }
  lassign [dict get $clusters $best] first second
  dict set free $kind [dict remove $clusters $best]
  set tie [[$first findITerm A] getNet]

  # driver -> first inverter -> middle net -> second inverter -> loads
  set middle [odb::dbNet_create $block eco_e_${index}_middle]
  set out [odb::dbNet_create $block eco_e_${index}_out]
  foreach inst [list $first $second] { $inst setDoNotTouch 0 }
  $tie setDoNotTouch 0
  [$first findITerm A] disconnect
  [$first findITerm A] connect $net
  [$first findITerm Y] connect $middle
  [$second findITerm A] disconnect
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $out
  dict for {load flag} $loads {
    $load disconnect
    $load connect $out
  }
  $tie setDoNotTouch 1
  if {$kind eq "electrical"} {
    foreach inst [list $first $second] {
      if {![$inst swapMaster $repeater_master]} { error "[$inst getName] takes no master [$repeater_master getName]" }
    }
  }
  lappend touched $net $middle $out $tie
  lappend lines [format "%s: %s (%d loads) through %s and %s, %.1f um from its place" $kind [$net getName] \
    [dict size $loads] [$first getName] [$second getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
lappend lines "electrical: $index nets given a repeater of spare gates, the loads of $tied tie nets a constant of their own"
report_lines $lines $summary
if {$index == 0 && $tied == 0} {
  global_route -end_incremental
  save_top_stage 5_2_eco_routed
  exit
}

# Nets that stopped the detailed router
# The router can stop with DRT-1231 (a pin without an access point) on a
# net that the change leaves alone (run revb-wide-gr). Each such pin is
# listed here and its net is routed again too. The scan enable pin below
# stopped the router at the start of its third pass on top-j.
set reroute {{evict/stored_bins[12][10]$_DFF_P_/SE}}
foreach name $reroute { lappend touched [[db_iterm $name] getNet] }

set touched [lsort -unique $touched]
set routed_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [lsearch -exact -sorted $touched $net] < 0} { lappend routed_before $net }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
route_slice_trunk $summary

# ECO_ROUTE=0 stops here, for a look at the choice of spares
if {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} { exit }

set cells_before [llength [$block getInsts]]
set route_args [list -verbose 1 -output_drc $build/reports/eco_electrical_drc.rpt]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/eco_electrical_antennas.txt

# Every net routed before and every net changed has a wire
set unrouted {}
foreach net [concat $routed_before $touched] {
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "[llength $unrouted] nets without wires: [lrange $unrouted 0 9]" }
report_lines [list "electrical: [llength $touched] nets routed again, [expr {[llength [$block getInsts]] - $cells_before}] antenna diodes"] $summary

save_top_stage 5_2_eco_routed
