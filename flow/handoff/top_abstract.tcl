# Abstract of the top
read_db $::env(TOP_ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
