# Jamuna-KVQ

Jamuna-KVQ is the KV-cache transfer quantizer of the prefill die. It takes one
layer's keys and values as BF16 rows of 32 elements a cycle, quantizes them to
INT4 or INT8 in tiles of 16 tokens by 128 channels (keys per channel, values
per token), and sends the codes, scales and a CRC-32 as pages on a 512-bit
credit-based egress. It is built hierarchically in ASAP7 at 943 ps: the top
level `jamuna_kvq` holds four hardened `kvq_lane` partitions and one hardened
`kvq_packer`, with 28 SRAM macros in all.

<img src="runs/jamuna_kvq_placed.png" width="420" alt="Placed top level with the four lanes, the spine and the packer">

**Status: trial netlist, placed at every level. Not signed off.** The
figures below come from the placement of commit `094d0a5` and the bench of commit `ca247a1` (the same RTL), unless a row names another run.

## Targets and results

The specification's targets are listed below against what has been measured
so far. Timing is placed timing with ideal clocks at the slow corner, with
scan flops, clock gates, 5% derates and 30 ps setup uncertainty
(runs/placement_trial.rst). Figures that rest on the SRAMs' typical-only
views are estimates.

| Target | Limit | Lane | Packer | Top | Source |
|---|---|---|---|---|---|
| Setup WNS, SS (placed) | >= 0 ps at sign-off, -47 ps at placement | +23.3 ps | +9.8 ps | +4.1 ps | runs/placement_trial.rst |
| Hold, SS and FF | >= 0 ps, 10 ps uncertainty | not measured (no clock tree) | | | |
| Port budgets (K/V 425, credit 470, egress 515, register 375 ps) | as stated | constrained | constrained | constrained | flow/sdc, early sign-off |
| Utilization at RTL freeze | lane 55%, packer 52% | 54.7% (placed) | 52.4% (placed) | | runs/placement_trial.rst |
| Plain channels | <= 12 um | | | 11.664 um | flow/common.mk |
| Outline | about 1.3:1 | 139.54 x 129.60 um | 65.66 x 293.76 um | 1.287:1 (378.00 x 293.76 um), trial | runs/placement_trial.rst |
| Insertion delay, skew, tap spread | 595 ps, 100 ps, 20 ps | not built yet | | | |
| Hold buffers | <= 10% of cell area | not measured | | | |
| SLVT share | <= 32% of cells | 0% (LVT only) | 0% | 0% | flow/common.mk |
| Static IR drop | 1.0% / 1.0% / 1.5% | not measured | | | |
| Throughput | 4 elements per cycle per datapath (>= 3.98) | | | 16.000 at 4 datapaths (4.000) | bench run workload |
| Size | 22,000 / 20,000 / 11,000 cells planned | 43,383 placed | 25,947 placed | 12,869 placed | runs/placement_trial.rst |

## What is closed and what is open

Closed:

* The specification (doc/interface.rst), the plan (doc/plan.rst), the
  review table (doc/design_review.rst) and the integration notes.
* The reference model (model/) and its generated cases (tests/cases/).
* The full RTL at every level, and the self-checking testbench: all eleven
  runs pass, and the mutant bars pass at every level.
* All three levels synthesized, floorplanned and placed on the designed
  floorplan at 943 ps, with placed WNS within 5% of the period.

Open (signoff/pending lists the misses that a check reports):

* `QUANT_DATAPATHS` is 4, not the planned 8. Trial synthesis gave 36,246
  cells a lane at 8 and 33,992 at 4, so 4 is the nearer to 22,000. The lane
  is still far over its planned size (runs/datapaths.rst).
* The lane's two scan chains hold 4,409 and 4,410 flops and the packer's
  3,203 and 3,204, against the plan's 3,000, because two chains a partition
  are fixed by the ports. The lane's miss is listed in signoff/pending.
* Clock tree, routing, GDS, the whole sign-off run, flat timing, coverage
  and RTL freeze are not done yet.

## Using the repository

The tools that the project needs are the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
read_slang, Verilator, KLayout and Python 3. Only SIGNOFF PASS is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (23 minutes from a clean clone on this 15-core machine): model checks, bench and mutants at every level, the lane's placement with its floorplan and scan check, early sign-off runs |
| `make place` | synthesis to detailed placement of all three levels, under build/ |
| `make place-kvq_lane` | one level |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

`make signoff`, which will rebuild every level to GDS and run the whole
sign-off, does not exist yet.
