# Snapshot flag from spare cells

source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
set_thread_count $flow_threads
read_lef_views
read_liberty_views
read_db build/flow/11_fill.odb
read_sdc [dict get $mode_sdc func]
source $layer_rc
source $eco_dir/nets.tcl
source $eco_dir/wiring.tcl
source $::env(PNR_HOOKS)

# Start incremental routing before any edit, so the router sees each one
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# Move a pin to another net, and note both nets for rerouting
set touched {}
set lost_pins {}
set new_pins {}
proc rewire {iterm net} {
  global touched lost_pins new_pins
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    lappend lost_pins $old
    $iterm disconnect
  }
  lappend touched $net
  lappend new_pins [list $iterm $net]
  $iterm connect $net
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [micron [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [micron [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the FLAGS registers and their clock and reset nets
set flags {}
foreach bit {0 1 2 3} {
  lappend flags [find_register "u_core.u_regs.flags\\\[$bit\\\]\$_DFF_PN0_"]
}
set reports [open $eco_dir/reports/patch.rpt w]
proc say {text} {
  global reports
  puts "Eco patch: $text"
  puts $reports $text
}
foreach inst $flags {
  say [format "%s clock %s (%d loads) reset %s (%d loads)" [$inst getName] [[pin_net $inst CLK] getName] \
    [fanout [pin_net $inst CLK]] [[pin_net $inst RESET_B] getName] [fanout [pin_net $inst RESET_B]]]
}

# The bits on the clock net of FLAGS bit 0 are the register file's
# anchor, and the read data bits 4, 8 and 9 the second one
set clock_a [pin_net [lindex $flags 0] CLK]
set anchor_flags [centre [lmap inst $flags { expr {[pin_net $inst CLK] eq $clock_a ? $inst : [continue]} }]]
set read_data {}
foreach bit {4 8 9} {
  set inst [find_register "u_core.u_regs.spi_read_data\\\[$bit\\\]\$_DFFE_PP_"]
  lappend read_data $inst
  set old_data($bit) [pin_net $inst D]
}
set anchor_read [centre $read_data]
set irq_register [find_register "u_core.u_regs.irq\$_DFF_PN0_"]
set irq_old [pin_net $irq_register D]

# The irq flop keeps its D net, whose wiring reaches Metal4. SNAP enters
# through an input of the NAND gate that drives it, on the input whose
# net lies below Metal4: held low by a mux while the SNAP interrupt is
# due, it makes the gate's output the old next state or SNAP.
set irq_driver ""
foreach iterm [$irq_old getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
    set irq_driver [$iterm getInst]
  }
}
if {$irq_driver eq "" || ![regexp {^sg13g2_nand[234]_} [[$irq_driver getMaster] getName]]} {
  error "the D net of irq is not driven by a NAND gate"
}
set irq_pin ""
foreach iterm [$irq_driver getITerms] {
  set net [$iterm getNet]
  if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [info exists upper_net([$net getName])]} {
    continue
  }
  if {$irq_pin eq "" || [fanout $net] < [fanout [$irq_pin getNet]]} {
    set irq_pin $iterm
  }
}
if {$irq_pin eq ""} {
  error "every input net of [$irq_driver getName] has wiring on Metal4 or above"
}
set irq_input [$irq_pin getNet]
set anchor_irq [centre [list $irq_driver]]
say [format "anchor FLAGS (%.1f, %.1f), anchor read data (%.1f, %.1f), anchor irq (%.1f, %.1f)" \
  {*}$anchor_flags {*}$anchor_read {*}$anchor_irq]
say "irq enters at [$irq_driver getName]/[[$irq_pin getMTerm] getName] on [$irq_input getName]"

# A new flop goes on a FLAGS clock net with room under the fanout limit
proc net_with_room {nets needed} {
  global fanout_limit
  foreach net $nets {
    if {[fanout $net] + $needed <= $fanout_limit} {
      return $net
    }
  }
  error "no net among [lmap net $nets {$net getName}] has room for $needed more loads"
}
set clock_flags [net_with_room [list $clock_a] 2]
# The copy of TAIL_READY takes another FLAGS clock net, or FLAGS bit 0's
# beside SNAP and its enable where no other has room. Either is only the
# start: the nearest leaf with room replaces it below.
set read_nets [lmap inst $flags { expr {[pin_net $inst CLK] ne $clock_a ? [pin_net $inst CLK] : [continue]} }]
if {[catch {net_with_room $read_nets 1} clock_read]} {
  set clock_read [net_with_room [list $clock_a] 3]
}
set reset_flags [net_with_room [lmap inst $flags { expr {[pin_net $inst CLK] eq $clock_a ? [pin_net $inst RESET_B] : [continue]} }] 1]
say "clock [$clock_flags getName] for SNAP and its enable, [$clock_read getName] for the copy of TAIL_READY"
say "reset of all three from a buffer on [$reset_flags getName]"

# Nets of the release found by function. Of equal nets, a gate takes the
# one whose driver is nearest to its anchor and has room for the load.
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [centre [list [$iterm getInst]]]
    }
  }
  error "[$net getName] has no driver"
}
proc choose_net {key anchor} {
  global eco_net fanout_limit
  set block [ord::get_db_block]
  set best ""
  foreach name $eco_net($key) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name for $key"
    }
    if {[fanout $net] + 2 > $fanout_limit} {
      continue
    }
    set length [distance [driver_place $net] $anchor]
    if {$best eq "" || $length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq ""} {
    error "no net for $key with room for two more loads"
  }
  say [format "net %s is %s, driven %.0f um from its anchor" $key [$best getName] $best_distance]
  return $best
}

set found(tail_ready) [pin_net [find_register "u_core.u_crossbar.cap_tail_ready\$_DFFE_PN0P_"] Q]
set found(arm_ok) [pin_net [find_register "u_core.u_regs.cmd_arm\$_DFF_PN0_"] D]
set found(cmd_arm) [pin_net [find_register "u_core.u_regs.cmd_arm\$_DFF_PN0_"] Q]
set found(write_data_4) [pin_net [find_register "u_core.u_spi.write_data\\\[4\\\]\$_DFFE_PP_"] Q]
set found(read_address_0) [pin_net [find_register "u_core.u_spi.read_address\\\[0\\\]\$_DFFE_PP_"] Q]
set found(data4_old) $old_data(4)
set found(data8_old) $old_data(8)
set found(data9_old) $old_data(9)
set found(irq_input) $irq_input
set found(clock_flags) $clock_flags
set found(clock_read) $clock_read
set found(reset_flags) $reset_flags

# List the spare groups by distance from FLAGS
set groups {}
foreach inst [$block getInsts] {
  set kind [string map {sg13g2_ {}} [[$inst getMaster] getName]]
  if {[regexp "^spare_(.+)_${kind}_\\d+\$" [$inst getName] -> group]} {
    lappend members($group) $inst
    if {[lsearch $groups $group] < 0} {
      lappend groups $group
    }
  }
}
set inventory [open $eco_dir/reports/spares.rpt w]
puts $inventory "group x y from_flags_um from_read_data_um inv_2 nand2_2 nor2_2 mux2_2 buf_4 sdfrbpq_1"
set by_distance {}
foreach group $groups {
  set logic [lmap inst $members($group) { expr {[string match *tielo* [[$inst getMaster] getName]] ? [continue] : $inst} }]
  set place [centre $logic]
  set counts {}
  foreach kind {inv_2 nand2_2 nor2_2 mux2_2 buf_4 sdfrbpq_1} {
    lappend counts [llength [lsearch -all [lmap inst $logic {[$inst getMaster] getName}] sg13g2_$kind]]
  }
  set group_place($group) $place
  lappend by_distance [list $group [distance $place $anchor_flags]]
  puts $inventory [format "%s %.1f %.1f %.0f %.0f %s" $group {*}$place [distance $place $anchor_flags] \
    [distance $place $anchor_read] $counts]
}
close $inventory

# The change, a gate a line: name, cell, anchor, inputs, output pin, output
# net. The new flops' outputs take their RTL registers' names, as synthesis
# gives every other register's output. A mux input left out stays tied low,
# and a NOR2 with both inputs on one net serves as an inverter. The read
# event is inverted locally: its inverted nets in the release drive the
# read data paths from a weak gate, which long new wires would slow. The
# irq gate comes first, to take the mux nearest to the irq logic, whose
# setup slack is the smallest of the change. The gate that opens the set
# sits by the cmd_arm flop, whose output feeds the crossbar's bank address
# paths, the chip's longest: a long new wire there would slow them.
set gates {
  irq_keep        mux2_2    irq   {S eco_irq_snap_n A1 irq_input} X eco_irq_keep
  tail_ready_seen sdfrbpq_1 read  {D tail_ready CLK clock_read RESET_B eco_snap_reset} Q u_core.u_regs.tail_ready_seen
  snap_set        mux2_2    read  {S eco_tail_open A1 tail_ready} X eco_snap_set
  reset_buffer    buf_4     flags {A reset_flags} X eco_snap_reset
  snap_flag       sdfrbpq_1 flags {D eco_snap_next CLK clock_flags RESET_B eco_snap_reset} Q u_core.u_regs.snap_flag
  snap_enable     sdfrbpq_1 flags {D eco_snap_enable_next CLK clock_flags RESET_B eco_snap_reset} Q u_core.u_regs.snap_enable
  write_clear_n   nand2_2   flags {A write_06 B write_data_4} Y eco_write_clear_n
  snap_keep_n     nand2_2   flags {A u_core.u_regs.snap_flag B eco_write_clear_n} Y eco_snap_keep_n
  snap_hold_n     mux2_2    flags {S eco_snap_set A0 eco_snap_keep_n} X eco_snap_hold_n
  snap_next       nor2_2    flags {A eco_snap_hold_n B arm_ok} Y eco_snap_next
  enable_next     mux2_2    flags {S write_04 A0 u_core.u_regs.snap_enable A1 write_data_4} X eco_snap_enable_next
  irq_snap_n      nand2_2   flags {A eco_snap_next B eco_snap_enable_next} Y eco_irq_snap_n
  enable_read_n   nand2_2   flags {A read_is_04 B u_core.u_regs.snap_enable} Y eco_enable_read_n
  snap_read_n     nand2_2   flags {A read_is_06 B u_core.u_regs.snap_flag} Y eco_snap_read_n
  bit4_read_n     mux2_2    flags {S eco_enable_read_n A0 eco_enable_read_n A1 eco_snap_read_n} X eco_bit4_read_n
  read_event_n    inv_2     flags {A read_event} Y eco_read_event_n
  bit4_read       nor2_2    flags {A eco_read_event_n B eco_bit4_read_n} Y eco_bit4_read
  version_select  nor2_2    flags {A read_low_n B eco_read_event_n} Y eco_version_select
  version_read_n  nand2_2   flags {A eco_version_select B read_address_0} Y eco_version_read_n
  data8_n         nand2_2   read  {A data8_old B eco_version_read_n} Y eco_data8_n
  data8           nor2_2    read  {A eco_data8_n B eco_data8_n} Y eco_data8
  data9_old_n     inv_2     read  {A data9_old} Y eco_data9_old_n
  data9           nand2_2   read  {A eco_data9_old_n B eco_version_read_n} Y eco_data9
  data4_n         nor2_2    read  {A data4_old B eco_bit4_read} Y eco_data4_n
  data4           inv_2     read  {A eco_data4_n} Y eco_data4
  tail_open       nor2_2    arm   {A u_core.u_regs.tail_ready_seen B cmd_arm} Y eco_tail_open
}
# find_nets gives each net in the polarities that the netlist has. Where it
# has no inverted copy of read_low, a spare inverter by the flags makes one.
if {![info exists eco_net(read_low_n)]} {
  set gates [string map {"A read_low_n " "A eco_read_low_n "} $gates]
  lappend gates read_low_inv inv_2 flags {A read_low} Y eco_read_low_n
}
set endpoints {
  data4 "u_core.u_regs.spi_read_data\\\[4\\\]\$_DFFE_PP_"
  data8 "u_core.u_regs.spi_read_data\\\[8\\\]\$_DFFE_PP_"
  data9 "u_core.u_regs.spi_read_data\\\[9\\\]\$_DFFE_PP_"
}

# Pick the nets found by function for the gates that use them
set anchors [dict create flags $anchor_flags read $anchor_read irq $anchor_irq \
  arm [centre [list [find_register "u_core.u_regs.cmd_arm\$_DFF_PN0_"]]]]
foreach {name cell anchor inputs pin net} $gates {
  foreach {input source} $inputs {
    if {[info exists eco_net($source)] && ![info exists found($source)]} {
      set found($source) [choose_net $source [dict get $anchors $anchor]]
    }
  }
}

# Count the change against the spares
foreach {name cell anchor inputs pin net} $gates {
  incr needed($cell)
}
say "cells needed: [lmap cell [lsort [array names needed]] { format {%s %d} $cell $needed($cell) }]"

# Wiring on Metal1, Via1 and Metal2 of the nets that cross a spare and
# have wiring on Metal4 or above. Those nets are held as fixed metal while
# the change is routed, so such wires over a pin of a spare can shut it in.
set pin_margin [expr {round(0.1 * $dbu)}]
array set crossing_upper {}
foreach {spare crossings} [array get spare_crossing] {
  foreach crossing $crossings {
    if {[info exists upper_net($crossing)]} {
      set crossing_upper($crossing) {}
    }
  }
}
set shape_file [open $eco_dir/upper_shapes.txt]
while {[gets $shape_file line] >= 0} {
  lassign [split $line " "] name kind layer x1 y1 x2 y2
  if {![info exists crossing_upper($name)]} {
    continue
  }
  if {$kind eq "rect" && $layer in {Metal1 Metal2}} {
    lappend crossing_upper($name) [list $x1 $y1 $x2 $y2]
  } elseif {$kind eq "via" && [string match Via1* $layer]} {
    lappend crossing_upper($name) [list [expr {$x1 - $pin_margin}] [expr {$y1 - $pin_margin}] \
      [expr {$x1 + $pin_margin}] [expr {$y1 + $pin_margin}]]
  }
}
close $shape_file

# Whether such wires shut in one of the pins that a gate uses: a via up
# from a pin needs a 0.2 um square over it, one spacing (0.21 um) clear of
# each of them. Places are tried every 40 nm across the pin.
proc shut_in {inst pins} {
  global spare_crossing crossing_upper dbu
  if {![info exists spare_crossing([$inst getName])]} {
    return 0
  }
  set spacing [expr {round(0.21 * $dbu)}]
  set half [expr {round(0.1 * $dbu)}]
  set step [expr {round(0.04 * $dbu)}]
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    set near {}
    foreach crossing $spare_crossing([$inst getName]) {
      if {![info exists crossing_upper($crossing)]} {
        continue
      }
      foreach shape $crossing_upper($crossing) {
        lassign $shape x1 y1 x2 y2
        if {$y1 < [$box yMax] + $spacing && $y2 > [$box yMin] - $spacing && \
            $x1 < [$box xMax] + $spacing && $x2 > [$box xMin] - $spacing} {
          lappend near [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] \
            [expr {$y2 + $spacing}]]
        }
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    set xs [expr {[$box xMax] - [$box xMin] > 2 * $half ? \
      [list [expr {[$box xMin] + $half}] [expr {[$box xMax] - $half}]] : \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set ys [expr {[$box yMax] - [$box yMin] > 2 * $half ? \
      [list [expr {[$box yMin] + $half}] [expr {[$box yMax] - $half}]] : \
      [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    set open 0
    for {set x [lindex $xs 0]} {$x <= [lindex $xs 1] && !$open} {incr x $step} {
      for {set y [lindex $ys 0]} {$y <= [lindex $ys 1] && !$open} {incr y $step} {
        set clear 1
        foreach shape $near {
          lassign $shape x1 y1 x2 y2
          if {$x1 < $x + $half && $x2 > $x - $half && $y1 < $y + $half && $y2 > $y - $half} {
            set clear 0
            break
          }
        }
        set open $clear
      }
    }
    if {!$open} {
      return 1
    }
  }
  return 0
}

# Take each gate from the nearest group with that cell free
foreach {name cell anchor inputs pin net} $gates {
  set best ""
  set best_distance 0
  foreach group $groups {
    foreach inst $members($group) {
      if {[[$inst getMaster] getName] ne "sg13g2_$cell" || [info exists used([$inst getName])] || \
          [shut_in $inst [concat [list $pin] [dict keys $inputs]]]} {
        continue
      }
      set length [distance $group_place($group) [dict get $anchors $anchor]]
      if {$best eq "" || $length < $best_distance} {
        set best $inst
        set best_distance $length
      }
      break
    }
  }
  if {$best eq ""} {
    error "no spare $cell left for $name"
  }
  set used([$best getName]) $name
  set cell_of($name) $best
  say [format "%-16s %-22s %6.0f um from its anchor" $name [$best getName] $best_distance]
}

# Clock each new flop from the leaf of the FLAGS clock's tree whose
# buffer is nearest to it, with room under the fanout limit. A far leaf
# drives the flop through a long tap on the low layers, which slows its
# clock edge and delays the leaf's own registers.
proc nearest_leaf {root place needed} {
  global fanout_limit
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_leaf_*_$root" [$net getName]] || [fanout $net] + $needed > $fanout_limit} {
      continue
    }
    set length [distance [driver_place $net] $place]
    if {$best eq "" || $length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  return $best
}
if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$clock_a getName] -> clock_root]} {
  foreach {key flops} {clock_flags {snap_flag snap_enable} clock_read {tail_ready_seen}} {
    set place [centre [lmap name $flops {set cell_of($name)}]]
    set leaf [nearest_leaf $clock_root $place [llength $flops]]
    if {$leaf ne ""} {
      set found($key) $leaf
      say [format "clock %s for %s, its buffer %.0f um away" [$leaf getName] [join $flops " and "] \
        [distance [driver_place $leaf] $place]]
    }
  }
}

# Spares are kept from repair by dont_touch, which also bars new wiring:
# lift it on the cells taken, and on the tie nets that they leave
foreach {name cell anchor inputs pin net} $gates {
  $cell_of($name) setDoNotTouch 0
  foreach iterm [$cell_of($name) getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# Give every new output its net
foreach {name cell anchor inputs pin net} $gates {
  set iterm [$cell_of($name) findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "[$cell_of($name) getName]/$pin is already connected"
  }
  set found($net) [odb::dbNet_create $block $net]
  rewire $iterm $found($net)
}

# Connect the inputs. An input left out of the list keeps its tie.
foreach {name cell anchor inputs pin net} $gates {
  foreach {input source} $inputs {
    rewire [$cell_of($name) findITerm $input] $found($source)
  }
}

# Move the changed registers onto the new logic
foreach {net register} $endpoints {
  rewire [[find_register $register] findITerm D] $found(eco_$net)
}
rewire $irq_pin $found(eco_irq_keep)

# Join the new flops to the chain where it passes between two register
# file flops near them. The scan enable comes from the nearest scan
# enable net with room, since the links' own nets are at the fanout limit.
proc splice_scan {flops} {
  global fanout_limit
  set block [ord::get_db_block]
  set here [centre [list [lindex $flops 0]]]
  set best ""
  set best_enable ""
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL" || \
        [string match spare_* [$inst getName]]} {
      continue
    }
    set enable [[$inst findITerm SCE] getNet]
    set length [distance [centre [list $inst]] $here]
    if {[fanout $enable] + [llength $flops] <= $fanout_limit && ![info exists ::upper_net([$enable getName])] && \
        ($best_enable eq "" || $length < $best_enable_distance)} {
      set best_enable $enable
      set best_enable_distance $length
    }
    if {![string match "u_core.u_regs.*" [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set link [[$inst findITerm SCD] getNet]
    if {[info exists ::upper_net([$link getName])]} {
      continue
    }
    set driver ""
    foreach iterm [$link getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "u_core.u_regs.*" [$driver getName]] || [$driver findITerm SCD] eq "NULL"} {
      continue
    }
    set length [expr {[distance [centre [list $driver]] $here] + [distance [centre [list $inst]] $here]}]
    if {$best eq "" || $length < $best_distance} {
      set best $inst
      set best_distance $length
      set best_link $link
      set best_driver $driver
    }
  }
  if {$best eq "" || $best_enable eq ""} {
    error "no chain link between register file flops, or no scan enable net with room"
  }
  set previous $best_link
  foreach flop $flops {
    rewire [$flop findITerm SCD] $previous
    rewire [$flop findITerm SCE] $best_enable
    set previous [[$flop findITerm Q] getNet]
  }
  rewire [$best findITerm SCD] $previous
  return [list [$best_driver getName] [$best getName] [$best_enable getName] \
    [format %.0f $best_distance] [format %.0f $best_enable_distance]]
}
lassign [splice_scan [list $cell_of(snap_flag) $cell_of(snap_enable)]] from to enable length enable_length
say "scan: snap_flag and snap_enable between $from and $to ($length um), enable $enable ($enable_length um)"
lassign [splice_scan [list $cell_of(tail_ready_seen)]] from to enable length enable_length
say "scan: tail_ready_seen between $from and $to ($length um), enable $enable ($enable_length um)"

# Buffer the new loads of each released net on Metal4 or above where a
# free spare buffer lies nearer to the net's tap pin (the old pin nearest
# to the loads, below) than the farthest of them. The tap's low-layer wire
# and pins load the released driver on top of its released net, and one
# long tap took a driver past its load limit; with the buffer the driver
# charges one input and a shorter wire, and the buffer drives the loads.
# eco/timing.tcl checks every driver of the change on the routed layout.
proc tap_pin_of {net loads} {
  set here [centre [lmap iterm $loads {$iterm getInst}]]
  set tap_pin ""
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $loads $iterm] >= 0} {
      continue
    }
    set length [distance [centre [list [$iterm getInst]]] $here]
    if {$tap_pin eq "" || $length < $tap_distance} {
      set tap_pin $iterm
      set tap_distance $length
    }
  }
  return $tap_pin
}
proc new_loads {net} {
  global new_pins
  return [lsort -unique [lmap pair $new_pins { expr {[lindex $pair 1] eq $net && \
    [[lindex $pair 0] getNet] eq $net ? [lindex $pair 0] : [continue]} }]]
}
set tap_buffer_cells {}
foreach net [lsort -unique $touched] {
  if {![info exists upper_net([$net getName])] || [$net getWire] eq "NULL" || \
      [lsearch -exact $lost_pins $net] >= 0 || [llength [new_loads $net]] == 0} {
    continue
  }
  set loads [new_loads $net]
  set tap_place [centre [list [[tap_pin_of $net $loads] getInst]]]
  set reach [tcl::mathfunc::max {*}[lmap iterm $loads {distance [centre [list [$iterm getInst]]] $tap_place}]]
  set best ""
  foreach group $groups {
    foreach inst $members($group) {
      if {[[$inst getMaster] getName] ne "sg13g2_buf_4" || [info exists used([$inst getName])] || \
          [shut_in $inst {A X}]} {
        continue
      }
      set length [distance [centre [list $inst]] $tap_place]
      if {$best eq "" || $length < $best_distance} {
        set best $inst
        set best_distance $length
      }
    }
  }
  if {$best eq "" || $best_distance >= $reach} {
    say [format "tap of %s not buffered: farthest new load %.0f um from the tap pin, no free buffer nearer" \
      [$net getName] $reach]
    continue
  }
  set used([$best getName]) "buffer of [$net getName]"
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  set buffered [odb::dbNet_create $block "eco_tap_buffer_[llength $tap_buffer_cells]"]
  lappend tap_buffer_cells $best
  rewire [$best findITerm X] $buffered
  # The loads are new pins of the released net, never routed to, so they
  # move without marking it as a net that lost a pin
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
    lappend new_pins [list $iterm $buffered]
  }
  rewire [$best findITerm A] $net
  $best setDoNotTouch 1
  say [format "tap of %s buffered by %s %.0f um from the tap pin, its %d new loads up to %.0f um away" \
    [$net getName] [$best getName] $best_distance [llength $loads] $reach]
}

# Check the fanout of every touched net
foreach {name cell anchor inputs pin net} $gates {
  foreach {input source} $inputs {
    if {[fanout $found($source)] > $fanout_limit} {
      error "$source drives [fanout $found($source)] loads"
    }
  }
}

# Keep the taken cells out of later repair, as the free spares are
foreach {name cell anchor inputs pin net} $gates {
  $cell_of($name) setDoNotTouch 1
}

puts "Eco patch: [llength [array names used]] spare cells connected"

# Name the RTL register that each new flop holds, for the proofs
set register_map [open $eco_dir/register_map.txt w]
foreach name {snap_flag snap_enable tail_ready_seen} {
  puts $register_map "[$cell_of($name) getName] u_core.u_regs.$name\$_DFF_PN0_"
}
close $register_map
write_verilog $eco_dir/1_patch.v

# A tie cell whose spares are all taken keeps its net, now without loads,
# so that the cell stays in the netlist as released
set touched [lsort -unique $touched]

# Route every touched net again, and only those
say "nets rerouted: [llength $touched]"
# A net that only gained loads keeps its wires, and the router adds the
# branch to each new pin. One that lost a pin is routed anew, since its
# old wire still runs to that pin.
set lost_pins [lsort -unique $lost_pins]
foreach net $touched {
  if {[lsearch -exact $lost_pins $net] >= 0 && [$net getWire] ne "NULL"} {
    if {[info exists upper_net([$net getName])]} {
      error "[$net getName] lost a pin and has wiring on Metal4 or above, which routing anew would change"
    }
    say "  [$net getName] routed anew"
    odb::dbWire_destroy [$net getWire]
  } else {
    say "  [$net getName]"
  }
}

# Tap each net on Metal4 or above that only gains loads at one of its
# own pins, since the router reroutes a part of a net that it extends,
# upper wires too. The new loads and the nearest old pin go on a tap net
# of their own. The net itself is held as fixed metal, cut away around
# that pin so that the tap can reach it, and is joined with the tap's
# wires once routed.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $keep
}
set taps {}
foreach net $touched {
  if {![info exists upper_net([$net getName])] || [$net getWire] eq "NULL"} {
    continue
  }
  set loads [new_loads $net]
  set here [centre [lmap iterm $loads {$iterm getInst}]]
  set tap_pin [tap_pin_of $net $loads]
  set tap_distance [distance [centre [list [$tap_pin getInst]]] $here]
  set tap [odb::dbNet_create $block "eco_tap_[llength $taps]"]
  $tap setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $tap setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [concat $loads [list $tap_pin]] {
    move_pin $iterm $tap
  }
  lappend taps [list $net $tap $tap_pin $loads]
  say [format "tap %s: %d new loads at %s/%s, %.0f um away" [$net getName] [llength $loads] \
    [[$tap_pin getInst] getName] [[$tap_pin getMTerm] getName] $tap_distance]
}

# Draw each tapped net as fixed metal from the released wiring, less
# every shape below Metal4 within 0.3 um of the tap pin. A wider cut hides
# released vias from the router, whose tap wires then pass them too close.
set technology [[ord::get_db] getTech]
set margin [expr {round(0.3 * $dbu)}]
foreach item $taps {
  lassign $item net tap tap_pin loads
  set box [$tap_pin getBBox]
  set window([$net getName]) [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set fixed([$net getName]) [odb::dbSWire_create $net ROUTED]
  odb::dbWire_destroy [$net getWire]
}
proc outside {window x1 y1 x2 y2} {
  lassign $window left bottom right top
  if {$x2 <= $left || $x1 >= $right || $y2 <= $bottom || $y1 >= $top} {
    return [list [list $x1 $y1 $x2 $y2]]
  }
  set pieces {}
  if {$x1 < $left} { lappend pieces [list $x1 $y1 $left $y2] }
  if {$x2 > $right} { lappend pieces [list $right $y1 $x2 $y2] }
  set low [expr {max($x1, $left)}]
  set high [expr {min($x2, $right)}]
  if {$y1 < $bottom} { lappend pieces [list $low $y1 $high $bottom] }
  if {$y2 > $top} { lappend pieces [list $low $top $high $y2] }
  return $pieces
}
# Pieces narrower than a wire are left out, since as fixed metal they
# would break the width and area rules that the router cannot mend
set sliver [expr {round(0.3 * $dbu)}]
set cut_layers {Metal1 Via1 Metal2 Via2 Metal3}
set shape_count 0
set cut_count 0
set shape_file [open $eco_dir/upper_shapes.txt]
while {[gets $shape_file line] >= 0} {
  set line [split $line " "]
  set name [lindex $line 0]
  if {![info exists fixed($name)]} {
    continue
  }
  lassign $window($name) left bottom right top
  if {[lindex $line 1] eq "via"} {
    lassign [lrange $line 2 end] via x y
    if {[lsearch -exact $cut_layers [regsub {_.*} $via {}]] >= 0 && $x > $left && $x < $right && \
        $y > $bottom && $y < $top} {
      incr cut_count
      continue
    }
    odb::dbSBox_create $fixed($name) [$technology findVia $via] $x $y NONE
  } else {
    lassign [lrange $line 2 end] layer x1 y1 x2 y2
    set pieces [expr {$layer in $cut_layers ? [outside $window($name) $x1 $y1 $x2 $y2] : \
      [list [list $x1 $y1 $x2 $y2]]}]
    set cut [expr {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x1 $y1 $x2 $y2]}]
    incr cut_count $cut
    foreach piece $pieces {
      lassign $piece left bottom right top
      if {!$cut || min($right - $left, $top - $bottom) >= $sliver} {
        odb::dbSBox_create $fixed($name) [$technology findLayer $layer] {*}$piece NONE
      }
    }
  }
  incr shape_count
}
close $shape_file
say "tapped nets: [llength $taps], $shape_count shapes held, $cut_count cut at the tap pins"

# Route the taps in place of the nets that they tap
set tapped [lmap item $taps {lindex $item 0}]
set routed [concat [lmap net $touched { expr {[lsearch -exact $tapped $net] >= 0 ? [continue] : $net} }] \
  [lmap item $taps {lindex $item 1}]]

# Hold the wiring of every other net as fixed metal, which the router
# cannot move. A net below Metal4 whose wires cross a spare that the
# change takes stays free to make way to its pins, on the same layers as
# the new wires.
foreach inst [concat [lmap {name cell anchor inputs pin net} $gates {set cell_of($name)}] $tap_buffer_cells] {
  if {[info exists spare_crossing([$inst getName])]} {
    foreach crossing $spare_crossing([$inst getName]) {
      set free_net($crossing) 1
    }
  }
}
set held {}
set free {}
foreach net [$block getNets] {
  if {[$net isSpecial] || ([$net getWire] eq "NULL" && [lsearch -exact $tapped $net] < 0) || \
      [lsearch -exact $routed $net] >= 0} {
    continue
  }
  if {[info exists free_net([$net getName])] && ![info exists upper_net([$net getName])]} {
    lappend free [$net getName]
  } else {
    $net setSpecial
    lappend held $net
  }
}
say "nets held: [llength $held], free beside the spares taken: [llength $free]"

# Keep the new wires below the layers that the change leaves alone
route_nets_on_layers $eco_route_layers [concat [lmap net $routed {$net getName}] $free]
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion.rpt
detailed_route -output_drc $eco_dir/reports/route_drc.rpt -verbose 1

# Route again each net that had to leave its layers, with the held nets
# below Metal4 that have a pin within 20 um of its pins' box free
proc box_of {net margin} {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  set left [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
  set bottom [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
  set right [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
  set top [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
  return [list $left $bottom $right $top]
}
proc pin_inside {net box} {
  lassign $box left bottom right top
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {[$pin xMin] < $right && [$pin xMax] > $left && [$pin yMin] < $top && [$pin yMax] > $bottom} {
      return 1
    }
  }
  return 0
}
for {set round 1} {$round <= 2} {incr round} {
  set off {}
  foreach name [nets_off_layers $eco_dir/reports/net_layers.rpt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend off $net
    }
  }
  if {[llength $off] == 0} {
    break
  }
  if {$round == 2} {
    error "[lmap net $off {$net getName}] still leave their layers"
  }
  set boxes [lmap net $off {box_of $net [expr {20 * $dbu}]}]
  set still_held {}
  set freed {}
  foreach net $held {
    set inside 0
    if {![info exists upper_net([$net getName])] && [lsearch -exact $tapped $net] < 0} {
      foreach box $boxes {
        if {[pin_inside $net $box]} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      $net clearSpecial
      lappend freed [$net getName]
    } else {
      lappend still_held $net
    }
  }
  set held $still_held
  say "round $round: [lmap net $off {$net getName}] left their layers, routed again with [llength $freed] more nets free"
  foreach net $off {
    odb::dbWire_destroy [$net getWire]
  }
  route_nets_on_layers $eco_route_layers $freed
  detailed_route -output_drc $eco_dir/reports/route_drc.rpt -verbose 1
}

foreach net $held {
  $net clearSpecial
}

# Give the tapped pins back to their nets. The tap nets keep only their
# wires, which eco/splice.py joins to the released wiring of each net.
set tap_list [open $eco_dir/taps.txt w]
foreach item $taps {
  lassign $item net tap tap_pin loads
  odb::dbSWire_destroy $fixed([$net getName])
  foreach iterm [concat $loads [list $tap_pin]] {
    move_pin $iterm $net
  }
  puts $tap_list "[$tap getName] [$net getName]"
}
close $tap_list

# Every net that the change wired, for the check of its driver's load,
# slew and fanout on the routed layout (eco/timing.tcl)
set changed [open $eco_dir/changed_nets.txt w]
foreach net $touched {
  puts $changed [$net getName]
}
close $changed

close $reports

write_def $eco_dir/1_route.def
