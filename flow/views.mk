# -----------------------------------------------------------------------------
# views.mk  Partition timing views (flow/scripts/views_timing.tcl,
#           flow/scripts/lib_view_tables.py)
# -----------------------------------------------------------------------------

# Clock pin transitions, in ps, of the views' tables. The top's H-tree drives
# the partitions' clock pins with 37 to 40 ps at SS and 21 to 23 ps at FF
# (run top_vt, final database); the two points bracket both, and the
# constraints move linearly with the clock's transition between them.
VIEW_CLOCK_SLEWS = 20 60

# Data input transitions, in ps, of the input constraints' tables, up to the
# boundary's transition budget (BOUNDARY_TRANSITION), which the views also
# give every data input as its max_transition.
VIEW_DATA_SLEWS  = 10 40 80 150

# Loads at the port, in fF, of the clock-to-output tables. The top's nets at
# the partitions' outputs have 0.4 to 35.9 fF of wire (median 3.9 fF) in the
# top's SS parasitics of run top_views, with the loads' pins on top; the
# points span that with margin, and the tables are linear between them.
VIEW_OUTPUT_LOADS = 2 5 10 20 40 80 160
