.. ============================================================================
.. release_run.rst  Run release_run: make signoff from a clean checkout
.. ============================================================================

=====================================================
Run release_run: make signoff from a clean checkout
=====================================================

1 The run
=========

``make signoff`` ran on commit ``130dd0d``, cloned into an empty folder with
no ``build/``, with the command that the README gives for it::

  make -j2 signoff NUM_CORES_kvq_lane=9 NUM_CORES_kvq_packer=6 NUM_CORES_jamuna_kvq=12 \
    SIGNOFF_RUN_JOBS_kvq_lane=3 SIGNOFF_RUN_JOBS_kvq_packer=6 SIGNOFF_RUN_JOBS_jamuna_kvq=12 \
    SIGNOFF_RUN_FLAGS=--release

The two partitions were built side by side, the lane on 9 threads and the
packer on 6, and each partition's sign-off run (with the release bars)
started once its final stage was done. The run was stopped after about
300 minutes, in the top's route stage. ``make signoff`` in the same
checkout goes on from the stages that have finished; the stage that was
stopped runs again from its start.

The packer's sign-off run (below) read the lock check as not applicable
("nothing was compared"), since the checkout stood where the command finds
no locked limits; ``signoff lock`` in the checkout passed once they were
found there, after both partitions' runs had read the check.

2 Stage times
=============

Made by ``python3 scripts/stage_times.py --partial BUILD START`` from the
stages' marker files, in minutes from the start. A stage without an end had
not finished when the table was made.

.. code-block:: text

   level        stage        start min   end min length min
   kvq_lane     synth              0.0       1.4        1.4
   kvq_lane     floorplan          1.4       2.8        1.4
   kvq_lane     place              2.8      12.6        9.8
   kvq_lane     cts               12.6      23.6       11.0
   kvq_lane     route             23.6     100.8       77.2
   kvq_lane     eco              100.8     268.1      167.4
   kvq_lane     vt               268.1     270.9        2.7
   kvq_lane     final            270.9     273.6        2.8
   kvq_lane     views            273.6     279.3        5.7
   kvq_lane     signoff run      273.6     294.1       20.5
   kvq_packer   synth              0.0       0.9        0.9
   kvq_packer   floorplan          2.8       3.9        1.2
   kvq_packer   place              3.9      10.5        6.5
   kvq_packer   cts               10.5      14.0        3.6
   kvq_packer   route             14.0      92.3       78.2
   kvq_packer   eco               92.3     256.7      164.5
   kvq_packer   vt               256.7     257.8        1.1
   kvq_packer   final            257.8     259.7        1.9
   kvq_packer   views            268.1     272.2        4.1
   kvq_packer   signoff run      259.7     269.4        9.6
   jamuna_kvq   synth              0.0       1.1        1.1
   jamuna_kvq   floorplan        279.3     279.7        0.4
   jamuna_kvq   place            279.7     283.5        3.8
   jamuna_kvq   cts              283.5     292.8        9.3
   jamuna_kvq   route            292.8         -          -

The ECO stage is most of each partition's time: three rounds, each with a
full route from the guides (flow/eco.mk, ``ECO_FULL_ROUNDS``), of 56, 54 and
49 minutes on the lane and 63 and 97 minutes on the packer, whose third
round had nothing to repair.

3 Lane
======

The ECO stage's own figures at SS on its extraction, after each round's
reroute, and the threshold swap's:

.. table:: Lane, ECO rounds and threshold swap

   ============== ========= ========= ========= ===============
   Step           WNS (ps)  TNS (ps)  Hold (ps) Router markers
   ============== ========= ========= ========= ===============
   before round 1 +1.5      0         -18.1     -
   round 1        -18.8     -388.3    +1.5      0
   round 2        -11.6     -36.3     +2.5      0
   round 3        -9.9      -24.5     +2.2      0
   threshold swap +5.2 (SS) 0         +3.7 (FF) -
   ============== ========= ========= ========= ===============

These are the figures of runs eco_rounds, top_rebuild and vt_swap, and the
lane's final netlist is the same file as run vt_swap's (equal MD5 sums): the
lane's flow repeats exactly, here on 9 threads where run vt_swap's routes ran
on 7. Its sign-off run with the release bars gives **SIGNOFF PASS** (28
checks; setup +4.1 ps, hold +3.6 ps), as in run vt_swap; its lock check
read not applicable, as the packer's did (section 1).

4 Packer
========

.. table:: Packer, ECO rounds and threshold swap

   ============== ========= ========= ========= ===============
   Step           WNS (ps)  TNS (ps)  Hold (ps) Router markers
   ============== ========= ========= ========= ===============
   before round 1 -13.9     -22.4     -22.5     -
   round 1        -3.5      -3.7      -0.2      0
   round 2        +4.6      0         +2.6      4
   round 3        -         -         -         -
   threshold swap +5.2 (SS) 0         +3.1 (FF) -
   ============== ========= ========= ========= ===============

Round 3 had nothing to repair (no setup or hold miss after round 2's
reroute). The packer's sign-off run gives **SIGNOFF FAIL**: 26 checks pass (setup
+6.5 ps, hold +3.1 ps at the worst corner and mode), and ``routing`` and
``lvs`` fail on one short on M4 at the west edge, where the wire of
``ln_data[62]`` runs over the pin of ``ln_data[459]`` (0.108, 158.556 um),
with three end-of-line keep-out markers between the same two nets. They are
the router's own four markers after round 2's reroute: the stage took that
reroute as routed, since it checked only for open nets. In run vt_swap the
packer's rounds had routed clean, since round 1 there was an incremental
reroute.

5 Fix
=====

The ECO stage's reroute now ends with no router marker or stops
(flow/scripts/eco_drc_repair.tcl, sourced by flow/scripts/eco_route.tcl):
after a reroute that leaves markers, the signal nets that the marker report
names lose their wires and are routed again, every other wire kept, up to
``ECO_DRC_ATTEMPTS`` (3) times, and a reroute that still leaves a marker
stops the stage.

Cause of the four markers. The two nets' pins stand on the packer's west
edge, where the lanes' data pins take every M4 track (48 nm apart). The pin
of ``ln_data[62]`` is at y = 152.112 um, and its load, a hold buffer of the ECO stage
at x = 0.81 um, 11.5 um to the north; the short lies on the M4 track of
``ln_data[459]``'s pin at y = 158.544 um, over that pin. The round's full
route had 4 markers after its seventh pass and kept them to its last (the
log of the round's reroute): the router did not clear them by its own
repair passes.

Trials of the fix on this run's packer database after round 2, in a scratch
session with the stage's script:

.. table:: Trials of the ECO marker repair, packer after round 2

   ===== ======= =============================== ========= ================
   Trial Threads Database                        Time      Router markers
   ===== ======= =============================== ========= ================
   1     3       as written, fillers in place    stopped   284 after pass 1
   2     12      fillers removed, as in the      24 min    284, 261, 261,
                 stage's reroute                           31, 8, 8, 0
   ===== ======= =============================== ========= ================

Trial 2 is the state in which the stage calls the repair, since its reroute
runs before the fillers are placed. Its one attempt named the two nets,
``ln_data[459]`` and ``ln_data[62]``, and ended with no marker and no open
net (``design_is_routed``). By the router's source (FlexDR::main), its
first three passes on a routed database keep every routed net's wires and route only the cleared nets; here those passes read
261 to 284 markers on the kept wires (M1 and M2 spacing most of them, which
the full route had not reported), and the later passes, which may move any
net near a marker, cleared them in four passes. On 6 threads, as in the
release command, the attempt would take about twice as long. The trial did
not write its database, so its timing and sign-off were not run; the
repair is proven on a routed database only by a clean ``make signoff``.

That proof failed. In the next clean run (run release_run2,
runs/release_run2.rst, section 4) the stage's own session, which routes
from the database in memory, read 31 markers in the repair's first pass,
not 284, and came back to the same four in each of three attempts. Trial
2's clean result followed the broad rework set off by the markers that it
read on the reloaded wires, which the stage's session did not read.

6 Status
========

No release: the run is not finished, and the packer's sign-off fails
routing and LVS in it. The fix above changes the ECO stage of every level,
so the release needs ``make signoff`` again from a clean checkout: run
release_run2 (runs/release_run2.rst).
