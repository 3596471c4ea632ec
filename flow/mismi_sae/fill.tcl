# Filler cells of the top
source flow/mismi_sae/backend.tcl
open_top_stage 5_2_eco

# Plain fillers only, in every Vt, since each gap takes the implant of its
# neighbours. Decap cells placed after routing can break the spacing to the
# wires that now run over the empty sites.
set fillers {}
foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
global_connect
check_placement -verbose

save_top_stage 5_3_fill
