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

## Status

The RTL as delivered is that of commit `97a5831`. The run figures in this
section come from runs release_run3, release_run4 and release_run5; the
stage inputs of release_run5 are those of commit `c4eff11`, and the commits
after it change no stage input.

**No level is signed off on the RTL as delivered, and no release is made.**
The last full pass (runs vt_swap and top_porthold, on the RTL of commit
`094d0a5`) gave SIGNOFF PASS at every level, and flat timing passed, on that
pass's databases; its figures are in the first table below and describe
that netlist, not the present one. The delivered netlists and views are
those of that pass, on the RTL of `094d0a5`, not of the present RTL. Since
then the lane's tile hand-off has changed (commit `0c82094`: the maxima
copy's last pair lets row 1 of the next key tile start), which is live at 4
datapaths and changes the lane's netlist, and its output FIFO at 8
datapaths has grown to 32 beats (commit `97a5831`), which leaves the
netlist at 4 as it is. The packer's and the top's netlists are unchanged;
their RTL has changed only in simulation-only assertion code.

Run release_run4 (runs/release_run4.rst) built both partitions on the
present RTL from a clean checkout, through the ECO stage, the threshold
swap and sign-off. The lane gave SIGNOFF PASS with the release bars (29
checks; setup +5.8 ps, hold +3.4 ps). The packer failed one check,
electrical: the slew at its output port `st_credits[4]` was 261 ps at SS
against 150 ps, from a driver about 59 um from the port, which the ECO's
repairs could not reach since they leave the port nets as they are. The
packer's cell keep-out along its pin fields held on the ECO round's full
reroute (0 markers). The ECO stage now puts a buffer beside each output
port whose slew misses the limit less the repair margin and whose driver
stands 30 um or more away (commit `4fe6b9c`). The build of release_run4
was lost with its machine before the top was rebuilt.

Run release_run5 (runs/release_run5.rst) builds both partitions again
from a clean checkout with that ECO. It repeats release_run4 as far as it
has gone (placement pictures, both global routes, the detailed routes'
markers after every pass, and the lane's ECO repairs). On the packer the
ECO put a BUFx12f beside `st_credits[4]` (265.6 ps) and `st_credits[3]`
(150.6 ps), leaving no slew miss on the extraction, and its repairs ended at
setup +4.4 ps and hold +5.0 ps before the reroute (scripts of commit
`c4eff11`, after three stopped starts). Both levels were in their ECO
round's full reroute when this was written; the threshold swap, sign-off
runs and the top had not run. The top has not been rebuilt on the
present RTL, and the release run, which must pass at every level from one
clean checkout, is open.

The die is 378.000 x 293.760 um, 111,041.28 um2 (1.287:1), with the lane at
139.536 x 129.600 um and the packer at 65.664 x 293.760 um (doc/plan.rst,
section 6.4); the locked limits hold these as goals.

## Targets and results

The specification's targets are listed below against the last full pass.
Figures before detailed routing come from placement or global-route
parasitics, and all rest on the SRAMs' typical-only views, so they are
estimates. The partitions' figures (run vt_swap) come from the flow at
commit `29345dd`, and the top's (run top_porthold) from the flow at
`db0d67d`, all on the RTL of commit `094d0a5`.

| Target | Limit | Lane | Packer | Top | Source |
|---|---|---|---|---|---|
| Setup WNS, SS | >= 0 ps | +4.1 ps (sign-off, vt_swap) | +6.4 ps (sign-off, vt_swap) | +5.8 ps on the partitions' views (sign-off, top_porthold); +6.1 ps flat | runs/signoff_*.txt, runs/flat_timing.txt |
| Hold WNS, SS and FF | >= 0 ps | +3.6 ps worst of SS, TT and FF (sign-off, vt_swap) | +2.8 ps worst of SS, TT and FF (sign-off, vt_swap) | +2.7 ps worst of SS, TT and FF (sign-off, top_porthold); flat +5.8 ps SS, +2.9 ps FF | runs/signoff_*.txt, runs/flat_timing.txt |
| Port budgets (K/V 425, credit 470, egress 515, register 375 ps) | as stated | constrained | constrained | constrained | flow/sdc, early sign-off in CI |
| Utilization at RTL freeze | lane 55%, packer 52% | 54.51% | 51.85% | | make check-utilization |
| Plain channels | <= 12 um | | | 11.664 um, all four | make check-channels |
| Outline | about 1.3:1 | 139.536 x 129.600 um | 65.664 x 293.760 um | 378.000 x 293.760 um, 1.287:1 | doc/plan.rst, section 6.4 |
| Clock insertion | <= 595 ps | 317.4 ps (sign-off, vt_swap) | 298.4 ps (sign-off, vt_swap) | 530.4 ps (sign-off, top_porthold); 590.3 ps SS, 347.2 ps FF, flat, latest register | runs/signoff_*.txt, runs/flat_timing.txt |
| Skew | <= 100 ps | 63.5 ps, port skew 38.5 ps (sign-off, vt_swap) | 32.9 ps, port skew 13.4 ps (sign-off, vt_swap) | 45.9 ps, port skew 22.5 ps (sign-off, top_porthold); 83.9 ps SS, 46.7 ps FF flat | runs/signoff_*.txt, runs/flat_timing.txt |
| Tap-to-tap spread | <= 20 ps, both corners | | | 17.0 ps SS, 8.7 ps FF flat (top_porthold); 15.1 ps SS, 6.4 ps FF at the partitions' clock pins (make handoff) | runs/flat_timing.txt |
| Hold buffers | <= 10% of cell area | 7.65% (final, vt_swap) | 9.09% (final, vt_swap) | 7.89% (final, top_porthold); block 7.86%; both leave out the top's 16 port-hold delay cells, which the check now counts (recount open) | make check-hold-buffers, runs/hold_buffers.rst |
| SLVT share | <= 32% of cells | 0.03% (15 cells, vt_swap) | 0.01% (2 cells, vt_swap) | 0.11% (19 cells, top_porthold); block 0.03% | make check-vt-mix |
| M7 reservation | one third free | | | 33.86% (final, top_porthold) | make check-m7-reservation |
| Static IR drop | 1.0% / 1.0% / 1.5%, 2.5% per rail | 0.819% (5.73 mV, vt_swap), estimate | 0.322% (2.25 mV, vt_swap), estimate | 0.878% (6.15 mV, top_porthold), estimate; with the lane, VDD 1.660% and VSS 1.652% against 2.5% (make check-ir-split) | runs/signoff_*.txt |
| Coverage | 90% of lines and branches | 100%, 99.6% | 100%, 100% | 100%, 99.7% | CI (signoff coverage) |
| Throughput | 4 elements per cycle per datapath (>= 3.98) | | | 16.000 at 4 datapaths (4.000); 32.000 in simulation at 8 datapaths, also after credit pauses | bench run workload, make bench-datapaths8 |
| Size | plan as restated from synthesis: 43,824 / 24,736 / 11,158 cells synthesized | 42,895 placed (rebuild) | 25,947 placed | 12,869 placed | doc/plan.rst, section 1.1 |


## What is closed and what is open

Closed:

* The specification (doc/interface.rst), the plan (doc/plan.rst), the
  review table (doc/design_review.rst) and the integration notes
  (doc/integration.rst).
* The reference model (model/) and its generated cases (tests/cases/).
* The RTL at every level and the self-checking testbench: twelve runs, the
  mutant bars and at least 99.6% line and branch coverage at every level,
  checked in CI. The RTL assertions are armed by the first reset to reach
  the logic, of any length and in four-state simulation
  (`make assertion-fault`, in CI).
* The rates at 8 datapaths, in simulation (`make bench-datapaths8`, in CI,
  RATES PASS on commit `785b683`): 32.000 elements per cycle and a page
  every 256 cycles per lane for INT8 and INT4 keys, values and a mix
  rotating over the lanes, 8.000 on one lane, and 32.000 after credit
  pauses, and the reset rules at 8 datapaths, whose credit stall now fills
  the block (1,295 beats at 8, 1,051 at 4). Over 384 pauses of 64 cycles
  on seven seeds a train of pauses cost the K/V port at most 16 cycles a pause, and every window from 8,192
  cycles after a pause ran at 32.000. Every rate at 4 datapaths is
  unchanged.
* The project's own checks: scan flush through all 12 chains, the four-state
  reset check, flat timing with clock insertion, skew and tap spread, and
  the utilization, channel, hold-buffer, Vt, M7 and IR-split checks, each
  seen to fail on a bad input (`make *-fault`). The hold-buffer check counts
  hold repair's buffers, the ECO's delay cells and the top's port-hold
  delay cells.
* The flow, `make signoff` (every level to GDS, `signoff run` at every
  level, then the own checks) and `make handoff` (the hand-off views with a
  check each). Its stages rerun on a change of their inputs' content, and
  the ECO stage resumes at the round it was stopped in. The records of how
  each part came to be are in runs/ (runs/README.rst lists the runs).
* The packer's cell keep-out along its pin fields (flow/kvq_packer/pins.tcl,
  2 um from the core edge): 0 router markers on the route stage in 8 passes
  and on the ECO round's full reroute in 16 passes (run release_run4).
  Without it the full reroute of the packer's second ECO round kept one M4
  short between two stream nets at a hold buffer 0.11 um inside the core
  (runs/release_run3.rst, section 3).
* The packer's route with M3 and M5 kept out of its edge pin bands
  (flow/scripts/route_pin_band.tcl): 0 router markers after 51 passes in
  run release_run3, where runs release_run and release_run2 had kept a
  short in the west pin field.
* The lane's global route with M4 and M5 derated by 10% and 5%
  (flow/kvq_lane/route_capacity.tcl): no clock net of the register tree
  goes round the lane, the register clock arrivals at global route span
  313.6 to 405.8 ps against 311.6 to 491.8 ps, and the lane's detailed route
  reached 0 markers in 68 minutes (run release_run3, section 4).

Open (signoff/pending lists the misses with their figures):

* No level is signed off on the present RTL, and no release is made
  (Status above).
* The packer's output `st_credits[4]` failed sign-off's slew limit in run
  release_run4 (261 ps at SS against 150 ps). The ECO's port buffers
  (flow/scripts/eco_port_buffers.tcl, commit `4fe6b9c`) bring it and
  `st_credits[3]` to 44 ps on the placed database with placement
  parasitics, and left no slew miss on the routed packer's extraction
  before the ECO round's reroute (run release_run5); they have not yet been
  through a reroute and a sign-off run.
* The hold-buffer figures of the top (7.89%) and the block (7.86%) leave out
  the top's 16 port-hold delay cells of run top_porthold (at most 0.06
  points); they are to be counted again on the next routed top
  (runs/hold_buffers.rst, section 6).
* The abstract check of `make handoff` failed on the last full pass on two
  nets at SS, within 2.7 ps beyond its 10 ps tolerance, and passed at FF
  (runs/views_outputs.rst, section 5). On `u_lane0/out_data[13]` to
  `u_packer/ln_data[13]` the views read setup 11.1 ps better than flat
  timing, since a Liberty table gives the top a driver at the port; on
  `u_lane0/scan_out[1]` (12.7 ps) the difference is the top's output
  budget, which counts from another reference register when the partitions
  are views.
* Detailed routing of the partitions starts with 10,000 to 16,000
  pin-access markers on M2, and each ECO round routes the level again in
  full (about 100 minutes on the packer on 6 threads), since incremental
  reroutes stopped on DRT-1231 at unchanged cells (runs/route_time.rst,
  runs/eco_trial.rst). On the machine of run release_run4 the lane's and
  the packer's detailed routes took 148 and 157 minutes; the lane's took
  68 minutes in release_run3 on the same inputs, with the same passes, and
  the full reroutes of their first ECO round 138 and 167 minutes. The
  partitions' part of `make signoff` from a clean checkout therefore takes
  seven to eight hours there before the top is built (run release_run4),
  and the whole release run well over eight hours.
* `QUANT_DATAPATHS` is 4, not the planned 8, and the block has 211,190
  synthesized cells (doc/plan.rst, section 1.1).
* Tests and their known misses:
  * The lane's mutant 17 (`!key_fill_read` held at 0 in `copy_last_pair`)
    survives the lane's bench at 4 datapaths. `make bench-datapaths8` kills
    it (on commit `785b683` with the mutation applied, INT8 and INT4 keys
    fall to 31.752 elements per cycle with 258-cycle pages), but sign-off's mutant run does not run at 8 datapaths.
  * The reset rules' credit stall takes the input as stopped after two tile
    periods without a beat (1,024 cycles at 4 datapaths, 512 at 8), a
    figure measured on the design rather than given by the specification,
    and the words held in the stall are not compared, since the block is
    reset after it.
  * The lane's assertions run only in two-state simulation: the four-state
    tools here do not read kvq_lane_drain.sv, and the assertion fault run
    covers the packer alone.
  * The output FIFO's 32 beats at 8 datapaths rest on a worst case found by
    a simulation outside the tree (doc/plan.rst, section 2.6), and the
    pause runs catch a stuck phase only if one of their seeds reaches it.


## Using the repository

The tools that the project needs are the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. Only SIGNOFF
PASS is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` from a clean clone with an empty HOME and NUM_CORES=4: 30.3 minutes on commit `c6290fc` beside both partitions' ECO reroutes, 27.4 minutes on commit `b2b225d` beside both partitions' detailed routes, 23.1 minutes on commit `1ea3f27` beside the lane's ECO stage and the packer's placement and route, 13.4 minutes on commit `8fe95a2` beside a packer route): model checks, bench, mutants and coverage at every level, the rate runs at 8 and 4 datapaths, the lane's placement with its floorplan and scan check, early sign-off runs |
| `make place`, `make place-LEVEL` | synthesis to detailed placement, under build/ |
| `make cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `vt-LEVEL`, `final-LEVEL` | clock tree, routing, the ECO on the routed database, the threshold swap (one corner a session, no wire changed), and fill, final report, GDS and layout picture |
| flow/scripts/rc_compare.tcl | global-route parasitic estimates against the extracted SPEF of a routed level, by net, layer and endpoint (runs/parasitics.rst) |
| flow/scripts/congestion_probe.tcl | a short global route of a stage database with its overflow report and one congestion picture a layer (runs/top_congestion.rst) |
| `make views-LEVEL` | a partition's LEF and one Liberty view a corner (slow, fast, typical), each corner in a session of its own |
| `make signoff` | rebuilds every level to GDS, runs `signoff run` whole at every level (each partition's run as soon as its final stage is done, the top's after them), then the own scripts below; outside CI. The release run: `make -j2 signoff NUM_CORES_kvq_lane=9 NUM_CORES_kvq_packer=6 NUM_CORES_jamuna_kvq=12 SIGNOFF_RUN_JOBS_kvq_lane=3 SIGNOFF_RUN_JOBS_kvq_packer=6 SIGNOFF_RUN_JOBS_jamuna_kvq=12 SIGNOFF_RUN_FLAGS=--release` from a clean checkout (threads pinned by level; `--release` adds the release bars to each level's run), then `make handoff` |
| `make checks`, `make checks-fault` | utilization, channels, hold-buffer area, Vt mix, M7 reservation and IR split; the second proves that each rejects its bad input |
| `make flat-timing`, `make flat-timing-fault` | flat timing of the assembled design in OpenSTA at SS and FF in both modes, with clock insertion, skew and tap spread |
| `make scan-flush`, `make scan-flush-fault` | the scan shift simulation through all 12 chains, per level and on the whole top |
| `make scan-enable-fault` | the flush bench with `scan_en` raised two cycles before the first shift edge, which its settling check must reject |
| `make scan-capture-fault` | the flush bench with `scan_en` changed two cycles before the capture edge or the next shift edge, held high over the capture edge, or a wrong bit in the second pattern, each of which must fail |
| `make handoff`, `make handoff-fault` | the hand-off views under build/handoff with their checks (doc/integration.rst, section 9); the second proves that each check rejects its bad input |
| `make flat-timing-fault-taps` | flat timing on the routed top with its register tap renamed, which must fail |
| `make xcheck`, `make xcheck-netlist`, `make xcheck-fault` | the four-state reset simulation in Icarus: no control output unknown after reset |
| `make bench-datapaths8` | the testbench's rate runs (rotating tiles of every kind and width, one lane, a credit pause) built from a copy of the RTL with `QUANT_DATAPATHS` = 8 and from the RTL as delivered, and at 8 datapaths 384 credit pauses of 64 cycles on seven seeds, with the cost of each train of pauses and the rate 8,192 cycles after it, and the reset rules at 8 datapaths on three seeds (about 4.5 minutes with `RATE_THREADS=2`); in CI |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

A stage reruns when the checksum of its inputs changes. The clock tree and
routing settings are kept in flow/clock.mk and flow/route.mk, so that a
change there reruns only the stages that read them.
