.. ============================================================================
.. top_congestion.rst  Top global route overflow and its causes
.. ============================================================================

======================================
Top global route overflow (finding B1)
======================================

1 Runs
======

The top was placed and its tree built on the partitions' current views (the
lane's from its clock-tree database, the packer's routed), and its global
route was probed with flow/scripts/congestion_probe.tcl. The probe runs the
level's global-route hook and three extra iterations with congestion
allowed, and saves one congestion picture a layer. Its figures are estimates
for the same reasons as in htree_trial.rst, and the probes only compare
settings on one placement.

The first probe ran on the tree database of the last trial (placement
density 0.55, clock nets on M6 and M7, the platform's 25% derating). It
finished in 5 minutes with overflow on three layers:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M4        534277   165226     30.93%        6 /  0 / 1533
   M6        999180   108344     10.84%        3 /  1 /  515
   M7       1214957     6635      0.55%        1 /  3 /  709
   Total    4497613   541579     12.04%       11 /  4 / 2771

Usage is low over the whole die. The overflow lies at the west end of the
spine, where the 547 K/V pins enter on M4 and M6 and the ingress and launch
registers sit, and at the packer's stream pins. M4 is blocked over the
partitions, so every horizontal route in the spine's lower layers runs
there.

2 Causes and fixes
==================

Three causes were found, and each probe below changes one setting on the
same tree database.

* M7 carries a reserved stripe of 3.2 um every 9.6 um. With clock nets held
  to M6 and M7, a clock pin inside a stripe has no vertical track, which
  gave the M7 overflow at almost no M7 usage. Clock nets now take M5 to M7.
  Over the partitions M5 is blocked, so the H-tree's long runs there stay on
  M6 and M7.
* The platform's 25% derating is meant for dense cell routing. The top's
  routes are long and sparse away from the west end, and at 12% the same
  placement leaves a third of the overflow.
* The tree's hold repair stopped at the resizer's buffer limit (RSZ-0060,
  4,222 buffers) on scan hops from the top's registers into the launch
  registers, which are clocked from the late tap. flow/jamuna_kvq/scan_order.tcl
  puts the launch registers first on both chains, so the one hop between
  the two kinds runs from late to early. The tree then took 1,665 hold
  buffers and finished with setup at -8.7 ps and hold at the 15 ps margin.

A placement density of 0.40 in place of 0.55 was also tried. It spread the
registers along the spine but did not lower the overflow (3,258 against
2,771 on the earlier placement, which also had the old chain order), so
the density stays at 0.55.

.. table:: Probe overflow on one tree database

   ========================== ====== ====== ====== ====== ===== =====
   Clock layers, derating     M2     M4     M6     M7     Other Total
   ========================== ====== ====== ====== ====== ===== =====
   M6-M7, 25%                 331    1,420  855    642    10    3,258
   M2-M7, 25%                 246    1,938  400    0      9     2,593
   M5-M7, 25%                 273    1,308  626    1      5     2,213
   M6-M7, 12%                 50     475    128    629    0     1,282
   M5-M7, 12%                 27     483    144    0      5     659
   ========================== ====== ====== ====== ====== ===== =====

3 Global route of the trial
===========================

The flow's own global route of the same database at 12%, with 30 extra
iterations, took 39 minutes and ended at 717, no better than the probe's
three iterations:

.. code-block:: text

   M4              595957        177613           29.80%             7 /  0 / 466
   M6             1051468        119966           11.41%             5 /  0 / 241
   Total          5084024        598729           11.78%            14 /  0 / 717
   [WARNING GRT-0704] Try reduce the layer adjustment from 12% to 11%
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The flow then stopped at its parasitic estimate after the antenna step: the
router clears its flag that allows congestion, and then reports that it has
no routes. The top's hook sets the flag again before each estimate from the
global routes, and cuts the extra iterations to 5. At 10%, the level the
router suggested, the same database ended at 322 overflow (253 on M4, 66 on
M6) in under 2 minutes and went on to detailed routing.

.. table:: Global route of the trial database

   ========================== ========== ======== ========
   Clock layers, derating     Iterations Overflow Time
   ========================== ========== ======== ========
   M5-M7, 12%                 30 + 30    717      39 min
   M5-M7, 10%                 5          322      2 min
   ========================== ========== ======== ========

The top's global-route hook (flow/jamuna_kvq/route_clock_layers.tcl) sets
clock layers M5 to M7 and a derating of 10%. The remaining overflow lies on
M4 at the K/V pins and at the packer's stream pins, and is left to the
detailed router.

4 Taps of the trial tree
========================

The trial's tree (placement parasitics, lane views from its tree database)
gave the tap report below. The top's registers came to a mean of 525.6 ps
(target 509.8 ps) and the launch registers to 560.8 ps (target 554.8 ps).

============== ========= =========
Tap            Slow (ps) Fast (ps)
============== ========= =========
u_lane0/clk    233.2     123.6
u_lane1/clk    238.7     124.6
u_lane2/clk    233.1     123.6
u_lane3/clk    238.7     124.6
u_packer/clk   230.5     123.1
top tap        237.6     124.4
Spread         8.2       1.5
============== ========= =========

The trial's detailed route, on 4 threads at low priority, reported 11,528
violations after its first pass and was stopped in its second, so that the
run on the routed views could have the cores.

5 Tree on the routed views
==========================

The first run on the lane's and packer's routed views stopped in the tree
step at the resizer's buffer limit again (RSZ-0060, 4,160 hold buffers),
with a scan hop from an ungated register into a gated one at -50.5 ps
(``u_ingress.credits[1][0]`` into ``u_ingress.front_entry[513]``). Registers
behind a clock gate are clocked later than the others on their tap, and in
placement order the two kinds alternate along the chains. The chains now
take the registers by kind, latest first: gated launch registers (2,184),
other launch registers (4), gated top registers (1,898) and other top
registers (201).

With the chains in that order and the top's hold margin cut to 5 ps
(flow/jamuna_kvq/clock.mk), the tree step on the routed views finished with
2,001 hold cells (8.03% of the top's cell area), setup at -17.6 ps and hold
at the margin. Its taps, on placement parasitics:

============== ========= =========
Tap            Slow (ps) Fast (ps)
============== ========= =========
u_lane0/clk    229.2     121.8
u_lane1/clk    234.9     122.8
u_lane2/clk    228.7     121.5
u_lane3/clk    234.2     122.4
u_packer/clk   230.7     123.2
top tap        235.3     122.7
Spread         6.6       1.8
============== ========= =========

The top's registers came to a mean of 503.3 ps (target 506.5 ps) and the
launch registers to 559.8 ps (target 551.5 ps).

6 Global route on the routed views
==================================

The flow's global route of that tree database, with the top's hook (clock
layers M5 to M7, 10% derating, 5 extra iterations), ended with no overflow
in 33 seconds:

.. code-block:: text

   M4              597778        173710           29.06%             0 /  0 /  0
   M6             1092260        109299           10.01%             0 /  0 /  0
   Total          5284045        516296            9.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 327112 um

The trial's database had 322 overflow and 365 mm of wire on the same
settings. This placement differs from the trial's in its density (0.55
against 0.40), in the chains' order and in the lane's views, and which of
these removed the overflow was not separated. Finding B1 is closed at global
route.

7 Detailed route on the routed views
====================================

The top's detailed route on 8 threads was run again from that global route
and passed as below. It reached 25 violations in its 32nd pass and kept them
through the 51st, while the later passes grew from about one minute to 10
and 26 minutes each. It was stopped there, 3 hours in.

.. table:: Top detailed-route violations by pass

   ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   Pass  0     1     2     3     4     5     7     10    15    20    32    33-50
   ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   Count 8,037 1,517 1,236 156   109   81    79    46    35    42    25    25 to 45
   ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Every one of the 25 lies on M6 at the west or east die edge, between a
signal pin and a supply strap (19 spacing, 6 shorts):

.. code-block:: text

   violation type: Short
     srcs: net:VSS net:eg_data[65]
     bbox = (377.8930, 97.8560) - (378.0000, 97.8570) on Layer M6
   violation type: Metal Spacing
     srcs: net:VDD net:kv_data[52]

The M6 straps (0.288 um wide, in pairs 0.096 um apart, every 5.4 um) run to
both side edges. Pin ``eg_data[65]`` spans y = 97.856 to 97.888 um and the
VSS strap below it ends at 97.857 um, so the two overlap by 1 nm. The pin
placer keeps a pin's centre off a strap but not its edges, nor the 0.072 um
that M6 asks beside a wide wire, so a pin on a track beside a strap, or in
the gap of a pair, cannot be routed clean. The router cannot move pins.

The top's pin script now excludes the side-edge slots within 0.1 um of
every M6 strap (flow/jamuna_kvq/pins.tcl, 220 exclusions). On the top's
placed database the pin placer then put 618 pins on M4 and 456 on M6 in the
same regions, and no M6 signal pin's edge lay within 0.084 um of a strap. The
top has not been placed or routed with it.

8 Top to GDS
============

So that the top could reach GDS and its sign-off run without the slow late
passes, its detailed route was run once more from the same global route, limited to six
passes, and finished from there with the flow's own steps. The limit is not
a flow setting. It was given on the command line of the flow's own targets,
on the top's build of the runs above:

.. code-block:: text

   DETAILED_ROUTE_END_ITERATION=6 make -C $FLOW_HOME DESIGN_CONFIG=flow/jamuna_kvq/config.mk \
     WORK_HOME=build/jamuna_kvq NUM_CORES=8 ... do-5_2_route do-5_3_fillcell do-5_route \
     do-5_route.sdc do-final do-gds

The routed top therefore keeps the markers of pass 5, among them the 25
above.
