# mismi_sae functional mode (ps, fF)
set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 937.5 [get_ports core_clk]
set_clock_uncertainty -setup 28.125 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# The chains and the test bypasses are idle in the functional mode, so their enables are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and derates
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Query link
set core_arrival [at_mean_arrival core_clk]
set query_in [get_ports {q_valid q_first q_data[*]}]
set_input_delay {*}$core_arrival -max 375 $query_in
set_input_delay {*}$core_arrival -min 0 $query_in
set_output_delay {*}$core_arrival -max 375 [get_ports q_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports q_ready]

# Output link
set output_out [get_ports {o_valid o_data[*] o_last}]
set_input_delay {*}$core_arrival -max 420 [get_ports o_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports o_ready]
set_output_delay {*}$core_arrival -max 420 $output_out
set_output_delay {*}$core_arrival -min 0 $output_out

# Fill link
set fill_in [get_ports {f_valid f_addr[*] f_data[*]}]
set_input_delay {*}$core_arrival -max 515 $fill_in
set_input_delay {*}$core_arrival -min 0 $fill_in
set_output_delay {*}$core_arrival -max 515 [get_ports f_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports f_ready]

# Settings ring
set ring_arrival [at_mean_arrival ring_clk]
set ring_in [get_ports {cfg_in cfg_shift cfg_update}]
set_input_delay {*}$ring_arrival -max 5000 $ring_in
set_input_delay {*}$ring_arrival -min 0 $ring_in
set_output_delay {*}$ring_arrival -max 5000 [get_ports cfg_out]
set_output_delay {*}$ring_arrival -min 0 [get_ports cfg_out]

# Scan ports
# The chains carry nothing in this mode, so their ports take a nominal 100 ps. Chain 16 runs on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15]}]
set_input_delay {*}$core_arrival -max 100 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 100 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$ring_arrival -max 100 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_arrival -max 100 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[16]}]

# Resets
# Both resets are asynchronous and released through a synchronizer in their own domain, so their
# paths are bounded to one period of that domain and have no hold check.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Settings crossing
# The ring hands its settings to the core by a four-phase request and acknowledge, each through a
# two-flop synchronizer, and the data is held while its strobe is up. The launching registers are
# bounded to one core_clk period, so that the data settles before its synchronized strobe, and
# hold is left to the handshake. Each strobe is gated by its own domain's synchronized reset, so
# that reset's synchronizer launches into the other domain too.
set ring_to_core [get_cells {settings/request$* settings/request_data* ring_reset/stages*}]
set core_to_ring [get_cells {settings/acknowledge$* settings/status_core* core_reset/stages*}]
set_max_delay 937.5 -ignore_clock_latency -from $ring_to_core -to [get_clocks core_clk]
set_false_path -hold -from $ring_to_core -to [get_clocks core_clk]
set_max_delay 937.5 -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]
