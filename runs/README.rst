.. ============================================================================
.. README.rst  Table of runs
.. ============================================================================

===============
Jamuna-KVQ runs
===============

1 Layout runs
=============

Each layout run is listed below with the stage it reached and its figures at
the slow corner. Placed hold is with ideal clocks, before any hold repair.
Later figures are after the clock tree (4_1), at global route (5_1) or in
detailed routing (5_2, violations at the last count) or final (6, extracted parasitics, router violations). The first routing rows
are the failed global routes, with their overflow, and the next ones the
reruns after the pin fixes. A dash means the stage that gives the figure was
not reached. In top_congestion, the first 5_1 row is the probe at the
first settings and the second the flow's route at 10% derating, and the
4_1 row without figures is the run on the routed views that stopped at the
resizer's buffer limit, and the last one its rerun with chains ordered by
clock kind and a 5 ps hold margin. The first eco_trial row gives the figures before its repairs,
and the second those after its repairs on the final report's parasitics, with the router's count at
its fourth pass, where it stopped with an error (runs/eco_trial.rst). The top_congestion 5_2 row
is its detailed route at the 51st pass, and the 6 row the top finished from a route cut to six passes,
with the sign-off run's slack. The margin_5ps rows are the rebuilds with a 5 ps hold margin
and repair at global route (runs/hold_buffers.rst, section 4). The rebuild rows are the
partitions' rebuild through the changed flow and the trial top on the first
pass's views (runs/rebuild.rst): the lane's first global route, which
stopped on EST-0005 with 217 congested gcells, its second, and the routes
at their last pass when the record was written. The budgets rows are the partitions
placed again on the new port loads and transition budget (runs/rebuild.rst,
section 5). The derating rows are the partitions' routes from those trees with M2
and M3 derated at global route, at their last pass when the machine was
replaced (runs/route_time.rst, section 3). The rebuild2 rows are the rebuild from
synthesis on the new machine (runs/route_time.rst, section 4): the lane's
first route with its beat pins packed, stopped at its 45th pass, then its
global and detailed route with the pins spread. The packer's 6 row is its
final database after the ECO stage, with the sign-off run's slack
(runs/signoff_kvq_packer.txt). The eco_rounds rows are the ECO stage's
rounds (runs/eco_trial.rst, section 5): the 5_5 rows give the stage's own
figures on its extraction after each round's reroute (round 1, then round
2), with the router's count, and the 6 rows the final database with the
sign-off run's slack and hold. The top_rebuild rows are the lane's third
ECO round with a full route (stage's figures, then the final database with
the sign-off run's slack and hold) and the top rebuilt on the partitions'
final views (runs/top_rebuild.rst): the global routes of its first try
(no transition limit on the partitions' inputs), its second (registers
balanced to the 275 ps target) and its third, the third's detailed route,
the ECO stage's first and second rounds (stage's figures after each
reroute), and the final database with the sign-off run's slack and hold. The
vt_swap rows are the threshold swap after the ECO stage on both partitions
(runs/vt_swap.rst): the stage's own figures at SS (setup) and FF (hold),
then the final databases with the sign-off run's slack and hold. The top_vt
rows are the top rebuilt on those views (runs/top_vt.rst): the global route
of its first try (default layer assignment) and of its second
(resistance-aware), the second's detailed route, the ECO stage's two rounds
(stage's figures after each reroute), the threshold swap (its report
sessions) and the final database with the sign-off run's slack and hold.
The top_views rows are the top's ECO, threshold swap and final stages again
on the partitions' tabled views of run views_tables (runs/top_views.rst):
the ECO stage's two rounds (stage's figures after each reroute), the
threshold swap with its clock step (its report sessions) and the final
database with the sign-off run's slack and hold. The top_outputs and
top_porthold rows are the same stages on the views whose outputs are timed
at the port (run views_outputs, runs/views_outputs.rst), the second with
10 ps more hold margin at SS on the top's input paths. The release_run rows
are the partitions of the first ``make signoff`` from a clean checkout
(runs/release_run.rst): the ECO stage's figures after its last reroute, with
the router's markers, and the final databases with the sign-off run's slack
and hold; the packer's 6 row carries the four markers that its sign-off run
failed on (routing and LVS). The release_run2 rows are the same from the second
clean run (runs/release_run2.rst), whose packer stage stopped after its
second round's reroute on the same four markers; its packer row is round
1's reroute. The release_run3 rows are the partitions rebuilt on the
present RTL (runs/release_run3.rst): the lane's first and second global
routes after repair, its detailed route on the ECO's extraction, rounds 1 and 2's
reroutes, and
the packer's detailed route with the pin-band keep-out and its ECO rounds'
reroutes, the second ending on one short. The release_run4 rows are the
partitions built again from a clean checkout on the same inputs
(runs/release_run4.rst): each level's global route after repair, its
detailed route on the ECO stage's extraction, round 1's reroute, the
threshold swap (slow-corner setup, fast-corner hold) and, for the lane, the
sign-off run's slack and hold. The packer's sign-off run failed on one
output slew (runs/release_run4.rst, section 5). The release_run5 rows are
the partitions built again with the ECO's port buffers
(runs/release_run5.rst): each level's global route after repair, its
detailed route on the ECO stage's extraction and its ECO round 1 repairs
(before the reroute, on global-route or placement estimates of the changed
nets), with the port buffers on the packer.

================== ========== ===== ======== ======== ========== ======== ====== ===============
Run                Level      Stage WNS (ps) TNS (ps) Hold (ps)  Overflow DRC    Cell area (um2)
================== ========== ===== ======== ======== ========== ======== ====== ===============
scan_enable_budget kvq_lane   3_5   -148.0   -933,792 -          -        -      -
placement_trial    kvq_lane   3_5   +23.3    0        -15.8 (FF) -        -      6,457.6
placement_trial    kvq_packer 3_5   +9.8     0        -4.6 (FF)  -        -      4,291.0
placement_trial    jamuna_kvq 3_5   +4.1     0        -0.9 (FF)  -        -      2,194.0
routing            kvq_packer 5_1   -        -        -          15,615   -      -
routing            kvq_lane   5_1   -        -        -          12       -      -
routing            kvq_packer 5_1   -52.1    -802     -30.9      0        -      5,216.0
routing            kvq_lane   5_1   -46.5    -4,862   -17.5      0        -      7,684.6
routing            kvq_packer 6     -52.2    -817     -16.5      0        0      5,216.0
routing            kvq_lane   5_2   -        -        -          0        14,830 7,684.6
htree_trial        jamuna_kvq 4_1   -22.95   -        +15.0      -        -      2,822.5
routing            kvq_lane   6     -47.2    -1,609   -10.9      0        2      7,623.0
top_congestion     jamuna_kvq 5_1   -        -        -          2,771    -      -
top_congestion     jamuna_kvq 4_1   -8.7     -        +15.0      -        -      2,810.9
top_congestion     jamuna_kvq 5_1   -        -        -          322      -      -
top_congestion     jamuna_kvq 4_1   -        -        -          -        -      -
top_congestion     jamuna_kvq 4_1   -17.6    -        +5.0       -        -      2,543.0
eco_trial          kvq_packer 5_4   -55.1    -1,175   -16.5      -        -      -
eco_trial          kvq_packer 5_4   -0.3     -0.6     -1.0       -        34     -
top_congestion     jamuna_kvq 5_2   -        -        -          0        25     -
top_congestion     jamuna_kvq 6     -2.8     -3.9     -6.6 (FF)  0        79     2,543.0
margin_5ps         kvq_packer 5_1   +0.13    0        +5.06      0        -      4,985.0
margin_5ps         kvq_lane   4_1   +1.99    -        -11.23     -        -      7,242.4
rebuild            kvq_lane   5_1   -        -        -          217      -      -
rebuild            kvq_lane   5_1   -143.1   -4,184   +5.0       0        -      -
rebuild            kvq_lane   5_2   -        -        -          0        2,989  -
rebuild            kvq_packer 5_2   -        -        -          0        19     -
rebuild            jamuna_kvq 4_1   -28.5    -        +5.0       -        -      -
rebuild            jamuna_kvq 5_2   -        -        -          0        8,202  -
budgets            kvq_lane   3_5   +26.3    0        -16.2 (FF) -        -      6,448.0
budgets            kvq_packer 3_5   +2.8     0        +5.9 (FF)  -        -      4,299.8
budgets            kvq_lane   4_1   +0.01    -        -11.88     -        -      7,253.8
budgets            kvq_packer 4_1   +0.01    -        +0.20      -        -      4,956.4
derating           kvq_lane   5_1   -23.5    -115     -7.1       9        -      -
derating           kvq_lane   5_2   -        -        -          9        16,180 -
derating           kvq_packer 5_1   -1.3     -5       -          0        -      -
derating           kvq_packer 5_2   -        -        -          0        911    -
rebuild2           kvq_packer 5_1   -1.3     -5       -          0        -      -
rebuild2           kvq_packer 5_2   -        -        -          0        0      -
rebuild2           kvq_lane   5_2   -        -        -          0        13     -
rebuild2           kvq_lane   5_1   -8.2     -        -          0        -      -
rebuild2           kvq_lane   5_2   -        -        -          0        0      -
rebuild2           kvq_packer 6     -4.2     -4.6     +1.2       0        0      5,017.7
eco_rounds         kvq_packer 5_5   +3.6     0        +1.2       -        0      -
eco_rounds         kvq_packer 6     +5.0     0        +2.8       -        0      5,021.2
eco_rounds         kvq_lane   5_5   -18.8    -388     +1.5       -        0      -
eco_rounds         kvq_lane   5_5   -11.6    -36      +2.5       -        0      -
eco_rounds         kvq_lane   6     -11.6    -37      +3.0       -        0      7,396.1
top_rebuild        kvq_lane   5_5   -9.9     -24.5    +2.2       -        0      -
top_rebuild        kvq_lane   6     -9.7     -23.7    +3.6       -        0      7,398.8
top_rebuild        jamuna_kvq 5_1   -75.0    -284.8   +5.0       0        -      -
top_rebuild        jamuna_kvq 5_1   -64.0    -        -          0        -      -
top_rebuild        jamuna_kvq 5_1   -2.4     -3.0     -0.4       0        -      -
top_rebuild        jamuna_kvq 5_2   -        -        -          0        0      -
top_rebuild        jamuna_kvq 5_5   -5.7     -12.5    +0.6       -        0      -
top_rebuild        jamuna_kvq 5_5   -11.6    -33.5    +4.1       -        0      -
top_rebuild        jamuna_kvq 6     -11.6    -33.5    +4.3       -        0      2,703.2
vt_swap            kvq_lane   5_7   +5.2     0        +3.7 (FF)  -        -      -
vt_swap            kvq_packer 5_7   +6.3     0        +2.8 (FF)  -        -      -
vt_swap            kvq_lane   6     +4.1     0        +3.6       -        0      7,398.8
vt_swap            kvq_packer 6     +6.4     0        +2.8       -        0      5,021.2
top_vt             jamuna_kvq 5_1   -45.5    -213.3   +5.0       0        -      -
top_vt             jamuna_kvq 5_1   -7.0     -19.2    +5.0       0        -      -
top_vt             jamuna_kvq 5_2   -        -        -          0        0      -
top_vt             jamuna_kvq 5_5   -13.1    -56.9    +2.2       -        0      -
top_vt             jamuna_kvq 5_5   -31.3    -112.8   +3.8       -        0      -
top_vt             jamuna_kvq 5_7   -11.6    -11.6    +4.6 (FF)  -        -      -
top_vt             jamuna_kvq 6     -11.6    -11.6    +4.6       -        0      2,698.9
top_views          jamuna_kvq 5_5   -8.4     -25.5    -4.5       -        0      -
top_views          jamuna_kvq 5_5   -17.5    -72.1    +2.4       -        0      -
top_views          jamuna_kvq 5_7   +7.6     0        +2.2 (FF)  -        -      -
top_views          jamuna_kvq 6     +7.6     0        +2.2       -        0      2,681.4
top_outputs        jamuna_kvq 5_5   -10.4    -26.0    -3.3       -        0      -
top_outputs        jamuna_kvq 5_5   -14.5    -53.9    +3.0       -        0      -
top_outputs        jamuna_kvq 5_7   +6.3     0        +2.9 (FF)  -        -      -
top_outputs        jamuna_kvq 6     +6.8     0        +2.9       -        0      2,682.5
top_porthold       jamuna_kvq 5_5   -10.8    -22.5    -2.8       -        0      -
top_porthold       jamuna_kvq 5_5   -14.1    -54.1    +2.6       -        0      -
top_porthold       jamuna_kvq 5_7   +5.4     0        +2.7 (FF)  -        -      -
top_porthold       jamuna_kvq 6     +5.8     0        +2.7        -        0      2,684.2
release_run        kvq_lane   5_5   -9.9     -24.5    +2.2       -        0      -
release_run        kvq_lane   6     +4.1     0        +3.6       -        0      7,398.8
release_run        kvq_packer 5_5   +4.6     0        +2.6       -        4      -
release_run        kvq_packer 6     +6.5     0        +3.1       -        4      5,023.7
release_run2       kvq_lane   5_5   -9.9     -24.5    +2.2       -        0      -
release_run2       kvq_lane   6     +4.1     0        +3.6       -        0      7,398.8
release_run2       kvq_packer 5_5   -3.5     -3.7     -0.2       -        0      -
release_run3       kvq_lane   5_1   -106.2   -26,972  -83.7      0        -      -
release_run3       kvq_lane   5_1   -37.0    -120.2   -2.7       0        -      -
release_run3       kvq_lane   5_2   -3.3     -3.3     -15.8      -        0      -
release_run3       kvq_lane   5_5   -9.6     -20.6    +2.0       -        0      -
release_run3       kvq_lane   5_5   +3.0     0        +2.6       -        0      -
release_run3       kvq_packer 5_2   +2.2     0        -18.8      0        0      -
release_run3       kvq_packer 5_5   -4.2     -4.7     -2.6       -        0      -
release_run3       kvq_packer 5_5   -        -        -          -        1      -
release_run4       kvq_lane   5_1   -37.0    -120.2   -2.7       0        -      -
release_run4       kvq_lane   5_2   -3.3     -3.3     -15.8      -        0      -
release_run4       kvq_packer 5_1   -12.9    -12.9    +5.0       0        -      -
release_run4       kvq_packer 5_2   -10.4    -13.1    -20.0      -        0      -
release_run4       kvq_lane   5_5   -9.6     -20.6    +2.0       -        0      -
release_run4       kvq_lane   5_7   +5.8     0        +3.4 (FF)  -        -      -
release_run4       kvq_lane   6     +5.8     0        +3.4       -        0      7,430
release_run4       kvq_packer 5_5   -4.6     -13.4    +1.6       -        0      -
release_run4       kvq_packer 5_7   +5.1     0        +2.5 (FF)  -        -      -
release_run5       kvq_lane   5_1   -37.0    -120.2   -2.7       0        -      -
release_run5       kvq_packer 5_1   -12.9    -12.9    +5.0       0        -      -
release_run5       kvq_lane   5_2   -3.3     -3.3     -15.8      -        0      -
release_run5       kvq_packer 5_2   -10.4    -13.1    -20.0      -        0      -
release_run5       kvq_lane   5_5   +3.1     0        +0.9       -        -      -
release_run5       kvq_packer 5_5   +4.4     0        +5.0       -        -      -
================== ========== ===== ======== ======== ========== ======== ====== ===============

2 Verification runs
===================

The verification runs that decided something are listed below.

================== =============================================== ===================================
Run                Result                                          Record
================== =============================================== ===================================
bench, 8 paths     10 of 11 runs pass; workload 31.752 < 31.84     datapaths.rst
bench, 4 paths     11 of 11 runs pass; workload 16.000             datapaths.rst
lane mutants       no run: the Yosys reading lost codes            synthesis_read.rst
lane mutants       28 of 30 and 19 of 20 caught                    synthesis_read.rst
packer mutants     24 of 30 caught, then 26 of 30 with new tests   mutants below
top mutants        30 of 30 and 19 of 20 caught                    mutants below
packer scan flush  final netlist of eco_rounds: 2 chains, 6,407    make scan-flush-kvq_packer
                   flops, both seeds pass                          SIM_STAGE=6_final
lane scan flush    final netlist of eco_rounds: 2 chains, 8,699    make scan-flush-kvq_lane
                   flops, both seeds pass                          SIM_STAGE=6_final
lane scan flush    final netlist of top_rebuild: 2 chains, 8,699   make scan-flush-kvq_lane
                   flops, two flushes around a capture pass        SIM_STAGE=6_final
top scan flush     final netlists of top_rebuild (top, lane) and   make scan-flush-jamuna_kvq
                   eco_rounds (packer): 12 chains, 4,287 top       SIM_STAGE=6_final
                   flops, two flushes around a capture pass
packer scan flush  final netlist of vt_swap (2 SLVT cells): 2      make scan-flush-kvq_packer
                   chains, 6,407 flops, two flushes around a       SIM_STAGE=6_final
                   capture pass
lane scan flush    final netlist of vt_swap (15 SLVT cells): 2     make scan-flush-kvq_lane
                   chains, 8,699 flops, two flushes around a       SIM_STAGE=6_final
                   capture pass
top scan flush     final netlists of top_vt (top) and vt_swap      make scan-flush-jamuna_kvq
                   (partitions): 12 chains, 4,287 top flops, two   SIM_STAGE=6_final
                   flushes around a capture pass
top scan flush     final netlists of top_views (top, 25 SLVT       make scan-flush-jamuna_kvq
                   cells) and vt_swap (partitions): 12 chains,     SIM_STAGE=6_final
                   4,287 top flops, two flushes around a capture
                   pass
top scan flush     final netlists of top_porthold (top, 19 SLVT    make scan-flush-jamuna_kvq
                   cells) and vt_swap (partitions): 12 chains,     SIM_STAGE=6_final
                   4,287 top flops, two flushes around a capture
                   pass
================== =============================================== ===================================

The packer's survivors led to three new kinds of stimulus in the bench: a
receiver that returns credits while ``eg_active`` is low, elements with
exponents 0xF8 to 0xFE, and the ``handoff`` case, in which a lane stalls
between a descriptor and its scale beats while one-token tiles close. Four
packer survivors and four lane and top survivors change nothing at the ports
under legal stimulus (a conservative ready window, a half-cycle early load of
a slot that is not read, extra tile-buffer writes to a word already read, and
a datapath enable whose extra loads are never used). They stay as survivors.
