# Jamuna-KVQ

Jamuna-KVQ is the KV-cache transfer quantizer of the prefill die. It takes one
layer's keys and values as BF16 rows of 32 elements a cycle, quantizes them to
INT4 or INT8 in tiles of 16 tokens by 128 channels (keys per channel, values
per token), and sends the codes, scales and a CRC-32 as pages on a 512-bit
credit-based egress. It is built hierarchically in ASAP7 at 943 ps: the top
level `jamuna_kvq` holds four hardened `kvq_lane` partitions and one hardened
`kvq_packer`, with 28 SRAM macros in all.

<img src="runs/jamuna_kvq_routed.png" width="420" alt="Routed top level with the four lanes, the spine and the packer">
<img src="runs/kvq_lane_routed.png" width="200" alt="Routed lane with its four tile-buffer banks">
<img src="runs/kvq_packer_routed.png" width="60" alt="Routed packer with its four page buffer banks">

**Status: first full pass done at every level. Not signed off.** The lane,
the packer and the top are routed to GDS and each has run the whole
sign-off, which fails at every level on listed misses (signoff/pending). The
RTL is frozen at commit `094d0a5`, and has changed since only in
simulation-only assertion code (commit `f4746f7`, netlists unchanged). The
die is 378.000 x 293.760 um, 111,041.28 um2 (1.287:1), with the lane at
139.536 x 129.600 um and the packer at 65.664 x 293.760 um (doc/plan.rst,
section 6.4). The partitions' figures below come from runs of the flow
between commits `54be07f` and `1e0475a`, and the top's from the flow at
commit `d4a8c32` with its detailed route cut to six passes
(runs/top_congestion.rst, section 8). The flow has changed since commit
`f29d997` (lane synthesis and floorplan, repair at global route, a 5 ps hold
margin, the ECO stage, top pins and core), and no level has been rebuilt
through it to GDS. The last column names the record of each figure.

## Targets and results

The specification's targets are listed below against what has been measured
so far. Figures before detailed routing come from placement or global-route
parasitics, and all rest on the SRAMs' typical-only views, so they are
estimates.

| Target | Limit | Lane | Packer | Top | Source |
|---|---|---|---|---|---|
| Setup WNS, SS | >= 0 ps | -59.2 ps (sign-off, routed) | -58.1 ps (sign-off, routed) | -2.8 ps (sign-off, routed); -81.4 ps flat | runs/signoff_*.txt, runs/flat_timing.txt |
| Hold WNS, SS and FF | >= 0 ps | -8.0 ps FF (sign-off, routed) | +5.7 ps SS, -14.9 ps FF (sign-off, routed) | -6.6 ps FF (sign-off, routed); flat -12.7 ps SS, -14.6 ps FF | runs/signoff_*.txt, runs/flat_timing.txt |
| Port budgets (K/V 425, credit 470, egress 515, register 375 ps) | as stated | constrained | constrained | constrained | flow/sdc, early sign-off in CI |
| Utilization at RTL freeze | lane 55%, packer 52% | 54.84% | 51.85% | | make check-utilization |
| Plain channels | <= 12 um | | | 11.664 um, all four | make check-channels |
| Outline | about 1.3:1 | 139.536 x 129.600 um | 65.664 x 293.760 um | 378.000 x 293.760 um, 1.287:1 | doc/plan.rst, section 6.4 |
| Clock insertion | <= 595 ps | 297.5 ps (sign-off, routed) | 296 ps (sign-off, routed) | 555.0 ps SS, 325.3 ps FF, flat | runs/signoff_kvq_lane.txt, runs/flat_timing.txt |
| Skew | <= 100 ps | 53 ps (sign-off, routed) | 54 ps (sign-off, routed) | 234.6 ps SS, 132.3 ps FF flat, with the deliberate offsets; top port registers 145 ps from the mean (sign-off) | runs/flat_timing.txt, runs/signoff_jamuna_kvq.txt |
| Tap-to-tap spread | <= 20 ps, both corners | | | partitions 23.6 ps SS, 16.6 ps FF flat; the script's 137.1 ps takes the top's tap at the H-tree root | runs/flat_timing.txt |
| Hold buffers | <= 10% of cell area | 10.41% (routed); 6.66% at 5 ps (tree, rebuild) | 11.47% (routed); 8.82% at 5 ps (global route, rebuild) | 8.03% (routed); block 10.39% | make check-hold-buffers, runs/hold_buffers.rst |
| SLVT share | <= 32% of cells | 0% | 0% | 0% | make check-vt-mix |
| M7 reservation | one third free | | | 33.86% (routed) | make check-m7-reservation |
| Static IR drop | 1.0% / 1.0% / 1.5%, 2.5% per rail | 0.819% (5.73 mV), estimate | 0.353% (2.47 mV), estimate | 7.52% VDD (52.7 mV at the packer), VSS not run (grid cut), estimate | runs/signoff_*.txt |
| Coverage | 90% of lines and branches | 100%, 99.6% | 100%, 100% | 100%, 99.7% | CI (signoff coverage) |
| Throughput | 4 elements per cycle per datapath (>= 3.98) | | | 16.000 at 4 datapaths (4.000) | bench run workload |
| Size | 22,000 / 20,000 / 11,000 cells planned | 43,383 placed | 25,947 placed | 12,869 placed | runs/placement_trial.rst |

## What is closed and what is open

Closed:

* The specification (doc/interface.rst), the plan (doc/plan.rst), the
  review table (doc/design_review.rst) and the integration notes.
* The reference model (model/) and its generated cases (tests/cases/).
* The full RTL at every level and the self-checking testbench. All eleven
  runs pass, the mutant bars pass at every level, and line and branch
  coverage is at least 99.6% at every level, checked in CI.
* RTL freeze, with the outline above.
* The clock tree scripts: each partition's tree built to one latency target
  of 275 ps, SRAM clock branches 23 to 53 ps early, and the top's H-tree,
  on M6 and M7 over the partitions, from the south pin to one tap a partition, a tap for the top's
  registers and a late tap for the `in_` launch registers
  (flow/jamuna_kvq/clock_tree.tcl, with its tap report at both corners).
* The project's own scripts: scan flush through all 12 chains, the
  four-state reset check, flat timing with clock insertion, skew and tap
  spread, and the utilization, channel, hold-buffer, Vt, M7 and IR-split
  checks. Each is seen to fail on a bad input (`make *-fault`).
* `make signoff`, which rebuilds every level to GDS and runs the whole
  sign-off and those scripts.
* The first full pass: every level routed to GDS and run through the whole
  sign-off, the own scripts on the final databases (scan flush through all
  12 chains on the top's final netlist, flat timing at SS and FF in both
  modes, and the layout checks), and the top's congestion (finding B1).

Open (signoff/pending lists the misses with their figures):

* Every level has run the whole `signoff run`, and none passes. The lane
  passes 23 checks and the packer 24. The top passes 19, among them equiv,
  rtl, gatesim, bench, coverage, mutants, crossings and power, and fails
  slack, electrical, clocks, routing, grid, IR drop, DRC, LVS, levels and
  structure (runs/signoff_jamuna_kvq.txt). The structure miss was two
  address bits that the specification ignores, which are now listed, and a
  structure run alone then passes. The IR split cannot be judged without
  the top's drop figure.
* Both partitions miss setup by about 59 ps at SS on input-port paths, hold
  by 8 to 15 ps at FF into SRAM write data, and slew on 35 and 63 pins. The
  cause is the hold delay cell on each port bit from the tree step's 15 ps
  margin. Repair at global route with a 5 ps margin, in a rebuild of the
  packer, met setup (+0.13 ps) and hold, and brought its hold cells to
  8.82% (runs/hold_buffers.rst). The rebuild's detailed route had not
  finished.
* The ECO stage (flow/scripts/eco.tcl) repairs the packer's misses in
  minutes, but its reroute cost as much as a first route, and its trial
  stopped after four passes with a router error on a port net
  (runs/eco_trial.rst). The stage now leaves port nets alone, and has not
  completed on any level.
* The lane keeps two router spacing markers at its stacked banks, and its
  RTL comparison could not pair 158 registers by name. The causes are
  found, and the fixes (a 48 nm gap between the banks, register arrays
  mapped before synthesis) wait for the lane's rebuild
  (runs/routing.rst, section 9, runs/register_names.rst).
* The top's route kept 25 markers through 51 passes, all M6 pins touching
  or beside the supply straps at the side edges. Its GDS comes from a route
  cut to six passes, which keeps those and other markers. Its rows on the
  south edge have no VSS rail, which breaks the grid check and the VSS drop
  analysis. VDD drops 7.52% at the packer. Pin and core fixes are in the
  flow but the top has not been rebuilt (runs/top_congestion.rst).
* Flat timing (runs/flat_timing.txt) misses setup by 81.4 ps at SS and hold
  by 12.7 to 14.6 ps. The partitions' taps spread 23.6 ps at SS against
  20 ps. The script takes the top's tap at the H-tree root, because the top's
  registers hang on two taps, which gives a spread of 137.1 ps that does
  not measure the tap-to-tap target.
* Hold buffers are over 10% in both partitions and over the block.
* The taps arrive about 200 ps after the pin against a plan of 150 ps, and
  the launch registers reach 555 ps against the 595 ps limit.
* `QUANT_DATAPATHS` is 4, not the planned 8. The block has 263,537 cells,
  and the lane is about twice its planned size (runs/datapaths.rst).
* The lane's scan chains hold 4,409 and 4,410 flops and the packer's 3,203
  and 3,204, against the plan's 3,000.

## Using the repository

The tools that the project needs are the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. Only SIGNOFF
PASS is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (23 minutes from a clean clone on this 15-core machine when idle, 37 minutes beside two routing runs): model checks, bench, mutants and coverage at every level, the lane's placement with its floorplan and scan check, early sign-off runs |
| `make place`, `make place-LEVEL` | synthesis to detailed placement, under build/ |
| `make cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL` | clock tree, routing, the ECO on the routed database, and fill, final report, GDS and layout picture |
| flow/scripts/congestion_probe.tcl | a short global route of a stage database with its overflow report and one congestion picture a layer (runs/top_congestion.rst) |
| `make views-LEVEL` | a partition's LEF and one Liberty view a corner (slow, fast, typical), each corner in a session of its own |
| `make signoff` | rebuilds every level to GDS, runs `signoff run` whole at every level, then the own scripts below; outside CI |
| `make checks`, `make checks-fault` | utilization, channels, hold-buffer area, Vt mix, M7 reservation and IR split; the second proves that each rejects its bad input |
| `make flat-timing`, `make flat-timing-fault` | flat timing of the assembled design in OpenSTA at SS and FF in both modes, with clock insertion, skew and tap spread |
| `make scan-flush`, `make scan-flush-fault` | the scan shift simulation through all 12 chains, per level and on the whole top |
| `make xcheck`, `make xcheck-netlist`, `make xcheck-fault` | the four-state reset simulation in Icarus: no control output unknown after reset |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

A stage reruns when the checksum of its inputs changes. The clock tree and
routing settings are kept in flow/clock.mk and flow/route.mk, so that a
change there reruns only the stages that read them.
