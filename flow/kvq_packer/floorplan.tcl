# -----------------------------------------------------------------------------
# floorplan.tcl  Packer page buffer placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/macro_util.tcl

lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# =============================================================================
# Page buffer banks
# =============================================================================
# Banks stand upright, two at the south end and two at the north end, flush
# with the core corners. Pins are on the west edge of an unmirrored bank, with
# rd_out at its south end, so the west banks are mirrored to face the central
# column and the south banks are flipped to bring rd_out next to the middle
# band.
set banks [macros_of fakeram_256x128]
lassign [macro_size fakeram_256x128] bank_width bank_height
set east_x [expr {$core_x1 - $bank_width}]
set north_y [expr {$core_y1 - $bank_height}]

place_macro_at [lindex $banks 0] $core_x0 $core_y0 R180
place_macro_at [lindex $banks 1] $east_x $core_y0 MX
place_macro_at [lindex $banks 2] $core_x0 $north_y MY
place_macro_at [lindex $banks 3] $east_x $north_y R0
