# Scan flip-flops

source flow/settings.tcl
source flow/common.tcl
set_thread_count $flow_threads
read_liberty_views
read_db $build_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the core side of the scan enable pad
set scan_enable NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isPad]} {
    set scan_enable [[$inst findITerm p2c] getNet]
  }
}
if {$scan_enable eq "NULL"} {
  error "scan_en has no pad driving the core"
}

# Replace every flop by its scan twin under the same name. The twin has
# two more pins, so the master cannot simply be swapped.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops replaced by scan flops, enable on [$scan_enable getName]"

global_connect
save_stage 2_scan 1
