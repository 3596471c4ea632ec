# Settings of the mismi_sae stages, read by every stage script

set build $::env(TOP_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set slice_lef $::env(TOP_SLICE_LEF)
set_thread_count $::env(TOP_THREADS)

# Floorplan
set slice_master token_slice
set slice_channel 8.0
# The spine carries every east-west bus: the query and list broadcast, the
# fill data, the reduce chain and the candidates. At 30 um its horizontal
# layers overflowed by 147,000 at global routing (M2 and M4 up to 50% over
# their capacity). At 50 um global routing needed a tenth of each layer
# held back to close, and detailed routing then left 42,796 markers after
# its first pass (run top-final). At 60 um placement overflows by half as
# much, a quarter can be held back, and the outline stays at 1.817:1.
set spine_height 60.0
set core_margin 4.32
set slice_halo 2.0
set slice_track 0.048
set site asap7sc7p5t

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
# core_rst_n gates q_ready, f_ready and o_valid at the ports, and f_ready's
# 515 ps output budget leaves the shortest time for that path, so the pin sits
# beside the fill link. On the west edge its path to f_ready missed by 28.4 ps
# at SS after placement (run top-i-place).
set west_pins {q_* o_* cfg_* core_clk ring_clk ring_rst_n scan_* test_mode}
set east_pins {f_* core_rst_n}

# Power
# The slices' current reaches their M6 pins from the M9 feed through M8,
# M7 and the vias between them. With M7 at 0.544 um every 5.4 um and M8
# and M9 at 1.6 um, the static drop was 1.37% against 1.2%, worst inside
# the middle slices, where each slice alone drops 0.63% (run top-eco2).
# M7 is at its widest (0.544 um, the layer's width table) and carries
# under 1% of the signal wire, so it gets twice the straps, which doubles
# the vias onto the slices' pins too; M8 and M9 go to their maximum width
# of 2.0 um.
set m7_width 0.544
set m7_pitch 2.7
set m89_width 2.0
set m89_pitch 10.8

# Taps
# The slice's rows carry L taps, and lvs traces the n-wells to a tap of that
# flavour (run top-early left 3,976 wells without one in the east of the spine)
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Spares
set spare_pitch 21.0
set spare_share 0.025
set spare_masters {INVx2 NAND2x1 NOR2x1 XOR2x1 AOI21x1 AO22x1 SDFHx1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock core_clk

# Scan
set scan_exclude {*sync*}
set scan_ring_chain 16

# Placement
set place_density [expr {[info exists ::env(TOP_PLACE_DENSITY)] ? $::env(TOP_PLACE_DENSITY) : 0.65}]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Liberty of one corner: the three flavours and the slice view
proc corner_libs {corner} {
  global platform
  set libs {}
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  lappend libs $::env(TOP_SLICE_LIB_$corner)
  return $libs
}

# Slices by number, from their tied slice_id pins
proc slice_numbers {} {
  global slice_master
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set id 0
    for {set bit 0} {$bit < 3} {incr bit} {
      set net [[$inst findITerm "slice_id\[$bit\]"] getNet]
      set level ""
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          switch -glob [[[$iterm getInst] getMaster] getName] {
            TIEHI* { set level 1 }
            TIELO* { set level 0 }
          }
        }
      }
      if {$level eq ""} { error "[$inst getName]: slice_id\[$bit\] is not tied" }
      incr id [expr {$level << $bit}]
    }
    dict set slices $id $inst
  }
  if {[dict size $slices] != 8} { error "found [dict size $slices] slices with distinct slice_id, not 8" }
  return $slices
}

# Distance between slice columns, a whole number of M5 tracks
# The slice's pins sit on its own M5 tracks, so a column placed off the top's
# grid leaves them without access points (DRT-0073). Rounding down keeps the
# channel within its 8 um.
proc slice_column_pitch {width} {
  global slice_channel slice_track
  return [expr {floor(($width + $slice_channel) / $slice_track + 1e-9) * $slice_track}]
}
