# token_slice, flow constraints from the clock tree on (ps, fF)
read_sdc $::env(FUNC_SDC)

# Test controls
# scan_en and test_mode are left free, so that the repair also sees the shift
# paths (QN to SI) and the clock gates' test enables. scan_en is timed for
# hold like a spine input. Its setup only counts at the 10 ns shift period,
# which the shift constraints check, so it is cut here.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set enable_clock [at_mean_arrival core_clk]
set_input_delay {*}$enable_clock 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
