name,figure,value
mismi_sae,bench_lanes,8
mismi_sae,bench_score_pass_cycles,1024
mismi_sae,cell_area_um2,8740.58
mismi_sae,core_area_um2,189513
mismi_sae,die_area_um2,197462
mismi_sae,excepted_endpoints,1012
mismi_sae,exceptions,19
mismi_sae,hold_slack_ns,0.001456
mismi_sae,max_delays_ns,15.9375
mismi_sae,period_ns,0.9375
mismi_sae,power_mw,462.803
mismi_sae,score_pass_lane_cycles,8192
mismi_sae,setup_slack_ns,0.005689
mismi_sae,synth_cells,38957
mismi_sae,timed_endpoints,51317
mismi_sae,wire_length_um,877670
mismi_sae_revb,bench_lanes,8
mismi_sae_revb,bench_score_pass_cycles,1024
mismi_sae_revb,cell_area_um2,8740.58
mismi_sae_revb,core_area_um2,189513
mismi_sae_revb,die_area_um2,197462
mismi_sae_revb,excepted_endpoints,1012
mismi_sae_revb,exceptions,19
mismi_sae_revb,hold_slack_ns,0.001456
mismi_sae_revb,max_delays_ns,15.9375
mismi_sae_revb,period_ns,0.9375
mismi_sae_revb,power_mw,462.814
mismi_sae_revb,score_pass_lane_cycles,8192
mismi_sae_revb,setup_slack_ns,0.005689
mismi_sae_revb,synth_cells,38957
mismi_sae_revb,timed_endpoints,51317
mismi_sae_revb,wire_length_um,877670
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
