# -----------------------------------------------------------------------------
# check_hold_buffers.tcl  Hold-buffer share of cell area per level
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_checks.tcl]

set limit_pct 10.0

# Hold repair (repair_timing -hold) names each buffer that it inserts hold
# followed by a number, and the ECO stage's hold-cell step names its delay
# cells eco_hold_ and a number (flow/scripts/eco_hold_cells.tcl). Cell area
# leaves out macros, partitions and physical-only cells.
proc hold_buffer {inst} {
  regexp {(^|/)(hold|eco_hold_)\d+$} [$inst getName]
}

set levels {kvq_lane kvq_packer jamuna_kvq}
array set hold_area {}
array set cell_area {}
foreach level $levels {
  set path [setting CHECK_ODB_$level]
  set block [read_block $path]
  if {$block eq ""} {
    continue
  }
  if {$level eq "jamuna_kvq"} {
    set copies [partition_copies $block]
  }
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set holds 0.0
  set count 0
  foreach inst [logic_cells $block] {
    set area [master_area [$inst getMaster] $dbu]
    set cells [expr {$cells + $area}]
    if {[hold_buffer $inst]} {
      set holds [expr {$holds + $area}]
      incr count
    }
  }
  if {$cells <= 0} {
    fail "$level has no cells in $path"
    continue
  }
  set cell_area($level) $cells
  set hold_area($level) $holds
  puts [format "INFO  %-10s %s: %d hold buffers, %.1f of %.1f um2 of cells" \
    $level [file rootname [file tail $path]] $count $holds $cells]
  set share [expr {100.0 * $holds / $cells}]
  check {$share <= $limit_pct} [format "%s hold buffers %.2f%% of cell area (at most %.0f%%)" \
    $level $share $limit_pct]
}

# =============================================================================
# Whole block
# =============================================================================
# Each partition counts once for every copy that the top places.
if {[array size cell_area] == [llength $levels]} {
  set cells $cell_area(jamuna_kvq)
  set holds $hold_area(jamuna_kvq)
  set counted {}
  foreach level {kvq_lane kvq_packer} {
    set copy_count [expr {[dict exists $copies $level] ? [dict get $copies $level] : 0}]
    if {$copy_count == 0} {
      fail "the top places no copy of $level"
    }
    set cells [expr {$cells + $copy_count * $cell_area($level)}]
    set holds [expr {$holds + $copy_count * $hold_area($level)}]
    lappend counted "$copy_count x $level"
  }
  set share [expr {100.0 * $holds / $cells}]
  check {$share <= $limit_pct} [format "block hold buffers %.2f%% of %.1f um2 of cells (%s and the top; at most %.0f%%)" \
    $share $cells [join $counted ", "] $limit_pct]
} else {
  fail "the whole block is not measured without every level"
}

verdict "HOLD BUFFER CHECK"
