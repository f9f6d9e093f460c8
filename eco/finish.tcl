# Routed database of the change

source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
source $::env(PNR_HOOKS)
set_thread_count $flow_threads
read_lef_views
read_liberty_views
read_def $eco_dir/2_splice.def

# Check the joined wiring against the rules, and the antenna ratios
set violations [route_violations $eco_dir/reports/route_drc.rpt]
puts "Eco finish: route violations: $violations"

# Route again the nets of the change that run into released wiring put
# back around a tap pin, which the router did not see. Nets on Metal4 or
# above and the tapped nets keep their wiring; every other net is held.
source $eco_dir/wiring.tcl
set tapped {}
set file [open $eco_dir/taps.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    lappend tapped [lindex $line 1]
  }
}
close $file
set block [ord::get_db_block]
for {set round 1} {$violations != 0 && $round <= 2} {incr round} {
  set file [open $eco_dir/reports/route_drc.rpt]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $file]] {set name}]]
  close $file
  set movable {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [info exists upper_net($name)] || [lsearch -exact $tapped $name] >= 0} {
      continue
    }
    lappend movable $net
  }
  if {[llength $movable] == 0} {
    break
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $movable $net] < 0} {
      $net setSpecial
      lappend held $net
    }
  }
  foreach net $movable {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Eco finish: round $round routes [lmap net $movable {$net getName}] again"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  route_nets_on_layers $eco_route_layers [lmap net $movable {$net getName}]
  global_route
  detailed_route -output_drc $eco_dir/reports/route_drc_round_$round.rpt -verbose 1
  foreach net $held {
    $net clearSpecial
  }
  set violations [route_violations $eco_dir/reports/route_drc.rpt]
  puts "Eco finish: route violations after round $round: $violations"
}
check_antennas -report_file $eco_dir/reports/antenna.rpt
puts "Eco finish: antenna violations: [ant::antenna_violation_count]"
if {$violations != 0 || [ant::antenna_violation_count] != 0} {
  error "the joined wiring breaks the routing or antenna rules"
}

write_db $eco_dir/2_route.odb
write_def $eco_dir/2_route.def
