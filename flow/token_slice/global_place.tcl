# Global placement and scan stitching of the token slice
source $::env(TS_FLOW)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
open_stage

# Placement
global_placement -density 0.62 -timing_driven -routability_driven

# Scan chains
# Two chains, split at the median x, each a serpentine of 10 um columns that
# starts and ends at the port edge
stitch_scan_chains scan_en {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} 10 \
  $::env(REPORTS)/scan_chains.txt

save_stage
