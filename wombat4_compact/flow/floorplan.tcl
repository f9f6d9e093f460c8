# Floorplan of the compact die

# Mirror each IOPadIOVdd whose contact side would abut a pad other than
# IOPadVss or IOPadIOVss. The kit's deck finds contact and TopVia2 spacing
# errors on that side of the cell when pads abut at 80 um pitch.
set pad_clean_neighbours {corner vss iovss}
rename place_pad place_pad_unmirrored
proc place_pad {args} {
  global pad_sides pad_clean_neighbours
  set inst_name [lindex $args end]
  set row [lindex $args [expr {[lsearch -exact $args -row] + 1}]]
  if {![regexp {^u_pad_iovdd_([wsen])(\d+)(\.|$)} $inst_name -> side_letter index]} {
    return [place_pad_unmirrored {*}$args]
  }

  # Find the pad's neighbours in bond order, corners at the ends
  set side [dict get {w west s south e east n north} $side_letter]
  set order [list corner {*}[dict get $pad_sides $side] corner]
  set positions [lsearch -all -exact $order iovdd]
  set position [lindex $positions $index]
  set before [lindex $order [expr {$position - 1}]]
  set after [lindex $order [expr {$position + 1}]]

  # The cell's contact side faces the next pad in bond order on every row
  # but the west one, which runs from north to south
  set facing [expr {$row eq "IO_WEST" ? $before : $after}]
  set other [expr {$row eq "IO_WEST" ? $after : $before}]
  if {$facing in $pad_clean_neighbours} {
    puts "Floorplan: $inst_name as its row places it, contact side to $facing"
    return [place_pad_unmirrored {*}$args]
  }
  if {$other ni $pad_clean_neighbours} {
    error "$inst_name lies between $before and $after, and no orientation clears both joints"
  }
  puts "Floorplan: $inst_name mirrored, contact side to $other"
  place_pad_unmirrored -mirror {*}$args
}

# Run release 1.0's floorplan with the compact die's settings
source flow/release/floorplan.tcl
