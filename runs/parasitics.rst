.. ============================================================================
.. parasitics.rst  Global-route parasitics against extraction
.. ============================================================================

==========================================
Global-route parasitics against extraction
==========================================

1 Comparison
============

The partitions repair timing at global route on parasitics that the resizer
estimates from the global-route guides with the platform's layer values
(``set_layer_rc`` in the platform's setRC.tcl). After detailed routing the
same netlist is timed on OpenRCX parasitics from the kit's extraction rules
(``5_4_extract.spef``, written by flow/scripts/eco_extract.tcl). This record
measures how far the two are apart on the routed databases of the current
rebuild, and which layer values would let the repairs at global route hold.

The databases below are the flow's own, copied before use.

========== ============================================== ================
Level      File                                           sha256, first 16
========== ============================================== ================
kvq_packer build/kvq_packer/results/.../5_3_fillcell.odb  90ef27bd671fbd32
kvq_packer build/kvq_packer/results/.../5_4_extract.spef  1c02bd7a7f81d4e8
kvq_lane   build/kvq_lane/results/.../5_3_fillcell.odb    eee1b9767b32281d
kvq_lane   build/kvq_lane/results/.../5_4_extract.spef    ffe4ec57911a16b0
========== ============================================== ================

The routed database keeps the global route's guides, so
``estimate_parasitics -global_routing`` on ``5_3_fillcell.odb`` gives the
estimate of the global-route stage. On the packer, ``5_1_grt.odb`` and
``5_3_fillcell.odb`` both gave 7.7208 fF on net ``_00001_`` and the same worst
slacks at both corners. The clock wire value of flow/scripts/cts_pre.tcl
(``set_wire_rc -clock -layer M5``) is read by placement estimates only. With
``set_wire_rc`` at 1 kohm/um and 1 fF/um for clock and signal nets, the
global-route estimate of ``clknet_leaf_116_clk_regs`` stayed at 4.1937 fF.

flow/scripts/rc_compare.tcl makes the comparison. It runs through the
flow's ``run`` target on a copy of a level's results folder:

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/kvq_packer/config.mk \
     WORK_HOME=<copy> BUILD_DIR=<copy> NUM_CORES=2 \
     run RUN_SCRIPT=$PWD/flow/scripts/rc_compare.tcl RUN_LOG_NAME_STEM=rc_compare

It reads ``5_3_fillcell.odb``, ``5_route.sdc`` and ``5_4_extract.spef``
(``RC_COMPARE_DB``, ``RC_COMPARE_SDC`` and ``RC_COMPARE_SPEF`` name others),
fits layer values, and times trial values, which are the fitted ones unless
``RC_COMPARE_LAYER_RC`` names a file of ``set_layer_rc`` lines. The tables go
to ``rc_compare.rpt`` in the reports folder and every net's data to
``rc_compare/nets.csv`` in the objects folder. A run took 2.5 minutes on the
packer and 3.5 minutes on the lane. The script stops when an input is
missing or when no sampled net is in both the estimate and the SPEF:

.. code-block:: text

   Error: rc_compare.tcl, 20 rc_compare: .../no_such.spef is missing
   Error: rc_compare.tcl, 20 rc_compare: .../base/no_such.odb is missing
   Error: rc_compare.tcl, 398 rc_compare: no sampled net is in both the estimate and .../empty_nets.spef

The sample takes up to 30 signal nets from each length class (under 10 um,
10 to 50 um, over 50 um) and dominant routed layer, and up to 30 clock nets a
layer, spread over their lengths. Each net's wire capacitance (ground and
coupling), its resistance from the driver to the load that is farthest in
the extraction, and the wire delay to that load (late arrivals at the slow
corner, mean of rise and fall) are compared. Every endpoint is then timed at
both corners with the estimate and with the SPEF.

2 Nets
======

With the platform values the estimate over the extraction is as listed
below, each ratio taken over the summed values of a group.

======== ====== ===== ===== ===== ====== ===== ===== =====
Group    Packer C     R far Delay Lane   C     R far Delay
         nets                     nets
======== ====== ===== ===== ===== ====== ===== ===== =====
Short    120    1.137 1.079 1.060 120    1.371 1.164 1.373
Medium   120    1.051 1.011 0.916 120    1.129 0.958 0.897
Long     95     1.013 0.992 0.898 113    1.155 1.017 1.028
M2       65     1.104 1.145 1.172 83     1.263 1.118 1.115
M3       90     1.061 0.980 0.912 90     1.147 0.907 0.931
M4       90     1.001 0.964 0.850 90     1.143 1.027 1.057
M5       90     1.006 1.013 0.891 90     1.098 1.002 0.958
Clock    120    1.065 0.997 1.035 120    1.255 1.022 1.163
All      455    1.037 1.003 0.918 473    1.171 1.012 1.023
======== ====== ===== ===== ===== ====== ===== ===== =====

Over every routed signal net (nets.csv) the estimate's capacitance is 9.2%
high on the packer and 22.9% on the lane, and most of it sits on short nets
(38.7% and 52.3% high, medians 1.60 and 1.82). The estimate has 1.84 times
the routed M2 length on the packer and 2.08 times on the lane, 0.34 um of M2
a pin on both levels, which fits a stub from each pin to its gcell. On M3 to
M5 its lengths are within 8% of the routed ones. The resistance to the
farthest load agrees on average, but on some long nets the routed path is
longer than the estimate's (section 4).

3 Layers
========

The unit values of each layer are listed below, resistance in kohm/um and
capacitance in fF/um. "Routed" is a fit of every signal net's extracted
totals to its routed length on each layer, with a term for each pin and each
via. "Rules" is the resistance in the RCX rules' RESOVER table at minimum
width.

===== ======== ======== ======== ======== ======== ======== ========
Layer Platform Routed   Routed   Rules    Platform Routed   Routed
      R        R packer R lane   R        C        C packer C lane
===== ======== ======== ======== ======== ======== ======== ========
M2    0.0462   0.0299   0.0299   0.0297   0.1845   0.1639   0.1507
M3    0.0363   0.0313   0.0312   0.0313   0.1540   0.1514   0.1547
M4    0.0203   0.0176   0.0179   0.0180   0.1894   0.2023   0.1693
M5    0.0193   0.0184   0.0182   0.0190   0.1716   0.1710   0.1517
===== ======== ======== ======== ======== ======== ======== ========

The routed fits give 0.0162 and 0.0171 fF a pin and 17.6 ohm a via on both
levels, against the platform's 17.2 ohm (V1 to V3). The routed resistance is
within 4% of the rules and 5% (M5) to 35% (M2) below the platform's, but the
estimate's shorter paths make up for it. The routed capacitance of M4 and M5
differs between the levels, because coupling makes up 59% of the packer's
extracted capacitance and 55% of the lane's.

The values that bring the estimate closest to the extraction on each level
are listed below. They are least-squares scales on the platform values:
capacitance over every signal net, and resistance to the farthest load over
the sampled signal nets with the vias held at the platform's values, since
the routed fit gives the vias about the platform's resistance. The last
column is the estimate's length on the layer over the routed length.

===== ======== ======== ======== ======== ============
Layer R packer C packer R lane   C lane   Length ratio
                                          packer, lane
===== ======== ======== ======== ======== ============
M2    0.0369   0.1041   0.0322   0.1088   1.84, 2.08
M3    0.0361   0.1606   0.0399   0.1673   0.99, 0.98
M4    0.0250   0.2069   0.0186   0.1685   0.96, 0.93
M5    0.0182   0.1701   0.0201   0.1515   1.01, 1.00
===== ======== ======== ======== ======== ============

M2 and M3 move the same way on both levels (M2 capacitance 0.56 and 0.59 of
the platform's, M3 1.04 and 1.09). M4 and M5 do not (packer 1.09 and 0.99,
lane 0.89 and 0.88).

4 Timing with the platform values
=================================

Endpoint slacks with the estimate against those with the extraction are
listed below. The median is taken over the estimate less the extraction, so
a negative setup median is a pessimistic estimate and a positive hold median
an optimistic one.

====== ======== ========= ======== =========== ====== ======
Level  Check    WNS       WNS      Over 5 ps   Mean   Median
                extracted estimate apart       (ps)   (ps)
====== ======== ========= ======== =========== ====== ======
Packer SS setup -13.90    -1.31    11592/20374 10.08  -5.64
Packer SS hold  8.64      7.48     7608/20374  5.92   +2.70
Packer FF setup 82.93     82.81    12252/20374 12.01  -6.29
Packer FF hold  -5.81     2.58     7772/20374  9.75   +3.34
Lane   SS setup -2.37     -8.23    18895/26906 15.03  -8.34
Lane   SS hold  11.32     15.26    15829/26906 10.04  +4.84
Lane   FF setup 88.99     84.99    18645/26906 18.27  -7.99
Lane   FF hold  -9.95     4.61     15165/26906 14.36  +4.74
====== ======== ========= ======== =========== ====== ======

The bulk of the setup slacks is pessimistic, but the packer's worst
endpoints are not. Of its 277 endpoints under 25 ps of extracted setup slack
at SS, 13 are more than 5 ps better in the estimate, by up to 15.4 ps.
``stage_data[124]`` goes from -1.24 ps to -13.90 ps. On its path the stage
behind one 39-load net (driver ``place3971``) is 22 ps slower after routing,
and the routed path to ``_40742_`` has 4.3 kohm against the estimate's 3.5
kohm. On the lane no such endpoint is more than 4.7 ps better. Hold at FF is
optimistic on both levels (609 and 411 endpoints under 25 ps more than 5 ps
better), and the 10 and 54 endpoints that fail hold after routing all pass in
the estimate. All 54 of the lane's and 4 of the packer's are SRAM inputs
(``wd_in``, ``wdata_in``, ``addr_in``, ``raddr_in``), whose clocks come
through branches of their own.

The clock tree is estimated late. The mean register clock arrival is listed
below.

====== ========= ========= ========= =========
Level  SS late   SS late   FF early  FF early
       extracted estimate  extracted estimate
====== ========= ========= ========= =========
Packer 277.7 ps  295.7 ps  138.2 ps  150.6 ps
Lane   299.2 ps  330.3 ps  148.9 ps  168.7 ps
====== ========= ========= ========= =========

Most of it comes from the upper tree. Its trunk nets (``clk``,
``clk_pad_net_05653``, ``clknet_0_clk_regs`` and ``clknet_1_*_0_clk_regs``)
carry 31% to 56% more capacitance in the estimate than in the extraction,
because they run with few neighbours and coupling makes up only 30% to 46% of
their extracted capacitance. Signal nets on the same layers agree, so no
value a layer can follow this. A later tree shifts its branches by different
amounts, which is where much of the hold disagreement comes from.

5 Layer values tried
====================

Each set was timed on both levels with ``RC_COMPARE_LAYER_RC``. The table
gives the mean slack distance in ps, the endpoints under 25 ps of extracted
slack that the estimate sees more than 5 ps better (with the largest
difference), and the endpoints that fail setup at SS in the estimate, with
the extraction's count in parentheses.

============ ====== ======== ======= ============= ======= ==========
Set          Level  Mean SS  Mean FF SS setup near FF hold SS setup
                    setup    hold    failure       near    failing
============ ====== ======== ======= ============= ======= ==========
Platform     Packer 10.08    9.75    13 (15.4 ps)  609     5 (6)
Platform     Lane   15.03    14.36   0 (4.7 ps)    411     3 (2)
Packer fit   Packer 5.65     7.23    13 (35.1 ps)  262     34
Packer fit   Lane   9.23     11.30   51 (27.5 ps)  305     1
Lane fit     Lane   7.22     9.88    63 (34.7 ps)  258     1
Proposed     Packer 13.14    10.90   0 (1.3 ps)    792     85
Proposed     Lane   17.76    15.59   0 (1.9 ps)    382     21
============ ====== ======== ======= ============= ======= ==========

The fitted values cut the mean distance by a quarter to a half on the level
they were fitted on, and the packer's values do about as much on the lane. They
make the worst setup endpoints more optimistic, though, and this follows
M2's capacitance. With M2 at 0.7 and 0.8 of the platform's (M3 to M5 as
proposed) the packer's largest optimistic setup difference was 20.9 and 13.2
ps, and with M2 at the platform's value 1.3 ps. Resistance set to the routed
unit values traded a better fast corner for a worse slow corner, and
resistance raised 13% to match the long nets' wire delay made every mean
distance worse.

6 Proposed layer values
=======================

The proposed values are the packer's fit on M3 to M5, rounded to three
digits, with M2 and the vias kept at the platform's values:

.. code-block:: tcl

   set_layer_rc -layer M3 -resistance 3.61e-02 -capacitance 1.61e-01
   set_layer_rc -layer M4 -resistance 2.50e-02 -capacitance 2.07e-01
   set_layer_rc -layer M5 -resistance 1.82e-02 -capacitance 1.70e-01

With them, on both databases, no endpoint within 25 ps of failing setup at
SS after routing is more than 1.9 ps better at global route, against 15.4 ps
on the packer with the platform's values. The lane, on which the values were
not fitted, shows the same. All 6 endpoints that fail setup on the routed
packer fail in its estimate with these values, each by more than after
routing, where the platform's values flag 1 of them. The lane's 2 fail with
either. The cost is a pessimistic estimate (median 8.0 ps on the packer and
9.8 ps on the lane at SS), so the repair works on 85 and 21 endpoints where
6 and 2 fail after routing.

These values do not make hold agree. Hold at FF stays optimistic (median
+3.6 and +4.8 ps), since its errors come from the clock tree and the SRAM
clock branches as far as measured (section 4), and it is left to the ECO on
extracted parasitics.

The values were applied in the measuring session only. A level would take
them through ``LAYER_PARASITICS_FILE``, which the flow's load.tcl sources in
place of the platform file, so that file must hold every line of the
platform's file with these three changed. The flow's detail_place.tcl sources
the platform file directly and would keep the old values.

7 Open points
=============

* The values rest on one routed database a level and the kit's one
  extraction corner. Sign-off's own extraction was not compared, and the top
  was not measured.
* Nothing was rebuilt with the proposed values, so their effect on the
  repairs themselves (cells added at global route, and what the ECO is left
  with) is unmeasured.
* The wire delay of the packer's medium and long nets is 8% to 10% under the
  extraction even where capacitance and path resistance agree. Its cause was
  not found.
* ``estimate_parasitics -spef_file`` leaves out the capacitance on pin nodes
  (0.030 fF a pin, 5.6% of the packer's estimated total), so a SPEF written
  that way times differently from the session (packer SS setup WNS -0.15 ps
  against -1.31 ps). The script takes each net's total from the SPEF header
  for that reason.
* The lane's first route was stopped before it finished, so the lane's
  figures come from its second route, with the beat pins spread
  (runs/route_time.rst, section 4).
