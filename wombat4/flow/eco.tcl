# Timing ECO of Wombat-DSA-4

# Release 1.0's ECO, which leaves the routed design loaded and saved
source flow/release/eco.tcl

# Each SRAM's clock pin must lie within the window of every register on
# its pins, not only of their mean, which the tree stage balances on the
# placement's estimate. Wombat-DSA-4's routed tree can bring a pool bank's
# pin up to 180 ps before its latest register, with its registers spread
# over 150 ps (runs/core_ring_space.rst). On the routed wires, a macro
# whose pin lies more than the window before a register gets one delay
# cell on its clock pin, and the check is made again after routing it.
proc sram_clock_ranges {} {
  set ranges {}
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    set registers {}
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
      lappend registers {*}[get_fanout -from $pin -endpoints_only -only_cells]
    }
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      lappend registers {*}[get_fanin -to $pin -startpoints_only -only_cells]
    }
    set clock_pin [clock_arrival [get_pins [get_full_name $macro]/A_CLK]]
    set offsets {}
    foreach register [lsort -unique $registers] {
      set register_clock [get_pins -quiet [get_full_name $register]/CLK]
      if {[llength $register_clock] == 1} {
        lappend offsets [expr {$clock_pin - [clock_arrival $register_clock]}]
      }
    }
    lappend ranges [get_full_name $macro] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
  }
  return $ranges
}

set delayed {}
foreach {macro earliest latest} [sram_clock_ranges] {
  puts [format "Eco: %s clock pin %+.0f to %+.0f ps from its registers" $macro \
    [expr {1000 * $earliest}] [expr {1000 * $latest}]]
  if {$earliest < -$sram_clock_window} {
    lappend delayed $macro
  }
}
if {[llength $delayed] > 0} {
  global_route -start_incremental
  foreach macro $delayed {
    set name [string map {. _ [ _ ] _} $macro]
    insert_buffer -buffer_cell $sram_clock_delay -load_pins [get_pins $macro/A_CLK] \
      -buffer_name ${name}_clock_eco_delay -net_name ${name}_clock_eco
    puts "Eco: $macro clock pin delayed by one $sram_clock_delay"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_clock_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  foreach {macro earliest latest} [sram_clock_ranges] {
    puts [format "Eco: %s clock pin %+.0f to %+.0f ps from its registers after the delays" $macro \
      [expr {1000 * $earliest}] [expr {1000 * $latest}]]
    if {$earliest < -$sram_clock_window || $latest > $sram_clock_window} {
      error "$macro clock pin is [format {%.0f to %.0f} [expr {1000 * $earliest}] [expr {1000 * $latest}]] ps from its registers"
    }
  }
  report_stage 10_eco
  save_stage 10_eco
}
