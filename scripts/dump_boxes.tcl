# Instance boxes of a database, for scripts/layout_png.py
# DB=X.odb BOXES=X.txt openroad -exit -no_init scripts/dump_boxes.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "*TAPCELL*" [$master getName]] || [string match "*FILL*" [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
