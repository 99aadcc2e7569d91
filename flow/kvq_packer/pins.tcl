# -----------------------------------------------------------------------------
# pins.tcl  Packer pins facing the spine and the egress strip
# -----------------------------------------------------------------------------

# Lane streams enter the west edge at the spine's height, with clock, reset,
# scan and status just north of them. Egress and credit return leave the east
# edge for the egress strip.
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set middle [expr {($die_y0 + $die_y1) / 2}]
set half_spine [expr {$::env(SPINE_HEIGHT) / 2}]
set stream_y0 [expr {$middle - $half_spine}]
set stream_y1 [expr {$middle + $half_spine}]
set control_y1 [expr {$stream_y1 + 8}]

set_io_pin_constraint -region left:$stream_y0-$stream_y1 -pin_names [get_ports ln_*]
set_io_pin_constraint -region left:$stream_y1-$control_y1 -pin_names [get_ports {rst_n scan_* st_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {eg_* cr_*}]

# The clock tap of the top's H-tree lands here.
place_pin -pin_name clk -layer M4 -location [list $die_x0 [expr {$stream_y1 + 4}]] \
  -pin_size {0.48 0.048} -force_to_die_boundary
