# -----------------------------------------------------------------------------
# eco.mk  ECO settings of every level
# -----------------------------------------------------------------------------

# Margins in ps, as in the tree step. The repairs run on OpenRCX parasitics,
# which differ a little from the sign-off extraction.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5
