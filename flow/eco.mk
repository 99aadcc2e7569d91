# -----------------------------------------------------------------------------
# eco.mk  ECO settings of every level
# -----------------------------------------------------------------------------

# Margins in ps, as in the tree step. The repairs run on OpenRCX parasitics,
# which differ a little from the sign-off extraction.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5

# Slew and capacitance are repaired to this share below the limits, in
# percent, since the routed slews of the first pass exceeded them by up to
# 56% on nets that the placement repairs had met.
export ECO_SLEW_MARGIN  = 20
export ECO_CAP_MARGIN   = 20
# Nets of cells within this reach (um) of a changed cell in its row are
# rerouted too.
export ECO_ACCESS_REACH = 0.216

# Inputs are driven from this cell, as in the sign-off modes' constraints.
export ECO_PORT_DRIVER  = BUFx4_ASAP7_75t_L

# The reroute after the repairs keeps the untouched wires (incremental) or
# routes every net again from the guides (full). The partitions' incremental
# reroutes stopped on DRT-1231 at untouched flops, the lane's after 37
# minutes and the packer's second round twice after 15 and 16 minutes
# (runs/eco_trial.rst, section 5), so the partitions route in full. Either
# way an incremental reroute that stops is followed by a full one.
ECO_REROUTE_kvq_lane   = full
ECO_REROUTE_kvq_packer = full
export ECO_REROUTE = $(or $(ECO_REROUTE_$(DESIGN_NAME)),incremental)
