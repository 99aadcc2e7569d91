# -----------------------------------------------------------------------------
# vt.mk  Clock threshold swap of the top (flow/jamuna_kvq/vt_clock.tcl)
# -----------------------------------------------------------------------------

# The latest register's clock arrival at the slow corner, in ps after the
# clk port, that the stage's clock swaps aim at: the specification's 595 ps
# insertion limit less 5 ps, since the stage times with OpenRCX parasitics
# and flat timing with sign-off's extraction.
VT_CLOCK_LIMIT_jamuna_kvq = 590
vt_extra_jamuna_kvq = flow/jamuna_kvq/vt_clock.tcl flow/jamuna_kvq/vt.mk
