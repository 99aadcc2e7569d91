# -----------------------------------------------------------------------------
# floorplan.tcl  Lane tile buffer and statistics macro placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/macro_util.tcl

lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# =============================================================================
# Tile buffer banks
# =============================================================================
# Two columns of two banks at the west and east core edges, flush with the
# south edge. Pins are on the west edge of an unmirrored bank, so the west
# column is mirrored and both face the datapath between the columns.
set banks [macros_of fakeram_256x64]
lassign [macro_size fakeram_256x64] bank_width bank_height

# The upper bank is placed one M4 pitch above the lower one. Abutted, its
# rd_out[0] lies 48 nm from the lower bank's M4 obstruction, which the
# wide-metal rule keeps 72 nm away. A whole pitch keeps the pins on track.
set bank_gap 0.048
set upper_y [expr {$core_y0 + $bank_height + $bank_gap}]

place_macro_at [lindex $banks 0] $core_x0 $core_y0 MY
place_macro_at [lindex $banks 1] $core_x0 $upper_y MY
place_macro_at [lindex $banks 2] [expr {$core_x1 - $bank_width}] $core_y0 R0
place_macro_at [lindex $banks 3] [expr {$core_x1 - $bank_width}] $upper_y R0

# =============================================================================
# Channel statistics banks
# =============================================================================
# Back to back at the core centre, pins facing out to the datapath.
set statistics [macros_of fakeregfile_64x64]
lassign [macro_size fakeregfile_64x64] stat_width stat_height
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set stat_y [expr {($core_y0 + $core_y1 - $stat_height) / 2}]

place_macro_at [lindex $statistics 0] [expr {$centre_x - $stat_width}] $stat_y R0
place_macro_at [lindex $statistics 1] $centre_x $stat_y MY
