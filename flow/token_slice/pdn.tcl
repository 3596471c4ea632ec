# Power grid of the token slice
source $::env(TS_FLOW)/setup.tcl
open_stage

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 under the rows, straps on M5 and M6. The M6 straps are
# the block's supply pins, where the top lands its M7 grid.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
dict with m5_straps {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the whole macro. The M5 straps of
# the core grid run over them, and this grid drops the vias.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# Token tables
# A table draws as much current as a key macro from a twelfth of its area,
# and under three strap pairs of the core grid it dropped 1.6% in the first
# routed trial. Its own grid runs a strap pair every 1.08 um, joined to the
# M4 bars below and the M6 straps above.
define_pdn_grid -name table -macro -cells {fakeram7_64x28} -halo {2 2 2 2}
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
