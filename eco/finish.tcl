# Routed database of the change

source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
source $::env(PNR_HOOKS)
set_thread_count $flow_threads
read_lef_views
read_liberty_views
read_def $eco_dir/2_route.def

# Check the joined wiring against the rules, and the antenna ratios
set violations [route_violations $eco_dir/reports/route_drc.rpt]
puts "Eco finish: route violations: $violations"
check_antennas -report_file $eco_dir/reports/antenna.rpt
puts "Eco finish: antenna violations: [ant::antenna_violation_count]"
if {$violations != 0 || [ant::antenna_violation_count] != 0} {
  error "the joined wiring breaks the routing or antenna rules"
}

write_db $eco_dir/2_route.odb
