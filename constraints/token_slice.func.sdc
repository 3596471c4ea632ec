# token_slice, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 937.5 [get_ports core_clk]
set_clock_uncertainty -setup 28.125 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they take 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]

# Test controls
# The spine ties both low outside test, which keeps the scan muxes on their
# functional input and the clock gates under their own enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Spine interface
# Every input comes from a spine register and every output goes to one, so
# each side of the boundary gets half the period. -min 0 leaves the hold
# margin to the registers on either side.
set spine_inputs [get_ports {core_rst_n slice_id[*] qb_* cmd_* fb_* scan_in[*]}]
set spine_outputs [get_ports {cand_* po_* scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 $spine_outputs

source /opt/signoff/sdc.tcl
set spine_clock [at_mean_arrival core_clk]
set_input_delay {*}$spine_clock -max 468.75 $spine_inputs
set_input_delay {*}$spine_clock -min 0 $spine_inputs
set_output_delay {*}$spine_clock -max 468.75 $spine_outputs
set_output_delay {*}$spine_clock -min 0 $spine_outputs
