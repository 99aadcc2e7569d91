# -----------------------------------------------------------------------------
# eco_clock.tcl  H-tree balance on extracted parasitics
# -----------------------------------------------------------------------------
# The taps were balanced on placement estimates, and the routed H-tree left
# them 23.6 ps apart at SS in the first routed top. The same balance runs
# again here, on the extracted wires, ahead of the timing repairs.

source $::env(FLOW_DIR)/scripts/clock_util.tcl
source $::env(FLOW_DIR)/jamuna_kvq/clock_balance.tcl

# New pads take the round's estimates (global route in round 1, placement
# in later rounds, as in eco.tcl), and every other net its extraction.
proc clock_parasitics {} {
  if {$::round == 1} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  read_spef $::spef
}

# insert_buffer legalizes each pad through the detailed placer, which this
# session has not yet set up: the first pad stopped the run with a floating
# point exception in dpl::Opendp::pointOffMacro. One legalization with every
# cell locked sets the placer up and moves nothing.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set partition_pins {}
foreach pin [dict values [tap_pins]] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend partition_pins $pin }
}

# The launch branch, when its registers arrive later than its target by more
# than the window, loses every pad of the balance (the tap's pads and the groups'
# pads, of the tree step and of earlier rounds), and the balance below pads
# it up to the target again. The tree step builds the launch branch
# LAUNCH_CLOCK_DELAY late; the ECO's target for it is ECO_LAUNCH_CLOCK_DELAY
# (flow/jamuna_kvq/eco.mk).
#
# Pads come out in round 1 only. In round 2 of the first run with this step,
# on round 1's rerouted database, the launch branch came out late again and
# taking its pads out stopped the round inside remove_buffers (GRT-0703, no
# segment was found in the routing that connects to the pin position), so
# later rounds pad only.
proc unpad_late_branch {name target} {
  if {$::round > 1} { return }
  set block [ord::get_db_block]
  set tap_net [[[$block findInst htree_${name}_tap] findITerm Y] getNet]
  set registers [registers_below $tap_net]
  set before [mean_arrival $registers]
  if {$before <= $target + $::env(HTREE_TAP_WINDOW)} { return }
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match htree_${name}_pad_* [$inst getName]] || [string match htree_${name}_group_* [$inst getName]]} {
      lappend pads $inst
    }
  }
  if {![llength $pads]} {
    error [format "H-tree %s: registers at %.1f ps, over the target of %.1f ps, and no pad to take out" $name $before $target]
  }
  # remove_buffers with no name strips every buffer, the tree's too, so it
  # is called only with the pads found above, and each must be gone after.
  set names {}
  foreach inst $pads { lappend names [$inst getName] }
  remove_buffers {*}$names
  foreach pad $names {
    if {[$block findInst $pad] ne "NULL"} { error "H-tree $pad: pad not removed" }
  }
  clock_parasitics
  puts [format "H-tree %-6s tap: %d registers at %.1f ps against the target of %.1f ps: %d pads taken out, now %.1f ps" \
    $name [llength $registers] $before $target [llength $pads] [mean_arrival $registers]]
}

balance_taps [tap_pins] eco0
set latency_target [partition_register_arrival $partition_pins]
set targets [dict create top $latency_target launch [expr {$latency_target + $::env(ECO_LAUNCH_CLOCK_DELAY)}]]
unpad_late_branch launch [dict get $targets launch]
balance_groups $targets eco
balance_taps [tap_pins] eco1

foreach corner {max min} {
  set values {}
  dict for {name pin} [tap_pins] { lappend values [pin_arrival $pin $corner] }
  note [format "H-tree taps after the ECO balance, %s: spread %.1f ps" $corner \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# Then the hold margin at SS on the paths from the top's inputs, against the
# flat reference register (flow/jamuna_kvq/eco_port_hold.tcl).
source $::env(FLOW_DIR)/jamuna_kvq/eco_port_hold.tcl
