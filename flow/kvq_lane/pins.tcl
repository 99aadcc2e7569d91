# -----------------------------------------------------------------------------
# pins.tcl  Lane pins on the spine-facing edge
# -----------------------------------------------------------------------------

# Every pin sits on the north edge, which faces the spine in a south lane and
# in a mirrored north lane alike. Beats enter on the west part, the stream to
# the packer leaves on the east part, and clock, reset, scan and status lie
# between them.
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set width [expr {$die_x1 - $die_x0}]
set beat_end [expr {$die_x0 + 0.60 * $width}]
set stream_start [expr {$die_x0 + 0.70 * $width}]

set_io_pin_constraint -region top:$beat_end-$stream_start \
  -pin_names [get_ports {rst_n scan_* st_*}]

# The pin placer packed both buses at the end of their region nearest their
# registers: 300 beat pins within 10 um, on nearly every M3 track, left the
# detailed router 13 markers there after 45 passes. Both buses are spread
# evenly over their regions instead, on M3 and M5 in turn.
proc spread_pins {ports x0 x1} {
  set y [lindex [ord::get_die_area] 3]
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  set names [lsort -dictionary $names]
  set pitch [expr {($x1 - $x0 - 1.0) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$x0 + 0.5 + ($index + 0.5) * $pitch}]
    lassign [lindex {{M3 0.018} {M5 0.024}} [expr {$index % 2}]] layer pin_width
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width 0.084] \
      -force_to_die_boundary
    incr index
  }
}

spread_pins [get_ports {in_* lane_id*}] $die_x0 $beat_end
spread_pins [get_ports out_*] $stream_start $die_x1

# The clock tap of the top's H-tree lands here.
place_pin -pin_name clk -layer M5 -location [list [expr {($beat_end + $stream_start) / 2}] $die_y1] \
  -pin_size {0.024 0.084} -force_to_die_boundary
