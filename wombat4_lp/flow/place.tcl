# Global placement of Wombat-DSA-4LP

# Give the group gates their early clock before the cells are spread, then
# move each gate to the middle of its flip-flops, where the tree below it
# will start
rename global_placement global_placement_flow
proc global_placement {args} {
  set_gate_leads
  global_placement_flow {*}$args

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach gate [group_gates] {
    set sinks [gate_sinks $gate]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $sinks {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set inst [sta::sta_to_db_inst [get_cells $gate]]
    set box [$inst getBBox]
    set x [expr {round($sum_x / [llength $sinks] - [$box getDX] / 2.0)}]
    set y [expr {round($sum_y / [llength $sinks] - [$box getDY] / 2.0)}]
    set moved [expr {hypot($x - [$box xMin], $y - [$box yMin]) / $dbu}]
    $inst setLocation $x $y
    puts [format "4_place: gate %s moved %.1f um to the middle of its %d sinks" $gate $moved [llength $sinks]]
  }
}

source flow/release/place.tcl
