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

# Input hold margin
# Repair keeps 20 ps more hold at every spine input than the interface asks,
# for the top's wires and for flat timing, which reads hold inside a block a
# few ps worse than the block alone. In the first routed trial, fill-data
# inputs repaired to 10 ps here missed by 6 ps on the extracted layout.
set_input_delay {*}$enable_clock -min -20 [get_ports {core_rst_n slice_id[*] qb_* cmd_* fb_* scan_in[*]}]
