# -----------------------------------------------------------------------------
# eco.tcl  Timing and electrical ECO on the routed database
# -----------------------------------------------------------------------------

# Round 1 repairs the routed database on the parasitics that eco_extract.tcl
# wrote. The repairs of round 1 rest on global-route estimates of the nets
# that they changed, and on the packer those read 8.7 ps better than the
# rerouted wires (setup +4.4 ps before the reroute, -4.3 ps after). Round 2
# therefore repairs round 1's rerouted database on round 1's own extraction.
set round [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set input_odb  5_3_fillcell.odb
  set input_spef 5_4_extract.spef
} else {
  set input_odb  5_5_eco[expr {$round - 1}].odb
  set input_spef 5_5_eco[expr {$round - 1}].spef
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $input_odb 5_route.sdc
# The reroute session runs only on a database that this round wrote.
file delete -force $::env(RESULTS_DIR)/5_5_eco_placed.odb

set report_mode w
source $::env(FLOW_DIR)/scripts/eco_timing.tcl

# Hold repair may use the delay cells, as after the tree.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

note "ECO round $round on [[ord::get_db_block] getName], $input_odb with parasitics from $input_spef (one RC corner for both timing corners)"
figures before

# A later round has work only where the reroute left a hold miss or a setup
# miss deeper than ECO_SETUP_FLOOR (flow/eco.mk); a smaller setup miss is left
# to the threshold swap, which changes no wire. On the packer, the stage's
# figures on its own extraction came within 1.1 ps of sign-off's (setup -4.3
# against -4.2 ps, hold +0.1 against +1.2 ps).
if {$round > 1} {
  set setup_left [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_left  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$setup_left >= $::env(ECO_SETUP_FLOOR) && $hold_left >= 0} {
    file copy -force $::env(RESULTS_DIR)/$input_odb $::env(RESULTS_DIR)/5_route.odb
    file copy -force $spef $::env(RESULTS_DIR)/5_5_eco.spef
    note [format "setup %.1f ps (floor %s ps) and hold %.1f ps after the last reroute, so no further round" \
      $setup_left $::env(ECO_SETUP_FLOOR) $hold_left]
    close $report
    exit
  }
}

# =============================================================================
# Snapshot
# =============================================================================
# Each instance's master and place, and each net's pins, so that the cells
# that changed can be legalized and the nets whose pins changed rerouted.
set block [ord::get_db_block]
array set placed_before {}
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

array set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set pins_before([$net getName]) [net_pins $net]
}

# The repairs leave the port nets as they are; an output whose slew misses
# gets a buffer beside its port first (eco_port_buffers.tcl, below). The
# port nets' cells stay free, since hold repair inserts nothing after a cell
# that is not to be touched, and the packer's inputs kept -19.4 ps that way.
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} { continue }
  $net setDoNotTouch 1
  lappend held $net
}

# Output ports whose slew misses get a buffer beside them
# (flow/scripts/eco_port_buffers.tcl), on the extracted parasitics. The cells
# go in through the database before the estimator starts: after it, its
# incremental window stopped repair_design on EST-0104 (inconsistent
# parasitics state), with the estimate made again or not. Their nets have no
# guide, and the global-route estimate then refuses to run (EST-0005), so a
# round that buffers a port estimates the nets that it changes from
# placement, as a later round does.
source $::env(FLOW_DIR)/scripts/eco_port_buffers.tcl
set port_buffers [eco_port_buffers held]
if {$port_buffers > 0} {
  figures ports
}

# =============================================================================
# Repair
# =============================================================================
# Nets that the repairs change are estimated from the incremental global
# route; every other net keeps its extracted parasitics, which are read again
# over the global-route estimate. The global route of the whole block
# overflows a little where the detailed routes do not, so the repairs'
# incremental routes may overflow.
remove_fillers
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
if {$round == 1 && $port_buffers == 0} {
  global_route -start_incremental -allow_congestion
  grt::set_allow_congestion 1
  estimate_parasitics -global_routing
} else {
  # On round 1's rerouted database, repair_design stopped on the global
  # route's tree of an untouched net (RSZ-0074 at the packer's
  # stage_data[81]/QN, found route to 1 of 2 pins), from the database's
  # guides and from a fresh global route alike, so round 2 estimates the
  # nets that it changes from placement. The incremental global route still
  # starts, from the database's guides, since its callbacks crash the first
  # resize when it has not. A fresh global route is not used: the full
  # route from its guides kept 1,038 markers on the packer after 64 passes.
  global_route -start_incremental -allow_congestion
  grt::set_allow_congestion 1
  estimate_parasitics -placement
}
read_spef $spef
figures reread

# A level may first rebalance its clock on the extracted wires.
if {[env_var_exists_and_non_empty ECO_CLOCK_TCL]} {
  source $::env(ECO_CLOCK_TCL)
  figures clock
}

repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
figures design
# Buffer removal took out the hold cells behind the packer's input buffers
# (ln_data[150], -5.3 ps at FF), and hold repair cannot add them back on a
# net driven by a port's cell, which stays untouched here.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
figures setup
source $::env(FLOW_DIR)/scripts/eco_delay_cells.tcl
figures delay
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
figures setup
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
figures hold
source $::env(FLOW_DIR)/scripts/eco_hold_cells.tcl
figures cells

# Only new and resized cells move: the rest are locked around legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed_before($name)] &&
      [lindex $placed_before($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach net $held { $net setDoNotTouch 0 }
global_connect

# Nets whose pins changed, or that touch a cell that was added, resized or
# moved, lose their wires and are routed again.
set changed_insts 0
set changed_list {}
array set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists placed_before($name)] || $placed_before($name) ne $now} {
    incr changed_insts
    lappend changed_list $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { set rerouted([$net getName]) $net }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    set rerouted($name) $net
  }
}
# Cells that abut a changed cell in its row, within ECO_ACCESS_REACH um:
# their pins' access points are computed again, so their nets are rerouted
# too, rather than found without access by the router (DRT-1231).
set reach [ord::microns_to_dbu $::env(ECO_ACCESS_REACH)]
array set row_insts {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  lappend row_insts([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
foreach inst $changed_list {
  set box [$inst getBBox]
  if {![info exists row_insts([$box yMin])]} { continue }
  set left  [expr {[$box xMin] - $reach}]
  set right [expr {[$box xMax] + $reach}]
  foreach entry $row_insts([$box yMin]) {
    lassign $entry xmin xmax other
    if {$xmax < $left || $xmin > $right || $other eq $inst} { continue }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [info exists rerouted([$net getName])]} { continue }
      set rerouted([$net getName]) $net
      incr neighbours
    }
  }
}
note "nets of cells beside a change: $neighbours"

set destroyed 0
foreach name [array names rerouted] {
  set wire [$rerouted($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
note "cells added, resized or moved: $changed_insts; nets rerouted: [array size rerouted] ($destroyed had wires)"

# Nothing changed: the routed database stands as it was.
if {$changed_insts == 0 && [array size rerouted] == 0} {
  file copy -force $::env(RESULTS_DIR)/$input_odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $spef $::env(RESULTS_DIR)/5_5_eco.spef
  note "no change, so no reroute"
  close $report
  exit
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt

# =============================================================================
# Hand-off to the reroute
# =============================================================================
# The reroute runs in a session of its own (eco_route.tcl). In this session,
# after an incremental route had stopped on DRT-1231, the full route from the
# guides stalled: the lane kept 997 markers from its 4th to its 64th pass and
# the packer 1,038 up to its 64th, where the levels' first routes from the
# guides, each in a session of its own, had reached 0. A level that routes
# in full in this round (listed in ECO_FULL_ROUNDS) loses every signal wire
# here and keeps the guides.
if {[lsearch -exact $::env(ECO_FULL_ROUNDS) $round] >= 0} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  note "every signal wire cleared ($cleared nets) for a full route from the guides"
}
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_placed.odb
close $report
