# Router hooks of the layout scripts

# Keep nets on a range of routing layers, as far as pin access allows
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Count the routing rule violations of the wiring as it stands
proc route_violations {report} {
  file delete $report
  detailed_route -check_only -output_drc $report -verbose 0
  if {![file exists $report]} {
    error "the route check wrote no report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Names of the nets whose routing leaves the layers that they were given
proc nets_off_layers {report} {
  report_net_routing -violators > $report
  set file [open $report]
  set names {}
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words end] eq "off_layers"} {
      lappend names [lindex $words 0]
    }
  }
  close $file
  return $names
}
