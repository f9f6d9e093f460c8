# Bank read paths of the chip

source flow/settings.tcl
source flow/common.tcl

set out_dir $::env(BANK_PATHS_OUT)
file mkdir $out_dir

set timing_corners {slow}
set setup_corner slow
set_thread_count 4

# Load an unrouted database with wires estimated from its placement or its
# global routes, or else the routed layout with its parasitics. Clocks stay
# ideal before the clock tree is built.
if {[info exists ::env(BANK_PATHS_ODB)]} {
  read_liberty_views
  read_db $::env(BANK_PATHS_ODB)
  read_sdc $::env(BANK_PATHS_SDC)
  source $layer_rc
  if {$::env(BANK_PATHS_PARASITICS) eq "global_routing"} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -$::env(BANK_PATHS_PARASITICS)
  puts "Bank paths: parasitics estimated from $::env(BANK_PATHS_PARASITICS)"
} else {
  read_lef_views
  read_liberty_views
  read_def $::env(BANK_PATHS_DEF)
  read_sdc $::env(BANK_PATHS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(BANK_PATHS_SPEF)
  report_parasitic_annotation -report_unannotated > $out_dir/unannotated.txt
}

# Cells by a name or a prefix that holds brackets
proc cells_named {prefix {ending *}} {
  return [get_cells -quiet "[string map {[ \\[ ] \\]} $prefix]$ending"]
}

# Worst path between two groups of cells, none when either group is empty
proc worst_path {from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    return ""
  }
  return [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
}

# Write every point of a path with its net and pin box
proc write_points {stream stage bank bit position path_end} {
  if {$path_end eq ""} {
    return
  }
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
  set worst [worst_path $from $to]
  if {$worst eq ""} {
    puts $stream [join [list $stage $bank none {} {}] ,]
    return
  }
  puts $stream [join [list $stage $bank [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] ,]
}

set points [open $out_dir/points.csv w]
set slacks [open $out_dir/slacks.csv w]
puts $points "stage,bank,bit,position,index,pin,net,x0,y0,x1,y1"
puts $slacks "stage,bank,slack,startpoint,endpoint"
set select_registers [cells_named u_core.u_crossbar.win_data\[]
set window_registers [get_cells -quiet $::env(BANK_PATHS_WINDOW)]
puts "Bank paths: [llength $select_registers] select registers, [llength $window_registers] window registers"

foreach bank {0 1 2 3 4 5 6 7} {
  set sram [cells_named u_core.u_pool.g_bank\[$bank\].u_bank.u_sram {}]
  set outputs [cells_named u_core.u_pool.g_bank\[$bank\].word\[]
  set addresses {}
  for {set bit [expr {9 * $bank}]} {$bit < 9 * $bank + 9} {incr bit} {
    lappend addresses {*}[cells_named u_core.u_crossbar.bank_address\[$bit\]]
  }
  set issue $addresses
  lappend issue {*}[cells_named u_core.u_crossbar.bank_enable\[$bank\]]
  lappend issue {*}[cells_named u_core.u_crossbar.bank_write\[$bank\]]
  puts "Bank $bank: [llength $sram] macro, [llength $outputs] output registers, [llength $issue] issue registers"

  # Worst slack of each stage of the read. The select registers serve every
  # bank, so the window stage gives the same figure for each.
  write_slack $slacks address $bank $issue $sram
  write_slack $slacks dout $bank $sram $outputs
  write_slack $slacks select $bank $outputs $select_registers
  write_slack $slacks window $bank $select_registers $window_registers

  # Each address bit from its register to the A_ADDR pin
  for {set bit 0} {$bit < 9} {incr bit} {
    set address [cells_named u_core.u_crossbar.bank_address\[[expr {9 * $bank + $bit}]\]]
    write_points $points address $bank $bit 0 [worst_path $address $sram]
  }

  # Each data bit from its DOUT pin to the register beside it, and on to the
  # select register of each window word
  for {set bit 0} {$bit < 32} {incr bit} {
    set output [cells_named u_core.u_pool.g_bank\[$bank\].word\[$bit\]]
    write_points $points dout $bank $bit 0 [worst_path $sram $output]
    for {set position 0} {$position < 4} {incr position} {
      set select [cells_named u_core.u_crossbar.win_data\[[expr {32 * $position + $bit}]\]]
      write_points $points select $bank $bit $position [worst_path $output $select]
    }
  }
}

# Each select register to its window register, shared by all banks
for {set position 0} {$position < 4} {incr position} {
  for {set bit 0} {$bit < 32} {incr bit} {
    set select [cells_named u_core.u_crossbar.win_data\[[expr {32 * $position + $bit}]\]]
    write_points $points window all $bit $position [worst_path $select $window_registers]
  }
}

close $points
close $slacks
puts "Bank paths: written to $out_dir"
