name,figure,value
token_slice,bench_cycles,16075
token_slice,cell_area_um2,4917.06
token_slice,core_area_um2,17881.6
token_slice,die_area_um2,18464.5
token_slice,excepted_endpoints,0
token_slice,exceptions,3
token_slice,hold_slack_ns,0.004146
token_slice,period_ns,0.9375
token_slice,power_mw,55.7115
token_slice,setup_slack_ns,0.002915
token_slice,synth_cells,28131
token_slice,timed_endpoints,25569
token_slice,wire_length_um,214415
token_slice_revb,bench_cycles,16075
token_slice_revb,cell_area_um2,4917.06
token_slice_revb,core_area_um2,17881.6
token_slice_revb,die_area_um2,18464.5
token_slice_revb,excepted_endpoints,0
token_slice_revb,exceptions,3
token_slice_revb,hold_slack_ns,0.004149
token_slice_revb,period_ns,0.9375
token_slice_revb,power_mw,55.713
token_slice_revb,setup_slack_ns,0.000148
token_slice_revb,synth_cells,28010
token_slice_revb,timed_endpoints,25571
token_slice_revb,wire_length_um,215198
