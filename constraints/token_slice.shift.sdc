# token_slice, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they take 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]

# Test controls
# test_mode stays high through a whole scan test and opens every clock gate.
# OpenSTA then passes no clock edge through the ICG cells, so an OpenROAD
# session leaves the gated registers untimed in this mode. Sign-off times
# them. scan_en switches between shift and capture and is timed like a port.
set_case_analysis 1 [get_ports test_mode]

# Ports
# Every port gets half the shift period outside the slice
set test_inputs [get_ports {core_rst_n slice_id[*] qb_* cmd_* fb_* scan_en scan_in[*]}]
set test_outputs [get_ports {cand_* po_* scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 $test_outputs

source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival core_clk]
set_input_delay {*}$test_clock -max 5000 $test_inputs
set_input_delay {*}$test_clock -min 0 $test_inputs
set_output_delay {*}$test_clock -max 5000 $test_outputs
set_output_delay {*}$test_clock -min 0 $test_outputs
