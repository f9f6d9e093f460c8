# Timing ECO of Wombat-DSA-4LP

# Recover power once the repair is done, before the cells are legalized.
# The status outputs keep the compact die's tighter budget meanwhile, so
# that the pass takes back none of the slack that their repair bought.
rename detailed_placement detailed_placement_flow
proc detailed_placement {args} {
  global setup_corner hold_corner recover_power_percent recover_setup_margin recover_hold_margin
  global status_output_delay status_output_margin

  # Note every cell and the slack before the pass
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set setup_before [sta::worst_slack -max -scene $setup_corner]
  set hold_before [sta::worst_slack -min -scene $hold_corner]

  set status_outputs [get_ports {irq lock ovf_in ovf_out}]
  set_output_delay -clock clk -max [expr {$status_output_delay + $status_output_margin}] $status_outputs
  repair_timing -recover_power $recover_power_percent -setup_margin $recover_setup_margin
  set_output_delay -clock clk -max $status_output_delay $status_outputs

  # Repair what the smaller cells took below zero setup or the hold margin
  if {[sta::worst_slack -max -scene $setup_corner] < min($setup_before, 0.0)} {
    repair_timing -setup -setup_margin 0.0
  }
  if {[sta::worst_slack -min -scene $hold_corner] < min($hold_before, $recover_hold_margin)} {
    repair_timing -hold -hold_margin $recover_hold_margin
  }

  # Count the cells that the pass changed
  set resized 0
  set added 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
      continue
    }
    incr kept
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts [format "Eco: power recovery resized %d cells, added %d and removed %d, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
    $resized $added [expr {[dict size $masters] - $kept}] $setup_before [sta::worst_slack -max -scene $setup_corner] \
    $hold_before [sta::worst_slack -min -scene $hold_corner]]

  detailed_placement_flow {*}$args
}

source wombat4_compact/flow/eco.tcl

# Repair loads and slews once more on the routed and extracted wires, with
# the same margins. The repair before the pass judges the wires as the
# detailed route left them, and the routing after the pass redraws nets
# around the cells that it resized and the buffers that it added, some of
# them longer. Then legalize, route what changed and extract again.
set setup_routed [sta::worst_slack -max -scene $setup_corner]
set hold_routed [sta::worst_slack -min -scene $hold_corner]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
detailed_placement_flow
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_repair_drc.rpt -verbose 1
extract_parasitics -ext_model_file $rcx_rules -for_timing
puts [format "Eco: repair on the routed wires, setup %.3f to %.3f ns, hold %.3f to %.3f ns" $setup_routed \
  [sta::worst_slack -max -scene $setup_corner] $hold_routed [sta::worst_slack -min -scene $hold_corner]]
if {[sta::worst_slack -max -scene $setup_corner] < 0 || [sta::worst_slack -min -scene $hold_corner] < 0} {
  error "the repair on the routed wires left a setup or hold miss"
}
report_stage 10_eco
save_stage 10_eco

# Read the group gates' enable paths on the routed wires
report_gate_enables 10_eco 1
