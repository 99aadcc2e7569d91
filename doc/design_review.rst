.. ============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ============================================================================

==============================
Jamuna-KVQ design review
==============================

1 Findings
==========

The plan was checked against the requirements by working concrete cases
through it and recomputing its budgets. Each fault below was shown with a
failing case and is fixed in the Jamuna-KVQ plan and the Jamuna-KVQ
interface. No requirement was eased. Findings O1 to O5 concern
ordinary operation, L1 to L5 limits, errors and mode changes, B1 to B5
budgets, and C1 to C3 three further cases in the lane and at the ports.

The findings are listed below, with R the planned full rate of 32 elements
per cycle (8 datapaths a lane).

.. table:: Findings, fixes and coverage

   ==== ================================== ======== ================================== ==========================
   ID   Failing case                       Severity Fix, or reason for none            Covered by
   ==== ================================== ======== ================================== ==========================
   O1   A head's row arrives as four       high     Three input slots per lane, for a  bench runs burst and
        consecutive beats for one lane.             credit loop of up to 9 cycles.     workload
        With two slots the third and                Full rate is claimed for beat
        fourth beats wait 6 to 11 cycles            rotation over the lanes, and the
        for credits and block the other             rates of other orders are stated
        lanes behind them in the in-order           (Jamuna-KVQ interface, section
        skid buffer, about 11 elements per          10).
        cycle.
   O2   A reciprocal stored in place of    medium   The statistics banks and the       bench runs workload (INT8
        the maximum does not give back the          register file hold maxima, and     key rate) and widths
        scale (127/M is 84.0 for both M =           scales and reciprocals are         (every scale compared)
        1.5078125 and M = 1.515625). The            computed when used. The lane
        17 descriptor and scale beats of a          output FIFO holds 16 beats at 4
        key tile push 8.5 code beats back           datapaths and 32 at 8.
        while the drain cannot pause, 30.9
        elements per cycle.
   O3   Back-to-back key tiles with the    medium   Three hand-off rules. The drain    bench run backpressure,
        drain more than 16 cycles behind            starts on the first copied word,   RTL assertions in the lane
        its fill. The next tile but one             the fill writes a word only after
        overwrites column 31 before it is           it is read, and the copy of word w
        read, and the register-file copy            waits for column w. They stall the
        overwrites channels 124 to 127              fill and do not corrupt a tile.
        before they are used.
   O4   Tile boundaries of all four lanes  medium   A word that only lost arbitration  bench run workload (tile
        coincide. Words that lose                   waits in its lane's word slots.    boundaries aligned)
        arbitration go to the page buffer           The page buffer takes words only
        and keep their lane there, so each          when credits run out.
        word is written and read on one
        single-port access a cycle, about
        27 elements per cycle at INT8.
   O5   A lane stream registered at both   medium   ``out_ready`` and ``ln_ready`` are bench runs backpressure
        ends. The lane acts on the                  registered and mean room for every and random (every page
        previous cycle's ready, so ready            beat in flight. The packer's two   compared)
        rising then falling loses a beat,           word slots per lane cover the
        and falling then rising sends one           loop.
        twice.
   L1   A credit return in the cycles      high     An ``eg_active`` output. The       bench run reset (credit
        before the packer's credit logic            receiver returns credits only      return in the first cycle
        leaves reset is cleared. A reset            while it is high and drops an open after reset, reset in
        of the block alone loses the                page when it falls. Returns while  mid-page)
        outstanding credits, and the                it is low are ignored.
        packer sends nothing more.
   L2   A lane reset one register later    high     All flops are reset the same three bench run reset (minimum
        than the top. A one-cycle reset             stages after the pin. ``kv_ready`` length with beats in
        lets the top count a credit from a          and ``reg_ack`` stay low until     flight, alone and in
        lane that is then cleared, three            release. The minimum reset length  mid-traffic, access in the
        credits for two slots and a                 is one cycle (Jamuna-KVQ           first cycle after reset)
        dropped beat. At two registers the          interface, section 8).
        credit counter wraps and the lane
        starves.
   L3   A 40-cycle credit pause at INT8    high     Held reads take the bank port      bench run workload
        leaves about 6 words a lane. New            ahead of writes whenever a credit  (40-cycle pause, rate
        words must follow them into the             is free, and a lane with held      measured after it)
        buffer, writes take 0.59 of the             words takes no new words until
        port, and the backlog grows until           they drain. A full buffer drains
        the buffer is full, 84% of R from           in at most 256 cycles.
        then on.
   L4   Head 9 arrives after token 41 of   medium   Maxima are kept, so each close is  bench run order (a break
        head 5's tile, and the write-back           handled alike. An incomplete row   at each of the four beat
        holds maxima where reciprocals              is filled with zeros and counted   positions)
        were expected. A break after beats          as a token, and a tile that opens
        0 and 1 of a row leaves half a              in mid-row gets zeros for its
        token unwritten and halves the              missing beats.
        copy window.
   L5   Row bursts seen from the credit    medium   As O1.                             as O1
        loop. A loop of 7 to 9 cycles with
        two credits and an in-order skid
        buffer gives a third of R.
   B1   A 22 um spine. The 547 K/V pins    high     The spine is about 34 um high, set floorplan check script
        need more than its 400 pin sites            by its pin and track count. The    (pin sides), global-route
        on M4 and M6, and about 850 nets            outline is re-derived, about 335 x probes of the top: 2,771
        cross the channel between the lane          258 um.                            overflow at first, none in
        columns on about 800 tracks.                                                   the top's global route on
                                                                                       the routed views
                                                                                       (runs/top_congestion.rst)
   B2   A short top-to-lane crossing needs high     Top launch registers on a clock    flat timing at SS and FF
        72 ps of hold margin against about          branch about 45 ps late, SRAM      on the routed design, hold
        29 ps of clock-to-Q and wire, 43            clocks about 40 ps early in the    misses up to 14.6 ps at
        ps short. Buffering its 2,188 bits          partitions, and partition views    FF; hold-buffer area per
        takes about 380 um2, above the              written one corner per session     level (signoff/pending)
        top's 10% hold-buffer allowance.            without a driving cell.
   B3   Page buffer banks turned to face   medium   Banks upright, two at each end,    floorplan check script
        north or south are 84 um wide,              with pin edges toward a central    (macro orientation, pin
        wider than the packer. Egress pins          column and ``rd_out`` toward the   sides)
        flush with the die edge leave no            middle band. An egress strip of
        room for port buffers.                      top logic east of the packer.
   B4   The storage that the plan names    medium   Sizes re-estimated from the named  floorplan check script
        puts the first partition sizes              storage (lane about 7,000 flops,   (utilization at first
        over their utilization targets              packer about 5,300). The outline   placement and at RTL
        (lane 57%, packer 54%).                     is set at RTL freeze from the      freeze)
                                                    synthesized areas.
   B5   ``scan_en`` held constant in the   medium   The flow's SDC leaves ``scan_en``  shift-mode sign-off timing
        flow's SDC. The flow leaves the             free, and sign-off sets it in each at both corners (run at
        registers behind clock gates                mode by case analysis.             every level; hold misses
        untimed in shift while sign-off                                                listed), scan shift
        times them, and chain hops of 26                                               simulation (passes on the
        to 35 ps clock-to-Q fail with more                                             final netlists)
        than 8 ps of skew.
   C1   A stalled lane stream holds a key  high     No maximum of a tile, in the       RTL assertion in the lane,
        tile's scale beats while the next           register file or the value         bench run trickle (case
        tile's maxima are copied, and the           registers, is overwritten until    handoff)
        scales are sent from overwritten            that tile's last scale beat has
        maxima.                                     been sent.
   C2   The K/V sideband has no beat       high     ``kv_beat[1:0]`` on the port and   bench run order
        index. A tile that opens in                 ``in_beat`` on the lane. Beats are
        mid-row puts the data of beat 2             placed by index.
        into channels 0 to 31.
   C3   The egress receiver is reset       high     The interface requires that each   bench run reset
        alone. It restarts at its full              receiver reset also asserts the
        depth while the block still counts          block's ``rst_n`` for at least its
        the credits that it held, so the            minimum length (Jamuna-KVQ
        two counts disagree, or the egress          interface, section 9).
        stops.
   ==== ================================== ======== ================================== ==========================

The bench runs, the lane assertions and the floorplan check script run in CI.
The checks that need the full flow (the global-route congestion report, flat
timing at SS and FF, the hold-buffer area report, shift-mode sign-off timing
and the scan shift simulation) have run on the routed design, and their
figures are in the runs (runs/) and in signoff/pending.
