# Floorplan and pad ring

source flow/settings.tcl
source flow/common.tcl
set_thread_count $flow_threads

# Read the netlist
read_lef_views
read_liberty_views
read_verilog $synth_netlist
link_design $design_top
read_sdc [dict get $mode_sdc func]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, with every flop at its scan twin's size
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    if {[dict exists $scan_twins [$master getName]]} {
      set twin [$db findMaster [dict get $scan_twins [$master getName]]]
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core: cells and macros at the target utilization of the core
# less the keep-out
set derived_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization + $keepout_size ** 2)}]
if {$core_side eq ""} {
  set core_side [expr {ceil($derived_side / $row_grid) * $row_grid}]
}
set ring_depth [expr {$core_to_pad + $pad_depth + $bond_and_seal}]
set pad_limited_die [expr {$pads_per_side * $pad_width + 2 * ($corner_size + $bond_and_seal)}]
set die_side [expr {max($pad_limited_die, ceil($core_side + 2 * $ring_depth))}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, derived side %.1f um, core side %.2f um, die %.0f um (%s)" \
  $cell_area $macro_area $derived_side $core_side $die_side \
  [expr {$die_side == $pad_limited_die ? "pad-limited" : "core-limited"}]]

# Place the core in the middle of the die
set core_x [expr {round(($die_side - $core_side) / 2.0 / $site_grid) * $site_grid}]
set core_y [expr {round(($die_side - $core_side) / 2.0 / $row_grid) * $row_grid}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]

# Make routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0


# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $bond_and_seal

# Find a signal pad by the port that its pad pin serves
proc pad_of_port {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $port_name"
}

# Find a supply pad by its name, the cell inside its wrapper included
proc supply_pad {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {[[$inst getMaster] isPad] && ($inst_name eq $name || [string first $name. $inst_name] == 0)} {
      return $inst_name
    }
  }
  return $name
}

# Place the pads evenly in bond order, each side from its first corner
set row_start [expr {$bond_and_seal + $corner_size}]
set row_length [expr {$die_side - 2 * $row_start}]
set pitch [expr {$row_length / $pads_per_side}]
set rows {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH}
set placed_pads {}
foreach {side row} $rows {
  set names [dict get $pad_sides $side]
  set count [dict create]
  for {set i 0} {$i < [llength $names]} {incr i} {
    set name [lindex $names $i]
    set offset [expr {round($pitch * $i + ($pitch - $pad_width) / 2.0)}]
    if {$side eq "west"} {
      set location [expr {$die_side - $row_start - $offset - $pad_width}]
    } else {
      set location [expr {$row_start + $offset}]
    }
    if {[dict exists $supply_pads $name]} {
      dict incr count $name
      set inst_name [supply_pad u_pad_${name}_[string index $side 0][expr {[dict get $count $name] - 1}]]
      if {[$block findInst $inst_name] eq "NULL"} {
        place_pad -master [dict get $supply_pads $name] -row $row -location $location $inst_name
      } else {
        place_pad -row $row -location $location $inst_name
      }
    } else {
      set inst_name [[pad_of_port $name] getName]
      place_pad -row $row -location $location $inst_name
    }
    lappend placed_pads $inst_name
  }
}

# Fill the ring and join the pad supplies by abutment. The supplies are
# connected first, so that the ring's rails join the core's VDD and VSS
# rather than nets of their own that the grid would never reach.
place_corners $io_corner
foreach {side row} $rows {
  place_io_fill -row $row {*}$io_fillers
}
connect_supplies
connect_by_abutment
place_bondpad -bond $bond_pad -offset {5.0 -70.0} $placed_pads
remove_io_rows

# Put each signal port on its pad cell's pad pin, on the top signal layer.
# The bond pads' own terminals would put the ports on TopMetal2, above the
# routing layers, and give each port two pins.
set port_layer [[$db getTech] findLayer $port_layer_name]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      set box [$iterm getBBox]
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

# Place the pool banks: two columns of four, rows 1 and 3 mirrored so
# that each pair of rows faces a shared channel
proc by_name {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

set pool_banks [by_name $pool_macro]
set reference_banks [by_name $reference_macro]
if {[llength $pool_banks] != 8 || [llength $reference_banks] != 2} {
  error "expected 8 pool and 2 reference SRAMs, found [llength $pool_banks] and [llength $reference_banks]"
}
set pool_master [$db findMaster $pool_macro]
set pool_width [expr {[$pool_master getWidth] / double($dbu)}]
set pool_height [expr {[$pool_master getHeight] / double($dbu)}]

lassign $pool_origin pool_x pool_y
set column_x [list [snap $pool_x $site_grid] [snap [expr {$pool_x + $pool_width + $pool_spine}] $site_grid]]
set row_y [snap $pool_y $row_grid]
set row_ys {}
foreach row {1 2 3 4} {
  lappend row_ys $row_y
  set gap [expr {$row % 2 ? $pool_channel : $pool_back_gap}]
  set row_y [snap_up [expr {$row_y + $pool_height + $gap}] $row_grid]
}
set pool_places {}
for {set bank 0} {$bank < 8} {incr bank} {
  set row [expr {$bank / 2}]
  set column [expr {$bank % 2}]
  set orientation [expr {$row % 2 ? "R0" : "MX"}]
  set x [expr {$core_x + [lindex $column_x $column]}]
  set y [expr {$core_y + [lindex $row_ys $row]}]
  place_macro -macro_name [lindex $pool_banks $bank] -location [list $x $y] -orientation $orientation -exact
  lappend pool_places [list [lindex $pool_banks $bank] $x $y $orientation]
}

# Place the reference banks at the north edge, facing a shared channel
set reference_master [$db findMaster $reference_macro]
set reference_height [expr {[$reference_master getHeight] / double($dbu)}]
set north_y [expr {floor(($core_side - $reference_height) / $row_grid) * $row_grid}]
set south_y [expr {floor(($north_y - $reference_channel - $reference_height) / $row_grid) * $row_grid}]
set x [expr {$core_x + [snap $reference_x $site_grid]}]
place_macro -macro_name [lindex $reference_banks 0] -location [list $x [expr {$core_y + $north_y}]] -orientation R0 -exact
place_macro -macro_name [lindex $reference_banks 1] -location [list $x [expr {$core_y + $south_y}]] -orientation MX -exact

# Keep cells out of the gaps between the backs of pool rows 2 and 3
foreach x [lmap column $column_x { expr {$core_x + $column} }] {
  set gap_bottom [expr {$core_y + [lindex $row_ys 1] + $pool_height}]
  set gap_top [expr {$core_y + [lindex $row_ys 2]}]
  create_blockage -region [list $x $gap_bottom [expr {$x + $pool_width}] $gap_top]
}

# Keep the north-east corner empty for the process monitor and clamp
set keepout [list [expr {$core_x + $core_side - $keepout_size}] [expr {$core_y + $core_side - $keepout_size}] \
  [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]
create_blockage -region $keepout
set tech [$db getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap value $keepout { expr {round($value * $dbu)} }]
}

# Cut the rows around the macros and the blockages
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Report the floorplan
set core_area [expr {$core_side ** 2 - $keepout_size ** 2}]
puts [format "Floorplan: die %.0f x %.0f um, core %.2f um at (%.2f, %.2f), pad pitch %.2f um, utilization %.1f %%" \
  $die_side $die_side $core_side $core_x $core_y $pitch [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach place $pool_places {
  lassign $place name x y orientation
  puts [format "Floorplan: pool bank %s at (%.2f, %.2f) %s" $name $x $y $orientation]
}

save_stage 1_floorplan 1
