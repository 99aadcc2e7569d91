.. ============================================================================
.. scan_enable_budget.rst  Lane placement missed on the scan enable fanout
.. ============================================================================

=====================================
Scan enable budget in the flow SDC
=====================================

1 Run
=====

The first placement of ``kvq_lane`` from its synthesized RTL (``make
place-kvq_lane``, 4 threads) reached detailed placement with 8,982 scan flops
and a setup slack of -148.0 ps at the slow corner. Every one of the 9,087
failing endpoints was the SE pin of a scan flop or clock gate, reached from
the ``scan_en`` port. The worst path, from the placed timing report, was:

.. code-block:: text

                         707.2  707.2 v input external delay
        1    2.6    0.0    0.0  707.2 v scan_en (in)
        5   16.7   15.3   21.7  728.9 v input694/Y (BUFx16f_ASAP7_75t_L)
        2    8.6   22.6   54.4  783.3 v rebuffer9454/Y (BUFx6f_ASAP7_75t_L)
        5   17.7   19.3   32.4  815.7 v place9034/Y (BUFx12f_ASAP7_75t_L)
       15   36.5   27.4   62.4  878.1 v place8930/Y (BUFx24_ASAP7_75t_L)
       12   16.8   34.2   75.2  953.3 v place8881/Y (BUFx6f_ASAP7_75t_L)
       12   13.8   45.2   51.0 1004.3 v place8878/Y (BUFx3_ASAP7_75t_L)
                         -55.5  857.5   library setup time
                                -148.0   slack (VIOLATED)

2 Cause
=======

The flow SDC leaves ``scan_en`` free, so that placement and repair see the
functional and the shift paths together. It then timed ``scan_en`` as a
functional input at 943 ps with the partition budget of 75% of the period.
That leaves about 150 ps to fan the enable out to 9,000 SE pins over a
136 um block, which six buffer stages cannot do. Neither mode asks for it:
the functional mode holds ``scan_en`` at 0, and the shift mode times it at
the 10 ns shift clock, where 2,500 ps remain after the port budget.

3 Fix
=====

The flow SDCs of all three levels give paths from ``scan_en`` three
functional cycles (``set_multicycle_path -setup 3``, ``-hold 2``). That
leaves 2,122 ps in a partition and 2,358 ps at the top, both less than the
shift mode allows, so no check of either mode is relaxed. The per-mode SDCs
are unchanged.

Repair was not allowed to touch the scan chain end cells at first, and they
then set the worst slack (``scan_out[0]``, -13.5 ps). They are kept only
through the buffer removal that starts global placement, and released to
repair after it.

4 Results
=========

The figures below are setup slack at the slow corner after detailed
placement. The second row is the first database timed again with the
multicycle, without a new placement.

============================================ ========== ============= ===========
Run                                          WNS (ps)   TNS (ps)      Failing
============================================ ========== ============= ===========
Lane, flow SDC as first written              -148.0     -933,792      9,087
Same database, multicycle on ``scan_en``     +26.7      0             0
Placed again, chain ends kept from repair    -13.5      -13.5         1
Placed again, chain ends released            +23.3      0             0
============================================ ========== ============= ===========

The RTL changed between the first and the third row (8,982 to 8,819 flops),
and the lane outline between the third and the last (136.08 x 133.92 um to
139.54 x 129.60 um), so the rows after the second are not a controlled
comparison. Hold was not repaired in any of these runs, since hold repair
follows the clock tree.
