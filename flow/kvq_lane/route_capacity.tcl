# -----------------------------------------------------------------------------
# route_capacity.tcl  Lane global-route capacity around the statistics banks
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/route_layers.tcl

# The statistics banks stand back to back at the core centre and block M2 to
# M4 over 33 x 28 um, so every horizontal net of that band goes round them.
# With M4 derated by 20% and M5 by 15%, the router cleared the channels'
# overflow only by sending a clock net of the register tree (52 um across)
# round the south-east corner of the lane, 239 um of guides, which put
# 155 ps on the clock of four maxima rows. M4 and M5, 41% and 19% used at
# the lane, are derated by 10% and 5% here, which leaves that net on its
# short route (runs/release_run3.rst).
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
