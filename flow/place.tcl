# Global placement

source flow/settings.tcl
source flow/common.tcl
set_thread_count $flow_threads
read_lef_views
read_liberty_views
read_def $build_dir/3_pdn.def
read_sdc [dict get $mode_sdc func]
source $layer_rc
connect_supplies

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Hold the crossbar's registers in the middle of the spine between the
# pool columns, so that each bank's read wire is about half a column
if {$crossbar_in_spine} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spine_x0 ""
  set spine_x1 ""
  set spine_y0 ""
  set spine_y1 ""
  foreach inst [$block getInsts] {
    if {![string match u_core.u_pool.* [$inst getName]] || ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$spine_y0 eq "" || [$box yMin] < $spine_y0} { set spine_y0 [$box yMin] }
    if {$spine_y1 eq "" || [$box yMax] > $spine_y1} { set spine_y1 [$box yMax] }
    if {$middle < [[$block getCoreArea] xMin] + [[$block getCoreArea] dx] / 2} {
      if {$spine_x0 eq "" || [$box xMax] > $spine_x0} { set spine_x0 [$box xMax] }
    } elseif {$spine_x1 eq "" || [$box xMin] < $spine_x1} {
      set spine_x1 [$box xMin]
    }
  }
  set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
  if {$spine_height ne ""} {
    set middle [expr {($spine_y0 + $spine_y1) / 2}]
    set spine_y0 [expr {$middle - round($spine_height * $dbu / 2)}]
    set spine_y1 [expr {$middle + round($spine_height * $dbu / 2)}]
  }
  set region [odb::dbRegion_create $block crossbar_spine]
  odb::dbBox_create $region [expr {$spine_x0 + $halo_x}] $spine_y0 [expr {$spine_x1 - $halo_x}] $spine_y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region crossbar_spine]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $spine_registers {
      if {[regexp $pattern $name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "Spine: %d registers in (%.2f, %.2f) to (%.2f, %.2f) um" $members \
    [expr {($spine_x0 + $halo_x) / double($dbu)}] [expr {$spine_y0 / double($dbu)}] \
    [expr {($spine_x1 - $halo_x) / double($dbu)}] [expr {$spine_y1 / double($dbu)}]]
}

# Spread the cells, with timing and routing in view
global_placement -timing_driven -routability_driven -density $place_density

# Buffer long and heavy nets, scan enable among them
estimate_parasitics -placement
repair_design

report_stage 4_place
save_stage 4_place 1
