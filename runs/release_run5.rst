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
commit ``4fe6b9c``. The packer's ECO stage is expected to put buffers at
``st_credits[3]`` and ``[4]``, whose slews failed release_run4's packer.

2 Does it repeat release_run4?
==============================

As far as it has gone, it does:

* the placed pictures that the place stage wrote for both levels are the
  same files as those committed (same MD5 sums);
* the lane's global route ends at setup -37.0 ps (TNS -120.2 ps, 20
  endpoints, ``out_last`` worst) and hold -2.7 ps after repair, with 1,590
  hold buffers;
* the packer's global route ends at setup -12.9 ps at ``st_credits[4]``
  after repair, with 356 hold buffers.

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
   kvq_packer   tree           15.3    20.1    4.8
   ============ ============== ======= ======= ======= =====================================
