# Shared procedures of the flow stages

# Find a macro view as the sign-off reads it: platform first, then the kit
proc macro_view {macro kind {ending ""}} {
  global platform_dir sram_dir
  set name [expr {$kind eq "lib" ? "${macro}_${ending}.lib" : "$macro.$kind"}]
  foreach folder [list $platform_dir $sram_dir] {
    if {[file exists $folder/$kind/$name]} {
      return $folder/$kind/$name
    }
  }
  error "no $kind view for $macro ($name)"
}

# Read LEF views
proc read_lef_views {} {
  global tech_lef cell_lef pad_lefs pool_macro reference_macro
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $pad_lefs {
    read_lef $lef
  }
  foreach macro [list $pool_macro $reference_macro] {
    read_lef [macro_view $macro lef]
  }
}

# Read Liberty views of every timing corner
proc read_liberty_views {} {
  global timing_corners corner_views platform_dir pool_macro reference_macro
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    set views [dict get $corner_views $corner]
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $views cells].lib
    read_liberty -corner $corner $platform_dir/lib/sg13g2_io_[dict get $views pads].lib
    foreach macro [list $pool_macro $reference_macro] {
      read_liberty -corner $corner [macro_view $macro lib [dict get $views macros]]
    }
  }
}

# Connect pad, cell and SRAM supplies
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^vdd$} -power
  add_global_connection -net VSS -pin_pattern {^vss$} -ground
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  global_connect
}

# Read a checkpoint with its timing views and the constraints of a mode
proc load_stage {stage {mode func}} {
  global build_dir layer_rc mode_sdc flow_threads
  set_thread_count $flow_threads
  read_liberty_views
  read_db $build_dir/$stage.odb
  read_sdc [dict get $mode_sdc $mode]
  source $layer_rc
}

# Write a checkpoint
proc save_stage {stage {with_def 0}} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
  if {$with_def} {
    write_def $build_dir/$stage.def
  }
}

# Print a timing summary for the run record
proc report_stage {stage} {
  global build_dir setup_corner hold_corner
  set report $build_dir/reports/$stage.rpt
  file mkdir [file dirname $report]
  set wns [sta::worst_slack -max -scene $setup_corner]
  set tns [sta::total_negative_slack -max -scene $setup_corner]
  set hold [sta::worst_slack -min -scene $hold_corner]
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns (%s), hold WNS %.3f ns (%s)" \
    $stage $wns $tns $setup_corner $hold $hold_corner]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 -scenes $setup_corner > $report
  report_checks -path_delay min -group_path_count 3 -digits 3 -scenes $hold_corner >> $report
  report_design_area >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Compare each SRAM's clock pin with the registers on its pins
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}
proc sram_clock_offsets {} {
  set offsets {}
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    set registers {}
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
      lappend registers {*}[get_fanout -from $pin -endpoints_only -only_cells]
    }
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      lappend registers {*}[get_fanin -to $pin -startpoints_only -only_cells]
    }
    set arrivals {}
    foreach register [lsort -unique $registers] {
      set register_clock [get_pins -quiet [get_full_name $register]/CLK]
      if {[llength $register_clock] == 1} {
        lappend arrivals [clock_arrival $register_clock]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set offset [expr {[clock_arrival [get_pins [get_full_name $macro]/A_CLK]] - $mean}]
    lappend offsets [get_full_name $macro] $offset
  }
  return $offsets
}
