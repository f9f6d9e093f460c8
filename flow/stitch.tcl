# Scan chains by location

source flow/settings.tcl
source flow/common.tcl
load_stage 4_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the core-side net of a pad
proc pad_net {port_name pin_name} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      set pad_iterm [$inst findITerm $pin_name]
      if {[$pad_iterm getNet] eq "NULL"} {
        odb::dbNet_create $block ${port_name}_core
        $pad_iterm connect [$block findNet ${port_name}_core]
      }
      return [$pad_iterm getNet]
    }
  }
  error "no pad on $port_name"
}

# Give a flop output a net of its own if it has none
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Order them in a serpentine over horizontal bands, west to east and back
set band 60.0
set ordered {}
foreach flop $flops {
  lassign $flop name x y
  set row [expr {int($y / $band)}]
  lappend ordered [list $name [expr {$row % 2 ? -$x : $x}] $row]
}
set ordered [lsort -real -index 1 $ordered]
set ordered [lsort -integer -index 2 $ordered]
set names [lmap flop $ordered { lindex $flop 0 }]

# Cut the order into chains of equal length
set count [llength $names]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  lappend chains [lrange $names $first $last]
}

# Never end a chain on a synchronizer's first stage: trade it for the
# flop before it
set stitched {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {[string match $sync_first_stage [lindex $chain $end]]} {
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set tail [lindex $chain $end]
    set chain [lreplace $chain $end $end]
    lappend chain $tail
  }
  lappend stitched $chain
}

# Follow a net back through buffers to the net that feeds them
proc source_net {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Find the gate that passes a chain's end to scan_out in test mode only
proc scan_out_gate {out_net} {
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_and2_* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Stitch each chain from its scan_in pad to its scan_out gate
set test_mode_net [pad_net test_mode p2c]
set index 0
foreach chain $stitched {
  set previous [pad_net scan_in\[$index\] p2c]
  foreach name $chain {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set out_net [pad_net scan_out\[$index\] c2p]
  set gate [scan_out_gate $out_net]
  if {$gate eq "NULL"} {
    # Synthesis folds the gate while the chain end is constant, so put it
    # back: scan_out follows the chain end only while test_mode is 1.
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setPlacementStatus NONE
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] u_scan_out_gate_$index]
    [$gate findITerm X] connect $out_net
    [$gate findITerm A] connect $test_mode_net
    [$gate findITerm B] connect $previous
    $gate setLocation {*}[[$block findInst [lindex $chain end]] getLocation]
    $gate setPlacementStatus PLACED
  } else {
    # Join the chain end to the input that test_mode does not drive
    foreach pin {A B} {
      set iterm [$gate findITerm $pin]
      if {[$iterm getNet] eq "NULL" || [source_net [$iterm getNet]] ne $test_mode_net} {
        $iterm disconnect
        $iterm connect $previous
        break
      }
    }
  }
  puts "Stitch: chain $index, [llength $chain] flops, from [lindex $chain 0] to [lindex $chain end]"
  incr index
}

global_connect
save_stage 5_stitch
