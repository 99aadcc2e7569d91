.. ============================================================================
.. datapaths.rst  Choice of QUANT_DATAPATHS from trial synthesis
.. ============================================================================

====================================
Quantizer datapaths from trial size
====================================

1 Run
=====

The lane was synthesized at the planned 8 quantizer datapaths and again at 4,
first with Yosys alone (flattened, ASAP7 LVT at the slow corner, macros as
black boxes) and then through the flow's own synthesis. The flow's count
includes the buffers that ABC leaves, which global placement removes.

2 Results
=========

The counts of one lane are listed below.

================================= =============== =============== ============
Figure                            8 datapaths     4 datapaths     Plan
================================= =============== =============== ============
Cells, Yosys trial                36,246          33,992          22,000
Flops, Yosys trial                8,982           8,819           about 7,000
Cells, flow synthesis             47,394          44,259
Placed cells                      not placed      43,374
================================= =============== =============== ============

The per-module split at 8 datapaths (Yosys, unflattened) was: statistics
10,983 (mostly the read multiplexers of the register file of maxima), output
6,174, the 8 datapaths 4,696, ingress 4,387, the maximum tree 3,772, drain
2,654 and tile buffer 2,480. The datapaths are therefore not what moves the
size most in this RTL, and neither setting comes near 22,000.

3 Decision
==========

``QUANT_DATAPATHS`` is 4, the setting nearer to 22,000 cells. The block then
sustains 16 elements per cycle. The bench's workload run measured 16.000
elements per cycle at 4 datapaths and 31.752 at 8, where the goal is 31.84.
At 8, the lane held ``kv_ready`` low for about 10 cycles every 512 beats at
the second row of each key tile. That stall was not fixed, because 4
datapaths were chosen on size, and it stays a known weakness of the RTL at 8.

The lane remains about twice its planned size at 4 datapaths. Nothing was
added or removed to reach a size.
