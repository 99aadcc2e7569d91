# -----------------------------------------------------------------------------
# route_layers.tcl  Global-route capacity by layer in the partitions
# -----------------------------------------------------------------------------

# The platform derates every routing layer by 25%. In the partitions' first
# detailed routes, 64% of the markers after the router's first pass were on
# M2 (12,652 of 19,880 at the lane, 6,355 of 12,136 at the packer): end-of-line
# keep-outs, rechecks and shorts between neighbouring cells' pin accesses
# (runs/route_time.rst). At global route M2 was 47% used at the lane while M4
# was 26% and M5 10%. M2 and M3 carry every pin access, so the global route
# leaves more of them to it: M2 is derated by 55% and M3 by 40%, and M4 and M5,
# which had the room, by 20% and 15%.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15

# A level that names PIN_BAND_LAYERS keeps them out of the band between the
# die edge and the core edge over its edge pins (flow/scripts/route_pin_band.tcl).
if {[env_var_exists_and_non_empty PIN_BAND_LAYERS]} {
  source $::env(FLOW_DIR)/scripts/route_pin_band.tcl
}

source $::env(FLOW_DIR)/scripts/route_overflow.tcl
