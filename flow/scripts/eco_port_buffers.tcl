# -----------------------------------------------------------------------------
# eco_port_buffers.tcl  A buffer beside each output port whose slew misses
# -----------------------------------------------------------------------------
# Sourced by eco.tcl on the extracted parasitics, after the port nets are
# held and before the repairs. The repairs leave the port nets as they are,
# so an output whose driver stands far from its port keeps the slew of that
# wire: on the packer, st_credits[4] read 261 ps at SS against the 150 ps
# limit after release_run4's ECO round, from a BUFx24 59 um south of the
# port, and no round could repair it. Each output port whose slew exceeds
# ECO_PORT_SLEW_LIMIT less ECO_SLEW_MARGIN, from a driver at least
# ECO_PORT_BUFFER_REACH away, gets an ECO_PORT_BUFFER at the port's height,
# just inside the core and clear of the pin-field keep-out; the cell then
# drives only the port's load and the stub to it. The net from the old
# driver to the new cell is no longer a port net, so the repairs may work on
# it; the new port net is held like the others. Legalization and the round's
# reroute follow in eco.tcl (figures in flow/eco.mk).

proc eco_port_slew_misses {} {
  set limit $::env(ECO_PORT_SLEW_LIMIT)
  set bar [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set misses {}
  foreach port [get_ports -quiet * -filter "direction == output"] {
    # The pin's figure, the worse of both edges at every corner (the port's
    # own property gives the falling edge only).
    set slew [get_property [sta::get_port_pin $port] slew_max]
    if {![string is double -strict $slew]} {
      error "ECO port buffers: no slew at the port [get_full_name $port] ($slew)"
    }
    if {$slew > $bar} {
      lappend misses [list [get_full_name $port] $slew $limit]
    }
  }
  return $misses
}

proc eco_port_buffers {held_var} {
  upvar 1 $held_var held
  set block [ord::get_db_block]
  lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
  # Clear of the pin-field keep-out (2 um) and the row-end tap cells.
  set inset $::env(ECO_PORT_BUFFER_INSET)
  set inserted 0
  foreach miss [eco_port_slew_misses] {
    lassign $miss name slew limit
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} { error "ECO port buffers: the port $name has no placed pin" }
    set x [ord::dbu_to_microns $px]
    set y [ord::dbu_to_microns $py]
    # A driver near its port is left to the repairs, which may resize it.
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} {
      error "ECO port buffers: the port $name has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} { error "ECO port buffers: no place for the driver of the port $name" }
    set reach [expr {abs([ord::dbu_to_microns $dx] - $x) + abs([ord::dbu_to_microns $dy] - $y)}]
    set driver_name "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    if {$reach < $::env(ECO_PORT_BUFFER_REACH)} {
      note [format "port %s: slew %.1f ps against a limit of %.1f ps, driver %s %.1f um away: left to the repairs" \
        $name $slew $limit $driver_name $reach]
      continue
    }
    set x [expr {min(max($x, $core_x0 + $inset), $core_x1 - $inset)}]
    set y [expr {min(max($y, $core_y0 + $inset), $core_y1 - $inset)}]
    # The cell goes in through the database: the resizer's insert_buffer
    # stopped on SIGFPE in the placer's legal-position search on the routed
    # packer (release_run5), where it had worked on the placed one. The port
    # keeps its net; the old driver moves to a new net that feeds the cell.
    set master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
    if {$master eq "NULL"} { error "ECO port buffers: no cell $::env(ECO_PORT_BUFFER)" }
    incr inserted
    set buffer_name eco_port_buf_$inserted
    set feed_name eco_port_net_$inserted
    if {[$block findInst $buffer_name] ne "NULL" || [$block findNet $feed_name] ne "NULL"} {
      error "ECO port buffers: $buffer_name or $feed_name is taken"
    }
    $net setDoNotTouch 0
    set inst [odb::dbInst_create $block $master $buffer_name]
    set feed [odb::dbNet_create $block $feed_name]
    $driver disconnect
    $driver connect $feed
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    # The port must now hang on its net, driven by the new cell alone.
    set port_net [$bterm getNet]
    set drivers {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1 || [[lindex $drivers 0] getName] ne $buffer_name} {
      error "ECO port buffers: the port $name is not driven by $buffer_name alone"
    }
    $port_net setDoNotTouch 1
    lappend held $port_net
    note [format "port %s: slew %.1f ps against a limit of %.1f ps, driver %s %.1f um away: %s (%s) at %.3f %.3f um" \
      $name $slew $limit $driver_name $reach $buffer_name $::env(ECO_PORT_BUFFER) $x $y]
  }
  note "output ports buffered for slew: $inserted"
  return $inserted
}
