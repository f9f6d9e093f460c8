# Detailed placement

source flow/settings.tcl
source flow/common.tcl
load_stage 5_stitch
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Add the spare groups ahead of legalization
source flow/spares.tcl

# Legalize, then buffer the scan nets that stitching added
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on the placed design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_detail_place
save_stage 6_detail_place 1
