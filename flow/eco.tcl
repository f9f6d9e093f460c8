# Timing ECO on the routed design

source flow/settings.tcl
source flow/common.tcl
load_stage 9_detail_route
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires as extracted
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage 10_eco_before

# Mend what the extraction shows, then route the touched nets again.
# Slew and load get margins, since the sign-off's slow corner scales the
# extracted capacitance by 1.12.
set setup_before [sta::worst_slack -max -scene $setup_corner]
set hold_before [sta::worst_slack -min -scene $hold_corner]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if {$setup_before < 0 || $hold_before < 0} {
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin 0.02
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
extract_parasitics -ext_model_file $rcx_rules -for_timing
puts [format "Eco: setup %.3f to %.3f ns, hold %.3f to %.3f ns" $setup_before \
  [sta::worst_slack -max -scene $setup_corner] $hold_before [sta::worst_slack -min -scene $hold_corner]]

# Check each SRAM's clock pin against its registers on the routed wires
foreach {macro offset} [sram_clock_offsets] {
  puts [format "Eco: %s clock pin %+.0f ps from its registers" $macro [expr {1000 * $offset}]]
  if {abs($offset) > $sram_clock_window} {
    error "$macro clock pin is [format %.0f [expr {1000 * $offset}]] ps from its registers"
  }
}

report_stage 10_eco
save_stage 10_eco
