# Clock to irq and paths into the change, at one corner

source flow/settings.tcl
source flow/common.tcl

set corner $::env(ECO_TIMING_CORNER)
set timing_corners [list $corner]
set setup_corner $corner
set hold_corner $corner
set_thread_count 4
read_lef_views
read_liberty_views
read_def $::env(ECO_TIMING_DEF)
read_sdc [dict get $mode_sdc func]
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

# Latest and earliest arrival at the pin after the clk edge at its pad
foreach {check delay} {latest max earliest min} {
  set path [lindex [find_timing_paths -to [get_ports irq] -path_delay $delay -group_path_count 1] 0]
  puts [format "Eco timing: %s irq %s arrival %.3f ns from %s" $corner $check [get_property $path arrival] \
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
