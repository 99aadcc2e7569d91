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
# The east banks stand flush with the east edge, so egress and credit pins
# keep to the band between the south and north banks.
source $::env(FLOW_DIR)/scripts/macro_util.tcl
set band_y0 $die_y0
set band_y1 $die_y1
foreach bank [macros_of fakeram_256x128] {
  set box [[[ord::get_db_block] findInst $bank] getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {$y0 < $middle} {
    set band_y0 [expr {max($band_y0, $y1 + 2)}]
  } else {
    set band_y1 [expr {min($band_y1, $y0 - 2)}]
  }
}
set_io_pin_constraint -region right:$band_y0-$band_y1 -pin_names [get_ports {eg_* cr_*}]

# The clock tap of the top's H-tree lands here.
place_pin -pin_name clk -layer M4 -location [list $die_x0 [expr {$stream_y1 + 4}]] \
  -pin_size {0.084 0.024} -force_to_die_boundary

# =============================================================================
# Cell keep-out in front of the pin fields
# =============================================================================
# Nearly every M4 track of the stream and egress fields holds a pin, so the
# pins' nets need the first microns of the core to change layer. Cells in the
# first sites left them no room: the packer's full routes kept shorts on M4
# between stream nets at x 0.57 to 0.71 um, at cells 0.1 to 0.3 um inside the
# core (runs/release_run3.rst, section 3). No cell is placed within 2 um of
# the core edge along either field.
# The row-end tap cells are fixed, so the keep-out starts beside them.
set keepout 2.0
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set tap_width [ord::dbu_to_microns [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]]
set block [ord::get_db_block]
foreach {x0 y0 x1 y1} [list \
    [expr {$core_x0 + $tap_width}] $stream_y0 [expr {$core_x0 + $keepout}] $control_y1 \
    [expr {$core_x1 - $keepout}] $band_y0 [expr {$core_x1 - $tap_width}] $band_y1] {
  odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  puts [format "pin field keep-out: %.3f %.3f %.3f %.3f um" $x0 $y0 $x1 $y1]
}
