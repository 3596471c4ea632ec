# Cells of a unit, found by module name

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Instance paths of every copy of the module, from the top. Hierarchical
# synthesis keeps a module for every unit and the flat database keeps the
# instance path in every cell name, so we read the module tree from the
# synthesized netlist.
proc unit_paths {netlist top module} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set children {}
  set current ""
  foreach line [split $text \n] {
    if {[regexp {^\s*module\s+(\\\S+|\w+)} $line -> name]} {
      set current [plain_name $name]
      dict set children $current {}
    } elseif {$current ne "" && [regexp {^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(} $line -> type inst]} {
      dict lappend children $current [list [plain_name $type] [plain_name $inst]]
    }
  }
  set paths {}
  set stack [list [list $top ""]]
  while {[llength $stack]} {
    lassign [lindex $stack end] type path
    set stack [lrange $stack 0 end-1]
    if {![dict exists $children $type]} continue
    foreach child [dict get $children $type] {
      lassign $child child_type inst
      set child_path [expr {$path eq "" ? $inst : "$path/$inst"}]
      if {[lindex [split $child_type $] 0] eq $module} { lappend paths $child_path }
      lappend stack [list $child_type $child_path]
    }
  }
  return [lsort $paths]
}

proc unit_cells {netlist top module} {
  set paths [unit_paths $netlist $top $module]
  if {![llength $paths]} { error "no instance of $module in $netlist" }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    foreach path $paths {
      if {[string first "$path/" $name] == 0} { lappend cells $inst; break }
    }
  }
  return $cells
}
