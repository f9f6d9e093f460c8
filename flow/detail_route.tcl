# Detailed routing

source flow/settings.tcl
source flow/common.tcl
load_stage 8_global_route
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# Drop the grid's partial vias where a TopMetal1 strap meets the end of
# an SRAM's Metal5 strap, then count what is left
repair_pdn_vias -all
detailed_route -check_only -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# Repair what antenna rules the router left, then route those nets again
check_antennas -report_file $build_dir/reports/antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas $antenna_cell -ratio_margin 10
  detailed_placement
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
  check_antennas -report_file $build_dir/reports/antenna.rpt
}
puts "Route: [ant::antenna_violation_count] antenna violations"

set_extraction_rules_file $rcx_rules
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage 9_detail_route
save_stage 9_detail_route
