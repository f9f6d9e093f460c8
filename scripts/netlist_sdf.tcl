# Delays of the routed chip at one corner, for timed simulation

source flow/settings.tcl
source flow/common.tcl

set corner $::env(NETLIST_SDF_CORNER)
set out $::env(NETLIST_SDF_OUT)
file mkdir [file dirname $out]

# Load the routed layout at the corner
set timing_corners [list $corner]
set setup_corner $corner
set hold_corner $corner
set_thread_count 4
read_lef_views
read_liberty_views
read_def $::env(NETLIST_SDF_DEF)
read_sdc [dict get $mode_sdc func]
set_propagated_clock [all_clocks]

# Scale the nominal extraction to the corner, as the pin timing does
set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set scaled_spef [file rootname $out].spef
set source [open $::env(NETLIST_SDF_SPEF)]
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
report_parasitic_annotation

# Window in which the status pins change after the clk edge at its pad
set status_pins [get_ports {irq lock ovf_in ovf_out}]
set earliest [lindex [find_timing_paths -to $status_pins -path_delay min -group_path_count 1] 0]
set latest [lindex [find_timing_paths -to $status_pins -path_delay max -group_path_count 1] 0]
puts [format "Netlist sdf: %s status pins change %.3f to %.3f ns after clk" $corner \
  [get_property $earliest arrival] [get_property $latest arrival]]

# Write the delays and checks
write_sdf -scene $corner -divider . -digits 4 $out
puts "Netlist sdf: wrote $out"
