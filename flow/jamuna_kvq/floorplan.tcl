# -----------------------------------------------------------------------------
# floorplan.tcl  Top partition placement and M7 reservation
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/macro_util.tcl

set block [ord::get_db_block]
lassign [macro_size kvq_lane] lane_width lane_height
set channel $::env(CHANNEL_WIDTH)
set spine $::env(SPINE_HEIGHT)

# =============================================================================
# Lanes
# =============================================================================
# Lanes 0 and 1 stand south of the spine, 2 and 3 north of it. The north
# lanes are mirrored, so every lane has its pins on the spine-facing edge.
foreach name [macros_of kvq_lane] {
  regexp {(\d+)$} $name -> lane
  set x [expr {($lane % 2) * ($lane_width + $channel)}]
  if {$lane < 2} {
    place_macro_at $name $x 0 R0
  } else {
    place_macro_at $name $x [expr {$lane_height + $spine}] MX
  }
}

# =============================================================================
# Packer
# =============================================================================
foreach name [macros_of kvq_packer] {
  place_macro_at $name [expr {2 * ($lane_width + $channel)}] 0 R0
}

# =============================================================================
# M7 reservation
# =============================================================================
# Routing blockages over the whole die leave the die's own routes a third of
# the M7 tracks, in stripes at a fixed pitch.
set layer [[$block getTech] findLayer M7]
set die [$block getDieArea]
set pitch [ord::microns_to_dbu $::env(M7_RESERVED_PITCH)]
set width [ord::microns_to_dbu $::env(M7_RESERVED_WIDTH)]
for {set x [$die xMin]} {$x + $width <= [$die xMax]} {incr x $pitch} {
  odb::dbObstruction_create $block $layer $x [$die yMin] [expr {$x + $width}] [$die yMax]
}
