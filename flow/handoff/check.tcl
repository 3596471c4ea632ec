# Read-back of one level's hand-off folder
source $::env(FLOW_COMMON)/asap7.tcl
set_thread_count $::env(THREADS)
set level $::env(LEVEL)
set folder $::env(FOLDER)
set corners {ss tt ff}
set failures 0

proc check {ok text} {
  puts "[expr {$ok ? "check" : "FAIL "}] $text"
  if {!$ok} { incr ::failures }
}

# Messages of one command, of which only INFO lines may appear. A warning
# from a reader or from the constraints is a failure.
proc silent {what args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set text {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string trim $line] ne "" && ![string match {\[INFO *} $line]} { lappend text $line }
  }
  set text [join $text "; "]
  if {$status} { set text "$text $result" }
  check [expr {$text eq ""}] "$what reads without a message[expr {$text eq "" ? "" : " ([string range $text 0 300])"}]"
}

# Ports against the netlist's, by bit name and direction
proc compare_ports {what found} {
  global ports
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $ports {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned $name
    }
  }
  dict for {name direction} $found {
    if {![dict exists $ports $name]} { lappend extra $name }
  }
  check [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
    "$what has the netlist's [dict size $ports] ports (missing [llength $missing] [lrange $missing 0 3],\
 extra [llength $extra] [lrange $extra 0 3], other direction [llength $turned] [lrange $turned 0 3])"
}

# Files
set files [list $level.gds $level.lef $level.v $level.func.sdc $level.shift.sdc README.txt]
foreach corner $corners { lappend files ${level}_$corner.lib ${level}_$corner.spef }
foreach name $files {
  set path $folder/$name
  check [expr {[file exists $path] && [file size $path] > 0}] "$name is there"
}
if {$failures} { exit 1 }

# Netlist
read_kit_lefs $::env(KIT_MACROS)
foreach lef $::env(LINK_LEFS) { read_lef $lef }
read_kit_libs tt $::env(KIT_MACROS)
foreach lib $::env(LINK_LIBS) { read_liberty -corner tt $lib }
read_verilog $folder/$level.v
link_design $level
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
check [expr {[dict size $ports] > 0}] "$level.v links with [dict size $ports] ports"

# Liberty models
# Each must have the netlist's ports. The mean clock-to-output of the
# smallest load must fall from SS to TT to FF, which a model written with
# several corners loaded fails.
proc clock_to_output {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set pattern {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\("[^"]*"\);\s*values\("([-0-9.eE]+)}
  set delays {}
  foreach {match delay} [regexp -all -inline $pattern $text] { lappend delays $delay }
  if {![llength $delays]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

set delays {}
foreach corner $corners {
  set name ${level}_$corner
  silent $name.lib read_liberty -corner tt $folder/$name.lib
  set found {}
  set supplies {}
  if {[catch {get_lib_pins $name/$level/*} pins]} {
    check 0 "$name.lib has a cell $level"
    continue
  }
  # write_timing_model lists the supplies as plain inputs without timing
  foreach pin $pins {
    if {[$pin is_bus]} continue
    if {[$pin is_pwr_gnd] || [get_name $pin] in {VDD VSS}} {
      lappend supplies [get_name $pin]
      continue
    }
    dict set found [get_name $pin] [get_property $pin direction]
  }
  compare_ports $name.lib $found
  check [expr {[lsort $supplies] eq {VDD VSS}}] "$name.lib has the supplies VDD and VSS ([lsort $supplies])"
  lappend delays [clock_to_output $folder/$name.lib]
}
lassign $delays ss tt ff
check [expr {$ss > $tt && $tt > $ff && $ff > 0}] \
  [format "clock-to-output falls from SS to FF (%.1f, %.1f, %.1f ps)" $ss $tt $ff]

# Abstract
silent $level.lef read_lef $folder/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  check 0 "$level.lef has a macro $level"
} else {
  set found {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
      continue
    }
    dict set found [$mterm getName] [string tolower [$mterm getIoType]]
  }
  compare_ports $level.lef $found
  check [expr {[lsort $supplies] eq {VDD VSS}}] "$level.lef has the supplies VDD and VSS ([lsort $supplies])"
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  check [expr {[$master getType] eq "BLOCK" && [$master getWidth] > 0 && [$master getHeight] > 0}] \
    [format "$level.lef is a block of %.3f by %.3f um" [expr {[$master getWidth] / double($dbu)}] \
       [expr {[$master getHeight] / double($dbu)}]]
}

# Parasitics
# The three files are one extraction under the corners' names, so the TT
# file is read and the others must hold the same lines after their first.
proc spef_header {path} {
  set file [open $path]
  set lines {}
  for {set line 0} {$line < 3} {incr line} { lappend lines [gets $file] }
  close $file
  return $lines
}
foreach corner $corners {
  set path $folder/${level}_$corner.spef
  lassign [spef_header $path] comment format design
  check [expr {[string match "// *" $comment] && [string match {\*SPEF *} $format] && $design eq "*DESIGN \"$level\""}] \
    "${level}_$corner.spef starts with a comment line and the design $level"
  if {$corner ne "tt"} {
    set same [expr {[file size $path] - [string length $comment] == \
      [file size $folder/${level}_tt.spef] - [string length [lindex [spef_header $folder/${level}_tt.spef] 0]]}]
    check $same "${level}_$corner.spef has the size of ${level}_tt.spef after its comment"
  }
}
silent ${level}_tt.spef read_spef $folder/${level}_tt.spef

# Constraints of both modes, on the extracted netlist
set ::clock_tree_built 1
foreach mode {func shift} {
  silent $level.$mode.sdc read_sdc $folder/$level.$mode.sdc
  check [expr {[llength [all_clocks]] > 0}] "$level.$mode.sdc defines [llength [all_clocks]] clocks"
}

if {$failures} {
  puts "$level: $failures checks failed"
  exit 1
}
puts "$level: every check passed"
