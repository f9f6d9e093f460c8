# Global placement

source flow/settings.tcl
source flow/common.tcl
set_thread_count $flow_threads
read_lef_views
read_liberty_views
read_def $build_dir/3_pdn.def
read_sdc [dict get $mode_sdc func]
source $layer_rc
connect_supplies

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Spread the cells, with timing and routing in view
global_placement -timing_driven -routability_driven -density $place_density

# Buffer long and heavy nets, scan enable among them
estimate_parasitics -placement
repair_design

report_stage 4_place
save_stage 4_place 1
