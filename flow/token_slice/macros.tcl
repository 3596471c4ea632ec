# SRAM placement of the token slice
source $::env(TS_FLOW)/setup.tcl
open_stage

set block [ord::get_db_block]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Macros by master
set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { dict lappend by_master [$master getName] $inst }
}
foreach {name count} {fakeram_256x64 4 fakeram_256x128 2 fakeram7_64x28 2} {
  if {![dict exists $by_master $name] || [llength [dict get $by_master $name]] != $count} {
    error "expected $count instances of $name"
  }
}

# Banks
# A value macro stands for its bank, and every key and table macro joins
# the value macro with which it shares the longest name prefix.
proc shared_depth {a b} {
  set depth 0
  foreach x [split $a /] y [split $b /] {
    if {$x ne $y} break
    incr depth
  }
  return $depth
}

set values [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [dict get $by_master fakeram_256x128]]
set banks {}
foreach value $values { dict set banks [$value getName] [dict create value $value keys {}] }
foreach inst [concat [dict get $by_master fakeram_256x64] [dict get $by_master fakeram7_64x28]] {
  set best ""
  set best_depth -1
  foreach value $values {
    set depth [shared_depth [$inst getName] [$value getName]]
    if {$depth > $best_depth} { set best $value; set best_depth $depth }
  }
  set bank [$best getName]
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    dict set banks $bank table $inst
  } else {
    dict set banks $bank keys [concat [dict get $banks $bank keys] $inst]
  }
}

# The high-nibble macro is told by its name, and goes on top of the stack
proc key_order {keys} {
  set high [lsearch -all -inline -regexp -nocase [lmap key $keys {$key getName}] {high|_hi(_|/|$)|hi_}]
  if {[llength $high] != 1} { error "cannot tell the high-nibble macro among [lmap key $keys {$key getName}]" }
  foreach key $keys {
    if {[$key getName] eq [lindex $high 0]} { set top $key } else { set bottom $key }
  }
  return [list $top $bottom]
}

# Bank geometry
# Each bank is a key stack (high on low, token table at its foot) facing the
# value macro across the channel. The two banks mirror each other, so that
# both key stacks sit on the side edges and every pin edge faces its own
# channel.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_top [um [$core yMax]]
set channel 20.0
# Stacked macros stand 1 um apart, so that the router reaches the lowest
# pins of the upper macro without crowding the macro below (an M4 spacing
# marker at each of the four meetings in the first routed trial).
set stack_gap 1.0

proc width_of {inst} { return [um [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [um [[$inst getMaster] getHeight]] }

# place_macro puts the pins on the M4 tracks (0.048 um from the die
# origin) and rounds a macro up to get there. We round down first, so that
# a macro flush with the top stays inside the core.
proc place {inst x y orient} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

set side west
foreach bank [dict keys $banks] {
  set value [dict get $banks $bank value]
  set table [dict get $banks $bank table]
  lassign [key_order [dict get $banks $bank keys]] high low
  set key_width [width_of $high]
  set stack_y [expr {$core_top - [height_of $high] - $stack_gap - [height_of $low]}]
  if {$side eq "west"} {
    set key_x $core_x0
    set table_x [expr {$key_x + $key_width - [width_of $table]}]
    set value_x [expr {$key_x + $key_width + $channel}]
    set key_orient MY
    set value_orient R0
  } else {
    set key_x [expr {$core_x1 - $key_width}]
    set table_x $key_x
    set value_x [expr {$key_x - $channel - [width_of $value]}]
    set key_orient R0
    set value_orient MY
  }
  place $high $key_x [expr {$core_top - [height_of $high]}] $key_orient
  place $low $key_x $stack_y $key_orient
  place $table $table_x [expr {$stack_y - $stack_gap - [height_of $table]}] $key_orient
  place $value $value_x [expr {$core_top - [height_of $value]}] $value_orient
  set side east
}

# Rows
# Rows stop 2 um short of every macro before the grid is drawn, since the
# followpin rails follow the rows: rails drawn on uncut rows ran 0.4 um into
# the macros' M2 obstructions in the first routed trial. Row pieces under
# 14 um are dropped. The taps stage cuts with the same figures.
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# Report and lock
foreach inst [concat {*}[dict values $by_master]] {
  set box [$inst getBBox]
  puts [format "%-50s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  $inst setPlacementStatus FIRM
}

save_stage
