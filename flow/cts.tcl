# Clock tree

source flow/settings.tcl
source flow/common.tcl
load_stage 6_detail_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the root of the core clock to the middle of the core, so that
# the tree starts where its sinks are centred, not at the south pads
set core [$block getCoreArea]
set centre_x [expr {[$core xMin] / double($dbu) + round(([$core dx] / 2.0 / $dbu) / $site_grid) * $site_grid}]
set centre_y [expr {[$core yMin] / double($dbu) + round(([$core dy] / 2.0 / $dbu) / $row_grid) * $row_grid}]
set clock_pad_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects [get_ports clk]] -filter "direction == output"]]
set root [insert_buffer -buffer_cell $cts_root_buffer -net $clock_pad_net -location [list $centre_x $centre_y] \
  -buffer_name u_clock_root -net_name clock_root]
set root [sta::sta_to_db_inst $root]

# The centre may fall on a macro: take the nearest free site, then hold it
detailed_placement
$root setPlacementStatus FIRM
lassign [$root getLocation] root_x root_y
puts [format "Clock: root at (%.1f, %.1f) um, core centre (%.1f, %.1f) um" \
  [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] $centre_x $centre_y]

# Leave the trunk from the pad to the root as one wire: the tree builder
# would chain small buffers along it and add 1.5 ns of latency
set_cts_config -skip_nets [[[$root findITerm A] getNet] getName]

# Build the trees with the SRAM clock pins as ordinary sinks, so that
# each bank is balanced with the registers it talks to
estimate_parasitics -placement
set cts_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew]
if {$cts_buffer_distance ne ""} {
  lappend cts_options -distance_between_buffers $cts_buffer_distance
}
clock_tree_synthesis {*}$cts_options
set_propagated_clock [all_clocks]

# Read the constraints again now that the tree is built, so that port
# budgets see the propagated clocks
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc func]
set_propagated_clock [all_clocks]

# Repair setup and hold against the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# Delay an SRAM clock that the tree brings early: its output registers
# capture the read data in the same cycle
foreach {macro offset} [sram_clock_offsets] {
  if {$offset < -$sram_clock_early} {
    insert_buffer -buffer_cell $sram_clock_delay -load_pins [get_pins $macro/A_CLK] \
      -buffer_name [string map {. _ [ _ ] _} $macro]_clock_delay -net_name [string map {. _ [ _ ] _} $macro]_clock
  }
}
detailed_placement
estimate_parasitics -placement
foreach {macro offset} [sram_clock_offsets] {
  puts [format "Clock: %s clock pin %+.0f ps from its registers" $macro [expr {1000 * $offset}]]
}

report_clock_skew > $build_dir/reports/7_cts_skew.rpt
report_stage 7_cts
save_stage 7_cts
