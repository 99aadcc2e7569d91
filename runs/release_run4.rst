.. ============================================================================
.. release_run4.rst  Run release_run4: partitions from a clean checkout, again
.. ============================================================================

=========================================================
Run release_run4: partitions from a clean checkout, again
=========================================================

1 The run
=========

The build of run release_run3 (runs/release_run3.rst) was lost with its
machine, so both partitions were built again from an empty ``build/`` in a
clean clone of commit ``1e1bb0e``, in one make with both levels' part of
the release command of the README::

  make -k -j2 views-kvq_lane views-kvq_packer signoff-run-kvq_lane signoff-run-kvq_packer \
    NUM_CORES_kvq_lane=9 NUM_CORES_kvq_packer=6 NUM_CORES_jamuna_kvq=12 \
    SIGNOFF_RUN_JOBS_kvq_lane=3 SIGNOFF_RUN_JOBS_kvq_packer=6 \
    SIGNOFF_RUN_JOBS_jamuna_kvq=12 SIGNOFF_RUN_FLAGS=--release

Commit ``b2b225d`` (the lane's rows of runs/signoff.csv restated from
release_run3's sign-off figures) came into the clone during placement; it
changes no input of any stage. The inputs of every stage are those of
release_run3's last starts: the lane's second start (commit ``a37396a``
flow, RTL of ``97a5831``) and the packer's rebuild with the cell keep-out
(commit ``1ea3f27``).

2 Does it repeat release_run3?
==============================

At the same thread counts it does, as far as it has gone:

* the placed pictures of both levels that the place stage wrote are the
  same files as those committed from release_run3 (same MD5 sums);
* the lane's global route ends, as in release_run3, at setup -37.0 ps
  (TNS -120.2 ps, 20 endpoints, ``out_last`` worst) and hold -2.7 ps after
  repair, with 1,590 hold buffers, and its detailed route reaches 0
  markers in 7 passes with a peak of 19.1 GB;
* the lane's routed database reads, on the ECO stage's extraction, setup
  -3.3 ps (TNS -3.3 ps) and hold -15.8 ps, the figures of release_run3's
  5_2 row;
* the packer's global route ends at setup -12.9 ps at ``st_credits[4]``
  after repair, as release_run3's rebuild did; its detailed route, which
  that rebuild had not finished, is new.

The lane's later stages are therefore expected to give release_run3's
figures again (ECO rounds at -9.6 and +3.0 ps, sign-off at setup +5.2 ps
and hold +3.2 ps), and the record check compares them with those figures.
That is expected, not seen: those stages had not run when this record was
written.

3 Stage times
=============

From the stage markers (scripts/stage_times.py --partial), in minutes from
the start:

.. table:: Stage times, release_run4

   ============ ============== ======= ======= ======= =====================================
   Level        Stage          Start   End     Length  Note
   ============ ============== ======= ======= ======= =====================================
   kvq_lane     synthesis      0.0     2.1     2.1     9 threads
   kvq_lane     floorplan      2.1     3.8     1.7
   kvq_lane     placement      3.8     16.2    12.4
   kvq_lane     tree           16.2    29.6    13.4
   kvq_lane     route          29.6    196.2   166.6   global route about 13, detailed 148
   kvq_packer   synthesis      0.0     1.7     1.7     6 threads
   kvq_packer   floorplan      3.8     5.2     1.4     waits for the lane's die size
   kvq_packer   placement      5.2     12.8    7.6
   kvq_packer   tree           12.8    17.6    4.8
   kvq_packer   route          17.6    191.6   174.0   global route about 15, detailed 157
   ============ ============== ======= ======= ======= =====================================

The lane's detailed route took 148 minutes here against 68 minutes in
release_run3 for the same passes, violations and peak memory; the clean
checkout's CI run (27 minutes on 4 threads) ran beside its passes 1 and 2.

.. table:: Detailed route, violations after each pass and its time

   ===== ========================== ==========================
   Pass  Lane, 9 threads            Packer, 6 threads
   ===== ========================== ==========================
   0     9,903 in 32 min            6,602 in 27 min
   1     1,726 in 50 min            1,286 in 40 min
   2     1,205 in 36 min            1,079 in 32 min
   3     47 in 14 min               97 in 20 min
   4     8 in 2 min                 38 in 9 min
   5     8 in 2 min                 4 in 11 min
   6     0 in 5 min                 4 in 3 min
   7     -                          0 in 9 min
   ===== ========================== ==========================

4 Packer
========

With the 2 um cell keep-out along its pin fields (commit ``1ea3f27``) the
packer's detailed route reached 0 markers in 8 passes. The route of
release_run3's first start, without it, needed 51 passes, the last 40 of
them each keeping one short on M4 in the west stream field.

.. table:: Packer, routed and ECO round 1 (extracted parasitics, slow corner)

   ===================== ========= ========= ========= ===============
   Step                  WNS (ps)  TNS (ps)  Hold (ps) Router markers
   ===================== ========= ========= ========= ===============
   routed                -10.4     -13.1     -20.0     0
   round 1 repairs       +4.3      0         +5.0      -
   ===================== ========= ========= ========= ===============

Round 1 changed 378 cells (242 delay cells at hold misses among them) and
reroutes 1,877 nets, all of them from the guides, as every round does
(flow/eco.mk).

5 ECO round 1, threshold swap and sign-off
==========================================

Commit ``753034b`` (ECO_SETUP_FLOOR, flow/eco.mk) came into the clone while
both levels were in the reroute of their first ECO round. It changes the
ECO stage's inputs, so the stage started again with round 1's repairs, on
the same routed databases; the figures below are those of that start.
The build and its logs were lost with the machine after the sign-off runs,
before this record was committed; the figures were read from the stage
reports and the sign-off logs while they stood.

.. table:: ECO round 1 and threshold swap (ECO extraction, slow corner)

   ============================= ================= =================
   Step                          Lane              Packer
   ============================= ================= =================
   round 1 repairs, setup/hold   +3.1 / +0.9 ps    +4.3 / +5.0 ps
   cells changed, nets rerouted  522, 2,779        378, 1,877
   full reroute                  138 min, 7 passes 167 min, 16 passes
   peak memory of the reroute    19.0 GB           15.0 GB
   after the reroute, setup      -9.6 ps           -4.6 ps
   (TNS)                         (-20.6 ps)        (-13.4 ps)
   after the reroute, hold       +2.0 ps           +1.6 ps
   round 2                       skipped           skipped
   threshold swap, slow setup    -9.0 to +5.8 ps   to +5.1 ps
   SLVT cells                    7                 6
   threshold swap, fast hold     +3.4 ps           +2.5 ps
   ============================= ================= =================

The lane's reroute passes left 16,328, 2,243, 1,530, 51, 3, 3 and 0 markers
(36, 40, 30, 16, 3, 1 and 4 minutes); the packer's 10,562, 1,545, 1,407,
189, 78, 19, 5, 5, then 1 for six passes, 4 and 0. The packer's cell
keep-out therefore also holds on an ECO round's full reroute. Round 2 was
skipped on both levels by the floor: setup within 10 ps and no hold miss
after the reroute. The lane's figures after round 1's reroute (setup
-9.6 ps, TNS -20.6 ps, hold +2.0 ps) are those of release_run3's round 1.
release_run3 then ran a second round (setup +3.0 ps), which the floor now
skips, so the lane's sign-off figures below differ from release_run3's
(setup +5.2 ps and hold +3.2 ps). The first start's reroute, stopped by
the commit, had left 10,008 markers after pass 0 where this start left
16,328; the cause was not looked into before the build was lost.

Sign-off runs with the release bars (``signoff run -j 3 --release`` and
``-j 6``):

* kvq_lane: SIGNOFF PASS, 29 checks passed; record check 19 of 19 rows
  against the rows restated from release_run3. Figures: setup +5.8 ps,
  hold +3.4 ps, cell area 7,430 um2, wire length 3.205e5 um, power
  51.943 mW at TT (estimate), 36,180 timed endpoints.
* kvq_packer: SIGNOFF FAIL, 28 checks passed, electrical failed: the slew
  at the output port ``st_credits[4]`` was 0.2613 ns at SS, 0.2563 ns at TT
  and 0.2536 ns at FF against the 0.15 ns limit, in both modes.

The packer's miss: the port's driver, a BUFx24 at (0.86, 105.57) um beside
its register, drives the port at y 164.59 um on the west edge, about 59 um
away, through the wire along the stream pin field. The ECO's repairs hold
every port net as it is (flow/scripts/eco.tcl), so no round could reach it;
the stage's own figures showed 2 slew pins before and after round 1's
repairs and 1 after the reroute. The same port was the packer's worst
setup path at global route. A trial outside the flow, on a copy of the
ECO database, released that one net to repair_design: the resizer found
the violation and inserted nothing. A second trial, a buffer put by hand
beside the port and an incremental reroute, had not ended when the machine
was lost.

The fix, in commit ``4fe6b9c``, puts a BUFx12f beside each output port
whose slew exceeds the limit less the repair margin and whose driver stands
30 um or more away, before the round's repairs (flow/scripts/
eco_port_buffers.tcl); run release_run5 (runs/release_run5.rst) builds the
partitions with it.

The top was started on these partitions and reached placement before the
machine was lost; none of its figures are given.
