# Checks of the placed design

source flow/settings.tcl
source flow/common.tcl
set_thread_count $flow_threads
read_liberty_views
read_db $build_dir/6_detail_place.odb
source $layer_rc

set failures 0
proc fail {message} {
  global failures
  puts "Check FAIL: $message"
  incr failures
}

# Note every pattern of the constraints that finds nothing, and the
# inputs that case analysis holds or a delay bound covers
set empty_queries {}
set bounded_inputs {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    foreach pattern [lindex $args end] {
      if {[llength [checked_QUERY {*}[lrange $args 0 end-1] $pattern]] == 0} {
        lappend ::empty_queries "QUERY $pattern"
      }
    }
    return [checked_QUERY {*}$args]
  }]
}
foreach command {set_case_analysis set_max_delay set_false_path} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set from [lsearch -exact $args -from]
    if {"COMMAND" eq "set_case_analysis"} {
      lappend ::bounded_inputs {*}[lmap port [lindex $args end] { get_full_name $port }]
    } elseif {$from >= 0 && "-hold" ni $args && "-setup" ni $args} {
      lappend ::bounded_inputs {*}[lmap port [lindex $args $from+1] { get_full_name $port }]
    }
    return [checked_COMMAND {*}$args]
  }]
}
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
read_sdc [dict get $mode_sdc $mode]
foreach command {get_ports get_pins get_cells get_nets get_clocks set_case_analysis set_max_delay set_false_path} {
  rename $command {}
  rename checked_$command $command
}
foreach query $empty_queries {
  fail "$mode constraints: $query matches nothing"
}

# Every endpoint and register must be timed
estimate_parasitics -placement
set report $build_dir/reports/check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -no_input_delay > $report
set setup_file [open $report]
set setup_text [read $setup_file]
close $setup_file
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# Ends of paths that a check times, as against pins where case analysis
# stops a path
set endpoints [lmap pin [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"]] { get_full_name $pin }]
set untimed {}
set section ""
foreach line [split $setup_text \n] {
  set name [string trim $line]
  if {[string match "Warning:*" $line]} {
    set section $line
  } elseif {$name eq "" || $name in $clock_ports} {
    continue
  } elseif {[string match "*input*delay*" $section]} {
    # An input that reaches nothing in this mode may be timed in another
    if {$name in $bounded_inputs} {
      continue
    } elseif {[llength [lmap path [find_timing_paths -from [get_ports $name] -unconstrained -group_path_count 100] {
                 expr {[get_full_name [$path pin]] in $endpoints ? 1 : [continue]} }]]} {
      fail "$mode constraints: input $name has neither a delay nor a bound"
    } else {
      lappend untimed "input $name"
    }
  } else {
    lappend untimed $name
  }
}
set untimed_file [open $build_dir/reports/untimed_$mode.txt w]
puts $untimed_file [join $untimed \n]
close $untimed_file

# Whether a pin is the clock pin of a spare cell, on a net driven by a tie cell
proc tied_spare_clock {name} {
  if {![regexp {^(spare_[^/]+)/CLK$} $name -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::spare_tie && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# A mode may leave an endpoint to another: fail only those that no mode
# times, once every mode has been checked
if {$mode eq [lindex [dict keys $mode_sdc] end]} {
  foreach other [dict keys $mode_sdc] {
    set other_file [open $build_dir/reports/untimed_$other.txt]
    set other_untimed [split [string trim [read $other_file]] \n]
    close $other_file
    set untimed [lmap name $untimed { expr {$name in $other_untimed ? $name : [continue]} }]
  }
  # A spare flip-flop's clock pin sits on a tie cell's net (flow/spares.tcl):
  # it has no clock by design and no mode times it.  Only such pins are left
  # out; a spare whose clock is not tied still fails.
  set spare_clocks 0
  foreach name $untimed {
    if {[tied_spare_clock $name]} {
      incr spare_clocks
    } else {
      fail "$name is timed in no mode"
    }
  }
  puts "Check: $spare_clocks spare flip-flop clock pins tied low, untimed by design"
}

# Macros must lie in the core, on the grid, clear of each other, and
# face their pins to their channels
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro [$inst getName] is turned ([$inst getOrient])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
    lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "macros $name_a and $name_b overlap"
    }
  }
}

# Every supply pin must be on its supply net, and every supply joined
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/reports/check_grid_$net.rpt} message]} {
    fail "supply $net: $message"
  }
}

puts "Check: $mode mode, [llength $macros] macros, $failures failures"
if {$failures} {
  exit 1
}
