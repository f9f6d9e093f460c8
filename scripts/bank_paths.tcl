# Bank read paths of the routed chip

source flow/settings.tcl
source flow/common.tcl

set out_dir $::env(BANK_PATHS_OUT)
file mkdir $out_dir

# Load the routed layout and its parasitics at the slow corner
set timing_corners {slow}
set setup_corner slow
set_thread_count 4
read_lef_views
read_liberty_views
read_def $::env(BANK_PATHS_DEF)
read_sdc $::env(BANK_PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BANK_PATHS_SPEF)
report_parasitic_annotation -report_unannotated > $out_dir/unannotated.txt

# Cells by a name or a prefix that holds brackets
proc cells_named {prefix {ending *}} {
  return [get_cells -quiet "[string map {[ \\[ ] \\]} $prefix]$ending"]
}

# Write every point of a path with its net and pin box
proc write_points {stream stage bank bit position path_end} {
  set index 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    puts $stream [join [list $stage $bank $bit $position $index [get_full_name $pin] [[$iterm getNet] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
    incr index
  }
}

# Worst slack of a stage and its end points
proc write_slack {stream stage bank from to} {
  set path_ends [find_timing_paths -from $from -to $to -path_delay max]
  if {[llength $path_ends] == 0} {
    puts $stream [join [list $stage $bank none {} {}] ,]
    return
  }
  set worst [lindex $path_ends 0]
  puts $stream [join [list $stage $bank [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] ,]
}

set points [open $out_dir/points.csv w]
set slacks [open $out_dir/slacks.csv w]
puts $points "stage,bank,bit,position,index,pin,net,x0,y0,x1,y1"
puts $slacks "stage,bank,slack,startpoint,endpoint"
set select_registers [cells_named u_core.u_crossbar.win_data\[]

foreach bank {0 1 2 3 4 5 6 7} {
  set sram [cells_named u_core.u_pool.g_bank\[$bank\].u_bank.u_sram {}]
  set outputs [cells_named u_core.u_pool.g_bank\[$bank\].word\[]
  set issue [cells_named u_core.u_crossbar.bank_enable\[$bank\]]
  lappend issue {*}[cells_named u_core.u_crossbar.bank_write\[$bank\]]
  for {set bit [expr {9 * $bank}]} {$bit < 9 * $bank + 9} {incr bit} {
    lappend issue {*}[cells_named u_core.u_crossbar.bank_address\[$bit\]]
  }
  puts "Bank $bank: [llength $sram] macro, [llength $outputs] output registers, [llength $issue] issue registers"

  # Worst slack of each stage of the read
  write_slack $slacks address $bank $issue $sram
  write_slack $slacks dout $bank $sram $outputs
  write_slack $slacks select $bank $outputs $select_registers

  # Each bit's path from its DOUT pin to the register beside it, and on to the
  # select register of each window word
  for {set bit 0} {$bit < 32} {incr bit} {
    set output [cells_named u_core.u_pool.g_bank\[$bank\].word\[$bit\]]
    set path_end [lindex [find_timing_paths -from $sram -to $output -path_delay max] 0]
    if {$path_end ne ""} {
      write_points $points dout $bank $bit 0 $path_end
    }
    for {set position 0} {$position < 4} {incr position} {
      set select [cells_named u_core.u_crossbar.win_data\[[expr {32 * $position + $bit}]\]]
      set path_end [lindex [find_timing_paths -from $output -to $select -path_delay max] 0]
      if {$path_end ne ""} {
        write_points $points select $bank $bit $position $path_end
      }
    }
  }
}

close $points
close $slacks
puts "Bank paths: written to $out_dir"
