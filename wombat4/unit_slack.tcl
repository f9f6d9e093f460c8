# Worst setup slack into each unit's registers

source flow/settings.tcl
source flow/common.tcl
load_stage $::env(UNIT_SLACK_STAGE)
estimate_parasitics -placement

foreach unit {correlator resampler reference peak sequencer crossbar pool capture output regs spi} {
  set registers [get_cells -quiet "u_core.u_$unit.*" -filter "is_sequential == 1"]
  if {[llength $registers] == 0} {
    puts "Unit slack: $unit has no registers"
    continue
  }
  set worst ""
  set endpoint ""
  foreach path [find_timing_paths -path_delay max -to $registers -group_path_count 1 -scenes $setup_corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "Unit slack: %-10s %5d registers, worst %.3f ns at %s" $unit [llength $registers] $worst $endpoint]
}
