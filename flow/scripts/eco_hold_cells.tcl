# -----------------------------------------------------------------------------
# eco_hold_cells.tcl  Delay cells at the hold misses that repair left
# -----------------------------------------------------------------------------

# repair_timing -hold gave up on the packer's input paths (RSZ-0064, 8 cells
# for 431 misses, -19.4 ps left). Each endpoint still short of the margin
# gets a delay cell in front of it, the smallest that reaches the margin
# while its setup slack stays at zero or more.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_floor $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]

# A cell that would break setup is taken out again by hand. remove_buffers
# merges the two nets, and the incremental global route stops on the merge
# when the net before the cell lies in one routing cell (GRT-0013 on the
# lane, at a tree-step hold cell's net). Here the load goes back to the old
# net, and the cell and its net are deleted, which the global route sees as
# plain connection changes.
proc take_out_delay_cell {cell_name load_name} {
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

set endpoints {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 100000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [$path_end pin]]
}

set inserted 0
set short {}
set index 0
foreach name [lsort -unique $endpoints] {
  set pin [get_pins $name]
  if {[get_property $pin slack_min] >= $hold_floor} { continue }
  while {[$block findInst eco_hold_$index] ne "NULL"} { incr index }
  set cell_name eco_hold_$index
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -buffer_name $cell_name \
    -net_name ${cell_name}_net

  # The tool may number the name it was given, so the cell is found from
  # the endpoint's new driver.
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell_name [get_full_name [get_cells -of_objects $driver]]

  foreach cell [lrange $delay_cells 1 end] {
    if {[get_property $pin slack_min] >= $hold_floor} { break }
    replace_cell $cell_name $cell
    if {[get_property $pin slack_max] < 0} {
      replace_cell $cell_name [lindex $delay_cells [expr {[lsearch $delay_cells $cell] - 1}]]
      break
    }
  }
  if {[get_property $pin slack_max] < 0} {
    take_out_delay_cell $cell_name $name
    set pin [get_pins $name]
  } else {
    incr inserted
  }
  if {[get_property $pin slack_min] < $hold_floor} {
    lappend short "$name [format %.1f [get_property $pin slack_min]]"
  }
}
note "delay cells inserted at hold misses: $inserted; still short of the margin: [llength $short]"
foreach entry [lrange $short 0 9] { note "  short: $entry" }
