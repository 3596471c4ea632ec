# Placement reports of the token slice, in the functional or shift mode
source $::env(TS_FLOW)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/units.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {[ord::get_db_block] eq "NULL"} { open_stage $::env([string toupper $mode]_SDC) }

estimate_parasitics -placement
set summary $::env(REPORTS)/timing_$mode.txt
file delete $summary
report_slice_timing $summary
check_setup -unconstrained_endpoints >> $summary
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(REPORTS)/timing_${mode}_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $::env(REPORTS)/timing_${mode}_hold.txt

# Functional mode only
if {$mode eq "func"} {
  report_utilization $summary
  report_spare_share $summary
  report_spare_reach $summary
  report_vt_share $summary
  report_worst_paths 20 $::env(REPORTS)/timing_paths.txt

  # Revision B stages
  # The patch rewrites the mantissa stage (E4) of exp2_unit and takes one more
  # bit out of E3, which must keep 300 ps and 100 ps of slack at ss
  set exponent [lindex [unit_paths $::env(SYNTH_NETLIST) token_slice exp2_unit] 0]
  set cells [get_cells $exponent/*]
  foreach {stage registers floor} {E3 {fraction integer_part vanishes} 100 E4 {mantissa shift zero} 300} {
    set pattern "/([join $registers |])(\\\[\\d+\\\])?\\\$"
    set pins {}
    foreach cell $cells {
      if {[regexp $pattern [get_full_name $cell]]} {
        lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      }
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -scene ss] 0]
    report_lines [list [format "exp2 stage %s    %9.1f ps slack at ss into %d flops, %d asked" \
      $stage [sta::time_sta_ui [$path slack]] [llength $pins] $floor]] $summary
  }
}
