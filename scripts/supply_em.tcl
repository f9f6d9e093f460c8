# Supply currents of the routed chip

source flow/settings.tcl
source flow/common.tcl

set out_dir $::env(SUPPLY_EM_OUT)
set corner $::env(SUPPLY_EM_CORNER)
file mkdir $out_dir

# Load the routed layout with its parasitics and the workload's activity
set timing_corners [list $corner]
set setup_corner $corner
set hold_corner $corner
set_thread_count 4
read_lef_views
read_liberty_views
read_def $::env(SUPPLY_EM_DEF)
read_sdc $::env(SUPPLY_EM_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SUPPLY_EM_SPEF)
read_saif -scope $::env(SUPPLY_EM_SCOPE) $::env(SUPPLY_EM_SAIF)
report_activity_annotation > $out_dir/activity.txt

# Power by group, and of every pad cell
report_power -corner $corner -digits 6 > $out_dir/power.txt
set block [ord::get_db_block]
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    lappend pads [$inst getName]
  }
}
report_power -corner $corner -digits 6 -instances [get_cells $pads] > $out_dir/pad_power.txt

# Power of every instance, for the split by part and unit
set names {}
foreach inst [$block getInsts] {
  lappend names [$inst getName]
}
report_power -corner $corner -digits 9 -instances [get_cells $names] > $out_dir/instances.txt

# Supply pads, output pads and their places
set places [open $out_dir/pads.csv w]
puts $places "instance,master,x0,y0,x1,y1"
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] && [$master getType] ni {PAD PAD_POWER PAD_SPACER PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
    continue
  }
  set box [$inst getBBox]
  puts $places [join [list [$inst getName] [$master getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] ,]
}
close $places

# Every wire and via of the core supplies, with the cuts of each via
set shapes [open $out_dir/shapes.csv w]
puts $shapes "net,kind,layer,x0,y0,x1,y1,cuts,cut_layer,cut_width"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      if {![$box isVia]} {
        puts $shapes [join [list $net_name wire [[$box getTechLayer] getName] {*}$place 0 {} 0] ,]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set layers {}
      set cuts 0
      set cut_layer {}
      set cut_width 0
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
          set cut_width [expr {min([$part getDX], [$part getDY]) / double($dbu)}]
        } else {
          lappend layers [$layer getName]
        }
      }
      puts $shapes [join [list $net_name via [join [lsort -unique $layers] /] {*}$place $cuts $cut_layer $cut_width] ,]
    }
  }
}
close $shapes

# Where the straps enter the pad ring
set entries [open $out_dir/entries.csv w]
puts $entries "net,layer,x0,y0,x1,y1"
foreach net_name {VDD VSS} {
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      puts $entries [join [list $net_name [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] ,]
    }
  }
}
close $entries

# Current in every piece of the grid, fed where the straps enter the ring
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner $corner -enable_em -em_outfile $out_dir/em_$net_name.csv
}
puts "Supply currents: written to $out_dir"
