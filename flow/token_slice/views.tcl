# Timing model and abstract of the token slice, one corner a session
source $::env(TS_FLOW)/setup.tcl

# A routed slice is read with its tree built and its extracted parasitics.
# The database of the clock-tree stage (CLOCK_TREE=1) is read with its tree
# built and placement parasitics, so that the top can start before the
# slice is routed; its latency is the tree's estimate, not the routed one.
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
set tree [expr {$routed || ([info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE))}]
if {$tree} { set ::clock_tree_built 1 }

set corner $::env(CORNERS)
read_kit_libs $corner $slice_macros
read_db $::env(STAGE_IN)
set_kit_rc
if {$routed} {
  read_spef $::env(SPEF)
  read_sdc $::env(VIEWS_SDC)
} else {
  read_sdc $::env(VIEWS_SDC)
  if {$tree} { set_wire_rc -clock -layer M5 }
  estimate_parasitics -placement
}

write_timing_model -library_name token_slice_$corner -cell_name token_slice \
  $::env(VIEWS)/token_slice_$corner.lib
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/token_slice.lef
}
