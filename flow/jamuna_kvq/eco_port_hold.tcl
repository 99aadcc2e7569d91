# -----------------------------------------------------------------------------
# eco_port_hold.tcl  Hold margin at SS on the paths from the top's inputs
# -----------------------------------------------------------------------------
# Sourced at the end of eco_clock.tcl, in each round of the top's ECO, ahead
# of the timing repairs.
#
# The top's port budgets count from the register nearest the mean clock
# arrival of the registers that a run sees: the top's own registers in its
# flow and sign-off, where the partitions are views, and every register of
# the block in flat timing. In run top_outputs the ECO left the register
# port's reg_wdata[25] with 5.9 ps of hold at SS against the top's
# reference, u_launch3.in_data[329] (early arrival 495.1 ps), and flat
# timing, whose reference was a lane register (485.8 ps), read -2.9 ps.
# Each endpoint of a path from an input whose hold slack at the slow corner
# is under ECO_HOLD_MARGIN + ECO_PORT_HOLD_EXTRA therefore gets a delay cell
# in front of it, the smallest that reaches that floor at the slow corner
# while setup keeps a slack of zero or more. The fast corner keeps the
# stage's own margin: there flat timing and the views agreed (+2.9 ps flat).

if {![info exists ::env(ECO_PORT_HOLD_EXTRA)] || $::env(ECO_PORT_HOLD_EXTRA) eq ""} {
  error "eco_port_hold: ECO_PORT_HOLD_EXTRA is not set"
}
set port_hold_floor [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_PORT_HOLD_EXTRA)}]
set port_hold_scene slow
set port_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# As in eco_hold_cells.tcl: a cell that would break setup is taken out by
# hand, the load going back to the old net.
proc take_out_port_delay_cell {cell_name load_name} {
  set inst [sta::sta_to_db_inst [get_cells $cell_name]]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set load_iterm [sta::sta_to_db_pin [get_pins $load_name]]
  $load_iterm disconnect
  $load_iterm connect $in_net
  odb::dbInst_destroy $inst
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
}

proc port_hold_slack {pin} {
  set path [find_timing_paths -to $pin -path_delay min -scenes $::port_hold_scene -group_path_count 1]
  if {![llength $path]} { return INF }
  return [get_property [lindex $path 0] slack]
}

set port_endpoints {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -scenes $port_hold_scene \
                    -slack_max $port_hold_floor -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_endpoints [get_full_name [$path_end pin]]
}

set port_block [ord::get_db_block]
set port_inserted 0
set port_short {}
set port_index 0
foreach name [lsort -unique $port_endpoints] {
  set pin [get_pins $name]
  set before [port_hold_slack $pin]
  if {$before >= $port_hold_floor} { continue }
  while {[$port_block findInst eco_port_hold_$port_index] ne "NULL"} { incr port_index }
  set cell_name eco_port_hold_$port_index
  insert_buffer -buffer_cell [lindex $port_delay_cells 0] -load_pins $pin -buffer_name $cell_name \
    -net_name ${cell_name}_net
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell_name [get_full_name [get_cells -of_objects $driver]]
  foreach cell [lrange $port_delay_cells 1 end] {
    if {[port_hold_slack $pin] >= $port_hold_floor} { break }
    replace_cell $cell_name $cell
    if {[get_property $pin slack_max] < 0} {
      replace_cell $cell_name [lindex $port_delay_cells [expr {[lsearch $port_delay_cells $cell] - 1}]]
      break
    }
  }
  if {[get_property $pin slack_max] < 0} {
    take_out_port_delay_cell $cell_name $name
    set pin [get_pins $name]
    set kind "none (setup)"
  } else {
    set kind [get_property [get_cells $cell_name] ref_name]
    incr port_inserted
  }
  set after [port_hold_slack $pin]
  note [format "port hold %-45s %s: %.1f -> %.1f ps at %s" $name $kind $before $after $port_hold_scene]
  if {$after < $port_hold_floor} { lappend port_short "$name [format %.1f $after]" }
}
note "delay cells at input paths under $port_hold_floor ps of hold at $port_hold_scene: $port_inserted; still short: [llength $port_short]"
