# -----------------------------------------------------------------------------
# eco_drc_repair.tcl  Reroute of the nets that an ECO reroute left with markers
# -----------------------------------------------------------------------------
# Sourced by eco_route.tcl. A reroute of the ECO stage must end with no router
# violation. After one that ends with some, the nets that its marker report
# names (the "srcs:" lines) lose their wires and are routed again, every other
# wire kept, up to ECO_DRC_ATTEMPTS times; a reroute that still leaves a
# violation stops the stage. Each attempt's marker report is kept as
# STEM_drc_ATTEMPT.rpt.
#
# Seen in the clean rebuild of run release_run: the packer's second full route
# ended with 4 router violations, a short and three end-of-line keep-outs on
# M4 between two input nets at the west edge (ln_data[62] over the pin of
# ln_data[459]), which the stage took as routed, since it checked only for
# open nets; sign-off then failed routing and LVS on that short.

# The signal nets that a marker report names, once each.
proc eco_drc_nets {report} {
  set nets {}
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      foreach src $srcs {
        if {[string match net:* $src]} {
          lappend nets [string range $src 4 end]
        }
      }
    }
  }
  close $fh
  return [lsort -unique $nets]
}

# violations: the router's count after the reroute; report: its marker
# report; route_args: the reroute's arguments, with the same -output_drc.
proc eco_drc_repair {violations report route_args} {
  set attempts [expr {[env_var_exists_and_non_empty ECO_DRC_ATTEMPTS] ? $::env(ECO_DRC_ATTEMPTS) : 3}]
  set block [ord::get_db_block]
  set stem [file rootname $report]
  for {set attempt 1} {$violations > 0 && $attempt <= $attempts} {incr attempt} {
    set names [eco_drc_nets $report]
    set cleared 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO reroute: no net $name, which $report names"
      }
      if {[$net isSpecial]} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    if {$cleared == 0} {
      note "FAIL: $violations router violations, and $report names no signal net with a wire"
      error "ECO reroute: $violations router violations on no signal net"
    }
    file copy -force $report ${stem}_$attempt.rpt
    note "router violations: $violations; attempt $attempt routes again the $cleared signal nets that its markers name: [join $names { }]"
    set start [clock seconds]
    detailed_route {*}$route_args
    set violations [detailed_route_num_drvs]
    note "attempt $attempt: [expr {([clock seconds] - $start) / 60}] min, router violations: $violations"
  }
  if {$violations > 0} {
    note "FAIL: $violations router violations left after $attempts attempts"
    error "ECO reroute left $violations router violations"
  }
}
