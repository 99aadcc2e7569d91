# -----------------------------------------------------------------------------
# report_placed.tcl  Placed timing, area and cell counts
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/3_6_summary.txt w]

proc record {name value} {
  global summary
  puts $summary [format "%-24s %s" $name $value]
  puts [format "%-24s %s" $name $value]
}

# =============================================================================
# Timing
# =============================================================================
# The timer returns seconds.
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  record "setup_wns_$corner" [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  record "setup_tns_$corner" [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  record "hold_wns_$corner"  [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

# =============================================================================
# Area and cells
# =============================================================================
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
array set count {cells 0 flops 0 buffers 0 clock_gates 0 macros 0 physical 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    incr count(macros)
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name] || [string match FILLER* $name]} {
    incr count(physical)
  } else {
    incr count(cells)
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* $name]} { incr count(flops) }
    if {[string match BUF* $name] || [string match INV* $name]} { incr count(buffers) }
    if {[string match ICG* $name]} { incr count(clock_gates) }
  }
}
record die_um [format "%.3f x %.3f" [ord::dbu_to_microns [[$block getDieArea] dx]] \
  [ord::dbu_to_microns [[$block getDieArea] dy]]]
record cell_area_um2 [format %.1f $cell_area]
record macro_area_um2 [format %.1f $macro_area]
record utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]
foreach kind {cells flops buffers clock_gates macros physical} {
  record $kind $count($kind)
}
close $summary

# =============================================================================
# Worst paths
# =============================================================================
set paths $::env(REPORTS_DIR)/3_6_worst_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format end > $paths
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $paths
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 \
  -digits 1 >> $paths
