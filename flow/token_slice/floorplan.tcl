# Floorplan of the token slice
source $::env(TS_FLOW)/setup.tcl

read_kit_lefs $slice_macros
read_kit_libs $corners $slice_macros
read_verilog $::env(SYNTH_NETLIST)
link_design token_slice
read_sdc $::env(FUNC_SDC)
set_kit_rc
set_kit_dont_use

# Die and core
# The area gives 56% utilization at the first synthesis of each lane count.
# The shape makes the top level 2:1: with four slices and three 8 um
# channels across, and two slices and a 30 um spine down, the slice must be
# about 11 um wider than tall. The width holds two banks of 53.44 um with
# 32.5 um between them, and the height leaves a strip of 38 um (8 lanes) or
# 50 um (16 lanes) under the banks for the lanes and the MAC. Both are whole
# sites (0.054 um) and rows (0.27 um). The margin keeps the port pins clear
# of the rows and straps.
set core_width 139.428
set core_height [dict get {8 128.25 16 139.86} $::env(LANES)]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
make_kit_tracks
set_slice_routing

# Netlist clean-up
eliminate_dead_logic
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Utilization budget
# What the later stages add is estimated here. The scan swap grows each
# flop from DFFHQNx1 to SDFHx1, the spares take about 2.5% of the cell area,
# and the taps stand every 25 um of row with one at each end.
set areas [area_by_kind]
set flops [llength [get_cells -hier -filter "ref_name =~ DFFHQN*"]]
set scan_growth [expr {$flops * ([master_area [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]] \
  - [master_area [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]])}]
set spare_area [expr {0.025 * ([dict get $areas std] + $scan_growth)}]
set rows [llength [[ord::get_db_block] getRows]]
set tap_area [expr {$rows * ($core_width / 25.0 + 2) * [master_area [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]]}]
set budget [expr {[dict get $areas std] + [dict get $areas macro] + $scan_growth + $spare_area + $tap_area}]
puts [format "synthesis %.0f um2, macros %.0f, scan %.0f, spares %.0f, taps %.0f" \
  [dict get $areas std] [dict get $areas macro] $scan_growth $spare_area $tap_area]
puts [format "expected utilization %.1f %% of %.0f um2" [expr {100.0 * $budget / [core_area_um2]}] [core_area_um2]]

save_stage
