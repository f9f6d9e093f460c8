# Hand-off views

source flow/settings.tcl
source flow/common.tcl
file mkdir $build_dir/views

# Liberty of one corner is written in a session of its own, since with
# several corners loaded a view takes the slow corner's clock-to-output
if {[info exists ::env(VIEW_CORNER)]} {
  set timing_corners [list $::env(VIEW_CORNER)]
  set setup_corner $::env(VIEW_CORNER)
  set hold_corner $::env(VIEW_CORNER)
}

set_thread_count $flow_threads
read_liberty_views
read_db $build_dir/11_fill.odb
source $layer_rc

# Read the constraints without the board's drivers: a view that keeps
# them counts the clock port's driver into every arc
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc [dict get $mode_sdc func]
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The port nets end where each bond pad abuts its pad cell, which the
# extraction takes for an open although the two shapes touch
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults

if {[info exists ::env(VIEW_CORNER)]} {
  write_timing_model -scene $::env(VIEW_CORNER) -library_name wombat_$::env(VIEW_CORNER) \
    $build_dir/views/wombat_$::env(VIEW_CORNER).lib
} else {
  write_verilog $build_dir/views/wombat.v
  write_abstract_lef -bloat_occupied_layers $build_dir/views/wombat.lef
  write_spef $build_dir/views/wombat.spef
}
