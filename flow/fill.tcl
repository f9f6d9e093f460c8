# Filler cells

source flow/settings.tcl
source flow/common.tcl
load_stage 10_eco

filler_placement $filler_cells
connect_supplies
check_placement -verbose

save_stage 11_fill 1
