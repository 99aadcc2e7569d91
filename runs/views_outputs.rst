.. ============================================================================
.. views_outputs.rst  Partition outputs timed at the port
.. ============================================================================

====================================
Partition outputs timed at the port
====================================

Runs views_outputs (the partitions' views stage again, flow commit
``f246cea``) and top_outputs (the top from its ECO stage on those views).
The partitions' databases are those of run vt_swap, and the top's of run
top_views until its ECO stage.

1 Cause
=======

On the final databases of runs vt_swap and top_views, the hand-off's
abstract check read 1,556 of 3,826 partition ports more than 10 ps away
from flat timing at SS and 468 at FF. The inputs were within 6.4 ps; the
misses were all at the partitions' outputs: hold 9 to 23 ps better on the
views, and setup up to 22.3 ps better at the lane-to-packer crossings.

The worst crossing, ``u_packer/ln_ready[0]`` to ``u_lane0/out_ready``, was
timed on both sides in func at SS (``report_checks -through``, the abstract
check's own settings):

.. code-block:: text

                         views (top_views)           flat
   packer output         680.5 ps at the pin ^       669.7 ps at place2753/Y v
   top wire to place6510 14.3 ps, slew 47.7 ps       30.8 ps, slew 94.3 ps
   place6510/Y           738.0 ps                    757.6 ps
   u_lane0/out_ready     759.7 ps                    779.2 ps
   slack                 488.7 ps                    466.4 ps

The lane's input constraint accounts for 2.8 ps of the difference; the rest
comes from the wire between the packer's port and the top's first buffer.
The delay calculator's pi model of that net, seen from its driver, was
C2 = 2.75 fF, R = 1.92 kohm, C1 = 17.50 fF in flat timing, and C2 = 6.92 fF,
R = 1.08 kohm, C1 = 13.41 fF on the views. In the packer's SPEF the net
from its driver, a BUFx24 (``place2753``), to the port has 1.27 kohm and
5.33 fF: the driver sits far inside the partition.

``write_timing_model`` models an output as its last driver standing at the
port. Its table is the arrival at the port under the SDC's load, moved along
the driver cell's own delay and transition tables for other loads, and the
port's capacitance is the partition's wire (5.33 fF here). The wire's
resistance drops out: at 23.04 fF the view gave the BUFx24's own transition,
25.0 ps, and the top then drove its own wire from the port through no
resistance.

While this was measured, OpenSTA showed a trap: a load set on a port after
the net has been timed replaces the whole net by a lumped capacitance. In
the packer's session, 23.04 fF set so gave 408.6 ps at ``ln_ready[0]`` and a
25.0 ps transition, with no wire delay; with the SPEF read again after the
load, 429.6 ps and 84.5 ps. A load set before the net is first timed is
placed in the net's parasitics (the SDC's loads, read before the SPEF in the
views stage, and the top's, read before any timing in the hand-off runs).

2 Fix
=====

The views stage (flow/scripts/views_timing.tcl, section 4) now measures every
output at the port: for each load of 2, 5, 10, 20, 40, 80 and 160 fF beyond
the port (flow/views.mk), set on all outputs with the SPEF read again, and
at both clock pin transitions (20 and 60 ps), the latest and the earliest
arrival and transition at the port, without derates, as
``write_timing_model`` gives its own arcs. It stops if no output's
transition degrades between its driver and its port at some load, which is
what a lumped net gives. flow/scripts/lib_view_tables.py writes the latest
into the view and the earliest into a new early view, which differs in
nothing else and is read with ``read_liberty -min``; each output pin's
capacitance becomes 0, since the tables hold the partition's wire. The
hand-off carries both views of each corner, and the abstract check reads the
views with ``-max`` and the early views with ``-min``. ``make
view-tables-check`` (in CI) has output rows in its case and sees the writer
refuse a delay that falls as the load grows and an earliest delay above the
latest.

The output measurement takes 77 to 93 s a corner on the packer and 122 to
128 s on the lane. At 2 fF, 380 to 515 of the packer's 537 outputs and 38
to 64 of the lane's 135 show a transition degraded by their wire, depending
on the corner, and all of them from 10 fF. The input constraints are
unchanged (calibration within 0.0004 ps of ``write_timing_model``'s
scalars). At 23 fF and a 40 ps clock edge at SS, the new views give
``ln_ready[0]`` a rising delay of 429.0 ps (late) and 412.3 ps (early),
against 411.0 ps for both in the old view.

3 Views against flat timing on the top of run top_views
=======================================================

Before the top was rebuilt, the abstract check ran on the top's final
database of run top_views with the new views in place of the old ones
(the flat tables unchanged):

.. code-block:: text

                         ports outside 10 ps
                         old views    new views
   func, SS              1,556        3
   func, FF              468          0
   shift, SS             1,556        3
   shift, FF             468          0

   at SS (func)          old views                 new views
   ln_ready / out_ready  setup +22.3, hold +16.6   setup +3.6, hold +2.0
   lane out_data         setup +16.5, hold +20.2   setup +11.2, hold -7.9
   packer eg_data        setup +6.4, hold +16.1    setup +5.5, hold +5.0
   lane st_busy          setup -1.1, hold +20.1    setup -2.2, hold +3.3

The three ports left are ``u_lane0/out_data[13]`` (the same net as
``u_packer/ln_data[13]``) with setup 11.2 ps better on the views, and
``u_lane0/scan_out[1]`` with 12.5 ps; both have over 190 ps of setup slack.
On ``out_data[13]`` the lane's driver (a BUFx24 behind 36 fF) feeds a long
top wire: the views give 663.0 ps at the port and 705.3 ps at the top's
first buffer with a 132.2 ps transition; flat timing gives 707.3 ps there
with 155.0 ps, and the slower edge costs 4.1 ps more in that buffer and the
packer's input constraint the rest. A Liberty table gives the top a driver
at the port, and the delay calculator then drives the top's wire from it;
the partition's own wire resistance, in series, shows only through the
table's slope, and on the longest top wires the transition at the far end
comes out short.

4 Top on the new views (run top_outputs)
========================================

The new views enter the top's ECO checksum, so ``make final-jamuna_kvq``
ran the top again from its ECO stage (flow commit ``f246cea``, 12 threads,
73 minutes). Both rounds ran through without a stop this time (round 2 had
crashed in run top_views before pads came out in round 1 only):

.. code-block:: text

   round 1  before   setup WNS  -38.2 ps TNS  -76.4 ps | hold WNS  -0.3 ps
            clock    setup WNS  -38.2 ps TNS  -76.4 ps | hold WNS -33.1 ps TNS -191.7 ps
            setup    setup WNS  -13.3 ps TNS  -44.8 ps
            hold     hold WNS    +5.0 ps (cells 23,990 -> 24,131)
            after    setup WNS  -10.4 ps TNS  -26.0 ps | hold WNS  -3.3 ps  (reroute 30 min, 0 markers)
   round 2  clock    setup WNS  -22.0 ps TNS  -65.5 ps | hold WNS  -5.7 ps
            setup    setup WNS  -21.3 ps TNS  -50.7 ps
            hold     hold WNS    +5.0 ps (cells 24,171 -> 24,253)
            after    setup WNS  -14.5 ps TNS  -53.9 ps | hold WNS  +3.0 ps  (reroute 25 min, 0 markers)
   threshold swap  slow setup -13.9 -> +6.3 ps (16 cells to SLVT), fast hold +3.2 ps
   clock step      latest register 602.2 -> 588.2 ps (5 clock cells to SLVT), fast hold +2.9 ps

Round 1's repairs gave the same figures as in run top_views, since the views
changed only at the partitions' outputs, whose paths had slack to spare; the
reroutes then differ.

Sign-off of this top (``signoff run signoff/jamuna_kvq.toml -j 10
--record``): SIGNOFF PASS, all 29 checks, with setup +6.8 ps (SS), hold
+2.9 ps (FF), IR drop 0.882% (6.17 mV, an estimate), mean clock latency
530.8 ps, skew 46.4 ps, port skew 22.9 ps and 258.5 mW at TT (an estimate).

The hand-off's abstract check on this top (``make handoff``): 2 of 3,826
ports outside 10 ps at SS in either mode, none at FF. Both are the net
``u_lane0/out_data[13]`` to ``u_packer/ln_data[13]`` (setup 11.1 ps better
on the views, as in section 3). ``u_lane0/scan_out[1]`` now reads 9.9 ps
better (12.5 ps on the top of run top_views): its path ends at the top's
``scan_out[1]``, whose output delay counts from the register nearest the
mean arrival, ``u_ingress.front_entry[259]`` at 1,509.3 ps on the views and
``u_lane3/u_output.stream_data[78]`` at 1,499.4 ps in flat timing. Every
other view passes its check, and ``make handoff-fault`` passes (after its
status-budget case was mended, section 6).

Flat timing on the final netlists and parasitics (``make flat-timing``):

.. code-block:: text

                      func SS    func FF    shift SS    shift FF
   setup WNS          +6.1 ps    +147.1 ps  +5,496.6 ps +5,675.6 ps
   hold WNS           -2.9 ps    +2.9 ps    -2.9 ps     +2.9 ps
   latest register    590.3 ps   347.1 ps   590.3 ps    347.1 ps
   register skew      83.6 ps    46.4 ps    83.6 ps     46.4 ps
   tap spread         16.7 ps    8.5 ps     16.7 ps     8.5 ps

The hold miss is one endpoint, ``reg_wdata[25]`` into
``u_registers.request_wdata[25]``: the input's minimum delay of 0 counts
from the register nearest the mean clock arrival. With the partitions as
views that is a top register, ``u_launch3.in_data[329]``, whose early
arrival at SS is 495.1 ps, and the ECO left 5.9 ps; with every register
in place it is a lane register, ``u_lane2/u_statistics.g_maxima[4].row_entry[25]``,
at 485.8 ps, and the same path reads -2.9 ps. The data path and the capture
clock are the same in both (569.3 ps against 572.2 ps required in flat
timing). In run top_views flat hold passed everywhere (worst +2.1 ps at SS); the
reference register moves with every tree, here by 9.3 ps against the
top's own.

5 Hold margin at SS on the top's input paths (run top_porthold)
===============================================================

The flat hold miss of section 4 is the port budgets' reference, not the
views: the top's flow and sign-off see only the top's registers, flat
timing all of them, and each counts the input delays from the register
nearest the mean arrival that it sees. The miss was at SS only; at FF flat
timing read +2.9 ps and the ECO's own timing of the same final database
3.0 ps at the worst input path (``kv_data[82]``). The top's ECO therefore gives every endpoint of a path
from an input whose hold slack at the slow corner is under 15 ps (the
stage's 5 ps and ``ECO_PORT_HOLD_EXTRA`` = 10 ps, flow/jamuna_kvq/eco.mk)
a delay cell, the smallest that reaches 15 ps at SS while setup keeps zero
or more (flow/jamuna_kvq/eco_port_hold.tcl, sourced after the H-tree
balance of each round). Tried first on the final database of run
top_outputs, it put six HB cells on the register port's inputs, with setup
unchanged. The partitions' shared ECO scripts are untouched, so only the
top's ECO stage ran again (flow commit ``db0d67d``, 12 threads, 80
minutes from the ECO's extraction to the final stage):

.. code-block:: text

   round 1  port hold  14 delay cells (reset_sampled_n, hit_*, request_wdata[*])
            hold       hold WNS +5.0 ps | after reroute setup -10.8 ps, hold -2.8 ps (32 min, 0 markers)
   round 2  port hold  2 delay cells
            hold       hold WNS +5.0 ps | after reroute setup -14.1 ps, hold +2.6 ps (29 min, 0 markers)
   threshold swap      slow setup -14.1 -> +5.4 ps (14 cells to SLVT), slow hold +12.9 ps, fast hold +2.7 ps
   clock step          latest register 587.3 ps (5 clock cells to SLVT)

Flat timing on the final netlists and parasitics passes every mode and
corner:

.. code-block:: text

                      func SS    func FF    shift SS    shift FF
   setup WNS          +6.1 ps    +147.0 ps  +5,497.8 ps +5,675.5 ps
   hold WNS           +5.8 ps    +2.9 ps    +5.8 ps     +2.9 ps
   latest register    590.3 ps   347.2 ps   590.3 ps    347.2 ps
   register skew      83.9 ps    46.7 ps    83.9 ps     46.7 ps
   tap spread         17.0 ps    8.7 ps     17.0 ps     8.7 ps

Sign-off (``signoff run signoff/jamuna_kvq.toml -j 10 --record``, at
``db0d67d``, runs/signoff_jamuna_kvq.txt): SIGNOFF PASS, all 29 checks,
with setup +5.8 ps (SS), hold +2.7 ps (FF) and +13.1 ps (SS), IR drop
0.878% (6.15 mV, an estimate), mean clock latency 530.4 ps, skew 45.9 ps,
port skew 22.5 ps and 258.5 mW at TT (an estimate). ``make checks`` passes
on the final databases: hold cells 7.89% of the top's cell area and 7.86% of
the block's, SLVT 0.11% of the top's cells (19) and 0.03% of the block's,
M7 free and reserved 33.86%, IR split VDD 1.660% and VSS 1.652% against
2.5%.

The scan flush passes on the final netlist (12 chains, two flushes around
a capture). ``make handoff`` builds every view; the taps spread 15.1 ps at
SS and 6.4 ps at FF at the partitions' clock pins. The abstract check has
three port entries outside 10 ps at SS and none at FF:
``u_lane0/out_data[13]`` and ``u_packer/ln_data[13]`` (one net, setup
11.1 ps better on the views, section 3), and ``u_lane0/scan_out[1]`` (setup
12.7 ps better; its path ends at the top's ``scan_out[1]``, whose output
budget counts from the reference register, section 4).

6 The hand-off's bad-input run
==============================

``make handoff-fault`` had stopped at its status-budget case since commit
``305e9b3``: the case deletes the lane SDC's lines on ``get_ports st_*`` and
then makes sure that no ``st_*`` is left, but that commit had added
``st_*`` to a ``set_load`` line, so the guard failed before the case ran.
The case now deletes only the ``set_output_delay`` lines on ``st_*`` and
checks for those, and ``make handoff-fault`` passes on the views of run
top_outputs: every check rejects its bad input, the lane view without its
``in_int8`` setup check among them, now read with the early views.
