# -----------------------------------------------------------------------------
# eco_delay_cells.tcl  Smaller delay cells on failing setup paths
# -----------------------------------------------------------------------------

# Hold repair before routing chose some delay cells for more delay than the
# routed block needs, and setup repair cannot shrink a delay cell. A cell on
# a failing setup path steps down to the smallest one whose hold slack keeps
# the margin. Port cells are released for the swap only.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_floor $::env(ECO_HOLD_MARGIN)

set candidates {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {[lsearch $delay_cells [get_property $inst ref_name]] > 0} {
      lappend candidates [get_full_name $inst]
    }
  }
}

set stepped 0
foreach name [lsort -unique $candidates] {
  set db_inst [[ord::get_db_block] findInst $name]
  set original [[$db_inst getMaster] getName]
  set output [get_pins $name/Y]
  set touch [$db_inst isDoNotTouch]
  $db_inst setDoNotTouch 0

  set kept $original
  foreach cell [lrange $delay_cells 0 [expr {[lsearch $delay_cells $original] - 1}]] {
    replace_cell $name $cell
    if {[get_property $output slack_min] >= $hold_floor} {
      set kept $cell
      break
    }
  }
  if {$kept eq $original} {
    replace_cell $name $original
  } else {
    incr stepped
    note "delay cell $name: $original to $kept, setup slack [format %.1f [get_property $output slack_max]] ps"
  }
  $db_inst setDoNotTouch $touch
}
note "delay cells stepped down: $stepped of [llength [lsort -unique $candidates]] on failing setup paths"
