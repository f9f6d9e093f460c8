# Filler cells

source flow/settings.tcl
source flow/common.tcl
load_stage 10_scan_eco

filler_placement $filler_cells
connect_supplies
check_placement -verbose

# List the spare cells where they ended
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/reports/spares.rpt w]
foreach inst [$block getInsts] {
  set kind [string map {sg13g2_ {}} [[$inst getMaster] getName]]
  if {[regexp "^spare_(.+)_${kind}_\\d+\$" [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    puts $report [format "spare %s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $group]
  }
}
close $report

save_stage 11_fill 1
