# Hold ECO in scan mode on the routed design

source flow/settings.tcl
source flow/common.tcl
load_stage 10_eco shift
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires as extracted. Scan mode merges the domains on
# clk, so shift paths between gated branches see the tree's full skew.
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage 10_scan_eco_before

# Mend the hold misses, then route the touched nets again
set hold_before [sta::worst_slack -min]
if {$hold_before < $scan_eco_hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $scan_eco_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/scan_eco_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $rcx_rules -for_timing
}
puts [format "Scan eco: hold %.3f to %.3f ns" $hold_before [sta::worst_slack -min]]

report_stage 10_scan_eco
save_stage 10_scan_eco
