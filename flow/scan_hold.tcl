# Hold repair in scan mode

source flow/settings.tcl
source flow/common.tcl
load_stage 7_cts shift
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan mode merges the domains on clk behind the clock muxes and feeds
# scan_en and rst_n to every flop, so it has hold paths of its own
estimate_parasitics -placement
report_stage 7_scan_hold_before
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_scan_hold
save_stage 7_scan_hold
