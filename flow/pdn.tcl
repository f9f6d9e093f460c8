# Power grid

source flow/settings.tcl
source flow/common.tcl
set_thread_count $flow_threads
read_lef_views
read_def $build_dir/2_scan.def

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: ring and straps on the top metals, rails on Metal1. The
# generator joins the ring to the pad rails on the east and west sides only.
# Its stubs on the south and north sides end 2 um short of the ring, and
# declaring the ring as pins (-pins) only keeps them there unconnected, so
# the supply pads of those sides get stubs of their own below.
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads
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

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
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

# Widest stretch of low to high that no blocked interval covers
proc widest_gap {low high blocked} {
  set best [list $low $low]
  set start $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    set end [expr {min($from, $high)}]
    if {$end - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $end]
    }
    set start [expr {max($start, $to)}]
  }
  if {$high - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $high]
  }
  return $best
}

# Stub from every core supply pad straight into its ring. A pad supplies
# the net whose pin reaches its bond edge.
set clearance [expr {round($pad_stub_clearance * $dbu)}]
set enclosure [expr {round($pad_stub_via_enclosure * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "PAD_POWER"} {
    continue
  }
  set pad [$inst getBBox]
  set side [pad_side $pad]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    set net_name [$net getName]
    set layer_name [dict get $pad_stub_layers $net_name]
    set outer [dict get {south yMin north yMax west xMin east xMax} $side]
    set bonded 0
    set landing {}
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$rect $outer] == [$pad $outer]} {
        set bonded 1
      } elseif {[$layer getName] eq $layer_name} {
        lappend landing [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    if {!$bonded} {
      continue
    }
    if {$side ni {south north}} {
      error "[$inst getName] stands on the $side side, where no stubs are drawn"
    }
    if {[llength $landing] == 0} {
      error "[$inst getName] has no $net_name pin on $layer_name"
    }

    # Find the pin nearest the core and this side's segment of the ring
    set landing [lsort -integer -index [expr {$side eq "south" ? 3 : 1}] $landing]
    set landing [lindex $landing [expr {$side eq "south" ? "end" : 0}]]
    set ring {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getWireShapeType] eq "RING" && [$box getDX] > [$box getDY] &&
            (($side eq "south" && [$box yMax] < [$core yMin]) || ($side eq "north" && [$box yMin] > [$core yMax]))} {
          set ring $box
        }
      }
    }
    if {$ring eq ""} {
      error "$net_name has no ring on the $side side"
    }
    if {$side eq "south"} {
      set low [lindex $landing 1]
      set high [$ring yMax]
    } else {
      set low [$ring yMin]
      set high [lindex $landing 3]
    }

    # Keep clear of the other supply on the stub's layer
    set blocked {}
    foreach other {VDD VSS} {
      if {$other eq $net_name} {
        continue
      }
      foreach wire [[$block findNet $other] getSWires] {
        foreach box [$wire getWires] {
          if {[$box yMax] <= $low || [$box yMin] >= $high} {
            continue
          }
          if {[$box isVia] || [[$box getTechLayer] getName] eq $layer_name} {
            lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
          }
        }
      }
    }
    lassign [widest_gap [expr {max([lindex $landing 0], [$ring xMin]) + $clearance}] \
      [expr {min([lindex $landing 2], [$ring xMax]) - $clearance}] $blocked] left right
    # Keep the stub narrower than the widest top metal that needs no slits
    set widest [expr {round($pad_stub_max_width * $dbu)}]
    if {$right - $left > $widest} {
      set left [expr {($left + $right - $widest) / 20 * 10}]
      set right [expr {$left + $widest}]
    }
    if {$right - $left < round($pad_stub_min_width * $dbu)} {
      error "[$inst getName] leaves [expr {($right - $left) / double($dbu)}] um for its $net_name stub"
    }

    # Draw the stub, and a via array where it crosses a ring on the other top layer
    set stub_layer [$tech findLayer $layer_name]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $stub_layer $left $low $right $high STRIPE
    set ring_layer [$ring getTechLayer]
    set joint "on the ring"
    if {$ring_layer ne $stub_layer} {
      if {[$stub_layer getRoutingLevel] < [$ring_layer getRoutingLevel]} {
        set bottom $stub_layer
        set top $ring_layer
      } else {
        set bottom $ring_layer
        set top $stub_layer
      }
      set cut [$bottom getUpperLayer]

      # Leave out the generator's own vias on the ring, whose cuts would collide
      set taken {}
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] && [$box xMax] > $left && [$box xMin] < $right &&
              [$box yMax] > [$ring yMin] && [$box yMin] < [$ring yMax]} {
            lappend taken [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
          }
        }
      }
      lassign [widest_gap $left $right $taken] via_left via_right
      set pitch [expr {[$cut getWidth] + [$cut getSpacing]}]
      set columns [expr {($via_right - $via_left - 2 * $enclosure + [$cut getSpacing]) / $pitch}]
      set rows [expr {([$ring getDY] - 2 * $enclosure + [$cut getSpacing]) / $pitch}]
      if {$columns < 1 || $rows < 1} {
        error "[$inst getName] has no room for a [$cut getName] array on the $net_name ring"
      }
      set via_name "pad_stub_[$cut getName]_${columns}x${rows}"
      set via [$block findVia $via_name]
      if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $via_name]
        set params [odb::dbViaParams]
        $params setBottomLayer $bottom
        $params setCutLayer $cut
        $params setTopLayer $top
        $params setXCutSize [$cut getWidth]
        $params setYCutSize [$cut getWidth]
        $params setXCutSpacing [$cut getSpacing]
        $params setYCutSpacing [$cut getSpacing]
        $params setXBottomEnclosure $enclosure
        $params setYBottomEnclosure $enclosure
        $params setXTopEnclosure $enclosure
        $params setYTopEnclosure $enclosure
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        $via setViaParams $params
      }
      odb::dbSBox_create $wire $via [expr {($via_left + $via_right) / 2}] [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
      set joint "with [expr {$columns * $rows}] [$cut getName] cuts into the ring"
    }
    puts [format "Grid: %s feeds %s through a %.1f um %s stub %s" [$inst getName] $net_name \
      [expr {($right - $left) / double($dbu)}] $layer_name $joint]
  }
}

# Pin the core supplies where the stubs enter the pad ring, in place of
# the pins on the whole ring. The pad cells' rails join by abutment and
# carry each supply around the die from its pads, so the drop analysis
# starts at every stub. The drop along the pad rails is left out.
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
