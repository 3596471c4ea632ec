# Settings shared by the slice stages from the clock tree on

# Clock tree wires
# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 to
# M6 with its trunks on M5, so its wires take M5's RC (19 ohm/um).
proc set_clock_tree_rc {} {
  set_wire_rc -clock -layer M5
}

# Stages after the tree read the flow constraints with the clock propagated
proc open_built_stage {} {
  set ::clock_tree_built 1
  open_stage $::env(FLOW_SDC)
  set_clock_tree_rc
}

# Hold repair keeps 10 ps at every corner, for the top's view of the slice
set hold_margin 10
