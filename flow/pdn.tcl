# Power grid

source flow/settings.tcl
source flow/common.tcl
set_thread_count $flow_threads
read_lef_views
read_def $build_dir/2_scan.def

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: ring and straps on the top metals, rails on Metal1. Without
# -pins the generator draws the ring's straps into the east and west pads
# only, and none into the supply pads on the south and north sides.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2} -connect_to_pads
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $core_ring_width \
  -spacings $core_ring_spacing -core_offsets $core_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the Metal4 supply pins up to TopMetal1
define_pdn_grid -name sram -macro -cells [list $pool_macro $reference_macro] \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Pin the core supplies where the grid's stubs enter the pad ring, in
# place of the pins on the whole ring. The pad cells' rails join by
# abutment and carry each supply around the die from its pads, so the drop
# analysis starts at every stub. The drop along the pad rails is left out.
set block [ord::get_db_block]
set core [$block getCoreArea]
proc pad_side {pad} {
  upvar core core
  if {[$pad yMax] <= [$core yMin]} {
    return south
  } elseif {[$pad yMin] >= [$core yMax]} {
    return north
  } elseif {[$pad xMax] <= [$core xMin]} {
    return west
  }
  return east
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set sides {south 0 west 0 north 0 east 0}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} {
      continue
    }
    set pad [$inst getBBox]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box xMax] <= [$pad xMin] || [$box xMin] >= [$pad xMax] ||
            [$box yMax] <= [$pad yMin] || [$box yMin] >= [$pad yMax]} {
          continue
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$box getTechLayer] \
          [expr {max([$box xMin], [$pad xMin])}] [expr {max([$box yMin], [$pad yMin])}] \
          [expr {min([$box xMax], [$pad xMax])}] [expr {min([$box yMax], [$pad yMax])}]
        $pin setPlacementStatus FIRM
        dict incr sides [pad_side $pad]
      }
    }
  }
  puts "Grid: $net_name enters the pad ring at stubs by side: $sides"
  dict for {side count} $sides {
    if {$count == 0} {
      error "$net_name has no stub into the $side pads"
    }
  }
}

# Check that every supply is joined
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}

write_def $build_dir/3_pdn.def
