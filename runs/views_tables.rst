.. ============================================================================
.. views_tables.rst  Run record: partition views with derated, tabled inputs
.. ============================================================================

==================================================
Partition views with derated, tabled input checks
==================================================

Run views_tables, flow at commit ``af0fe90``: the views stage of both
partitions on their final databases of run vt_swap, and the abstract check
of ``make handoff`` on the final top of run top_vt. Two to four threads a
session.

1 Cause
=======

The abstract check of run top_vt (runs/top_vt.rst, section 6) read hold
through the partitions' ports up to 72.0 ps better on the views than in flat
timing at SS, and up to 45.2 ps better at FF; setup differed from 52.8 ps
worse to 34.3 ps better, and 3,804 of 3,826 ports were outside the 10 ps
tolerance at SS. The top's sign-off times hold on these views.

The flow wrote each view with ``write_timing_model``, whose model of an input
is one scalar setup and one scalar hold constraint. Its source (OpenSTA,
``MakeTimingModel``) moves the SDC's port delays, port loads and timing
derates aside while it models, so the constraints carry none of the
partition's 5% early and late derates, nor the SRAMs' 10%. The scalar holds
at the SDC's input transition (the 150 ps budget) and at the transition that
the session gives the clock pin (none, so an ideal edge).

A session on the lane's final database at SS (same parasitics, same SDC)
measured the hold constraint of ``in_data[59]`` for a rising input
(the view's scalar: 145.7 ps):

.. code-block:: text

   derates   input transition   clock pin transition   hold constraint
   none      150 ps             0                      145.7 ps  (the view)
   in place  150 ps             0                      167.5 ps  (+21.7)
   in place  10 ps              0                      203.2 ps  (+35.7)
   in place  150 ps             40 ps                  179.6 ps  (+12.1)

The top drives the lanes' inputs with edges of 10 to 50 ps and the
partitions' clock pins with 37 to 40 ps at SS (21 to 23 ps at FF), so the
three effects add up to the differences that the check read.

2 Fix
=====

The views stage (Makefile, ``views.done``; settings in flow/views.mk) now
runs flow/scripts/views_timing.tcl once for each corner, in a session of its
own:

1. ``write_timing_model`` once for each clock pin transition (20 and 60 ps);
2. with the SDC's derates in place, no clock uncertainty, and every data
   input launched at the clock's edge, the worst setup and hold slack at each
   input, for each input edge, at every pair of input transition (10, 40, 80,
   150 ps) and clock pin transition; the constraint is the period minus the
   setup slack, and minus the hold slack. The exceptions from the inputs (the
   scan enable's multicycle) are taken off, since the model counts from the
   capture clock's latency alone and the top applies its own exceptions;
3. the same without derates, at the first clock transition and the SDC's own
   input transitions (calibration).

flow/scripts/lib_view_tables.py then writes the view: every setup and hold
constraint becomes a table over the input transition and the clock pin
transition, and every clock-to-output table gains the clock pin transition
as its first index. It first checks each of the model's scalars against the
calibration row and stops on a difference over 0.01 ps. On the first try the
check stopped on ``scan_en`` (setup 562.6 ps in the model, -1,323.4 ps
measured, two periods apart, from the multicycle), which led to item 2's
exceptions rule. ``make view-tables-check`` (run by ``make model-check`` in
CI) runs the script on a small case (tests/cases/views/tables) and sees it
refuse a calibration row 1 ps off.

.. code-block:: text

   kvq_lane_slow.lib: 2216 input constraints as tables over 4 input and 2 clock
   transitions (2216 checked against calibration, largest difference 0.0004 ps),
   540 clock-to-output tables over 2 clock transitions
   kvq_packer_slow.lib: 2132 input constraints as tables over 4 input and 2 clock
   transitions (2132 checked against calibration, largest difference 0.0003 ps),
   2148 clock-to-output tables over 2 clock transitions

The fast and typical views gave the same counts (largest differences 0.0003
and 0.0004 ps). The LEFs came out byte for byte as before, so the top's
floorplan does not rerun; its ECO stage does, since it hashes the views.

3 A fault of the abstract check
================================

With the new views the check still read some lane inputs 27.8 ps pessimistic
at FF (``u_lane1/in_valid``). The worst path through the lane's input buffer
``u_lane1/hold13766/A`` had 112.1 ps of hold in flat timing, while the pin's
own slack read 137.0 ps. A pin's slack takes its required time from the
endpoint's worst path, whose clock reconvergence credit here belonged to a
path launched inside the lane, so the flat run read the crossings' hold too
well. Without that credit both agree (106.7 ps). scripts/handoff_port_slack.tcl
now compares both runs without it.

4 Result on the top of run top_vt
=================================

``make handoff``'s abstract check on the final top of run top_vt, against the
first views (section 1):

.. code-block:: text

                                  first views          derated tabled views
   ports outside 10 ps, func SS   3,804 of 3,826       1,560 of 3,826
   ports outside 10 ps, func FF   not recorded         26 of 3,826
   lane inputs from the top, SS   hold +45.0 to +65.3  hold -2.5 to -1.8
                                  setup -25.7 to -3.8  setup +3.8 to +4.2

(difference: view minus flat, per port group; the shift mode gives the same
counts.) What the check still finds:

* Partition outputs read hold 14 to 23 ps better at SS (up to 12 ps at FF):
  ``write_timing_model`` fills the clock-to-output table from the latest
  arrival, and a Liberty arc holds one delay for both the early and the late
  path. At ``u_lane0/st_busy`` the lane's own session reads 421.8 ps for its
  earliest and 442.5 ps for its latest clock-to-output.
* Paths from and to the top's ports differ by 12 to 17 ps (``cr_*``,
  ``scan_in``, ``eg_*``): the top's port budgets count from the register
  nearest the mean clock arrival, and with views that mean is over the top's
  registers alone, half of which are the launch registers, 45 ps late. At
  SS the reference register arrived 16.7 ps later on the views than in flat
  timing. The top's ECO now takes that offset out (section 5).

5 Launch registers at the top's target
======================================

The tree step clocks the launch registers of the lanes' ``in_`` buses 45 ps
after the top's other registers, for hold on the short crossings. With the
views of section 2, the lanes' inputs keep 33 to 57 ps of hold at FF
(CRPR-free, func), of which the offset gives about 22 ps. The offset made
flat timing's register skew 118.4 ps and latest register 625.1 ps at SS
(limits 100 and 595 ps), and it moved the top's port reference (section 4).

flow/jamuna_kvq/eco_clock.tcl now takes the launch branch's pads out in the
ECO when its registers arrive later than the target by more than the 10 ps
window, and balances it to the top's target plus ``ECO_LAUNCH_CLOCK_DELAY``
(0, flow/jamuna_kvq/eco.mk). A probe of round 1's clock step on the routed top
of run top_vt (same parasitics):

.. code-block:: text

   H-tree launch tap: 2188 registers at 555.6 ps against the target of 513.4 ps:
   21 pads taken out, now 440.8 ps
   H-tree launch tap: 6 groups, latest group 511.1 ps (target 513.4 ps), 2 pads
   launch registers after the balance: mean 514.0 ps at SS, 254.3 ps at FF
   H-tree taps after the ECO balance, max: spread 15.1 ps

The first try removed the pads directly in the database and stopped the next
parasitics estimate (EST-0104, inconsistent parasitics state); the stage uses
``remove_buffers`` with the pads' names, and checks that each is gone.
