# Ports on the west and east edges, within the spine's height
source flow/mismi_sae/settings.tcl
read_db $build/2_2_slices.odb

set block [ord::get_db_block]
set rows [$block getRows]
set spine_low 1e9
set spine_high 0
foreach row $rows {
  set spine_low [expr {min($spine_low, [ord::dbu_to_microns [[$row getBBox] yMin]])}]
  set spine_high [expr {max($spine_high, [ord::dbu_to_microns [[$row getBBox] yMax]])}]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$spine_low-$spine_high
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks

write_db $build/2_3_pins.odb
