# Timing model of the top at one corner
source $::env(FLOW_COMMON)/asap7.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
read_kit_libs $corner {}
read_liberty -corner $corner $::env(SLICE_LIB)
read_db $::env(TOP_ODB)
set_kit_rc
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name mismi_sae_$corner -cell_name mismi_sae $::env(LIB_OUT)
