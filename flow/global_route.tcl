# Global routing and antenna repair

source flow/settings.tcl
source flow/common.tcl
load_stage 7_scan_hold
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route on the gcell grid
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage 8_global_route_first

# Repair against the routed wires
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Protect long nets into gates with diodes before detailed routing
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin 30
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_final.rpt

estimate_parasitics -global_routing
report_stage 8_global_route
save_stage 8_global_route
