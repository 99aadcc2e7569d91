# -----------------------------------------------------------------------------
# vt_clock.tcl  Threshold swap on the clock paths of the latest registers
# -----------------------------------------------------------------------------
# Runs in the threshold swap stage of the top, after its data swaps
# (flow/scripts/vt_swap.tcl), on the stage's database 5_route.odb, one corner
# a session.
#
# The ECO balances the top's register groups with BUFx2 pads on placement or
# global-route estimates, and the routed pads came out late: in run
# top_views, flat timing put five launch registers at 599.3 to 603.9 ps at SS
# against the 595 ps insertion limit, while the top's registers average
# about 555 ps. An SLVT cell has the footprint and pins of its LVT twin, so a
# swap moves no cell and no wire.
#
# VT_CLOCK_STEP=swap (slow corner alone): while the latest register's clock
#   arrives later than VT_CLOCK_LIMIT after the clk port, the first LVT
#   buffer or inverter on its clock path, counted from the register up to
#   the H-tree's tap buffers (which stay as they are, for the tap spread), is
#   swapped to its SLVT twin. Writes 5_7_vt_clock_swaps.txt and 5_route.odb.
# VT_CLOCK_STEP=hold (fast corner alone): the swaps make registers launch
#   earlier. If the worst hold slack with them is under VT_HOLD_MARGIN and
#   worse than without them, every clock swap is undone. Writes 5_route.odb.
# Both steps write their figures to 5_7_vt_clock.rpt.

set step   $::env(VT_CLOCK_STEP)
set limit  $::env(VT_CLOCK_LIMIT)
set margin $::env(VT_HOLD_MARGIN)
set swap_file $::env(RESULTS_DIR)/5_7_vt_clock_swaps.txt
set report [open $::env(REPORTS_DIR)/5_7_vt_clock.rpt [expr {$step eq "swap" ? "w" : "a"}]]

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
if {[llength [sta::scenes]] != 1} { error "vt_clock: one corner a session, found [sta::scenes]" }
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
if {[get_lib_cells -quiet */BUFx2_ASAP7_75t_SL] eq ""} {
  error "vt_clock: no SLVT Liberty loaded; the stage needs ASAP7_USE_VT = LVT SLVT"
}

# Timing as in the threshold swap stage
source $::env(FLOW_DIR)/scripts/final_layer_rc.tcl
read_spef $::env(RESULTS_DIR)/5_6_eco.spef
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $::env(ECO_PORT_DRIVER) -pin Y [all_inputs]
source $::env(FLOW_DIR)/scripts/clock_util.tcl

proc swap_cell {name master} {
  set inst [$::block findInst $name]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $master
  $inst setDoNotTouch $touch
  sta::worst_slack_cmd max
}

# The latest register and its arrival after the clk port, at this corner
proc latest_register {} {
  update_arrivals
  set port [pin_arrival [sta::get_port_pin [get_ports clk]] max]
  set latest ""
  set arrival -1e30
  foreach pin [register_clock_pins] {
    set value [expr {[pin_arrival $pin max] - $port}]
    if {$value > $arrival} {
      set arrival $value
      set latest $pin
    }
  }
  return [list $latest $arrival]
}

# The first LVT buffer or inverter on a register's clock path, from the
# register up to the H-tree's tap buffers; clock gates are passed through.
proc clock_candidate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match htree_*_tap $name]} { return "" }
    if {[regexp {^(BUF|INV)[^_]*_ASAP7_75t_L$} $master]} {
      regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster
      return [list $name $master $faster]
    }
    if {[regexp {^(BUF|INV)} $master]} {
      set next [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set next [$inst findITerm CLK]
    } else {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc figures {label} {
  lassign [latest_register] pin arrival
  note [format "%-8s %-4s latest register %.1f ps at %s | setup WNS %.1f ps | hold WNS %.1f ps" \
    $label [lindex [sta::scenes] 0] $arrival [get_full_name $pin] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

switch $step {
  swap {
    note "clock threshold swap on [$block getName]: latest register at most $limit ps after the clk port"
    figures before
    set swaps {}
    while {[llength $swaps] < 40} {
      lassign [latest_register] pin arrival
      if {$arrival <= $limit} { break }
      set candidate [clock_candidate $pin]
      if {$candidate eq ""} {
        note [format "no LVT buffer left on the clock path of %s (%.1f ps)" [get_full_name $pin] $arrival]
        break
      }
      lassign $candidate name master faster
      swap_cell $name $faster
      lappend swaps $candidate
      note [format "swapped %s (%s) for %s at %.1f ps" $name $master [get_full_name $pin] $arrival]
    }
    set channel [open $swap_file w]
    foreach swap $swaps { puts $channel [join $swap " "] }
    close $channel
    note "clock cells swapped to SLVT: [llength $swaps]"
    figures after
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  }
  hold {
    set swaps {}
    set channel [open $swap_file]
    foreach line [split [read $channel] "\n"] {
      if {[string trim $line] ne ""} { lappend swaps $line }
    }
    close $channel
    figures with
    set with [sta::time_sta_ui [sta::worst_slack_cmd min]]
    foreach swap [lreverse $swaps] { swap_cell [lindex $swap 0] [lindex $swap 1] }
    figures without
    set without [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$with < $margin && $with < $without} {
      note [format "clock swaps undone: hold WNS %.1f ps with them, %.1f ps without" $with $without]
      set channel [open $swap_file w]
      close $channel
    } else {
      foreach swap $swaps { swap_cell [lindex $swap 0] [lindex $swap 2] }
      note [format "clock swaps kept: %d (hold WNS %.1f ps with them, %.1f ps without)" [llength $swaps] $with $without]
    }
    figures result
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  }
  default { error "vt_clock: VT_CLOCK_STEP is $step, not swap or hold" }
}
close $report
