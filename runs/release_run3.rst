.. ============================================================================
.. release_run3.rst  Run release_run3: partitions from a clean checkout
.. ============================================================================

==================================================
Run release_run3: partitions from a clean checkout
==================================================

1 The run
=========

The partitions were built from an empty ``build/`` in a clean clone, each
with its part of the release command of the README, so that the packer's
route with the pin-band keep-out (flow/scripts/route_pin_band.tcl) and the
lane on the present RTL could be proven before the top::

  make views-kvq_packer signoff-run-kvq_packer NUM_CORES_kvq_lane=9 NUM_CORES_kvq_packer=6 \
    NUM_CORES_jamuna_kvq=12 SIGNOFF_RUN_JOBS_kvq_lane=3 SIGNOFF_RUN_JOBS_kvq_packer=6 \
    SIGNOFF_RUN_JOBS_jamuna_kvq=12 SIGNOFF_RUN_FLAGS=--release

and the same with ``views-kvq_lane signoff-run-kvq_lane``. The packer
started on commit ``21336cc`` and the lane on ``f80a291``; the move to
``f80a291`` changed no input of the packer's stages (its synthesized
netlist and database came out with the same MD5 sums). Both runs were
stopped once, the packer in its second ECO round and the lane in its
detailed route. The ECO stage now runs one make target a round (commit
``12e3de3``), each round reading only the database and extraction that the
round before saved, and the packer went on from round 2 with round 1's
saved files (its marker for round 1 was set from the run's log, which shows
round 1 complete). The lane was started again from synthesis on commit
``a37396a`` after the change of section 4, and the packer again from
placement on commit ``1ea3f27`` after the change of section 3.

The RTL of commit ``97a5831`` (the output FIFO at 8 datapaths) came into
the clone while the lane's ECO stage ran. The lane's netlist synthesized
from it is the same as before: the floorplan stage's input checksum, which
covers the netlist, is unchanged.

2 Stage times
=============

From the stage logs, in minutes, with the lane's second start and the
packer's first run:

.. table:: Stage times

   ============ ==================== ============= ==================================
   Level        Stage                Minutes       Note
   ============ ==================== ============= ==================================
   kvq_packer   placement            6             6 threads
   kvq_packer   tree                 4
   kvq_packer   global route         15            setup -0.001 ps, hold +3.9 ps
   kvq_packer   detailed route       187           51 passes, peak 16.6 GB
   kvq_packer   ECO round 1          104           full reroute 101 min
   kvq_packer   ECO round 2          about 160     full reroute 131 min, then stopped
   kvq_lane     synthesis to tree    22            9 threads
   kvq_lane     global route         13            84 min at the first start
   kvq_lane     detailed route       68            7 passes, peak 19.1 GB
   ============ ==================== ============= ==================================

3 Packer
========

The route with M3 and M5 kept out of the pin bands reached 0 router markers
in 51 passes. Its last 40 passes each kept one short on M4 at the west edge,
between stream nets at x 0.57 to 0.71 um and y 158.4 to 158.9 um, before
the last cleared it; runs release_run and release_run2 had kept a short in
the same field on M5 over the pins' stubs, which the keep-out now prevents.

.. table:: Packer, ECO rounds (extracted parasitics, slow corner)

   ===================== ========= ========= ========= ===============
   Step                  WNS (ps)  TNS (ps)  Hold (ps) Router markers
   ===================== ========= ========= ========= ===============
   routed                +2.2      0         -18.8     0
   round 1 repairs       +5.1      0         +5.0      -
   round 1 reroute       -4.2      -4.7      -2.6      0
   round 2 repairs       +5.1      0         +5.0      -
   round 2 reroute       -         -         -         1
   ===================== ========= ========= ========= ===============

Round 1 put in 285 delay cells and 2 hold buffers, round 2 23 delay cells.
Round 2's full reroute (131 minutes) ended with one short on M4 between
``ln_data[222]`` and ``ln_data[284]`` at x 0.601 to 0.685 um, y 158.016 um,
again in the west stream field just inside the core edge (x 0.54 um)::

  violation type: Short
    srcs: net:ln_data[284] net:ln_data[222]
    bbox = (0.6010, 158.0160) - (0.6850, 158.0400) on Layer M4

``ln_data[222]`` leaves its pin on that M4 track, and ``ln_data[284]``
ends at a hold buffer placed at x 0.65 um, 0.11 um inside the core; the
stream's input buffers stand in the same sites (``input148`` at 0.81 um).
Nearly every M4 track of the field holds a pin, so the pin nets have to
change layer in the first microns of the core, where these cells take
the room. The run was stopped during the stage's marker repair.

Fix (commit ``1ea3f27``, flow/kvq_packer/pins.tcl): a placement blockage
keeps every cell out of the first 2 um of the core along the west stream
field and the east egress field, beside the row-end tap cells. A scratch
placement of the packer with it left 0 cells in either blockage and
passed the placement checks. The packer runs again from placement; its
result is not yet known.

4 Lane
======

At the first start the lane's global route took 84 minutes, 72 of them in
timing repair, and left setup at -106.2 ps and hold at -83.7 ps, where the
lane's route in run rebuild2 had -8.2 ps after repair (runs/route_time.rst,
section 4). Its detailed route was
stopped. The worst path before repair (-191.6 ps) ran from ``in_beat[1]``,
whose input budget counts from a register of ``u_statistics.g_maxima[7]``
with a clock arrival of 474.8 ps, against about 320 ps at the tree.

The cause was one clock net. The statistics banks stand back to back at
the core centre and block M2 to M4 over 33 x 28 um, and the global route
needed 12 extra iterations to clear the overflow in the channels round
them. In doing so it sent ``clknet_2_0_0_clk``, a net of the register tree
52.4 um across from the east side of the banks to leaves south-west of
them, round the lane's south-east corner: about 239 um of route guides,
down to y = 2 um and out to x = 93 um. The registers behind those leaves,
the maxima rows among them, arrived up to 155 ps later than at the tree.

.. table:: Register clock arrivals at the slow corner (scratch report on the stage databases)

   ===================================== ======== ======== ======== ===============
   Database                              Min (ps) Mean     Max (ps) Registers over
                                                  (ps)              mean + 60 ps
   ===================================== ======== ======== ======== ===============
   tree, placement parasitics            305.6    331.0    353.4    0
   global route, M4 20%, M5 15%          311.6    369.0    491.8    1,710
   global route, M4 10%, M5 5%           313.6    347.6    405.8    0
   ===================================== ======== ======== ======== ===============

Short global routes of the tree database, without repair, compared four
settings: the flow's (the detour, setup -117.6 ps), no extra iterations
(no detour, -40.3 ps, but 5,272 overflows left), M4 and M5 derated by 10%
and 5% (-48.2 ps, no overflow) and by 5% and 5% with M3 at 35% (-61.2 ps).
The lane now derates M4 by 10% and M5 by 5% at global route
(flow/kvq_lane/route_capacity.tcl, commit ``a37396a``); at the lane's first
global route M4 was 41% used and M5 19%.

On the second start the tree database was the same file as on the first
(same MD5 sum). The global route needed 9 extra iterations and ended with
no overflow, setup -37.0 ps on 20 endpoints (``out_last`` worst) and hold
-2.7 ps after repair, in 13 minutes. Its hold repair put in 1,590 hold
buffers, mostly on scan hops into the maxima rows, whose clocks still
arrive up to 58 ps after the mean. The detailed route reached 0 markers in
68 minutes.

.. table:: Lane, ECO round 1 (extracted parasitics, slow corner)

   ===================== ========= ========= ========= ===============
   Step                  WNS (ps)  TNS (ps)  Hold (ps) Router markers
   ===================== ========= ========= ========= ===============
   routed                -3.3      -3.3      -15.8     0
   round 1 repairs       +3.1      0         +0.9      -
   round 1 reroute       -9.6      -20.6     +2.0      0
   round 2 repairs       +3.8      0         +0.5      -
   round 2 reroute       +3.0      0         +2.6      0
   ===================== ========= ========= ========= ===============

Round 1 put in 375 delay cells and round 2 another 22; two inputs stay
short of the 5 ps hold margin (``lane[1]`` 0.5 ps, ``ready`` 2.9 ps after
round 2). The full reroutes took 77 and 83 minutes. Round 2's database
missed neither setup nor hold, so round 3 did nothing. The threshold swap
kept 4 SLVT cells and gave setup +5.2 ps at the slow corner and hold
+3.2 ps at the fast corner, and the final stage, the views (mean register
latency 312.2 ps at the slow corner) and the sign-off run followed.

Its sign-off run with the release bars gives (runs/signoff_release3_kvq_lane.txt)::

  SIGNOFF FAIL kvq_lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  record       18 of 19 items passed, 0 s
          fail wire_length_um: 3.2061e+05, recorded as 3.1403e+05 (within 6.28e+03)

with setup +5.2 ps and hold +3.2 ps at the worst corner and mode, power
51.9 mW at TT (estimate) and 7,437.2 um2 of cells. Every check of the
layout passes; the record check compares the run's figures with
runs/signoff.csv, which still holds the last full pass's lane (wire length
314,026 um against 320,610 um now, 2.1% against 2%). The lane's rows of that
file are to be restated from this run.

The pictures runs/kvq_lane_placed.png, runs/kvq_lane_routed.png and
runs/kvq_packer_placed.png are this run's (the lane's second start and the
packer's rebuild with the cell keep-out); the packer's routed picture and
the top's are still those of the last full pass.

5 Not checked
=============

The packer's rebuild was in its detailed route when this record was
written, and the top has not been built. The hold-buffer share of the lane after 1,590 hold
buffers at global route is not yet counted.
