# Slices in two rows of four facing the spine, with rows left only in the spine
source flow/mismi_sae/settings.tcl
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set halo [ord::microns_to_dbu $slice_halo]

set slices [slice_numbers]

# North row 0 to 3 upright, south row 4 to 7 mirrored, west to east
dict for {id inst} $slices {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {$core_x + ($id % 4) * [ord::microns_to_dbu [slice_column_pitch [ord::dbu_to_microns $width]]]}]
  if {$id < 4} {
    $inst setOrient R0
    set y [expr {[$core yMax] - $height}]
  } else {
    $inst setOrient MX
    set y $core_y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst -$halo -$halo [expr {$width + $halo}] [expr {$height + $halo}]
  puts [format "slice %d %-24s %s at %.3f %.3f" $id [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Rows only in the spine, clear of the slices by the halo
set spine_low [expr {[[[dict get $slices 4] getBBox] yMax] + $halo}]
set spine_high [expr {[[[dict get $slices 0] getBBox] yMin] - $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
    odb::dbRow_destroy $row
  }
}
puts "spine rows [llength [$block getRows]] from [ord::dbu_to_microns $spine_low] to [ord::dbu_to_microns $spine_high] um"

write_db $build/2_2_slices.odb
