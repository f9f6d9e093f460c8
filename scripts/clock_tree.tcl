# Clock arrivals of the routed chip

source flow/settings.tcl
source flow/common.tcl

set out_dir $::env(CLOCK_TREE_OUT)
file mkdir $out_dir

# Load the routed layout and its parasitics at the slow corner
set timing_corners {slow}
set setup_corner slow
set_thread_count 4
read_lef_views
read_liberty_views
read_def $::env(CLOCK_TREE_DEF)
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# Take the tree's own delays: the constraints' 5% derates would scale
# every arrival and widen the spread by a tenth of the latency
unset_timing_derate
read_spef $::env(CLOCK_TREE_SPEF)

# Leave out drivers without a net or without loads, such as the spare
# cells' outputs and tie cells whose spares were all taken by a change,
# which have no wire to annotate
proc loaded_unannotated {report} {
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || \
        ([llength [[$iterm getNet] getITerms]] == 1 && [llength [[$iterm getNet] getBTerms]] == 0))} {
      continue
    }
    lappend missing $name
  }
  return $missing
}
report_parasitic_annotation -report_unannotated > $out_dir/annotation.txt
set stream [open $out_dir/annotation.txt]
set missing [loaded_unannotated [read $stream]]
close $stream
set stream [open $out_dir/unannotated.txt w]
puts $stream "Found [llength $missing] unannotated drivers."
foreach name $missing {
  puts $stream " $name"
}
close $stream

# Latest rising arrival of each clock that reaches a pin, derates and
# parasitics included. all_registers ignores case analysis, so the clocks
# are taken from the arrivals, which honour it.
proc clock_arrivals {pin} {
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\^max (\S+) \^ \(clock prop\)} [$path tag] -> clock_name]} {
      dict set arrivals $clock_name [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrivals
}

# Every clock pin of registers and macros
set sinks [open $out_dir/sinks.csv w]
puts $sinks "clock,pin,cell,arrival_ns"
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  dict for {clock_name arrival} [clock_arrivals $pin] {
    puts $sinks [join [list $clock_name [get_full_name $pin] $cell $arrival] ,]
  }
  incr count
}
close $sinks
puts "Clock tree: $count clock pins"

# Registers on the pins of each macro
set neighbours [open $out_dir/macro_registers.csv w]
puts $neighbours "macro,clock_pin,register_clock_pin"
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set registers {}
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    lappend registers {*}[get_fanout -from $pin -endpoints_only -only_cells]
  }
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    lappend registers {*}[get_fanin -to $pin -startpoints_only -only_cells]
  }
  set macro_clock [get_pins [get_full_name $macro]/A_CLK]
  foreach register [lsort -unique $registers] {
    set register_clock [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $register_clock] == 1} {
      puts $neighbours [join [list [get_full_name $macro] [get_full_name $macro_clock] [get_full_name $register_clock]] ,]
    }
  }
}
close $neighbours
puts "Clock tree: written to $out_dir"
