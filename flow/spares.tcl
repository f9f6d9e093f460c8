# Spare cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Collect the areas that spares keep out of
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign $spare_macro_clearance clear_x clear_y
    lappend obstacles [list [expr {[$box xMin] / double($dbu) - $clear_x}] [expr {[$box yMin] / double($dbu) - $clear_y}] \
      [expr {[$box xMax] / double($dbu) + $clear_x}] [expr {[$box yMax] / double($dbu) + $clear_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign $spare_clearance clear_x clear_y
  lappend obstacles [list [expr {[$box xMin] / double($dbu) - $clear_x}] [expr {[$box yMin] / double($dbu) - $clear_y}] \
    [expr {[$box xMax] / double($dbu) + $clear_x}] [expr {[$box yMax] / double($dbu) + $clear_y}]]
}

# List the free points on a fine grid
lassign $spare_clearance clear_x clear_y
set free_points {}
for {set x [expr {$core_x0 + $clear_x}]} {$x <= $core_x1 - $clear_x - 40.0} {set x [expr {$x + $spare_step}]} {
  for {set y [expr {$core_y0 + $clear_y}]} {$y <= $core_y1 - $clear_y} {set y [expr {$y + $spare_step}]} {
    set free 1
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x + 40.0 > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend free_points [list $x $y]
    }
  }
}

proc nearest_free_point {x y} {
  global free_points
  set best ""
  set best_distance 0
  foreach point $free_points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Place one group on each unit's registers
set groups {}
foreach {unit pattern} $spare_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || ![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
    incr count
  }
  if {$count == 0} {
    error "no registers of unit $unit"
  }
  lappend groups $unit [nearest_free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Add one group on each free lattice point
set pitch_x [expr {($core_x1 - $core_x0) / $spare_lattice}]
set pitch_y [expr {($core_y1 - $core_y0) / $spare_lattice}]
for {set column 0} {$column < $spare_lattice} {incr column} {
  for {set row 0} {$row < $spare_lattice} {incr row} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    set point [nearest_free_point $x $y]
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $spare_step} {
      lappend groups grid_${column}_$row $point
    }
  }
}

# Create the cells of each group side by side, inputs tied low
set total_area 0.0
set total_cells 0
set tie_master [$db findMaster $spare_tie]
foreach {group point} $groups {
  lassign $point x y
  set inputs {}
  set offset 0.0
  foreach {cell_name number} $spare_cells {
    set master [$db findMaster $cell_name]
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${group}_[string map {sg13g2_ {}} $cell_name]_$index]
      $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth] / double($dbu)}]
      set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      incr total_cells
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          lappend inputs [list $inst [$mterm getName]]
        }
      }
    }
  }
  set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master spare_${group}_[string map {sg13g2_ {}} $spare_tie]_$tie]
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$tie_master getWidth] / double($dbu)}]
    set total_area [expr {$total_area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu) / $dbu}]
    incr total_cells
    set net [odb::dbNet_create $block spare_${group}_low_$tie]
    [$inst findITerm L_LO] connect $net
    foreach input [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
      lassign $input target pin
      [$target findITerm $pin] connect $net
    }
  }
}
connect_supplies

# Keep repair from sizing or removing them
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isPad] && ![string match spare_* [$inst getName]] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
puts [format "Spares: %d groups, %d cells, %.0f um2, %.2f %% of the standard-cell area" \
  [expr {[llength $groups] / 2}] $total_cells $total_area [expr {100.0 * $total_area / $cell_area}]]
