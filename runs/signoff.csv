name,figure,value
token_slice,bench_lanes,8
token_slice,bench_score_pass_cycles,1024
token_slice,cell_area_um2,4917.06
token_slice,core_area_um2,17881.6
token_slice,die_area_um2,18464.5
token_slice,excepted_endpoints,0
token_slice,exceptions,3
token_slice,hold_slack_ns,0.004146
token_slice,period_ns,0.9375
token_slice,power_mw,52.6063
token_slice,setup_slack_ns,0.002915
token_slice,synth_cells,28131
token_slice,timed_endpoints,25569
token_slice,wire_length_um,214415
