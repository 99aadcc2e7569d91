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

**Status: not signed off.** The RTL is frozen at commit `094d0a5`, and has
changed since only in simulation-only assertion code (commit `f4746f7`,
netlists unchanged). The die is 378.000 x 293.760 um, 111,041.28 um2
(1.287:1), with the lane at 139.536 x 129.600 um and the packer at
65.664 x 293.760 um (doc/plan.rst, section 6.4); the locked limits hold
these as goals.

Both partitions were rebuilt from synthesis through the changed flow in run
rebuild2 (runs/route_time.rst, section 4), and went through the ECO stage's
two rounds in run eco_rounds (runs/eco_trial.rst, section 5). **The packer
gives SIGNOFF PASS**: all 28 checks pass, with setup +5.0 ps and hold
+2.8 ps at the worst corner and mode (runs/signoff_kvq_packer.txt, layout
from the flow at commit `721485b`). The lane passes 27 of its 28 checks, its RTL comparison,
routing and slew among them, and misses setup by 11.6 ps at SS on 11 of
17,955 endpoints (runs/signoff_kvq_lane.txt, same flow commit). The top has not been
rebuilt. Top figures below still come from the first full pass (partitions from the flow between commits
`54be07f` and `1e0475a`, the top from commit `d4a8c32` with its detailed
route cut to six passes, runs/top_congestion.rst, section 8). The last
column names the record of each figure.

## Targets and results

The specification's targets are listed below against what has been measured
so far. Figures before detailed routing come from placement or global-route
parasitics, and all rest on the SRAMs' typical-only views, so they are
estimates.

| Target | Limit | Lane | Packer | Top | Source |
|---|---|---|---|---|---|
| Setup WNS, SS | >= 0 ps | -11.6 ps, 11 endpoints (sign-off, eco_rounds) | +5.0 ps (sign-off, eco_rounds) | -2.8 ps (sign-off, routed); -81.4 ps flat | runs/signoff_*.txt, runs/flat_timing.txt |
| Hold WNS, SS and FF | >= 0 ps | +3.0 ps worst of SS, TT and FF (sign-off, eco_rounds) | +2.8 ps worst of SS, TT and FF (sign-off, eco_rounds) | -6.6 ps FF (sign-off, routed); flat -12.7 ps SS, -14.6 ps FF | runs/signoff_*.txt, runs/flat_timing.txt |
| Port budgets (K/V 425, credit 470, egress 515, register 375 ps) | as stated | constrained | constrained | constrained | flow/sdc, early sign-off in CI |
| Utilization at RTL freeze | lane 55%, packer 52% | 54.84% | 51.85% | | make check-utilization |
| Plain channels | <= 12 um | | | 11.664 um, all four | make check-channels |
| Outline | about 1.3:1 | 139.536 x 129.600 um | 65.664 x 293.760 um | 378.000 x 293.760 um, 1.287:1 | doc/plan.rst, section 6.4 |
| Clock insertion | <= 595 ps | 317.9 ps (sign-off, eco_rounds) | 298.4 ps (sign-off, eco_rounds) | 555.0 ps SS, 325.3 ps FF, flat | runs/signoff_kvq_lane.txt, runs/flat_timing.txt |
| Skew | <= 100 ps | 64.5 ps, port skew 38.5 ps (sign-off, eco_rounds) | 32.9 ps, port skew 13.4 ps (sign-off, eco_rounds) | 234.6 ps SS, 132.3 ps FF flat, with the deliberate offsets; top port registers 145 ps from the mean (sign-off) | runs/flat_timing.txt, runs/signoff_jamuna_kvq.txt |
| Tap-to-tap spread | <= 20 ps, both corners | | | 44.1 ps SS, 25.5 ps FF flat, the top's taps taken at the H-tree leaves that drive its registers (launch tap unbalanced in that build; 21.3 ps SS without it) | runs/flat_timing.txt, make handoff on the first pass |
| Hold buffers | <= 10% of cell area | 7.63% (final, eco_rounds, the ECO's delay cells counted) | 9.09% (final, eco_rounds, the ECO's delay cells counted; scripts/check_hold_buffers.tcl on the packer alone) | 8.03% (routed); block 10.39% | make check-hold-buffers, runs/hold_buffers.rst, runs/rebuild.rst |
| SLVT share | <= 32% of cells | 0% | 0% | 0% | make check-vt-mix |
| M7 reservation | one third free | | | 33.86% (routed) | make check-m7-reservation |
| Static IR drop | 1.0% / 1.0% / 1.5%, 2.5% per rail | 0.819% (5.73 mV on VDD, eco_rounds), estimate | 0.322% (2.25 mV on VSS, eco_rounds), estimate | 7.52% VDD (52.7 mV at the packer), VSS not run (grid cut), estimate; the analysis fed each partition through one node a pin shape, and with the packer's pins cut at 5.4 um the same grid gives 0.40% (runs/top_ir.rst) | runs/signoff_*.txt |
| Coverage | 90% of lines and branches | 100%, 99.6% | 100%, 100% | 100%, 99.7% | CI (signoff coverage) |
| Throughput | 4 elements per cycle per datapath (>= 3.98) | | | 16.000 at 4 datapaths (4.000) | bench run workload |
| Size | plan as restated from synthesis: 43,824 / 24,736 / 11,158 cells synthesized | 42,895 placed (rebuild) | 25,947 placed | 12,869 placed | doc/plan.rst, section 1.1 |

## What is closed and what is open

Closed:

* The specification (doc/interface.rst), the plan (doc/plan.rst), the
  review table (doc/design_review.rst) and the integration notes.
* The reference model (model/) and its generated cases (tests/cases/).
* The full RTL at every level and the self-checking testbench. All twelve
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

Closed since the first full pass, each in the flow or the documents, not
yet proven on a routed database unless stated:

* The partitions' supply pins are cut at the top's M6 pitch in the views
  stage. The top's drop analysis fed each partition through one node a pin
  shape; with the packer's pins cut at 5.4 um the first routed top's grid
  drops 0.40% instead of 7.45% (runs/top_ir.rst).
* The top's registers are balanced by clock-gate group and ungated leaf to
  the partitions' register latency, and the launch tap joins the tap
  balance. On a trial top's tree the groups came within 497 to 527 ps at SS
  (launch groups 557 ps), against 320 to 555 ps in the first routed top. The
  ECO stage balances taps and groups again on extracted parasitics.
* The top's floorplan removes the rows on the south and north die edges,
  since an inset core did not fit the full-height packer.
* Flat timing takes the top's taps at the H-tree leaves that drive its
  registers, and fails when a top flop hangs below none
  (`make flat-timing-fault-taps`).
* The ECO stage repairs slew and capacitance with a 20% margin, and every
  level sets the global router's congestion flag before each estimate
  (the lane's rebuild had stopped on EST-0005).
* The scan flush bench asserts that `scan_en` changes at least 3 cycles
  before the next shift or capture edge, the rule behind the SDCs'
  multicycle (specification, section 11). It flushes every chain, captures
  once and flushes a second pattern, so both the capture and the shift side
  of the rule are exercised. `make scan-enable-fault` and
  `make scan-capture-fault` show it failing on early drivers.
* The bench has a twelfth run, `reset_rules`, which covers every reset rule
  of the specification on every port, and passes.
* `make handoff` builds the hand-off views with a check for each, and
  `make handoff-fault` shows each check failing on a bad input.
* The plan and the integration notes describe the design as built, with
  every timing exception and its reason, and the sizes and scan chain limit
  restated from synthesis (4,500 flops a chain).

Closed in run rebuild2, on routed databases:

* The lane's beat pins are spread over their region of the north edge. The
  pin placer had packed 299 of them into 10 um, where the router kept 13
  markers after 45 passes; with them spread the lane routed to 0 markers in
  8 passes and 72 minutes (runs/route_time.rst, section 4).
* The ECO stage completes on the packer (runs/eco_trial.rst, section 4). It
  times the ports as sign-off does, steps oversized delay cells down on
  failing setup paths, puts a delay cell in front of each hold miss that
  repair leaves, and keeps only the port nets untouched. On the packer it
  cleared every hold miss at sign-off, and its slew, grid, IR, DRC, LVS,
  routing and rtl checks pass.
* Global-route parasitics were compared with extraction on both routed
  partitions (runs/parasitics.rst). Layer values for M3 to M5 that keep
  setup at global route within 1.9 ps of routed are proposed there and are
  not applied yet.

Closed in run eco_rounds, on routed databases:

* The packer gives SIGNOFF PASS (runs/signoff_kvq_packer.txt): setup
  +5.0 ps, hold +2.8 ps, IR 0.322%, clock latency 298.4 ps, skew 32.9 ps,
  port skew 13.4 ps, power 43.6 mW at TT (estimate, typical-only SRAM
  views), and hold cells 9.09% of its cell area.
* The ECO stage runs a second round on the first round's rerouted database
  and extraction, unless that database misses neither setup nor hold. Each
  round's reroute runs in an OpenROAD session of its own: after a stopped
  incremental reroute, a full route in the same session stalled at about
  1,000 markers on both partitions, where a fresh session reaches 0. The
  partitions route in full after their repairs, since their incremental
  reroutes stopped on DRT-1231 at untouched flops (runs/eco_trial.rst,
  section 5).
* The hold-buffer check counts the ECO's delay cells too; before, it left
  them out (runs/hold_buffers.rst, section 5).
* The lane's RTL comparison (8,764 of 8,764 registers' next states and 588
  of 588 macro inputs proved equal to the RTL, after the arrays were mapped
  before synthesis), its routing (the bank spacing) and its slew
  pass on its final database, and its hold cells are 7.63% of its cell area
  (runs/signoff_kvq_lane.txt). Its clock latency is 317.9 ps, skew 64.5 ps,
  IR 0.819% (estimate) and power 51.9 mW at TT (estimate).
* The scan flush passes on both partitions' final netlists (lane 8,699
  flops, packer 6,407 flops, two chains each).

Open (signoff/pending lists the misses with their figures):

* The lane misses setup by 11.6 ps at SS on 11 endpoints, from the ingress
  slot-read select into the half-beat registers behind their clock gate.
  The ECO's repairs had met it before the reroute; the full route from the
  guides that the partitions use changed every net's wires. An incremental
  reroute would keep the other wires, but it stops on DRT-1231 at
  untouched flops, in a session of its own too (runs/eco_trial.rst,
  section 5). A third round, or the cause of DRT-1231, is the next step.
* The ECO times the port budgets from one reference register for both
  corners, where sign-off chooses one for each corner. On the lane's input
  paths that reference is 41.5 ps late at SS and 33.2 ps early at FF
  against the beat registers, so the ECO reads those paths about 35 ps worse
  than sign-off and adds hold cells that sign-off would not need.
* The top is not rebuilt on new partition views, so its DRC, LVS, routing,
  grid, IR, clock and flat-timing fixes are unproven.
* Detailed routing still starts with 10,000 to 16,000 pin-access markers on
  M2 (runs/route_time.rst). Cell padding has not been tried.
* Flat setup from the scan_in ports, flat hold inside the packer, the
  block's hold-buffer share and the tap latency of about 200 ps against the
  plan's 150 ps stand as in the first pass.
* `QUANT_DATAPATHS` is 4, not the planned 8, and the block has 211,190
  synthesized cells (doc/plan.rst, section 1.1).
* No release has been made: no `make signoff` has run from a clean checkout
  through every level, and the design is not signed off.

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
| flow/scripts/rc_compare.tcl | global-route parasitic estimates against the extracted SPEF of a routed level, by net, layer and endpoint (runs/parasitics.rst) |
| flow/scripts/congestion_probe.tcl | a short global route of a stage database with its overflow report and one congestion picture a layer (runs/top_congestion.rst) |
| `make views-LEVEL` | a partition's LEF and one Liberty view a corner (slow, fast, typical), each corner in a session of its own |
| `make signoff` | rebuilds every level to GDS, runs `signoff run` whole at every level, then the own scripts below; outside CI |
| `make checks`, `make checks-fault` | utilization, channels, hold-buffer area, Vt mix, M7 reservation and IR split; the second proves that each rejects its bad input |
| `make flat-timing`, `make flat-timing-fault` | flat timing of the assembled design in OpenSTA at SS and FF in both modes, with clock insertion, skew and tap spread |
| `make scan-flush`, `make scan-flush-fault` | the scan shift simulation through all 12 chains, per level and on the whole top |
| `make scan-enable-fault` | the flush bench with `scan_en` raised two cycles before the first shift edge, which its settling check must reject |
| `make scan-capture-fault` | the flush bench with `scan_en` changed two cycles before the capture edge or the next shift edge, held high over the capture edge, or a wrong bit in the second pattern, each of which must fail |
| `make handoff`, `make handoff-fault` | the hand-off views under build/handoff with their checks (doc/integration.rst, section 9); the second proves that each check rejects its bad input |
| `make flat-timing-fault-taps` | flat timing on the routed top with its register tap renamed, which must fail |
| `make xcheck`, `make xcheck-netlist`, `make xcheck-fault` | the four-state reset simulation in Icarus: no control output unknown after reset |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

A stage reruns when the checksum of its inputs changes. The clock tree and
routing settings are kept in flow/clock.mk and flow/route.mk, so that a
change there reruns only the stages that read them.
