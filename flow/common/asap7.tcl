# ASAP7 kit setup shared by the slice and the top
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R SL}
suppress_message STA 1212

# Corners
# Each name maps to the kit's corner tag. The SRAM macros have one typical
# view, which every corner reads and the SDC derates.
set corner_tags {ss SS tt TT ff FF}
set lib_families {
  AO asap7sc7p5t_AO_{VT}_{C}_nldm_211120.lib.gz
  INVBUF asap7sc7p5t_INVBUF_{VT}_{C}_nldm_220122.lib.gz
  OA asap7sc7p5t_OA_{VT}_{C}_nldm_211120.lib.gz
  SIMPLE asap7sc7p5t_SIMPLE_{VT}_{C}_nldm_211120.lib.gz
  SEQ asap7sc7p5t_SEQ_{VT}_{C}_nldm_220123.lib
}

proc read_kit_lefs {macros} {
  global platform_dir vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

proc read_kit_libs {corners macros} {
  global platform_dir vt_tags corner_tags lib_families
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt $vt_tags {
      set vt_name [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
      dict for {family pattern} $lib_families {
        set name [string map [list {{VT}} $vt_name {{C}} $tag] $pattern]
        read_liberty -corner $corner $platform_dir/lib/NLDM/$name
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

# Cells the repair may not add
# The platform keeps the x1p and xp cells out to ease congestion, and
# DFFHQx4 has no scan twin. Scan flops and clock gates come only from the
# scan swap and the RTL.
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
}

proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc make_kit_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}
