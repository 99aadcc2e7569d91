.. ============================================================================
.. top_views.rst  Run record: the top from its ECO stage on the tabled views
.. ============================================================================

==========================================================
The top from its ECO stage on the partitions' tabled views
==========================================================

Run top_views: the top of run top_vt (same floorplan, tree and detailed
route) through the ECO, threshold swap and final stages again, on the
partitions' views of run views_tables and with the launch offset taken out
(runs/views_tables.rst). Twelve threads. Flow: ECO round 1 at commit
``54c3af1``, round 2 at ``f5596a8`` (round 1's code path unchanged), and the
threshold swap stage with its new clock step, the final stage and sign-off at
``664fa8e``; a first pass of the swap and final stages at ``f5596a8`` gave
the same 20 data swaps.

1 ECO stage
===========

The stage's figures, with both corners in one session (flow/scripts/eco.tcl,
5_5_eco.rpt and 5_5_eco2.rpt):

.. code-block:: text

   round 1
   before   setup WNS    -38.2 ps TNS   -76.4 ps | hold WNS   -0.3 ps
   clock    setup WNS    -38.2 ps TNS   -76.4 ps | hold WNS  -33.1 ps TNS -191.7 ps
   setup    setup WNS    -13.3 ps TNS   -44.8 ps | hold WNS  -33.1 ps
   hold     setup WNS    -13.3 ps TNS   -44.8 ps | hold WNS    5.0 ps
   cells added, resized or moved: 294; nets rerouted: 1100
   after    setup WNS     -8.4 ps TNS   -25.5 ps | hold WNS   -4.5 ps  (full reroute, 18 passes, 25 min, 0 markers)
   round 2
   clock    setup WNS    -22.3 ps TNS   -64.9 ps | hold WNS   -6.9 ps
   setup    setup WNS    -20.8 ps TNS   -51.1 ps | hold WNS   -6.9 ps
   hold     setup WNS    -20.8 ps TNS   -51.1 ps | hold WNS    5.0 ps
   cells added, resized or moved: 119; nets rerouted: 531
   after    setup WNS    -17.5 ps TNS   -72.1 ps | hold WNS    2.4 ps  (full reroute, 19 passes, 0 markers)

Round 1's clock step took the launch branch's 21 pads out (registers at
555.6 ps against the 513.4 ps target, 440.8 ps after) and padded it to
514.0 ps again. The hold it cost at the launch registers' scan hops and the
lanes' inputs, -33.1 ps at worst on 161 endpoints, was repaired with 31 hold
buffers; round 2 added 78 more, mostly at the K/V inputs' entry registers.

Round 2 first stopped in its clock step: the launch branch came out 23.3 ps
late again on round 1's extraction (555.9 ps against 532.6 ps), and taking
its pads out on the rerouted database's guides stopped the round inside
``remove_buffers`` (GRT-0703, no segment was found in the routing that
connects to the pin position). The step now takes pads out in round 1 only
(commit ``f5596a8``), and round 2 was run again from round 1's database with
the stage's own recipe. After it the top's registers and the launch
registers both averaged about 555 ps at SS.

2 Threshold swap
================

Data step (5_7_vt_swap.rpt), one corner a session:

.. code-block:: text

   before  slow setup WNS   -17.7 ps TNS    -72.8 ps | hold WNS    8.5 ps | SLVT 0 of 82003 cells
   swapped to SLVT: 20 cells; undone for hold at this corner: 0; endpoints still under the target: 0
   after   slow setup WNS     6.4 ps TNS      0.0 ps | hold WNS    8.5 ps
   after   fast setup WNS   152.1 ps TNS      0.0 ps | hold WNS    2.3 ps

Flat timing on the first final database of this run met setup and hold and
the skew limit (97.6 ps at SS), and missed the insertion limit at SS: five
launch registers at 599.3 to 603.9 ps against 595 ps, below padded groups
whose routed pads came out later than their estimates. The stage's new clock
step (flow/jamuna_kvq/vt_clock.tcl, 5_7_vt_clock.rpt) swaps the clock
buffers on the latest registers' paths to SLVT, below the H-tree's taps,
until the latest register is within 590 ps of the clk port at SS, and keeps
the swaps only if hold at FF allows them:

.. code-block:: text

   before   slow latest register 603.9 ps at u_launch1.in_valid$_SDFF_PN0_/CLK
   swapped htree_launch_group_eco_4_89341 (BUFx2_ASAP7_75t_L) for u_launch1.in_valid at 603.9 ps
   swapped clkbuf_leaf_48_u_launch1.launch_clk (BUFx8_ASAP7_75t_L) for u_launch1.in_data[2] at 602.0 ps
   swapped htree_launch_group_eco_4_79340 (BUFx2_ASAP7_75t_L) for u_launch1.in_valid at 596.1 ps
   swapped clkbuf_2_0_0_u_launch1.launch_clk (BUFx12_ASAP7_75t_L) for u_launch1.in_data[2] at 593.3 ps
   swapped htree_launch_group_eco_4_69339 (BUFx2_ASAP7_75t_L) for u_launch1.in_valid at 592.9 ps
   after    slow latest register 589.7 ps | setup WNS 6.4 ps | hold WNS 8.5 ps
   clock swaps kept: 5 (hold WNS 2.2 ps at FF with them, 2.2 ps without)

3 Flat timing
=============

``make flat-timing`` on the sign-off runs' netlists and SPEF (partitions of
run vt_swap, the top of this run; runs/flat_timing.txt):

.. code-block:: text

                        func SS    func FF    shift SS   shift FF   limit
   setup WNS            +6.1 ps    +146.8 ps  +5502.3    +5675.3    >= 0
   hold WNS             +2.1 ps    +2.4 ps    +2.1 ps    +2.4 ps    >= 0
   latest register      590.3 ps   347.0 ps   590.3 ps   347.0 ps   <= 595 ps
   register skew        84.0 ps    46.6 ps    84.0 ps    46.6 ps    <= 100 ps
   tap spread           17.2 ps    8.8 ps     17.2 ps    8.8 ps     <= 20 ps
   FLAT TIMING PASS in every mode and corner

The first final database of this run, before the clock step of the
threshold swap, gave the same setup and hold, a skew of 97.6 ps and the
latest register at 603.9 ps at SS (FLAT TIMING FAIL at SS on the insertion
limit alone). Run top_vt had 625.1 ps and 118.4 ps.

4 Hand-off
==========

``make handoff`` on the final databases: the GDS, the flat netlist, the
views (the block's own, written through the same tabled views stage, with
2,452 input constraints checked against calibration), SPEF, SDC, budgets
and the tap reports (15.2 ps at SS, 6.6 ps at FF) pass their checks. The
abstract check fails:

.. code-block:: text

   ports outside 10 ps    func SS 1,556   func FF 468   shift SS 1,556   shift FF 468   of 3,826
   lane inputs from the top, SS      setup +3.8 to +4.2    hold -2.5 to -1.8
   packer inputs from the top, SS    setup -6.4 to +4.8    hold -4.1 to +3.4
   partition outputs, SS             hold +9.1 to +23.2    (FF: up to +13.7)
   lane-to-packer crossings, SS      setup up to +22.3     hold +14.3 to +20.2

With the launch offset gone, the top's port paths (``cr_*``, ``scan_in``)
read within 6.4 ps of flat timing, against 12 to 17 ps before. What remains
is on the partitions' outputs: the early clock-to-output (section 4 of run
views_tables), and setup up to 22.3 ps better on the views at the
lane-to-packer crossings (``out_ready``/``ln_ready``, ``out_data``), which is
not explained yet. A view with a second, earliest clock-to-output arc for
each output was tried on the top of run top_vt: in func at SS and FF the
check gave the same figures for every port group, so OpenSTA used only one of
the two parallel arcs, and the views do not carry the second.

5 Own checks
============

``make checks`` on the final databases: hold cells lane 7.65%, packer 9.09%,
top 7.84%, block 7.86% of cell area (at most 10%); SLVT top 0.14%, block
0.03%; M7 free and reserved 33.86%; channels and utilization pass; IR split
VDD 1.664% (lane 0.819% + top 0.845%) and VSS 1.655% (0.774% + 0.881%),
against 2.5%.

6 Sign-off
==========

``signoff run signoff/jamuna_kvq.toml -j 14 --record`` on the final database
(runs/signoff_jamuna_kvq.txt): **SIGNOFF PASS jamuna_kvq, 29 passed**, DRC
and LVS among them. Setup +7.6 ps at SS (``scan_in[9]`` to the packer's
``scan_in[1]``, the crossing that was open at -11.6 ps in run top_vt), hold
+2.2 ps at FF (``kv_data[126]`` to its entry register), IR 0.881% (6.17 mV),
mean register clock latency 530.5 ps, skew 47.7 ps, port skew 22.1 ps, and
258.5 mW for the block at TT on the workload (an estimate: the SRAMs' power
comes from abstract models). A run before the record was written failed
only its record group, on the setup slack recorded for run top_vt; the run
above wrote the new figures to runs/signoff.csv. A run before the first
pending row was removed failed its slack group on that row alone ("nothing
fails under the pending row").
