# -----------------------------------------------------------------------------
# eco_timing.tcl  Report and timing set-up of the ECO stage's sessions
# -----------------------------------------------------------------------------
# Sourced by eco.tcl (repairs) and eco_route.tcl (reroute), after the
# database is loaded, with round, input_spef and report_mode set.

set stem 5_5_eco[expr {$round == 1 ? "" : $round}]
set report_file $::env(REPORTS_DIR)/$stem.rpt
set report [open $report_file $report_mode]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# Parasitics extracted from the routed wires in a run of its own, because
# extraction reorders the wires in place and the router would then find
# every untouched net broken.
source $::env(FLOW_DIR)/scripts/final_layer_rc.tcl
set spef $::env(RESULTS_DIR)/$input_spef
read_spef $spef

# Port budgets count from the register nearest the mean clock arrival. It is
# chosen here on the extracted parasitics, as sign-off chooses it; chosen on
# none, the packer's reference was 20 ps early at FF, and its input ports
# missed hold at sign-off by up to 18 ps.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Sign-off's mode constraints drive every input from this cell, where the
# flow's give the boundary's transition budget. Hold on a sharp input edge
# is the tighter case.
set_driving_cell -lib_cell $::env(ECO_PORT_DRIVER) -pin Y [all_inputs]

# =============================================================================
# Figures
# =============================================================================
proc figures {label} {
  set setup_wns [expr {[sta::worst_slack_cmd max] * 1.0}]
  set hold_wns  [expr {[sta::worst_slack_cmd min] * 1.0}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1.0}]
  set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1.0}]
  note [format "%-8s setup WNS %8.1f ps TNS %10.1f ps | hold WNS %7.1f ps TNS %9.1f ps | slew pins %d | cells %d" \
    $label [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
    [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns] [sta::max_slew_violation_count] \
    [llength [[ord::get_db_block] getInsts]]]
}

