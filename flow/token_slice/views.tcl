# Timing model and abstract of the placed token slice, one corner a session
source $::env(TS_FLOW)/setup.tcl

set corner $::env(CORNERS)
read_kit_libs $corner $slice_macros
read_db $::env(STAGE_IN)
read_sdc $::env(VIEWS_SDC)
set_kit_rc
estimate_parasitics -placement

write_timing_model -library_name token_slice_$corner -cell_name token_slice \
  $::env(VIEWS)/token_slice_$corner.lib
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/token_slice.lef
}
