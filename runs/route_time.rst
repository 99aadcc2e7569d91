.. ============================================================================
.. route_time.rst  Detailed-route time by pass
.. ============================================================================

===========================
Detailed-route time by pass
===========================

1 Passes of the first full pass
===============================

The detailed routes of the first full pass took 3 h 7 min (lane) and
2 h 12 min (packer) on 8 threads. The router's log gives each pass's
violations and time, listed below for the first four passes, which took 83%
of the lane's time and all but 14 minutes of the packer's.

.. table:: Violations after each pass, and its time

   ===== ================= ================= =================
   Pass  Lane              Packer            Top
   ===== ================= ================= =================
   0     19,880 in 36 min  12,136 in 26 min  8,037 in 16 min
   1     2,891 in 53 min   1,904 in 45 min   1,517 in 19 min
   2     2,274 in 46 min   1,458 in 28 min   1,236 in 10 min
   3     235 in 22 min     86 in 19 min      156 in 6 min
   ===== ================= ================= =================

Passes 1 and 2 take longer than pass 0 although they start from a tenth of
its violations. The router reworks every region that holds a violation, and
after pass 0 the violations lie all over the partition, so passes 1 and 2
reroute nearly the whole die with larger windows.

2 Where the violations are
==========================

After pass 0 the lane's violations were mostly on M2 (12,652 of 19,880),
first among them end-of-line keep-outs (5,634), rechecks (3,719) and shorts
(1,843). The packer's were in the same proportions (6,355 of 12,136 on M2).
M2 is the first routing layer, where every cell pin on M1 is reached, so
these are pin-access conflicts between neighbouring cells. They follow the
cell density, which is even across the partition, and not any one region.

3 Layer derating at global route (run derating)
================================================

The partitions' global route now leaves part of M2 and M3 to pin access:
flow/scripts/route_layers.tcl sets the layer adjustment to 0.55 on M2, 0.40
on M3, 0.20 on M4 and 0.15 on M5 in PRE_GLOBAL_ROUTE_TCL, where the stock
flow gives every layer the same adjustment. It is set only before global
route, so the placer's routability estimate does not read it. The top keeps
its own 10% on every layer (flow/jamuna_kvq/route_clock_layers.tcl).

Both partitions were routed again from their trees on the new budgets (lane
on 8 threads, packer on 6). The global router's demand moved from M2 to M4:

.. table:: Global route with the new derating

   =========== ============ ============ ======== ========== ===============
   Level       M2 demand    M4 demand    Overflow Vias       Setup after
                                                             repair (SS)
   =========== ============ ============ ======== ========== ===============
   kvq_lane    167k to 101k 100k to 163k 9        429k to    -23.5 ps
                                                  480k       (TNS -115 ps)
   kvq_packer  113k to 79k  -            0        -          -1.3 ps
                                                             (TNS -5 ps)
   =========== ============ ============ ======== ========== ===============

The lane's hold repair left RSZ-0064 (-7.1 ps at a register of the
statistics unit), to be taken up by the ECO stage.

.. table:: Detailed route, violations after each pass

   ===== ===================== =====================
   Pass  Lane, 8 threads       Packer, 6 threads
   ===== ===================== =====================
   0     16,180 in 40 min      10,365 in 28 min
   1     (stopped after 37     1,338 in 32 min
         min)
   2     -                     911 in 32 min
   ===== ===================== =====================

Pass 0 gave 19% fewer violations at the lane and 15% fewer at the packer
than the first full pass, and M2's share of the packer's markers fell from
52% to 45%. Passes 1 and 2 of the packer ended 30% and 38% below the first
pass's counts, but each took about as long, on two threads fewer. The
derating is kept: it lowers the markers at their layer, but it is no large
cut in time. Both routes were ended in their passes when the machine that
ran them was replaced, and the partitions were rebuilt from synthesis with
this derating in the next run (section 4).

4 Rebuild from synthesis (run rebuild2)
=======================================

Both partitions were built again from synthesis on a new machine with an
empty build folder, 7 threads each. The same flow took 4 to 7 minutes from
placement to the tree and 6 (packer) and 17 minutes (lane) for global
route, and the router's counts matched the run of section 3 pass for pass
(10,365 and 1,338 at the packer, 16,180 at the lane), about three times
faster.

.. table:: Detailed route of the rebuild, violations after each pass

   ===== ================== ==================
   Pass  Lane               Packer
   ===== ================== ==================
   0     16,180 in 16 min   10,365 in 9 min
   1     2,205 in 22 min    1,338 in 13 min
   2     1,952 in 16 min    911 in 10 min
   3     530 in 9 min       65 in 6 min
   4     339 in 2 min       7 in 4 min
   6     303                0 (stubborn tiles)
   22    71                 -
   45    13                 -
   ===== ================== ==================

The packer routed clean in 49 minutes. The lane fell to 13 markers by its
35th pass and kept them through the 45th, while the stubborn-tile passes
grew to 5 to 9 minutes each. From the 10th pass on, every marker lay in one
10 um square at the north edge (x 20 to 30 um), among the beat pins:

.. code-block:: text

   violation type: Short
     srcs: net:in_data[283] net:in_data[201]
     bbox = (23.5390, 129.5460) - (23.5670, 129.5640) on Layer M2
   violation type: Lef58EolKeepOut
     srcs: net:in_data[104] net:in_beat[1]
     bbox = (22.1300, 129.3600) - (22.1720, 129.3840) on Layer M4

The pin placer had put the beat bus, which may use the west 60% of the
north edge (84 um), into x 15 to 55 um, and 299 of its 548 pins within
x 20 to 30 um, where 133 pins stood on M3 in 5 um, nearly one on every
track. The beat pins are now spread evenly over their region on M3 and M5 in
turn, as the stream pins already were (flow/kvq_lane/pins.tcl). The route
was stopped and the lane placed again. Its global route then ended at
-8.2 ps setup after repair, against -23.5 ps with the packed pins, in 7
minutes against 17, and the detailed route reached 0 markers in 8 passes
and 72 minutes:

.. table:: Lane detailed route with the beat pins spread

   ===== ============ ========
   Pass  Violations   Time
   ===== ============ ========
   0     15,877       15 min
   1     1,959        21 min
   2     1,441        17 min
   3     33           8 min
   4     3            1 min
   6     3            8 min
   7     0            0 min
   ===== ============ ========

5 Status
========

Both partitions now route clean in 50 to 75 minutes on 7 threads. Pass 0
still leaves 10,000 to 16,000 pin-access markers on M2, and its first three
passes take most of the time. Cell padding where the pins are densest is the
next candidate against them, and has not been tried.
