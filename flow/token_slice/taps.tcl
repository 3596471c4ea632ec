# Well taps of the token slice
source $::env(TS_FLOW)/setup.tcl
open_stage

# Rows stop 2 um short of every macro, which also clears the 2 um pocket
# between the west table and the core edge, and row pieces under 14 um are
# dropped. Taps every 25 um keep each cell within 12.5 um of one, well inside
# the 30 um rule. The tap cell also serves as the end cap of every row.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 25 -halo_width_x 2 -halo_width_y 2 -row_min_width 14

global_connect
report_utilization
save_stage
