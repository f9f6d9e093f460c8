# Clock to irq and paths into the change, at one corner

source flow/settings.tcl
source flow/common.tcl

set corner $::env(ECO_TIMING_CORNER)
set mode $::env(ECO_TIMING_MODE)
set timing_corners [list $corner]
set setup_corner $corner
set hold_corner $corner
set_thread_count 4
read_lef_views
read_liberty_views
read_def $::env(ECO_TIMING_DEF)
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]

# Scale the nominal extraction to the corner, as the pin timing does
set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set out $::env(ECO_TIMING_OUT)
set scaled_spef [file rootname $out].spef
set source [open $::env(ECO_TIMING_SPEF)]
set target [open $scaled_spef w]
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit_value unit_name]} {
    puts $target "*C_UNIT [expr {$unit_value * $cap_scale}] $unit_name"
    break
  }
  puts $target $line
}
fcopy $source $target
close $source
close $target
read_spef $scaled_spef
file delete $scaled_spef

# Latest and earliest arrival at the pin after the clk edge at its pad,
# and the registers' slacks, in the functional mode
if {$mode eq "func"} {
foreach {check delay} {latest max earliest min} {
  set path [lindex [find_timing_paths -to [get_ports irq] -path_delay $delay -group_path_count 1] 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "Eco timing: %s irq %s arrival %.3f ns from %s" $corner $check $arrival \
    [get_full_name [get_property $path startpoint]]]
}
report_checks -to [get_ports irq] -path_delay max -format full_clock_expanded -digits 3 > $out

# Worst setup and hold into each register that the change feeds
foreach name $::env(ECO_TIMING_REGISTERS) {
  set pin [get_pins -quiet "$name/D"]
  if {[llength $pin] == 0} {
    puts "Eco timing: no register $name"
    exit 1
  }
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
    puts [format "Eco timing: %s %s %s slack %.3f ns from %s" $corner $check $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
    report_checks -to $pin -path_delay $delay -format full_clock_expanded -digits 3 >> $out
  }
}
}

# Load, slew and fanout at the driver of every net that the change wired,
# against the Liberty limits that the sign-off applies, in each mode. A
# net held constant in a mode (scan enable in the functional mode) has no
# load or fanout check there, and says which checks it had; the Makefile
# needs each check of each net in one mode at least. A net whose loads the
# change took away (a tie cell's, whose spares are all used) has no load
# to judge, and a tie cell's net is constant in every mode; each says so.
set stream [open $::env(ECO_TIMING_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream
if {[llength $names] == 0} {
  puts "Eco timing: no nets in $::env(ECO_TIMING_NETS)"
  exit 1
}
set row {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$}
set over 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    puts "Eco timing: no net $name"
    exit 1
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    puts "Eco timing: $corner $mode electrical $name has no loads, not judged"
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match *tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    puts "Eco timing: $corner $mode electrical $name is tied, constant, not judged"
    continue
  }
  sta::redirect_string_begin
  report_check_types -net $net -max_slew -max_capacitance -max_fanout -digits 4
  set text [sta::redirect_string_end]
  set figures {}
  set section ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line in {{max slew} {max fanout} {max capacitance}}} {
      set section [lindex $line 1]
    } elseif {[regexp $row $line -> pin limit value slack verdict]} {
      if {$section eq "" || [dict exists $figures $section]} {
        puts "Eco timing: unparsed check report of $name: $line"
        exit 1
      }
      dict set figures $section [list $pin $value $limit $verdict]
      set section ""
    } elseif {$line ne "" && ![regexp {^(Pin\s|-+$)} $line]} {
      puts "Eco timing: unparsed check report of $name: $line"
      exit 1
    }
  }
  set judged [lsort [dict keys $figures]]
  if {[llength $judged] == 0} {
    puts "Eco timing: check report of $name has no check"
    exit 1
  }
  set verdict MET
  set text {}
  foreach {section unit} {capacitance pF slew ns fanout loads} {
    if {![dict exists $figures $section]} {
      lappend text "$section not checked in this mode"
      continue
    }
    lassign [dict get $figures $section] pin value limit state
    if {$state ne "MET"} {
      set verdict VIOLATED
      incr over
    }
    lappend text "$section $value of $limit $unit at $pin"
  }
  puts "Eco timing: $corner $mode electrical $name: [join $text {, }]: $verdict"
  puts "Eco timing: $corner $mode judged $name $judged"
}
if {$over > 0} {
  puts "Eco timing: $corner $mode: $over load, slew or fanout limits exceeded on the change's nets"
  exit 1
}
