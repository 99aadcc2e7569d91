# -----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains in placement order
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc driven_by_constant {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Moves the port onto a net of its own and removes the tie cell and buffers
# that held it low.
proc release_port {block bterm} {
  set net [$bterm getNet]
  set port_net [odb::dbNet_create $block "[$bterm getName]_chain"]
  $bterm connect $port_net
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set input_net NULL
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set input_net [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
  return $port_net
}

proc port_order {a b} {
  if {[$a getName] eq [lindex [lsort -dictionary [list [$a getName] [$b getName]]] 0]} {
    return -1
  }
  return 1
}

# =============================================================================
# Free chain ends
# =============================================================================
# A scan input that drives nothing and a scan output held low belong to this
# level. The others are wired to partitions.
set chain_inputs {}
set chain_outputs {}
foreach bterm [lsort -command port_order [$block getBTerms]] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match scan_in* $name]} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_chain"]
      $bterm connect $net
    }
    if {[llength [$net getITerms]] == 0} {
      lappend chain_inputs $bterm
    }
  } elseif {[string match scan_out* $name] && $net ne "NULL" && [driven_by_constant $net]} {
    lappend chain_outputs $bterm
  }
}

set chains $::env(SCAN_CHAINS)
if {[llength $chain_inputs] < $chains || [llength $chain_outputs] < $chains} {
  utl::error FLW 911 "Found [llength $chain_inputs] free scan inputs and\
    [llength $chain_outputs] free scan outputs for $chains chains."
}

# =============================================================================
# Placement order
# =============================================================================
# Flops are taken in bands 5.4 um high, alternately west to east and east to
# west, and the sequence is cut into equal chains.
set band_height [ord::microns_to_dbu 5.4]
set ordered {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $key $inst]
  }
}
# lsort is stable, so x order holds within each band.
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
set flop_count [llength $ordered]

# =============================================================================
# Stitching
# =============================================================================
# SDFHx* has only QN, so every hop inverts. A chain of odd length ends in an
# inverter, so that every chain passes its input through unchanged.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set end_cells {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flop_count / $chains}]
  set last [expr {($chain + 1) * $flop_count / $chains - 1}]
  set input_bterm [lindex $chain_inputs $chain]
  set output_bterm [lindex $chain_outputs $chain]
  puts $report "chain $chain [$input_bterm getName] [$output_bterm getName] [expr {$last - $first + 1}]"

  set shift_net [$input_bterm getNet]
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $ordered $index 2]
    [$inst findITerm SI] connect $shift_net
    set output [$inst findITerm QN]
    set shift_net [$output getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "[$inst getName]_QN"]
      $output connect $shift_net
    }
    puts $report "  [$inst getName]"
  }

  set end_master [expr {($last - $first + 1) % 2 ? "INVx1_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  set end_cell [odb::dbInst_create $block [$db findMaster $end_master] "scan_end_$chain"]
  [$end_cell findITerm A] connect $shift_net
  [$end_cell findITerm Y] connect [release_port $block $output_bterm]
  lassign [[lindex $ordered $last 2] getLocation] x y
  $end_cell setLocation $x $y
  $end_cell setPlacementStatus PLACED
  lappend end_cells $end_cell
}
close $report

# The chain ends are kept through the buffer removal that starts global
# placement, and released after it. Their supplies are connected first,
# since global_connect passes over cells that are not to be touched.
global_connect
foreach end_cell $end_cells {
  $end_cell setDoNotTouch 1
}

utl::info FLW 912 "Stitched $flop_count flops into $chains chains."
