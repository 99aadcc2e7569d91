.. ============================================================================
.. release_run5.rst  Run release_run5: partitions with the ECO's port buffers
.. ============================================================================

========================================================
Run release_run5: partitions with the ECO's port buffers
========================================================

1 The run
=========

The machine of run release_run4 (runs/release_run4.rst) was replaced, and
its build went with it. Both partitions are built again from an empty
``build/`` in a clean clone of commit ``753034b``, with the partitions' part
of the README's release command::

  make -k -j2 views-kvq_lane views-kvq_packer signoff-run-kvq_lane signoff-run-kvq_packer \
    NUM_CORES_kvq_lane=9 NUM_CORES_kvq_packer=6 NUM_CORES_jamuna_kvq=12 \
    SIGNOFF_RUN_JOBS_kvq_lane=3 SIGNOFF_RUN_JOBS_kvq_packer=6 \
    SIGNOFF_RUN_JOBS_jamuna_kvq=12 SIGNOFF_RUN_FLAGS=--release

Commit ``4fe6b9c`` (a buffer beside each output port whose slew misses,
flow/scripts/eco_port_buffers.tcl) came into the clone 28 minutes in, with
the lane in its tree stage and the packer in its global route. It changes
only the ECO stage's inputs (flow/eco.mk, flow/scripts/eco*.tcl, and the top's
flow/jamuna_kvq/eco.mk) and the Makefile's ECO recipe, none of which a
stage before the ECO reads, so every stage of this run has the inputs of
commit ``4fe6b9c``. Its ECO stage then stopped three times on the packer
(section 4); the ECO scripts of commit ``c4eff11`` came into the clone
before the packer's fourth start and the lane's second start of the stage,
so that both levels' ECO stages have the inputs of that commit.

2 Does it repeat release_run4?
==============================

As far as it has gone, it does:

* the placed pictures that the place stage wrote for both levels are the
  same files as those committed (same MD5 sums);
* the lane's global route ends at setup -37.0 ps (TNS -120.2 ps, 20
  endpoints, ``out_last`` worst) and hold -2.7 ps after repair, with 1,590
  hold buffers;
* the packer's global route ends at setup -12.9 ps at ``st_credits[4]``
  after repair, with 356 hold buffers, and no overflow;
* both detailed routes leave release_run4's markers after every pass, and
  read the same figures on the ECO stage's extraction (lane setup -3.3 ps,
  hold -15.8 ps; packer setup -10.4 ps, hold -20.0 ps);
* the lane's ECO round 1 repairs, where no port is buffered, end as in
  release_run4: setup +3.1 ps and hold +0.9 ps, 375 delay cells, 522 cells
  changed and 2,779 nets rerouted.

.. table:: Detailed route, violations after each pass and its time

   ===== ========================== ==========================
   Pass  Lane, 9 threads            Packer, 6 threads
   ===== ========================== ==========================
   0     9,903 in 37 min            6,602 in 30 min
   1     1,726 in 49 min            1,286 in 43 min
   2     1,205 in 34 min            1,079 in 30 min
   3     47 in 18 min               97 in 20 min
   4     8 in 3 min                 38 in 8 min
   5     8 in 2 min                 4 in 12 min
   6     0 in 7 min                 4 in 4 min
   7     -                          0 in 10 min
   ===== ========================== ==========================

Peak memory: 18.5 GB on the lane, 15.3 GB on the packer.

3 Stage times
=============

From the stage markers (scripts/stage_times.py --partial), in minutes from
the start:

.. table:: Stage times, release_run5 (partial)

   ============ ============== ======= ======= ======= =====================================
   Level        Stage          Start   End     Length  Note
   ============ ============== ======= ======= ======= =====================================
   kvq_lane     synthesis      0.0     2.4     2.4     9 threads
   kvq_lane     floorplan      2.4     4.3     1.9
   kvq_lane     placement      4.3     18.8    14.6
   kvq_packer   synthesis      0.0     1.6     1.6     6 threads
   kvq_packer   floorplan      4.3     5.9     1.6     waits for the lane's die size
   kvq_packer   placement      5.9     15.3    9.4
   kvq_lane     tree           18.8    35.6    16.7
   kvq_lane     route          35.6    216.6   181.0   detailed 150
   kvq_lane     ECO            253.3   -       -       second start, section 4
   kvq_packer   tree           15.3    20.1    4.8
   kvq_packer   route          20.1    207.2   187.2   detailed 157
   kvq_packer   ECO            245.0   -       -       fourth start, section 4
   ============ ============== ======= ======= ======= =====================================

4 ECO round 1 with port buffers
===============================

The packer's ECO stage stopped three times before its round 1 repairs
ended, each time just after the port buffers went in:

1. With the resizer's ``insert_buffer`` at a given place, OpenROAD stopped
   on SIGFPE in the placer's legal-position search
   (``dpl::Opendp::pointOffMacro``), where the same command had worked on
   the placed database.
2. With the cells put in through the database after the parasitic
   estimator had started, ``repair_design`` stopped on EST-0104
   (inconsistent parasitics state), also with the estimate made again and
   the extraction read again after the insertion.
3. With the cells put in before the estimator starts, the global-route
   estimate refused to run (EST-0005), since the new nets have no guide.

Commit ``c4eff11`` puts the cells in before the estimator starts and lets
a round that buffers a port estimate the nets that its repairs change from
placement, as a later round does. On its fourth start the packer's round 1
went through:

.. table:: Packer, ECO round 1 (extracted parasitics, slow corner)

   ===================== ========= ========= ========= ==========
   Step                  WNS (ps)  TNS (ps)  Hold (ps) Slew pins
   ===================== ========= ========= ========= ==========
   routed                -10.4     -13.1     -20.0     2
   port buffers          -10.4     -13.1     -20.0     0
   repairs               +4.4      0         +5.0      0
   ===================== ========= ========= ========= ==========

``st_credits[4]`` read 265.6 ps and ``st_credits[3]`` 150.6 ps at their
ports, from BUFx24 drivers 60.9 and 62.2 um away; each got a BUFx12f at
x 3.54 um at the port's height. ``eg_data[123]`` read 131.2 ps from a BUFx2
23.8 um away and was left to the repairs. The round changed 375 cells and
reroutes 1,844 nets, from the guides as every round does. The figures after
the reroute, and whether the ports meet the limit there, are not known yet.

The lane's ECO stage had reached its reroute on the scripts of commit
``4fe6b9c`` (no port buffered); it was stopped 33 minutes into the
reroute and started again on those of ``c4eff11``, so that its ECO stage
has the inputs that a clean checkout of that commit gives.

5 Not reached
=============

When this record was written both levels were in the full reroute of their
first ECO round: the packer from about 4 h 13 min after the start, the lane from about
4 h 22 min. The threshold swap, final, views and sign-off runs of both
partitions, and the top, had not run.
