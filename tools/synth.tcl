# Synthesis with gatesyn

source flow/settings.tcl
source flow/common.tcl
set out_dir [lindex $argv 0]
set parameters [lrange $argv 1 end]
file mkdir $out_dir
set_thread_count $flow_threads

# Libraries at the slow corner, SRAMs last
set views [dict get $corner_views $setup_corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $views cells].lib
read_liberty $platform_dir/lib/sg13g2_io_[dict get $views pads].lib
foreach macro [list $pool_macro $reference_macro] {
  read_liberty [macro_view $macro lib [dict get $views macros]]
}

# Wires of the process, not the wire load model
read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs {
  read_lef $lef
}
foreach macro [list $pool_macro $reference_macro] {
  read_lef [macro_view $macro lef]
}

# Pads, scan flops and clock gates are placed by hand or by the flow
set_dont_use $dont_use_cells

# Keep every register of the RTL under its name and value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL in the order of its file list
set sources {}
set list [open rtl/files.f]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match //* $line] && ![string match #* $line]} {
    lappend sources $line
  }
}
close $list
set options {}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl -top $design_top {*}$options {*}$sources

read_sdc [dict get $mode_sdc func]

# Keep the clock gates and pads that the RTL places, used or not
set placed [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp* || ref_name =~ sg13g2_IOPad*"]
set_dont_touch $placed
puts "synth: [llength $placed] clock gates and pads kept"

synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -group_path_count 20 -format end > $out_dir/ends.rpt
report_checks -group_path_count 5 -fields {fanout cap slew} > $out_dir/paths.rpt
write_netlist $out_dir/wombat.v
