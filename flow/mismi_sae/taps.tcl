# Well taps in the spine rows
source flow/mismi_sae/settings.tcl
read_db $build/2_4_pdn.odb

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
global_connect

write_db $build/2_5_taps.odb
