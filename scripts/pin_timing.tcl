# Timing at the pins of the routed chip

source flow/settings.tcl
source flow/common.tcl

set corner $::env(PIN_TIMING_CORNER)
set mode $::env(PIN_TIMING_MODE)
set out_dir $::env(PIN_TIMING_OUT)
file mkdir $out_dir
set name ${mode}_$corner

# Load the routed layout at one corner and in one mode
set timing_corners [list $corner]
set setup_corner $corner
set hold_corner $corner
set_thread_count 4
read_lef_views
read_liberty_views
read_def $::env(PIN_TIMING_DEF)

# Give the clock pins a board transition instead of the constraints'
# driving cell, where the level asks for it. A board clock source is given
# by its edge at the pin, and the core buffer of the constraints would
# charge the bond pad's metal as a slow ramp that no clock source has. The
# driving cell cannot be taken off a port once set, so the mode's SDC is
# read from a copy whose driving cell leaves out the clock pins.
set mode_file [dict get $mode_sdc $mode]
if {[info exists ::env(PIN_TIMING_CLOCK_TRANSITION)] && $::env(PIN_TIMING_CLOCK_TRANSITION) ne ""} {
  set clock_transition $::env(PIN_TIMING_CLOCK_TRANSITION)
  set stream [open constraints/wombat_environment.sdc]
  set environment [read $stream]
  close $stream
  set driver_line {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]}
  if {[string first $driver_line $environment] < 0} {
    puts "Pin timing: $name: no board driver line in constraints/wombat_environment.sdc"
    exit 1
  }
  set board_drivers [join [list \
    {set board_data_inputs {}} \
    {foreach port [all_inputs] {if {[get_name $port] ni {clk adc_clk spi_sck}} {lappend board_data_inputs $port}}} \
    {set_driving_cell -lib_cell sg13g2_buf_4 -pin X $board_data_inputs} \
    "set_input_transition $clock_transition \[get_ports {clk adc_clk spi_sck}\]"] \n]
  set environment [string map [list $driver_line $board_drivers] $environment]
  set stream [open $mode_file]
  set mode_text [read $stream]
  close $stream
  set source_line "source constraints/wombat_environment.sdc"
  if {[string first $source_line $mode_text] < 0} {
    puts "Pin timing: $name: $mode_file does not source the board environment"
    exit 1
  }
  set mode_file $out_dir/${name}_board.sdc
  set stream [open $mode_file w]
  puts -nonewline $stream [string map [list $source_line $environment] $mode_text]
  close $stream
}
read_sdc $mode_file
set_propagated_clock [all_clocks]

# Scale the nominal extraction to the corner as the sign-off does, since
# the kit has one set of extraction rules
set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set scaled_spef $out_dir/$name.spef
set source [open $::env(PIN_TIMING_SPEF)]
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

# Stop unless every driver with a loaded net has parasitics. The spare
# cells' outputs have no net, and a tie cell whose spares were all taken
# by a change has a net without loads, so neither has a wire to annotate.
report_parasitic_annotation -report_unannotated > $out_dir/${name}_annotation.txt
set stream [open $out_dir/${name}_annotation.txt]
set missing {}
foreach line [split [read $stream] \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    lappend missing $pin_name
  } elseif {[$iterm getNet] ne "NULL" && \
      ([llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0)} {
    lappend missing $pin_name
  }
}
close $stream
set stream [open $out_dir/${name}_unannotated.txt w]
puts $stream "Found [llength $missing] unannotated drivers."
foreach pin_name $missing {
  puts $stream " $pin_name"
}
close $stream
if {[llength $missing] > 0} {
  puts "Pin timing: $name: drivers without parasitics, see $out_dir/${name}_unannotated.txt"
  exit 1
}

# Port groups of each mode: ports, side, and the clock that captures inputs
set port_groups {
  func {
    sample_in  {{adc_data[*] adc_strobe} in  adc_clk}
    spi_in     {{spi_mosi spi_cs_n}      in  spi_sck}
    spi_out    {{spi_miso}               out spi_sck}
    status_out {{irq lock ovf_in ovf_out} out clk}
    stream_out {{out_data[*] out_strobe} out out_clk}
  }
  shift {
    scan_in    {{scan_en scan_in[*]}     in  clk}
    scan_out   {{scan_out[*]}            out clk}
  }
}

set table [open $out_dir/$name.csv w]
set report [open $out_dir/$name.rpt w]
set paths $out_dir/${name}_paths.rpt
file delete $paths
puts $table "mode,corner,group,ports,check,slack_ns,arrival_ns,required_ns,port,startpoint,endpoint"
puts $report "Pins in mode $mode at the $corner corner, capacitance x $cap_scale"
if {[info exists clock_transition]} {
  puts $report "Clock pins clk, adc_clk and spi_sck with a board transition of $clock_transition ns"
}
puts $report ""
puts $report [format "%-11s %-6s %9s %9s %9s  %-16s %s" group check "slack" "arrival" "required" port "other end"]
set missing {}
dict for {group setting} [dict get $port_groups $mode] {
  lassign $setting patterns side clock
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    lappend missing "$group ports"
    continue
  }
  foreach {check delay} {setup max hold min} {

    # Find the worst path through the group's ports. Inputs count only into
    # their own clock, because spi_cs_n also reaches a clk synchronizer.
    if {$side eq "in"} {
      set ends [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay $delay \
        -group_path_count 1 -sort_by_slack]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {[llength $ends] == 0} {
      lappend missing "$group $check"
      continue
    }
    set worst [lindex $ends 0]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set port [expr {$side eq "in" ? $start : $end}]
    set other [expr {$side eq "in" ? $end : $start}]
    set slack [get_property $worst slack]
    set arrival [get_property $worst arrival]
    set required [get_property $worst required]
    puts $table [join [list $mode $corner $group $patterns $check $slack $arrival $required $port $start $end] ,]
    puts $report [format "%-11s %-6s %9.3f %9.3f %9.3f  %-16s %s" $group $check $slack $arrival $required $port $other]
    if {$side eq "in"} {
      report_checks -from $ports -to [get_clocks $clock] -path_delay $delay -format full_clock_expanded \
        -digits 3 >> $paths
    } else {
      report_checks -to $ports -path_delay $delay -format full_clock_expanded -digits 3 >> $paths
    }
  }
}
puts $report ""
close $table
close $report

if {[llength $missing] > 0} {
  puts "Pin timing: $name: no path for [join $missing {, }]"
  exit 1
}
puts "Pin timing: $name written to $out_dir"
