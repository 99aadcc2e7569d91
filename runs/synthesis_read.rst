.. ============================================================================
.. synthesis_read.rst  Lane codes lost on the RTL as synthesis reads it
.. ============================================================================

=========================================
Lane codes lost in the synthesis reading
=========================================

1 Run
=====

The first mutant run of ``kvq_lane`` (``signoff run signoff/kvq_lane.toml
--only lock,design,bench,mutants``) failed before any mutant was applied.
The bench passed on the RTL, but not on the RTL as Yosys reads it:

.. code-block:: text

   error run: with no mutant on, run test=workload of kvq_tb does not pass on
   the RTL as Yosys reads it
   ERROR cycle 334: lane 0 page 0 word 5 (lane word 5): 58 code bytes differ,
   first is region byte 1 (INT8 code 1, channel 0 row 1): 0x00 (expected 0x81)

2 Cause
=======

The lane was read with the same read_slang script, written out as Verilog,
and simulated beside the RTL with a dump of ``u_lane0``. The first signal to
differ was the drain's ``collect`` register, which packs the datapaths'
codes into a 128-bit word. It was written with a part select whose position
depended on the pipeline step, inside a loop over the datapaths. The
simulator placed every code. The synthesis reading kept only the codes of the
first position, so rows 1 to 3 of each key read came out as zero. Every
arithmetic unit, simulated the same way from its synthesis reading, passed
its exhaustive unit test.

3 Fix
=====

The write decodes each step and half to constant positions. After the fix,
the synthesis reading passed short, workload, widths, order and random, and
the mutant run passed.

============================ ================== ==================
Run                          Before             After
============================ ================== ==================
Bench on the RTL             pass               pass
Bench on the Yosys reading   fail (workload)    pass
Lane mutants                 could not run      28 of 30, 19 of 20
============================ ================== ==================

A gate-level simulation of the synthesized netlist has not been run yet. It
is what would have caught this in the flow.
