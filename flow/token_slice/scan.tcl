# Scan flop swap of the token slice
source $::env(TS_FLOW)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
open_stage

# The reset pipeline keeps its plain flops. Clock gates are ICG cells and
# never match. The chains are stitched after global placement.
set kept [reset_flops core_rst_n]
set swapped [swap_scan_flops scan_en $kept]
puts "scan flops: [llength $swapped], reset flops kept out: [llength $kept]"
foreach flop $kept { puts "  kept [$flop getName]" }

report_utilization
save_stage
