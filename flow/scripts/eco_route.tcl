# -----------------------------------------------------------------------------
# eco_route.tcl  Reroute of an ECO round, in a session of its own
# -----------------------------------------------------------------------------
# eco.tcl leaves 5_5_eco_placed.odb: the repaired and legalized database,
# with the wires of the changed nets destroyed (or every signal wire, for a
# level that routes in full) and the guides of the incremental global route.
# With ECO_CLEAR_WIRES set, every signal wire is destroyed here first; the
# stage does that after an incremental reroute has stopped.

set round [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : 1}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_placed.odb 5_route.sdc
set block [ord::get_db_block]

set stem 5_5_eco[expr {$round == 1 ? "" : $round}]
set report [open $::env(REPORTS_DIR)/$stem.rpt a]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# Pins that an earlier attempt of this round found without access point
# (DRT-1231), one a line: every signal net of their cells loses its wire and
# is routed again from its guide.
set access_file $::env(RESULTS_DIR)/5_6_eco_access.txt
if {[file exists $access_file]} {
  set fh [open $access_file]
  set pins [split [string trim [read $fh]] "\n"]
  close $fh
  set cleared 0
  foreach pin $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO reroute: no cell $inst_name for the pin $pin found without access point"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  note "pins found without access point in earlier attempts: [llength $pins]; nets of their cells cleared: $cleared"
}

if {[info exists ::env(ECO_CLEAR_WIRES)] && $::env(ECO_CLEAR_WIRES) ne ""} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  note "every signal wire cleared ($cleared nets) after the incremental reroute stopped"
}

set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
set start [clock seconds]
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
note "reroute: [expr {([clock seconds] - $start) / 60}] min, router violations: $violations"
# No router violation may stand (flow/scripts/eco_drc_repair.tcl).
source $::env(FLOW_DIR)/scripts/eco_drc_repair.tcl
eco_drc_repair $violations $drc_report $route_args
if {![design_is_routed]} {
  note "FAIL: nets are left open after the reroute"
  close $report
  error "ECO reroute left open nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Figures on the new wires, once the database is written, since extraction
# reorders the wires in place.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco.spef
set input_spef 5_5_eco.spef
set report_mode a
close $report
source $::env(FLOW_DIR)/scripts/eco_timing.tcl
figures after
close $report
