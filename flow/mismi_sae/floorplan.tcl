# Die and core sized from the slice
source flow/mismi_sae/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $slice_lef
read_verilog $build/1_synth_lanes$::env(TOP_LANES).v
link_design mismi_sae

set slice [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]

# Core width and height, rounded up to the site grid
set core_width [expr {3 * [slice_column_pitch $slice_width] + $slice_width}]
set core_height [expr {2 * $slice_height + $spine_height}]
set core_width [expr {ceil($core_width / 0.054) * 0.054}]
set core_height [expr {ceil($core_height / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "die $die_width x $die_height um, core $core_width x $core_height um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

write_db $build/2_1_floorplan.odb
