# Session setup for every slice stage
source $::env(FLOW_COMMON)/asap7.tcl
source $::env(FLOW_COMMON)/area.tcl
set_thread_count $::env(THREADS)

set slice_macros {fakeram_256x64 fakeram_256x128 fakeram7_64x28}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]

# Opens the previous stage's database, with the functional constraints
# unless told otherwise
proc open_stage {{sdc ""}} {
  global slice_macros corners
  read_kit_libs $corners $slice_macros
  read_db $::env(STAGE_IN)
  read_sdc [expr {$sdc eq "" ? $::env(FUNC_SDC) : $sdc}]
  set_kit_rc
  set_kit_dont_use
  set_slice_routing
}

# Signals and pins stay at or below M6, the top routing layer of the slice
proc set_slice_routing {} {
  set_global_routing_layer_adjustment M2-M6 0.25
  set_routing_layers -signal M2-M6 -clock M4-M6
}

proc save_stage {} {
  write_db $::env(STAGE_OUT)
}

# M5 straps
# pdn.tcl draws them and pins.tcl keeps the port pins off their tracks.
# The offset is to the centre of the first strap (VSS), and its VDD twin
# follows one width and spacing further.
set m5_straps {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

proc m5_strap_centres {} {
  global m5_straps
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  dict with m5_straps {
    set centres {}
    for {set x [expr {[$core xMin] / double($dbu) + $offset}]} \
        {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
      lappend centres $x [expr {$x + $width + $spacing}]
    }
  }
  return $centres
}
