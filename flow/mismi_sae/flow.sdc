# mismi_sae, flow constraints from the clock tree on (ps, fF)
read_sdc constraints/mismi_sae.func.sdc

# Test controls
# scan_en and test_mode are left free, so that the repair also sees the shift
# paths (QN to SI) and builds the trees of both nets. scan_en reaches flops on
# both clocks and is timed for hold against each, as in the shift mode. Its
# setup only counts at the 10 ns shift period, which the shift constraints
# check, so it is cut here. test_mode is held in both sign-off modes, so only
# its slew and load are repaired.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set enable_core [at_mean_arrival core_clk]
set enable_ring [at_mean_arrival ring_clk]
set_input_delay {*}$enable_core 0 [get_ports scan_en]
set_input_delay {*}$enable_ring 0 [get_ports scan_en] -add_delay
set_false_path -setup -from [get_ports scan_en]
set_false_path -from [get_ports test_mode]

# Link port flops
# core_rst_n reaches q_ready, f_ready and o_valid through the set arcs of the
# flops that block them, which STA skips unless told. The flow times those
# arcs, so that each path from the pin to a port is repaired to the port's
# budget. The reset synchronizers' own reset arcs stay untimed, like the
# resets of the registers that they feed.
sta::set_preset_clr_arcs_enabled 1
set_disable_timing -from RESETN -to QN [get_cells {core_reset/stages* ring_reset/stages*}]
