# Shared procedures of Wombat-DSA-4LP

source flow/release/common.tcl

# Find the register-group clock gates, by name
proc group_gates {} {
  global group_gate_cell unit_gates
  set gates {}
  foreach cell [get_cells -filter "ref_name == $group_gate_cell"] {
    set name [get_full_name $cell]
    set unit 0
    foreach pattern $unit_gates {
      if {[regexp $pattern $name]} {
        set unit 1
        break
      }
    }
    if {!$unit} {
      lappend gates $name
    }
  }
  if {![llength $gates]} {
    error "no register-group clock gate: every $group_gate_cell matches unit_gates"
  }
  return [lsort $gates]
}

# Collect the clock pins behind a gate, through the tree's buffers
proc gate_sinks {gate} {
  global clock_tree_cells
  set sinks {}
  set nets [get_nets -of_objects [get_pins $gate/GCLK]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp $clock_tree_cells [get_property $cell ref_name]]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Estimate a gate's clock lead from the size of its group
proc gate_lead {sink_count} {
  global gate_lead
  lassign $gate_lead reference_count reference_lead
  return [expr {$reference_lead * log(max($sink_count, 2)) / log($reference_count)}]
}

# Give each gate's clock pin its estimated early arrival on ideal clocks.
# A latency on a pin also holds behind it, so the gate's output gets zero
# to keep its flip-flops on the ideal clock.
proc set_gate_leads {} {
  foreach gate [group_gates] {
    set_clock_latency [expr {-[gate_lead [llength [gate_sinks $gate]]]}] [get_pins $gate/CLK]
    set_clock_latency 0 [get_pins $gate/GCLK]
  }
}

# Print each gate's enable path with its clock lead, estimated on ideal
# clocks and measured against its sinks' mean arrival behind a tree
proc report_gate_enables {stage {measured 0}} {
  set worst ""
  set gates [group_gates]
  foreach gate $gates {
    set sinks [gate_sinks $gate]
    set lead [format "lead %.2f ns estimated" [gate_lead [llength $sinks]]]
    if {$measured} {
      set arrivals [lmap pin $sinks { clock_arrival $pin }]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set lead [format "lead %.2f ns measured, %.2f ns estimated" [expr {$mean - [clock_arrival [get_pins $gate/CLK]]}] \
        [gate_lead [llength $sinks]]]
    }
    set path [find_timing_paths -to [get_pins $gate/GATE] -path_delay max]
    if {$path eq ""} {
      error "$gate has no timed enable path"
    }
    set slack [get_property $path slack]
    puts [format "%s: gate %s, %d sinks, %s, enable slack %+.3f ns from %s" $stage $gate [llength $sinks] $lead \
      $slack [get_full_name [get_property $path startpoint]]]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $gate $slack]
    }
  }
  puts [format "%s: %d group gates, worst enable slack %+.3f ns at %s" $stage [llength $gates] [lindex $worst 1] \
    [lindex $worst 0]]
}
