.. ============================================================================
.. release_run2.rst  Run release_run2: make signoff from a clean checkout, again
.. ============================================================================

==============================================================
Run release_run2: make signoff from a clean checkout, again
==============================================================

1 The run
=========

``make signoff`` ran on commit ``3caa708``, cloned into an empty folder with
no ``build/``, with the release command of the README (as in run
release_run, runs/release_run.rst)::

  make -j2 signoff NUM_CORES_kvq_lane=9 NUM_CORES_kvq_packer=6 NUM_CORES_jamuna_kvq=12 \
    SIGNOFF_RUN_JOBS_kvq_lane=3 SIGNOFF_RUN_JOBS_kvq_packer=6 SIGNOFF_RUN_JOBS_jamuna_kvq=12 \
    SIGNOFF_RUN_FLAGS=--release

The flow differs from run release_run's (commit ``130dd0d``) only in the ECO
stage's marker repair (flow/scripts/eco_drc_repair.tcl). This time the
checkout stood where the command finds the locked limits, so each level's
lock check was judged.

2 Stage times
=============

Made by ``python3 scripts/stage_times.py --partial BUILD START`` from the
stages' marker files, in minutes from the start, the packer's ECO stage without an end
since the run was stopped in it, at about 284 minutes (section 4). The top's
later stages had not started and are left out.

.. code-block:: text

   level        stage        start min   end min length min
   kvq_lane     synth              0.0       0.8        0.8
   kvq_lane     floorplan          0.8       1.5        0.8
   kvq_lane     place              1.5       6.8        5.2
   kvq_lane     cts                6.8      12.8        6.1
   kvq_lane     route             12.8      70.0       57.1
   kvq_lane     eco               70.0     230.6      160.7
   kvq_lane     vt               230.6     232.2        1.6
   kvq_lane     final            232.2     235.0        2.8
   kvq_lane     views            256.2     262.7        6.6
   kvq_lane     signoff run      235.1     256.1       21.0
   kvq_packer   synth              0.0       0.6        0.6
   kvq_packer   floorplan          1.5       2.1        0.6
   kvq_packer   place              2.1       5.7        3.5
   kvq_packer   cts                5.7       7.6        2.0
   kvq_packer   route              7.6      63.3       55.7
   kvq_packer   eco               63.3         -          -
   kvq_packer   vt                   -         -          -
   kvq_packer   final                -         -          -
   kvq_packer   views                -         -          -
   kvq_packer   signoff run          -         -          -
   jamuna_kvq   synth              0.0       0.7        0.7

The stages up to the tree are the same files as in run release_run (equal
MD5 sums of both partitions' synthesized netlists, placed and tree
databases), and the packer's routed database too. They ran faster than
in run release_run (the lane's route in 57 minutes against 77); the
reason was not examined.

3 Lane
======

The ECO stage's rounds gave the figures of run release_run to the tenth of
a picosecond (WNS -9.9 ps, TNS -24.5 ps, hold +2.2 ps after round 3, no
router marker), and the lane's final netlist is the same file as run
vt_swap's and run release_run's (equal MD5 sums). Its sign-off run with the
release bars gives::

  SIGNOFF PASS kvq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +4.1 ps and hold +3.6 ps at the worst corner and mode; the lock
check, not applicable in run release_run, passes (2 of 2 items).

4 Packer
========

.. table:: Packer, ECO rounds

   ===================== ========= ========= ========= ===============
   Step                  WNS (ps)  TNS (ps)  Hold (ps) Router markers
   ===================== ========= ========= ========= ===============
   before round 1        -13.9     -22.4     -22.5     -
   round 1 (58 min)      -3.5      -3.7      -0.2      0
   round 2 (95 min)      -         -         -         4
   repair attempt 1      -         -         -         4 (20 min)
   repair attempt 2      -         -         -         4 (20 min)
   repair attempt 3      -         -         -         4 (21 min)
   ===================== ========= ========= ========= ===============

Round 2's full route ended with the same four markers as in run release_run
(a short and three end-of-line keep-outs on M4 between ``ln_data[62]`` and
``ln_data[459]`` at the west edge). Each repair attempt routed the two nets
again with every other wire kept. In the stage's own session the router's
first pass read 31 markers, not the 284 of the scratch trial that loaded
the written database (runs/release_run.rst, section 5), and its later
passes came back to the same four markers and kept them; the scratch
trial's clean result followed a broader rework, set off by the markers that
it read on the reloaded wires, which the stage's session did not read.

After the third attempt the reroute stopped the stage, as it should
("FAIL: 4 router violations left after 3 attempts"). The stage's retry loop
(Makefile, ``eco_round``) then took that stop for one on a pin without
access point and began round 2's reroute again in a new session, the same
95-minute full route on the same database, which would have ended the same
way up to five times. The run was stopped there, at about
284 minutes. The loop now stops the stage at once after a reroute that ends
with markers or open nets, and takes only a stop with DRT-1231 pins as one
to try again (the shell's pipeline status had been that of ``cut``, not of
``grep``); a copy of the loop with three made-up logs (markers, DRT-1231
pins, another stop) took each branch as meant.

5 Cause and fix
===============

The packer's west edge holds 544 signal pins and its east edge 527, one on
every M4 track (48 nm apart), between the die edge and the core edge, a
band of 0.54 um. The global route sent ``ln_data[62]`` from its pin up M5
in the first gcell column to y = 160.7 um, and the detailed router ran it
on M5 at x = 0.060 um, over the pins' stubs (which end at x = 0.084 um), and
dropped it by a V4 via onto the pin of ``ln_data[459]`` (the final
database's DEF of run release_run). With that guide, neither the round's
own passes, in both runs, nor the three reroutes of the two nets in this run
found another way.

The route stage now keeps M3 and M5, the layers below and above the pins,
out of that band over each edge's pins, 1 um beyond the first and last
(flow/scripts/route_pin_band.tcl, set for the packer in flow/route.mk by
``PIN_BAND_LAYERS_kvq_packer``), so that the global and detailed routers
leave each pin on M4 and no other net runs over a stub or drops a via onto
a pin's track in the band. The script stops on a layer that carries pins on
the edge (M4) and on a layer that is not a routing layer; both were seen to
stop it. The lane's pins stand 288 nm apart or more, and the top has no
field; neither level names a layer. The keep-out changes the packer's route
from the first global route on, so the packer's stages from routing on, and
the release, must run again.

6 Status
========

No release: the packer's ECO stage stops in this flow, so the top was not
built. Both fixes above (the pin-band keep-out in the route stage and the
retry loop) are in the flow after commit ``3caa708``; the release needs
``make signoff`` again from a clean checkout.

A trial of the keep-out, on a clean checkout of commit ``cc889f9`` with this
run's packer stages up to the tree copied in (the same files), ran the
packer's route stage on 6 threads: its global route ended with no overflow,
the keep-out's four obstructions in place (M3 and M5, x = 0 to 0.54 um over
y = 128.6 to 173.152 um on the west edge, x = 65.124 to 65.664 um over
y = 85.544 to 208.192 um on the east). Its detailed route had not ended when this
record was written; its first three passes read 10,757, 1,626 and 1,144
markers, against 10,365, 1,338 and 911 in this run's route stage without
the keep-out. The keep-out is therefore not
yet proven on a routed database.
