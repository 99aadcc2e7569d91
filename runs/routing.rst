.. ============================================================================
.. routing.rst  First global and detailed routing of the partitions
.. ============================================================================

==================================
Partition routing, first full run
==================================

1 Packer egress pins
====================

The packer's first global route, on the clock tree database of section 2 of
runs/clock_tree.rst, failed:

.. code-block:: text

   M2              331133        122081           36.87%             7 /  0 / 9010
   M3              468728        226794           48.38%             0 /  8 / 4913
   M4              355105         85835           24.17%             4 /  1 / 1584
   Total          1499892        510299           34.02%            12 / 12 / 15615
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put 8,452 of its markers in the packer's east fifth
(x from 40 to 66 um), level with the four banks (y from 0 to 90 um and from
200 to 270 um), with a capacity of zero on many of them. The east banks
stand flush with the east edge, and the egress and credit pins were spread
over the whole edge, so the pins beside the banks could be reached only
round them. The pins now keep to the band between the south and north banks
(flow/kvq_packer/pins.tcl), and the rerun from placement routed globally
with no overflow:

.. code-block:: text

   Total          1499575        530797           35.40%             0 /  0 /  0

2 Lane overflow
===============

The lane's global route ended with 12 overflows, all in one 10 um square
beside its clock pin (x 90 to 100 um, y 120 to 130 um), where the tree's
root, the SRAM branches' first buffers and the ``in_`` pins meet:

.. code-block:: text

   M3              508359        243491           47.90%             0 /  1 /  1
   M4              390344        107512           27.54%             2 /  0 /  6
   M5              374097         37240            9.95%             1 /  3 /  5
   Total          1624196        551861           33.98%             3 /  4 / 12

The flow stops on any overflow, in its first global route and again in the
incremental routes that follow repair. Global routing now passes overflows
on to the detailed router (flow/route.mk and flow/scripts/route_overflow.tcl),
and the count is recorded here. Repair at global route is left out in this
run to save its runtime, so timing comes from the repair after the tree.

The lane was rerun from placement with its 131 stream pins spread evenly over
their region, on M3 and M5 in turn (flow/kvq_lane/pins.tcl). Its global route
then had no overflow:

.. code-block:: text

   Total          1624165        544134           33.50%             0 /  0 /  0

3 Timing at global route
========================

The flow's figures at global route, with global-route parasitics and no
repair at that stage, are listed below. They are estimates: the SRAMs have
typical views only.

========== ============ ============ ========== ============= ============
Level      Setup WNS    Setup TNS    Hold WNS   Clock skew    Cell area
========== ============ ============ ========== ============= ============
kvq_lane   -46.5 ps     -4,862 ps    -17.5 ps   228 ps        7,684.6 um2
kvq_packer -52.1 ps     -802 ps      -30.9 ps   184 ps        5,216.0 um2
========== ============ ============ ========== ============= ============

The skew that the flow reports is a clock-gating check, not register skew.
The lane's tree database, with placement parasitics and the M5 clock wire
model, gives the figures below at the slow corner:

.. code-block:: text

   n 8819 min 264.4 (u_statistics.g_maxima[0].row_entry[119]) median 285.5 p99 317.4
   max 319.3 (beat_data[61])
    301.74 source latency u_statistics.copy_write_pair[1]$_DFF_P_/CLK ^
   -109.19 target latency u_statistics.g_maxima[9].u_row_gate.u_icg/CLK ^
    222.55 setup skew

The registers span 55 ps, and the worst pair is a register that drives a
clock gate's enable against that gate's clock pin, which sits high in the
tree. The latest registers are the input-port registers (``beat_data``), 34
ps after the median, which is the cause of the port hold buffers in
signoff/pending.

4 Detailed routing
==================

Detailed routing ran on 8 threads for each partition, side by side with the
top trial and CI runs. The violation counts after each iteration are listed
below.

========== ====== ====== ====== ==== ==== ==== ====
Level      0      1      2      3    4    5    6
========== ====== ====== ====== ==== ==== ==== ====
kvq_packer 12,136 1,904  1,458  86   7    7    0
kvq_lane   19,880 -      -      -    -    -    -
========== ====== ====== ====== ==== ==== ==== ====

The packer's detailed route took 2 hours 17 minutes (626% CPU, 16.8 GB). The
lane's was stopped in its second iteration (14,830 violations at 30%), so
that the packer's could finish within the session. The packer then went
through fill, the final report and the GDS merge, and its views were written
one corner a session.

5 Packer after routing
======================

The flow's final report, with parasitics extracted from the routed layout,
gives the figures below. They are estimates, since the SRAMs have typical
views only, and they are not sign-off's.

========================= ================
Figure                    kvq_packer
========================= ================
Setup WNS, TNS            -52.2 ps, -817 ps
Hold WNS, TNS             -16.5 ps, -330 ps
Router violations         0
Cell area (standard)      5,216.0 um2
Timing repair buffers     807.9 um2
Utilization               57.3%
Power (flow's estimate)   113.2 mW
========================= ================

The setup misses are the ones found at global route (-52.1 ps), since
repair at global route was left out. They go to the ECO stage.

The scan flush on the packer's final netlist passed:

.. code-block:: text

   PASS  chain 0: scan_in[0] to scan_out[0], 3203 flops, non-inverting, 257 bits compared
   PASS  chain 1: scan_in[1] to scan_out[1], 3204 flops, non-inverting, 256 bits compared
   SCAN FLUSH PASS  2 chains, 3460 cycles

6 Packer sign-off run
=====================

``signoff run signoff/kvq_packer.toml -j 6`` ran whole on the routed packer
in 20 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL kvq_packer (not signed off): 24 passed; failed: gatesim, slack, electrical, record
   fail setup/func/SS: -0.058137 ns (at least 0), ln_data[278] to beat_data[278]$_DFF_P_/D; 204 of 13398 endpoints miss
   fail hold/func/FF: -0.014898 ns (at least 0), stage_data[432]$_DFF_P_/QN to u_buffer.g_bank[3].u_bank.u_ram/wd_in[48]; 48 of 13398 endpoints miss
   fail slew/func/SS: 63 pins over; worst place5505/A 0.5014 ns (at most 0.32)
   fail synth/test=workload: fails from seed1, seed3: %Error: kvq_lane.sv:548: Assertion failed in kvq_tb.dut.u_lane1

Its main figures are the IR drop (0.353%, 2.47 mV, against the packer's
1.0%), power 43.6 mW on the workload, clock latency 296 ps, register skew
54 ps, clock slew 36 ps and port skew 16 ps. DRC, LVS, the bench, coverage,
mutants, equivalence and the clock checks pass. The gate-simulation
failure comes from the lane's RTL, which the top-level bench simulates
beside the packer's netlist: from random starts, a hand-off assertion fires
before the lane's pipelined reset has reached it. Each miss stands in
signoff/pending.

7 Packer sign-off rerun
=======================

After the assertions were armed only after a full reset (commit
``f4746f7``, simulation-only code, netlists unchanged byte for byte), the
packer's whole run passed gate simulation from every start and wrote its
figures to runs/signoff.csv. It ends OPEN on its listed slack and electrical
rows, with the same figures as above (runs/signoff_kvq_packer.txt).

8 Lane detailed routing
=======================

The lane was routed again from its global route of section 2, on 8
threads beside other runs. Detailed routing took 3 hours 14 minutes. It
reached two violations in its 16th pass and kept them through its last:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_tile_buffer.g_bank\[0\].u_bank.u_ram net:u_tile_buffer.g_bank\[1\].u_bank.read_data\[0\]
     bbox = (17.2360, 42.5760) - (17.2600, 42.6240) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_tile_buffer.g_bank\[2\].u_bank.u_ram net:u_tile_buffer.g_bank\[3\].u_bank.read_data\[0\]
     bbox = (122.2760, 42.5760) - (122.3000, 42.6240) on Layer M4

The violations fell as listed below. The first three passes covered the
whole die and took 45 to 52 minutes each; the rest worked around the
markers, most of them at the west end of the ``in_`` pins (x 20 to 30 um,
y 120 to 130 um).

.. table:: Lane detailed-route violations by pass

   ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   Pass  0      1     2     3     4     5     7     10    12    14    16-51
   ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
   Count 19,880 2,891 2,274 235   166   148   126   90    27    5     2
   ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Both remaining markers sit where bank 1's lowest read pin (``read_data[0]``
on M4) meets bank 0's obstruction across the gap between the stacked banks,
in both bank columns. The route into that pin runs closer to the lower bank
than M4's spacing allows. The gap between the banks of a column is the
cause, and is not yet changed. The flow's final report on the routed lane
gives setup at -47.2 ps (TNS -1,608.7 ps) at the slow corner, the same as at
global route (-46.5 ps).

9 Lane bank spacing
===================

The two markers of section 8 come from the floorplan. The stacked banks of
each column abut at y = 42.576 um, and the upper bank's lowest read pin
(``rd_out[0]``, an M4 rectangle 0.048 to 0.072 um above the macro's lower
edge) lies 48 nm from the lower bank's M4 obstruction, which covers the
whole macro. The technology LEF sets ``USEMINSPACING OBS OFF``, so the
obstruction counts as wide metal, and its spacing table then asks for
72 nm. No route into the pin can meet that, so the router kept the marker.

Two banks were placed alone in a small layout at several gaps and routed
with the flow's router. At abutment it found the same marker, and at a gap
of 0.048 um it found none, in either orientation. A gap of 0.024 um was
snapped back to abutment. Mirroring does not help, since both macro edges
carry an M4 shape 48 nm inside.

.. table:: Bank stack gap and router markers

   ========= =========== =======
   Gap (um)  Orientation Markers
   ========= =========== =======
   0         MY or R0    1
   0.024     MY          1
   0.048     MY or R0    0
   ========= =========== =======

The upper banks are now placed one M4 pitch (0.048 um) above the lower
ones (flow/kvq_lane/floorplan.tcl). The bank height is a whole number of
pitches, so both banks of a column stay on track. The lane outline and the
channels do not change. The lane has not been routed with this floorplan.
