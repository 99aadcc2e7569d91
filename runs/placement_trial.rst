.. ============================================================================
.. placement_trial.rst  First placement of all three levels
.. ============================================================================

================================
Trial placement of every level
================================

1 Run
=====

The three levels were built from the RTL of commit 094d0a5
(``QUANT_DATAPATHS`` = 4) through detailed placement with ``make -j2 place
NUM_CORES=4``: the lane and the packer side by side on 4 threads each, their
abstracts (one corner a session), then the top. The run took 27 minutes.
A second run, after the setup repair call in the placement hook was written
out in full, gave the same figures to the picosecond.
Timing is from the flow SDC at the slow corner with scan flops, clock gates,
5% derates, 30 ps setup uncertainty and ideal clocks.

2 Outlines
==========

The partition outlines are derived from the synthesized area for this trial
and are not the frozen outline. The cell area counts every flop at the size
of its scan twin. The lane height is chosen on the 2.16 um grid so that the
die comes nearest 1.3:1 with the packer at its own synthesized area. The
packer takes the die height (two lanes and the 34.56 um spine). Both are
rounded to 0.432 um by 2.16 um, so that mirrored copies stay on track. The
derivation is listed below.

============ ============== =============== ========== ================ ===========
Level        Cells (um2)    Macros (um2)    Target     Outline (um)     Utilization
============ ============== =============== ========== ================ ===========
kvq_lane     6,481.6        3,277.1         55%        139.54 x 129.60  54.8%
kvq_packer   4,182.5        5,617.9         52%        65.66 x 293.76   51.8%
jamuna_kvq                                             378.00 x 293.76
============ ============== =============== ========== ================ ===========

The die is 1.287:1. The plan's 335 x 258 um rested on a lane of about
22,000 cells, and the lane now has twice that.

An earlier run of the same RTL kept the plan's 115:112 lane shape. It gave
a lane of 136.08 x 133.92 um and a die of 369.36 x 302.40 um (1.22:1), and
placed at +2.0 ps (lane), +0.8 ps (packer) and -2.2 ps (top).

3 Results
=========

The placed figures of each level are given below. Hold is before the clock
tree and was not repaired. No global route was run, so there is no overflow
figure. Global placement ended at its target overflow of 0.1 at every level.

================== ============ ============ ============ ======= ==============
Figure             kvq_lane     kvq_packer   jamuna_kvq   Unit    Note
================== ============ ============ ============ ======= ==============
Stage reached      3_5          3_5          3_5                  detailed
Setup WNS, SS      +23.3        +9.8         +4.1         ps      goal -47
Setup TNS, SS      0            0            0            ps
Hold WNS, FF       -15.8        -4.6         -0.9         ps      ideal clock
Cells, synthesis   44,259       24,732       11,153               no macros
Placed cells       43,383       25,947       12,869               no taps
Flops              8,819        6,407        4,287
Buffers, inverters 7,312        6,564        5,692
Clock gates        117          32           15
Cell area          6,457.6      4,291.0      2,194.0      um2
Utilization        54.7%        52.4%                             cells, macros
================== ============ ============ ============ ======= ==============

Synthesis counts include the buffers that ABC leaves (3,511 in the lane,
1,506 in the packer, 354 at the top), which global placement removes.

4 Worst paths
=============

``kvq_lane`` (+23.3 ps) ends at the port ``scan_out[0]``, from the last
flop of chain 0 (``u_ingress.g_slot[2].slot_entry[254]``) through the chain
end inverter and two buffers. The worst register path (+28.1 ps) runs from
``u_drain.feed_step[0]`` to ``u_drain.g_datapath[3].u_datapath.product_q[13]``:
clock to output with a fanout of 8 (97 ps), an inverter driving 14 loads
(80 ps), then 17 gates of the datapath multiply.

``kvq_packer`` (+9.8 ps) ends at the port ``scan_out[1]``, from
``eg_data[380]`` through a buffer, the chain end buffer and an output
buffer. The egress registers themselves (``eg_data[309]``) reach their ports
with the same slack.

``jamuna_kvq`` (+4.1 ps) runs from the port ``kv_layer[1]`` (425 ps budget)
to the skid buffer entry ``u_ingress.front_entry[545]``: four buffers along
the spine (146 ps) and eight gates of the code-width lookup (230 ps). The
next is ``scan_in[8]`` to ``u_packer/scan_in[0]`` (+12.7 ps), about 190 um
from the south edge to the packer's west edge.

5 Checks
========

The placed database of every level passed the placement checks (no SDC
warning, a clean check_setup, legal macros, every supply pin connected).
Pins, macro orientations and the M7 reservation (40 stripes) were read back
from the databases and match the floorplan. The scan chains are stitched,
two for each level, with the lengths below.

============ ============ ============
Level        Chain 0      Chain 1
============ ============ ============
kvq_lane     4,409        4,410
kvq_packer   3,203        3,204
jamuna_kvq   2,143        2,144
============ ============ ============

The CI target (``make ci-flow``, lane through global placement and the
checks, 8 threads) took 14 minutes from an empty build folder and passed.
Run again on that database with a port name misspelt in the SDC, one tile
buffer bank moved to the die corner and one flop's VDD pin cut, the check
failed with five findings and exit status 2:

.. code-block:: text

   CHECK FAIL: SDC: [WARNING STA-0366] port 'scan_enable' not found.
   CHECK FAIL: check_setup reports:
   CHECK FAIL: macro u_tile_buffer.g_bank\[0\].u_bank.u_ram lies outside the core
   CHECK FAIL: supply pin _77920_/VDD is not connected
   [ERROR FLW-0941] 5 placement checks failed.

6 Open
======

* The lane has 44,259 logic cells after synthesis, against the ceiling of
  44,000 in its limits, and 8,819 flops against about 7,000 in the plan.
* Every chain of the lane and the packer holds more than 3,000 flops, which
  the plan sets as the most for one chain. Two chains for each partition
  are fixed by its ports.
* Hold, the clock tree, routing and the power grid's drop were not checked.
  The abstracts come from placed partitions with ideal clocks, so the top's
  figures are estimates until the partitions are routed.
