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

**Status: every level gives SIGNOFF PASS in its own sign-off run, and flat
timing passes; the hand-off's abstract check fails on two nets by at most
2.7 ps beyond its tolerance, and no release is made. Two `make signoff` runs
from a clean checkout (runs release_run and release_run2, commits `130dd0d`
and `3caa708`) rebuilt the partitions: the lane gives SIGNOFF PASS with the
release bars in both, with the same netlist as before, and in both the
packer's ECO stage ends its second full route with one short in its west
pin field, which the router keeps (in run release_run2 through three
reroutes of the two nets, so that the stage stops). The route stage now
keeps M3 and M5 out of the packer's edge pin bands (commit `cc889f9`, not
yet proven), and the run must be made again.** The RTL is frozen at commit `094d0a5`, and has
changed since only in simulation-only assertion code (commits `f4746f7`
and `3d7c155`, netlists unchanged). The die is 378.000 x 293.760 um, 111,041.28 um2
(1.287:1), with the lane at 139.536 x 129.600 um and the packer at
65.664 x 293.760 um (doc/plan.rst, section 6.4); the locked limits hold
these as goals.

Both partitions were rebuilt from synthesis through the changed flow in run
rebuild2 (runs/route_time.rst, section 4), went through the ECO stage in
runs eco_rounds and top_rebuild (runs/eco_trial.rst, sections 5 and 6), and
then through the threshold swap stage in run vt_swap (runs/vt_swap.rst).
**Both partitions give SIGNOFF PASS**, all 28 checks each, on the flow at
commit `29345dd`: the lane with setup +4.1 ps and hold +3.6 ps, the packer
with setup +6.4 ps and hold +2.8 ps at the worst corner and mode
(runs/signoff_kvq_lane.txt, runs/signoff_kvq_packer.txt).

The top was rebuilt on those partitions' views in run top_vt
(runs/top_vt.rst), and its ECO, threshold swap and final stages ran again in
run top_views (runs/top_views.rst) on views whose input constraints carry
the partitions' derates as tables (runs/views_tables.rst), and in runs
top_outputs and top_porthold (runs/views_outputs.rst) on views whose outputs
are timed at the port with the partition's own wire, the last with 10 ps
more hold margin at SS on the paths from the top's inputs. **The top gives
SIGNOFF PASS**, all 29 checks, on the flow at commit `db0d67d`: setup
+5.8 ps and hold +2.7 ps at the worst corner and mode, timed on the
partitions' views (runs/signoff_jamuna_kvq.txt). Flat timing, with the
partitions' netlists in place of their views, passes at SS and FF in both
modes: setup +6.1 ps, hold +5.8 ps at SS and +2.9 ps at FF, latest register
590.3 ps against 595 ps, register skew 83.9 ps against 100 ps
(runs/flat_timing.txt). The own checks (`make checks`) and the scan flush
pass. The abstract check of the hand-off views fails on three port entries
at SS, all within 2.7 ps of its 10 ps tolerance (below), and no
`make signoff` from a clean checkout has passed at every level, so no
release is made.

## Targets and results

The specification's targets are listed below against what has been measured
so far. Figures before detailed routing come from placement or global-route
parasitics, and all rest on the SRAMs' typical-only views, so they are
estimates.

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
| Hold buffers | <= 10% of cell area | 7.65% (final, vt_swap) | 9.09% (final, vt_swap) | 7.89% (final, top_porthold); block 7.86% | make check-hold-buffers, runs/hold_buffers.rst |
| SLVT share | <= 32% of cells | 0.03% (15 cells, vt_swap) | 0.01% (2 cells, vt_swap) | 0.11% (19 cells, top_porthold); block 0.03% | make check-vt-mix |
| M7 reservation | one third free | | | 33.86% (final, top_porthold) | make check-m7-reservation |
| Static IR drop | 1.0% / 1.0% / 1.5%, 2.5% per rail | 0.819% (5.73 mV, vt_swap), estimate | 0.322% (2.25 mV, vt_swap), estimate | 0.878% (6.15 mV, top_porthold), estimate; with the lane, VDD 1.660% and VSS 1.652% against 2.5% (make check-ir-split) | runs/signoff_*.txt |
| Coverage | 90% of lines and branches | 100%, 99.6% | 100%, 100% | 100%, 99.7% | CI (signoff coverage) |
| Throughput | 4 elements per cycle per datapath (>= 3.98) | | | 16.000 at 4 datapaths (4.000) | bench run workload |
| Size | plan as restated from synthesis: 43,824 / 24,736 / 11,158 cells synthesized | 42,895 placed (rebuild) | 25,947 placed | 12,869 placed | doc/plan.rst, section 1.1 |

The partitions' figures (run vt_swap) come from the flow at commit
`29345dd`, and the top's (run top_porthold) from the flow at `db0d67d` (its
floorplan to detailed route ran in run top_vt at `ef9f808`, whose files for
those stages are the same), with the sign-off runs recorded in runs/. Figures
that rest on the SRAMs' typical-only views or on their abstract power
models are estimates.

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
* The RTL assertions are armed by the first reset to reach the logic, of any
  length and also in four-state simulation. `make assertion-fault`, run in
  CI, shows the packer's credit_wrap assertion failing on a receiver that
  returns 4,590 credits after resets of one to three cycles (Verilator) and
  after a reset from time zero and a one-cycle reset (Icarus), and no
  assertion with 4,095 credits.
* The hold-buffer check counts the top's port-hold delay cells
  (`eco_port_hold_` and a number) beside hold repair's buffers and the ECO's
  delay cells, and `make checks-fault` has a case of them. The top's and the
  block's hold-cell figures in the table come from the check before this,
  and leave out the 16 such cells of run top_porthold (runs/hold_buffers.rst,
  section 6).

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

Closed in run top_rebuild, on routed databases:

* The top is rebuilt on both partitions' final views (runs/top_rebuild.rst).
  Its global route has no overflow, and its detailed route reached 0
  markers in 21 passes and 31 minutes, against 25 markers left after 51
  passes and 3 hours in the first full pass: the pins' keep-out at the M6
  straps and the spread K/V pins hold. Its routing, LVS, grid and IR checks
  pass (runs/signoff_jamuna_kvq.txt); the cut supply pins of the views
  give the top's drop analysis a node for each via.
* The partitions' views limit every data input to the 150 ps transition
  budget at which their scalar constraints hold
  (flow/scripts/lib_input_transition.py). Without it the top drove the
  packer's scan input with an 808 ps slew (setup -75 ps at global route).
  The top's electrical check passes.
* The top's registers are balanced to the partitions' register arrival as
  measured on their final databases (flow/scripts/views_latency.tcl), not
  to the 275 ps target, and the top's own nets are held to 200 ps in its
  flow SDC: its setup at global route went from -64 ps to -2.4 ps. Its clock
  check (latency, skew, port skew) passes, the taps spread 5.5 ps at SS and
  4.1 ps at FF in flat timing, and the top's hold passes at every corner and
  mode.
* Hold cells: lane 7.65%, packer 9.09%, top 8.53%, the whole block 7.91% of
  cell area (scripts/check_hold_buffers.tcl on the final databases).
* The ECO stage has a third round, and every round routes in full: nine of
  ten incremental reroutes on the three levels stopped on DRT-1231 at cells
  that no repair had changed, at a new pin in each attempt, even with the
  failing pins' nets rerouted (runs/eco_trial.rst, section 6). Its clock
  balance at the top runs (two faults fixed, runs/top_rebuild.rst,
  section 4).

Closed in runs vt_swap and top_vt, on routed databases:

* Both partitions give SIGNOFF PASS (runs/signoff_kvq_lane.txt,
  runs/signoff_kvq_packer.txt). The threshold swap stage after the ECO
  (flow/scripts/vt_swap.tcl, runs/vt_swap.rst) times one corner a session,
  with sign-off's reference register at each corner, and swaps cells on
  paths under the 5 ps setup target from LVT to SLVT, undoing any swap that
  costs hold; no wire changes. The lane went from -9.7 ps to +4.1 ps of
  setup with 15 cells swapped, the packer from +5.0 ps to +6.4 ps with 2.
* The top's first global route assigns layers by resistance
  (runs/top_vt.rst, section 1): a 320 um scan crossing had run on M2 in the
  spine (-76.6 ps before repair), and on the same tree the worst path at
  global route went to -13.5 ps.
* The top's K/V decode (-11.6 ps in run top_rebuild, -38.2 ps after the
  detailed route of run top_vt) meets setup after the threshold swap.
* Flat timing meets setup and hold at SS and FF in both modes (worst +3.6 ps
  setup, +0.9 ps hold); the taps spread 17.6 ps at SS and 8.9 ps at FF. The
  pending rows for flat setup and hold are removed.
* The top's check of the partitions' verdicts (levels) passes, and its row
  is removed. The scan flush passes on all three final netlists, and the
  own checks pass on the final databases (IR split VDD 1.664%, VSS 1.654%).
* `make handoff` built every view from the final databases; the GDS,
  netlist, views, parasitics, constraints, budgets and tap reports pass
  their checks, and the abstract check fails (below).
* The worst setup and hold path of each mode and corner at every level is
  committed as an excerpt (runs/worst_paths_LEVEL.txt, `make worst-paths`).
* The threshold swap's slow-corner session at the top read -1,381 ps after
  its swaps, where a fresh session read -11.6 ps: the slack queries'
  incremental updates. It now runs a full timing update after each swap
  (commit `29345dd`); every level was run through it and signed off again
  with the same swaps, views and figures (runs/top_vt.rst, section 4).

Closed in runs views_tables and top_views, on routed databases:

* The partitions' timing views carry their derated input constraints as
  tables over the input and the clock pin transitions, and each
  clock-to-output table is indexed by the clock pin transition
  (flow/scripts/views_timing.tcl, flow/scripts/lib_view_tables.py). The
  script checks its measurement against `write_timing_model`'s own scalars
  (largest difference 0.0005 ps), and `make view-tables-check` sees it refuse
  a calibration 1 ps off. On the final top the lanes' inputs now read within
  4.2 ps of flat timing, against 45 to 65 ps of hold before
  (runs/views_tables.rst).
* The abstract check compares slacks without reconvergence credit, which
  had made the flat run read a lane input 24.9 ps too well.
* The ECO takes the launch registers' 45 ps offset out (round 1) and the
  threshold swap stage swaps the clock buffers above the latest registers
  to SLVT (flow/jamuna_kvq/vt_clock.tcl): flat timing passes every mode and
  corner, with the latest register at 590.3 ps and a skew of 84.0 ps at SS.
  The pending row for the flat clock figures is removed.
* The top's setup at SS meets. The scan crossing into the packer's
  `scan_in[1]`, open at -11.6 ps in run top_vt, reads +7.3 ps on the views
  (abstract check, func at SS). With the launch offset out, the register
  that the top's port budgets count from no longer sits about 17 ps later
  on the views than in flat timing, and the top's port paths read within
  6.4 ps of flat timing. The pending row for the top's slack is removed. **The top gives SIGNOFF PASS**, all 29 checks (runs/signoff_jamuna_kvq.txt).
* Hold cells are 7.84% of the top's cell area and 7.86% of the block's,
  and the scan flush passes on the top's final netlist (12 chains, two
  flushes around a capture).

Closed in runs views_outputs, top_outputs and top_porthold, on routed
databases (runs/views_outputs.rst):

* Each partition output's clock-to-output delay and transition are measured
  at the port with the partition's own wire from its driver in the path,
  over the load beyond the port, the latest into the view and the earliest
  into an early view read with `read_liberty -min`
  (flow/scripts/views_timing.tcl, section 4). `write_timing_model` had
  modelled each output as its driver standing at the port; the packer's
  `ln_ready[0]` driver sits behind 1.27 kohm of its own wire, and the top
  read the lane-to-packer crossings up to 22.3 ps better than flat timing.
  The abstract check went from 1,556 of 3,826 ports outside 10 ps at SS and
  468 at FF to 3 at SS and none at FF. `make view-tables-check` (in CI)
  sees the table writer refuse a delay that falls as the load grows and an
  earliest delay above the latest.
* A trap of OpenSTA found on the way: a load set on a port after the net has
  been timed replaces the net by a lumped capacitance (408.6 ps against
  429.6 ps at `ln_ready[0]` with 23 fF); the views stage reads the SPEF
  again after each load and stops if the nets come out lumped.
* The top's ECO gives the paths from the top's inputs 10 ps more hold margin
  at SS (flow/jamuna_kvq/eco_port_hold.tcl): the port budgets count from the
  register nearest the mean clock arrival, which in flat timing was a lane
  register 9.3 ps earlier than the top's own, and flat hold read -2.9 ps at
  `reg_wdata[25]` in run top_outputs. In run top_porthold flat hold is
  +5.8 ps at SS and +2.9 ps at FF.
* `make handoff-fault` passes again: its status-budget case had stopped on a
  guard that a later `set_load` line tripped.
* `signoff run --release` gives SIGNOFF PASS at every level on the final
  databases of runs vt_swap and top_porthold
  (runs/signoff_release_partitions.txt, runs/signoff_release_jamuna_kvq.txt).
  These runs are on the session's databases, not on a `make signoff` from
  a clean checkout, so they make no release.

* The ECO stage's reroute must end with no router marker: the nets that its
  markers name are routed again, every other wire kept, up to three times,
  and the stage then stops (flow/scripts/eco_drc_repair.tcl). In run
  release_run2 it stopped the packer's stage on the four markers above
  instead of passing them to sign-off.
* The route stage keeps M3 and M5 out of the band between the die edge and
  the core over the packer's edge pins, where a pin stands on every M4
  track (flow/scripts/route_pin_band.tcl; runs/release_run2.rst,
  section 5). Not yet proven on a routed database.

Open (signoff/pending lists the misses with their figures):

* The abstract check of `make handoff` fails on two nets at SS, within
  2.7 ps beyond its 10 ps tolerance, and passes at FF
  (runs/views_outputs.rst, section 5). On `u_lane0/out_data[13]` to
  `u_packer/ln_data[13]` the views read setup 11.1 ps better than flat
  timing: a Liberty table gives the top a driver at the port, and on the
  longest top wires the partition's own wire resistance, in series, shows
  only through the table's slope. On `u_lane0/scan_out[1]` (12.7 ps) the
  difference is the top's output budget, which counts from another
  reference register when the partitions are views. The top's sign-off
  times hold at the partitions' outputs on the views' latest delays, since
  it reads one view a corner; flat timing meets hold at both corners.
* Detailed routing of the partitions still starts with 10,000 to 16,000
  pin-access markers on M2, and a full route of the lane takes about an
  hour (runs/route_time.rst).
* `QUANT_DATAPATHS` is 4, not the planned 8, and the block has 211,190
  synthesized cells (doc/plan.rst, section 1.1).
* At `QUANT_DATAPATHS` = 8 key tiles miss the full rate, so
  `make bench-datapaths8` fails: 30.485 elements per cycle for INT8 keys
  and 31.752 for INT4 keys rotating over the lanes, 31.534 for a mix of
  kinds and widths, 7.658 on one lane, and 30.463 after a credit pause,
  against 31.84 and 7.96. Values run at 32.000, and every rate at 4
  datapaths is met.
* No release has been made. Two `make signoff` runs from a clean checkout
  rebuilt the partitions (runs/release_run.rst at commit `130dd0d`,
  runs/release_run2.rst at `3caa708`). In both the lane gives SIGNOFF PASS
  with the release bars (setup +4.1 ps, hold +3.6 ps; its final netlist is
  run vt_swap's), and the packer's ECO stage ends its second full route with
  four router markers, a short and three end-of-line keep-outs on M4 between
  `ln_data[62]` and `ln_data[459]` at the west edge. In run release_run the
  stage let them through and sign-off failed `routing` and `lvs`; in run
  release_run2 the stage's marker repair routed the two nets again three
  times, each ending on the same four markers, and stopped the stage, so
  the top was not built. Cause: the packer's edges hold a pin on every M4
  track, and the net ran on M5 over the pins' stubs and dropped onto
  another pin. The route stage now keeps M3 and M5 out of the 0.54 um band
  between the die edge and the core over those pins
  (flow/scripts/route_pin_band.tcl); it changes the packer's routes, so the
  packer from routing on, and the release, must run again. A run is about
  4 to 5 hours for the partitions, plus the top and its sign-off, longer
  than one sitting; `make signoff` in the same checkout goes on from the
  finished stages.

## Using the repository

The tools that the project needs are the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. Only SIGNOFF
PASS is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` from a clean clone with an empty HOME and NUM_CORES=4: 18.1 minutes on commit `0b6ba02` beside a scan flush, 16.8 minutes on commit `c383aa1` beside the top's ECO stage, 12.5 minutes on commit `a101a6f` beside a 3-thread route trial, 14.7 minutes on commit `cc889f9` beside a 6-thread packer route and the packer's ECO stage, 13.4 minutes on commit `8fe95a2` beside the same route): model checks, bench, mutants and coverage at every level, the rate runs at 8 and 4 datapaths, the lane's placement with its floorplan and scan check, early sign-off runs |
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
| `make bench-datapaths8` | the testbench's rate runs (rotating tiles of every kind and width, one lane, a credit pause) built from a copy of the RTL with `QUANT_DATAPATHS` = 8 and from the RTL as delivered, and at 8 datapaths 384 credit pauses of 64 cycles on seven seeds, with the cost of each train of pauses and the rate 8,192 cycles after it (about 3 minutes with `RATE_THREADS=2`); in CI |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

A stage reruns when the checksum of its inputs changes. The clock tree and
routing settings are kept in flow/clock.mk and flow/route.mk, so that a
change there reruns only the stages that read them.
