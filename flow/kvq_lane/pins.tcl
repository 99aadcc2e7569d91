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

set_io_pin_constraint -region top:$die_x0-$beat_end -pin_names [get_ports {in_* lane_id*}]
set_io_pin_constraint -region top:$beat_end-$stream_start \
  -pin_names [get_ports {rst_n scan_* st_*}]
set_io_pin_constraint -region top:$stream_start-$die_x1 -pin_names [get_ports out_*]

# The clock tap of the top's H-tree lands here.
place_pin -pin_name clk -layer M5 -location [list [expr {($beat_end + $stream_start) / 2}] $die_y1] \
  -pin_size {0.048 0.48} -force_to_die_boundary
