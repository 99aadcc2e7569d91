.. ============================================================================
.. plan.rst  Jamuna-KVQ design plan, floorplan and clocking
.. ============================================================================

==============================
Jamuna-KVQ plan
==============================

1 Design
========

Jamuna-KVQ is the KV-cache transfer quantizer of the prefill die. The die
carries eight of them, one for each network port. The block takes the keys
and values that the prefill engine computes for one layer, quantizes them in
tiles of 16 tokens by 128 channels to INT4 or INT8, and frames the codes,
scales and a CRC-32 as pages for the decode nodes. What is seen at the ports
and registers is given in the Jamuna-KVQ interface.

The block is built hierarchically in ASAP7 and signed off at SS (0.63 V,
100 C). All logic runs on one clock, ``clk``, at 943 ps (1.06 GHz), with one
synchronous active-low reset, ``rst_n``. There are no asynchronous domains.

1.1 Levels and sizes
--------------------

The design has three levels, listed below with their sizes. These names are
used by the RTL, the flow, the sign-off configurations and the documents.
The first plan gave 11,000 cells for the top, 22,000 for a lane and 20,000
for the packer, about 119,000 in all. The sizes below replace it with the
flow's synthesis of the frozen RTL (``synth_stat.txt`` of each level), and
the placed counts of the same netlists.

.. table:: Levels

   ============ ==================== =========== ======= ========= =========================
   Level        Instances            Synthesized Flops   Placed    Macros in each instance
   ============ ==================== =========== ======= ========= =========================
   jamuna_kvq   1                    11,158 own  4,287   12,869    none
   kvq_lane     u_lane0 to u_lane3   43,824      8,699   42,895    4 fakeram_256x64 (tile
                                                                   buffer), 2
                                                                   fakeregfile_64x64
                                                                   (channel statistics)
   kvq_packer   u_packer             24,736      6,407   25,947    4 fakeram_256x128 (page
                                                                   buffer)
   ============ ==================== =========== ======= ========= =========================

The block holds 211,190 synthesized cells and 28 macros. The lane is twice
the first plan's figure because its statistics, output and ingress logic
outweigh the quantizer datapaths. At 8 datapaths the statistics alone took
10,983 cells, mostly the read multiplexers of the register file of maxima,
against 4,696 for all 8 datapaths (run record "Quantizer datapaths from trial
size"). Nothing was added or removed to reach a size.

The number of quantizer datapaths in a lane, ``QUANT_DATAPATHS`` in
``kvq_pkg``, is set to 4, the lower of the two values that the Jamuna-KVQ
interface allows (section 1) and the nearer to the first plan's lane. The
block then sustains 4 x ``QUANT_DATAPATHS`` = 16 elements per cycle.
Partition instances take no parameter override, so each lane reads its index
from the tied input ``lane_id``.

1.2 Data flow
-------------

Data flows from west to east. A K/V beat of 32 BF16 elements enters on the
west edge, is registered in the top's skid buffer, and is steered by its head
to one lane. The lane stores the beat in its tile buffer and reduces the
channel or token maxima as the row arrives. When the tile is complete, the
lane drains it through the quantizer and sends a descriptor, the scales and
the codes on a 128-bit stream to the packer. The packer assembles each
lane's stream into 512-bit page words, adds the header fields and the CRC
word, and sends the words on the egress at the east edge, or holds them in
its page buffer while the receiver has no credits.

The rates follow from the tile size and the tile buffer's width, as derived
below for ``QUANT_DATAPATHS`` = 8.

.. table:: Rate derivation

   ====================================== ==================================
   Quantity                               Value
   ====================================== ==================================
   Elements in a tile                     16 x 128 = 2,048
   Tile buffer access per cycle           4 banks x 64 bits = 16 elements
   Lane rate (writes and reads alternate) 8 elements in and 8 out per cycle
   Cycles per tile in each lane           2,048 / 8 = 256
   Block rate                             4 lanes x 8 = 32 elements per cycle
   K/V port at full rate                  one 512-bit beat per cycle
   ====================================== ==================================

2 Lane
======

2.1 Ingress and credits
-----------------------

The top sends a beat to a lane only while it holds a credit for that lane.
Each lane has ``LANE_SLOTS`` = 3 input slots behind the register that
captures its ``in_`` pins. A slot is freed when the beat's eight words have
been written into the tile buffer, and the lane then pulses ``in_credit``.
The credit loop is counted below from the cycle in which the top takes a
credit.

.. table:: Lane credit loop

   ======= ====================================================================
   Cycle   Step
   ======= ====================================================================
   0       The top takes a credit and loads the lane's launch register
   1       The beat crosses the spine and is captured at the lane's pins
   2       The beat is written into a free slot
   3 to 6  The eight words are written on two even cycles and the slot is freed
   7       ``in_credit`` is driven from a register
   8       The top captures the credit
   9       The credit can be taken again
   ======= ====================================================================

When beats rotate over the four lanes, each lane receives one beat every four
cycles, and n credits carry a loop of up to 4n cycles without a wait. Two
credits would cover 8 cycles and fall one short. Three cover 12, which leaves
three cycles of margin over the 9-cycle loop.

Other arrival orders run slower, at the rates given in the Jamuna-KVQ
interface, section 10. When a head's whole row arrives as four consecutive
beats, the three credits are used in cycles 0 to 2 and the fourth beat waits
until cycle 9. The in-order skid buffer holds the other lanes' beats behind
it meanwhile, so a row takes 10 cycles (0.4 R). With two slots it would take
11 cycles.

The lane checks the sideband of each beat against its open tile, following
the order rules of the Jamuna-KVQ interface, section 3.3. A beat is placed by
its index ``in_beat``, so a tile that opens in mid-row gets zeros in the
missing beats and its data in the right channels. A row left incomplete by
an order error is completed with zeros and counted as a token. The code width
``in_int8`` is taken from the first beat of the tile.

2.2 Tile buffer
---------------

The four fakeram_256x64 banks hold two tiles, one filling while the other
drains. A word holds four channels (4w to 4w+3) of one token. Word w of
token t (w = 0 to 31, t = 0 to 15) is placed in bank (t + w) mod 4 at the
address formed from the tile half, t and w[4:2], in that order from the most
significant bit. The resulting bank numbers are shown below.

.. table:: Bank of word w of token t

   =========== ======= ======= ======= =======
   t mod 4     w mod 4
   ----------- -------------------------------
   \           0       1       2       3
   =========== ======= ======= ======= =======
   0           0       1       2       3
   1           1       2       3       0
   2           2       3       0       1
   3           3       0       1       2
   =========== ======= ======= ======= =======

The four words of a row segment (one token, w = 4g to 4g+3) and the four
words of a column segment (one w, tokens 4s to 4s+3) therefore lie in four
different banks, and either can be read in one cycle. Even cycles write four
words (16 elements) of the filling tile and odd cycles read four words of the
draining tile, so each bank is busy in each cycle at full rate. A beat's
eight words take two write cycles. Keys are read by columns and values by
rows. A key column w is finished after four reads (eight cycles), which give
the 64 codes of channels 4w to 4w+3 in channel-major order.

The read data passes a four-way rotation mux, selected by (t + w) mod 4, into
a register. This path starts with the macro's 218 ps read and is the one that
the lane's floorplan is built around. The banks stand in two columns of two
at the lane's west and east edges with their pins facing the datapath
between them (section 6.6). The two pin edges are 105 um apart in the
frozen lane, so a read wire to a register between them is at least about
50 um long.

2.3 Channel statistics
----------------------

For keys, each channel's maximum magnitude over the tile is kept in the two
fakeregfile_64x64 banks, interleaved by word parity with four 16-bit channels
to a word. Each arriving row segment is read, compared and written back, which
uses both read and both write ports in each cycle at full rate. The first
token of a tile needs no read.

During the first token of the next tile, when the read ports are free, the 32
final words are copied into a register file of 128 x 16-bit maxima, two words
a cycle, in the order in which that token overwrites them. Scales are computed
from the register file as they are sent, and each column's four reciprocals
when the drain reaches that column. One scale unit and one reciprocal unit
serve the lane. The register file holds maxima and not reciprocals, because a
BF16 reciprocal does not determine its scale (1.5078125 and 1.515625 both give
127/M = 84.0). A tile closed early is handled like any other.

For values, each token's maximum magnitude is reduced across its row as the
row arrives. The 16 row maxima of a tile are held in registers, which are
double-buffered.

2.4 Hand-off between tiles
--------------------------

The hand-off between a draining key tile and the tiles behind it follows four
rules:

1. The drain of a tile starts on its first copied word.
2. The fill of the next tile but one writes a word only after the drain has
   read it.
3. Copying word w into the register file waits until the drain has finished
   column w.
4. No maximum of a tile, in the register file or in the value registers, is
   overwritten until that tile's last scale beat has been sent.

The rules stall the fill when the drain is held back, and a tile is never
corrupted. At full rate none of them stalls, provided that the drain never
pauses (section 2.6). The figures below are for 8 datapaths, where the fill
and the drain each take all 256 cycles of a tile. The drain finishes column w
in cycle 8w + 8 + d, where d is its lag behind the fill and cycle 0 is the
first cycle of the next tile. Word w of the next copy is due in cycle
256 + w/2. Rule 3 is met without a stall for w = 31 while d stays below 16
cycles, and the drain starts a few cycles after the first copy. Rule 2 leaves
more margin, because token 0 of a column is read in the column's first read.
Each rule is checked by an assertion in the lane RTL.

The copy also needs the read port of the statistics banks, which the fill
uses in every cycle of tokens 1 to 15 of a key tile. The copy therefore
takes the port ahead of the fill, and a step of token 1 or later of a key
tile waits while the copy has a pair to issue. The copy starts 3 cycles after
its tile closes and runs during token 0 of the next tile, which leaves the
port free for exactly 16 cycles at 8 datapaths. The first step of token 1 is
granted in the cycle in which the copy issues its last pair, since that
step's own read follows one cycle later.

A wait of the fill is never made up at 8 datapaths, because the fill then
takes every write cycle. The top's skid buffer is in order, so the wait
stops the K/V port for all four lanes.

2.5 Quantizer
-------------

The scale is the BF16 maximum magnitude divided by Q (7 for INT4, 127 for
INT8), and each code is the element times the reciprocal scale, rounded to
nearest even and saturated. The formats, the saturation range and the
handling of zeros, subnormals, infinities and NaN are those of the Jamuna-KVQ
interface, section 4. The lane has ``QUANT_DATAPATHS`` datapaths, each a
pipelined BF16 multiply, round and saturate. Key codes are packed
channel-major and value codes token-major, two INT4 codes to a byte.

2.6 Output
----------

For each tile the lane sends a descriptor beat, then the scale beats, then
the code beats on ``out_data``, with ``out_last`` on the final beat. The beat
counts are given below.

.. table:: Stream beats per tile

   ============ ========== ====== ===== =====
   Tile         Descriptor Scales Codes Total
   ============ ========== ====== ===== =====
   Key, INT8    1          16     128   145
   Key, INT4    1          16     64    81
   Value, INT8  1          2      128   131
   Value, INT4  1          2      64    67
   ============ ========== ====== ===== =====

The drain reads the tile buffer and feeds the datapaths in every read slot of
a tile at full rate, so it cannot pause, and every cycle that it waits for
room in the output FIFO lengthens the tile. At 8 datapaths it produces 64
bits of INT8 codes a cycle, half a beat, and each column group of a key tile
reserves its four beats when its first read is issued, one group every 8
cycles. The codes of a key tile accumulate from its first read until its
header has been sent. The last group of the previous tile is written 8
cycles after its last read is issued, so the previous page ends about 11
cycles after the new tile's first read. The 17 descriptor and scale beats
then pass the sequencer's 2-cycle pipeline.

The header takes longer whenever the packer's ready is low. A header item
that reaches the end of the pipeline while ready is low is dropped with the
items behind it and issued again, which costs the low cycles and 2 more.
Ready falls when the lane's next word needs a packer receive slot (section
3.1) that still holds a word the arbiter has not taken. While no lane has
held words, the arbiter takes one word a cycle by round robin over the four
lanes, so each word of a lane is taken at most 3 cycles after it is
offered, whatever the phases of the other lanes. A lane's ready therefore
follows from its own stream and the delay of each of its words, 0 to 3
cycles. The words that decide the length of a key header are the last two
code words and the CRC word of the previous page, the descriptor, which
fills a word alone, and the four scale words. The worst case was found by
simulating every combination of delays for these eight words (65,536 cases)
with random delays for the others:

.. table:: Key header at 8 datapaths, every arbitration delay

   ============================================== ===========
   Quantity                                       Worst case
   ============================================== ===========
   Restarts of the header pipeline                6
   Previous page's last beat to last scale beat   37 cycles
   Tile's first read to its first code beat sent  52 cycles
   Beats reserved in the output FIFO              28
   ============================================== ===========

At most seven groups (28 beats) are reserved before the first code beat
leaves, and no more after it, because the FIFO then sends faster than the
drain reserves. The output FIFO therefore holds 32 beats at 8 datapaths, one
group more than the worst case, so the eighth group, issued 56 cycles after
the first read, fits even before a code beat has left. At 4 datapaths the
codes arrive at half that rate and the drain has a spare read slot in every
two, so 16 beats are enough.

The FIFO is shared by the drain and the sequencer as a fifth hand-off rule:
a code beat is written only to a position whose previous beat has been sent,
and a beat is sent only when all four of its quarters are written. An
assertion in the lane RTL checks it.

``out_ready`` is registered in the packer and means room for every beat that
can be in flight. The lane sends a beat only when ``out_ready`` is high at its
input register (Jamuna-KVQ interface, section 6.4).

3 Packer
========

3.1 Receive buffers
-------------------

Each lane stream enters a receive buffer of two 512-bit word slots. The
ready loop holds four registers (``ln_ready`` in the packer, the lane's
``out_ready`` capture, the lane's ``out_`` register and the packer's ``ln_``
capture), so up to four beats, one word, can arrive after the packer lowers
``ln_ready``. One slot holds the word being assembled or waiting for the
arbiter and the other takes the word in flight. A register that the top
added on a stream would lengthen the loop by two beats, which the second slot
would still hold. The built top adds none.

3.2 Framer and page lengths
---------------------------

A framer for each lane packs four stream beats into each 512-bit word, fills
in the sequence and length fields of the header, and computes the CRC-32 over
the page as the words pass. The page lengths follow from the tile contents.
The 128 key scales of 16 bits fill four words and the 16 value scales fill
one. A tile's 2,048 codes fill 32 words in INT8 and 16 in INT4. The lengths
are summed below.

.. table:: Page lengths in 512-bit words

   ============ ====== ====== ===== === =====
   Tile         Header Scales Codes CRC Total
   ============ ====== ====== ===== === =====
   Key, INT8    1      4      32    1   38
   Key, INT4    1      4      16    1   22
   Value, INT8  1      1      32    1   35
   Value, INT4  1      1      16    1   19
   ============ ====== ====== ===== === =====

3.3 Arbiter, cut-through and page buffer
----------------------------------------

An arbiter picks among the lanes round-robin, one word a cycle. While credits
are available, the chosen word goes straight to the egress. A word that only
loses arbitration waits in its lane's word slots. When credits run out, the
words that cannot be sent are written to the page buffer, each lane's words
in order. Whenever a credit is free and words are held, the buffer read takes
the bank port ahead of any write, and a lane with held words takes no new
words until they have drained. The lane then returns to cut-through.

The page buffer cannot store and forward all words. With INT8 keys in all
four lanes, the block sends 4 x 38 words every 256 cycles, 0.59 words or
about 300 bits a cycle. Storing them all would need 300 bits written and
300 read each cycle, while the four single-port banks give 512 bits of access
a cycle. That is why the buffer takes only words that cannot be sent.

The buffer holds 256 words (four banks of 256 x 128 bits, one word across the
four banks). Because held reads go first and a lane with held words is
closed to new ones, the held words leave one a cycle while a credit is free
in every cycle, and a full buffer drains in 256 cycles. A 40-cycle credit pause at full INT8 rate leaves about six words a
lane, which drain in a few tens of cycles.

4 Top
=====

4.1 Ingress and steering
------------------------

The top registers each K/V beat at the west edge in a two-entry skid buffer,
so ``kv_ready`` comes from a register. The head map (``HEAD_MAP0`` to
``HEAD_MAP3``, default head mod 4) picks the lane, and the code-width table
gives ``in_int8``. The beat runs along the spine on one steering bus, and a
set of launch registers next to each lane's input pins drives that lane's
``in_`` ports. A beat reaches a lane's input register three cycles after it
is accepted, inside the five cycles that the prefill engine allows, when the
lane has a free input slot. Otherwise it waits in the top, and the beats
accepted after it wait behind it, since the top passes beats on in the order
in which it accepted them. At most three beats wait in the top.

Each lane's 128-bit stream runs from the lane's pins to the packer's with no
top register. The egress and credit pins are wired to the packer's ``eg_``
and ``cr_`` ports through port buffers in the egress strip.

4.2 Credits and registers
-------------------------

The top holds a credit counter for each lane, loaded with ``LANE_SLOTS`` at
reset. The egress credit counter (``CREDIT_BITS`` = 12) is in the packer and
adds each ``cr_count`` returned while ``eg_active`` is high (Jamuna-KVQ
interface, section 9). The register block serves the register port one
request at a time and holds the tables, enables, status and counters of the
Jamuna-KVQ interface, section 7.

4.3 Reset
---------

``rst_n`` is retimed and fanned out as a pipelined synchronous reset of
``RESET_STAGES`` = 3 register stages. The top samples the pin in the first
stage and drives each partition's ``rst_n`` from a second stage, and the
partition captures it as the third. The top's logic takes its third stage
at the same depth. All flops are therefore reset at the same edge, and the
credit counters and the buffers they count leave reset together. Note that
this is what makes a one-cycle reset safe. With one stage more in a lane than
in the top, a short reset would let the top count a credit from a lane that
is then cleared. ``kv_ready``, ``reg_ack`` and ``eg_active`` stay low until
the third stage is released. The minimum reset length is one cycle
(Jamuna-KVQ interface, section 8).

5 Clocking, modes and scan
==========================

5.1 Modes
---------

The block has two modes. In ``func`` the clock runs at 943 ps with
``scan_en`` low, for operation and scan capture. In ``shift`` it runs at
10 ns (100 MHz) with ``scan_en`` high.

Sign-off sets ``scan_en`` in each mode by case analysis. The flow's SDC leaves
it free, so that placement and repair see both the functional and the shift
paths. With ``scan_en`` held constant, the flow would leave the registers
behind clock gates untimed in shift while sign-off times them, and shift hold
would not be repaired. The flow's SDC times the paths from ``scan_en`` as a
3-cycle multicycle instead (section 8.5). All flops have a synchronous reset,
so each one is a scan flop. Clock gates are ICG cells behind the
``kvq_clock_gate`` wrapper, with the test enable on ``scan_en``.

5.2 Clock tree
--------------

The clock is distributed in two parts. Each partition has a tree from its
clock pin, built to one mean register latency, and the top drives the
partitions' clock pins and its registers from a scripted H-tree.

Each partition's tree is built by the tree builder with BUFx4, BUFx8 and
BUFx12 buffers on an M5 wire model (flow/scripts/cts_pre.tcl). It is then
padded at its root, next to the clock pin, with BUFx4 cells until its mean
register latency at the slow corner is within 5 ps below
``CLOCK_LATENCY_TARGET`` (flow/scripts/cts_post.tcl). The target of 275 ps
is the lane's unpadded latency (274.6 ps), so only the packer's tree is
padded, and the top can clock all five partition taps alike.

The SRAM clock pins are held out of the partition's tree. Each SRAM gets a
separate branch from the clock pin, with a BUFx8 repeater at most every
``SRAM_CLOCK_SEGMENT`` = 50 um, and the branch is padded with BUFx4 cells
after its first buffer until the SRAM is clocked ``SRAM_CLOCK_ADVANCE`` =
40 ps ahead of the registers' mean. The register tree's nets cannot serve for
this, because those near an SRAM arrive too late and the earlier ones lie too
far away (run record "Partition clock trees, first full run"). The reason
for the advance is given in section 8.4.

The top's clock pin is at the middle of the south edge, on M7, above lane 1.
The H-tree trunk runs north on M7 to a split point in the spine, halfway
between the lanes' clock pins, where its root buffer (BUFx12) stands. No
repeater can stand over a lane, so the 147 um trunk has none. From the split
point, branches run along the spine on M6 and then north or south on M7 to
seven taps: one beside each partition's clock pin, one for the top's
registers and one for the registers that launch the ``in_`` buses. The top's
two taps stand at the centroid of the clock pins that they drive. Every branch
has the same number of BUFx12 repeaters, at most ``HTREE_SEGMENT`` = 100 um
apart on the longest branch, and ends in a BUFx8 tap buffer, so the taps
differ only by their wires. The packer's branch, about 133 um in the frozen
outline, is the longest to a partition, and every branch has two repeaters
(run record "Top H-tree trial on the partitions' trees", section 5). The
script is flow/jamuna_kvq/clock_tree.tcl. It finds the pin, the partitions
and the launch registers by query, and leaves only the trees below the top's
two taps and below the top's clock gates to the tree builder.

The H-tree is then balanced in three steps (flow/jamuna_kvq/clock_post.tcl
and clock_balance.tcl):

1. Each tap that arrives more than ``HTREE_TAP_WINDOW`` = 10 ps before the
   latest is padded ahead of its tap buffer with BUFx2 cells. A pad adds
   about 19 ps at the slow corner, so the window is about half a pad.
2. The top's registers are brought to the partitions' register arrival:
   the mean over the partition instances of the tap arrival plus the
   partition's own mean register latency, which the views stage measures on
   its final database (lane 299.9 ps, packer 278.1 ps at SS in run
   top_rebuild). With ``CLOCK_LATENCY_TARGET`` in its place, the rebuilt
   top clocked its registers about 20 ps before the partitions' registers
   (run record "The top rebuilt on the partitions' final views", section 2).
   The tree step clocks the launch registers ``LAUNCH_CLOCK_DELAY`` = 45 ps
   later; the ECO stage takes that offset out again (section 8.4). Each of the two taps is padded until
   its latest register group is within 5 ps of its target. Each earlier group
   is then padded at its root, ahead of its clock gate or ahead of the
   register pins of an ungated leaf net, until its mean is within 10 ps of
   the target. This step is needed because the tree builder balances each
   clock gate's tree separately, so a small group arrives far earlier than a
   gate with hundreds of registers. In the first routed top the top's
   registers spread from 320.4 to 555.0 ps at SS (flat timing record,
   runs/flat_timing.txt).
3. The taps are balanced again, since the top's padding unloads its tap
   buffers, which then arrive earlier.

The tap arrivals at both corners are written to 4_htree_taps.rpt. The ECO
stage runs the same three steps again on the routed top, with extracted
parasitics, ahead of its repairs (flow/jamuna_kvq/eco_clock.tcl). The taps
are balanced on placement estimates in the tree step, and the routed H-tree
of the first routed top left them 23.6 ps apart at SS.

Clock nets route on M5 to M7. Over the partitions, where M5 is blocked, the
H-tree runs on M6 and M7. In the spine and the channels M5 takes the
vertical steps that M7's reserved stripes would otherwise block (run record
"Top global route overflow (finding B1)", section 2).

5.3 Scan
--------

There are 12 scan chains, two in each partition instance and two in the top,
and the two chains of a level are balanced, so each chain holds half of its
level's flops (section 1.1). The ports are fixed by the partitions' frozen
pins, so the chain length follows from the flop count. The first plan's
3,000 flops a chain came from the first plan's sizes. A chain may hold at
most 4,500 flops, which loads in 45 us at the 100 MHz shift clock.

.. table:: Scan chains

   ================== ============== ================
   Ports              Level          Flops per chain
   ================== ============== ================
   scan_in[1:0]       u_lane0        4,349 and 4,350
   scan_in[3:2]       u_lane1        4,349 and 4,350
   scan_in[5:4]       u_lane2        4,349 and 4,350
   scan_in[7:6]       u_lane3        4,349 and 4,350
   scan_in[9:8]       u_packer       3,203 and 3,204
   scan_in[11:10]     jamuna_kvq     about 2,150
   ================== ============== ================

A full load of the longest chain takes 43.5 us at 100 MHz. Scan capture
runs at the functional clock and is timed in ``func``.

5.4 Clock latency and skew
--------------------------

The clock settings and the figures measured against them are listed below.
The pin-to-tap delay is not a setting. It follows from the unbuffered trunk,
the root buffer and the three buffers of each branch, and the first plan's
150 ps was not reached.

.. table:: Clock latency by segment

   ============================ ==================== ========================= =====================
   Segment                      Setting or limit     Measured at SS            Record
   ============================ ==================== ========================= =====================
   Clock pin to a partition tap taps within 10 ps    228.7 to 234.9 ps,        "Top global route
                                                     placement parasitics      overflow (finding
                                                                               B1)", section 5
   Tap spread                   at most 20 ps        6.6 ps (1.8 ps at FF),    as above
                                                     placement parasitics
   Partition taps' spread,      at most 20 ps        23.6 ps (16.6 ps at FF)   signoff/pending
   routed
   Partition tap to registers   275 ps mean          lane 285.6 ps, packer     "Partition clock
                                                     273.6 ps                  trees, first full
                                                                               run"
   SRAM clock pins              40 ps ahead of their 23.0 to 52.9 ps ahead     as above
                                registers' mean
   Top registers                mean tap + 275 ps    503.3 ps (target          "Top global route
                                                     506.5 ps)                 overflow (finding
                                                                               B1)", section 5
   Launch registers             45 ps later          559.8 ps (target          as above
                                                     551.5 ps)
   Latest register, routed      at most 595 ps       555.0 ps                  flat timing record
   ============================ ==================== ========================= =====================

The tap figures in placement parasitics rest on partition views whose SRAMs
have typical-only timing, so they are estimates. The routed figures are from
the first routed top, before the group balance of section 5.2 and the ECO
stage existed. Each SRAM pad is a BUFx4 of 15 to 23 ps, so the SRAM advance
lands between 23 and 53 ps rather than at 40 ps.

The latest registers are the launch registers, clocked at the latest tap plus
275 ps plus 45 ps. With taps at about 235 ps that is 555 ps, which leaves
40 ps under the 595 ps insertion limit for registers above their group's
mean and for routed taps later than their estimates. The offset is bounded
more tightly by the skew limit, as derived below.

The 100 ps skew limit applies to the spread of the flops' clock arrivals
in the block, the SRAMs aside, as flat timing measures it. The latest flops
are launch registers and the earliest are partition registers, so the
spread is built up as below.

.. table:: Register skew budget

   ====================================================== =============
   Item                                                   ps
   ====================================================== =============
   Launch offset                                          45
   Tap spread                                             20
   Latest launch group above its target (one BUFx2 pad    up to 14
   less the 5 ps window)
   Earliest partition registers below their median        about 21
   Total                                                  about 100
   Limit                                                  100
   ====================================================== =============

As built, the ECO stage takes the launch offset out (section 8.4), and
flat timing on the top of run top_porthold measured a skew of 83.9 ps at SS
and 46.7 ps at FF, with the latest register at 590.3 ps at SS.

The 21 ps is the lane's tree on placement parasitics, whose registers spread
from 264.4 ps to 319.3 ps around a median of 285.5 ps (run record "Partition
routing, first full run", section 3). The settings alone therefore come to
about the limit. The launch offset cannot grow, and the limit is met only
if the launch groups land near their target and the partitions' early
registers stay within about 20 ps of their median. The first routed top
measured 234.6 ps at SS and 132.3 ps at FF, mostly because its small
register groups were not yet padded (flat timing record). Between the
launching and the capturing register of one crossing the clocks differ by at
most about 75 ps (45 ps offset, 20 ps tap spread and 10 ps between the
partitions' means). The partitions' means were 12 ps apart in the first tree
run.

Registers on top-level port paths must stay near their mean arrival, since
the port budgets count from it. Sign-off fails a port register clocked more
than 47 ps from that mean. In the first routed top the register port's
``reg_rdata[12]`` was 145 ps early at SS (signoff/pending,
``jamuna_kvq:clocks``), also before the group balance.

6 Floorplan
===========

6.1 Die and partitions
----------------------

The die is a rectangle of 378.000 x 293.760 um (1.287:1) in which data flows
west to east. The regions are listed below with their lower left corners.

.. table:: Regions

   ============ ================= ====================== =======================================
   Region       Size (um)         Lower left (um)        Place
   ============ ================= ====================== =======================================
   Die          378.000 x 293.760 0, 0
   Lanes 0, 1   139.536 x 129.600 0, 0 and 151.200, 0    south of the spine, R0
   Lanes 2, 3   139.536 x 129.600 0, 164.160 and         north of the spine, mirrored (MX)
                                  151.200, 164.160
   Spine        290.736 x 34.560  0, 129.600             top logic between the lane rows, from
                                                         the west edge
   Channels     11.664 wide       x = 139.536 and        between the lane columns, and between
                                  x = 290.736            the lanes and the packer, full height
   Packer       65.664 x 293.760  302.400, 0             east of the lanes, full height, R0
   Egress strip 9.936 x 293.760   368.064, 0             top logic at the east edge
   ============ ================= ====================== =======================================

The height is two lanes and the spine (2 x 129.600 + 34.560 = 293.760 um),
which the packer spans. The width is two lanes, two channels, the packer and
the egress strip (2 x 139.536 + 2 x 11.664 + 65.664 + 9.936 = 378.000 um).
flow/jamuna_kvq/outline.tcl derives both from the partition abstracts and
the channel, spine and strip sizes, and flow/jamuna_kvq/floorplan.tcl places
the partitions. The north lanes are mirrored about the x axis, so one lane
abstract serves all four and each lane's pins face the spine.

The partitions meet the die edges and take no halo. Because the packer
stands the die's full height, the top's core is the die. The rows on the
south and north die edges are removed at floorplan, since such a row has its
VSS rail on the die edge, which no strap reaches. In the first routed top,
29 cells in the south edge row had no VSS. The top has not been routed
with those rows removed.

6.2 Spine
---------

The spine's height is set by the nets that run along it. Its busiest
cross-section is at the channel between the lane columns, where it carries
the nets listed below.

.. table:: Nets across the channel between the lane columns

   ================================================================== =========
   Group                                                              Nets
   ================================================================== =========
   Steering bus to the east lanes (512 data, 34 sideband, 2 selects)  548
   Streams of lanes 0 and 2 to the packer (2 x 131)                   262
   Credits and status of lanes 1 and 3                                6
   Resets, scan and packer status                                     about 30
   Total                                                              about 850
   ================================================================== =========

The horizontal routing layers M4 (48 nm pitch) and M6 (64 nm pitch) give
36.5 tracks per um of height. Keeping these tracks about 70% used, which
leaves room for the clock branches, the power straps and detours, needs
850 / (0.7 x 36.5) = 33.3 um. On the 2.16 um grid of the outline this
becomes 16 steps, so ``SPINE_HEIGHT`` is 34.56 um, with 1,260 tracks. A
22 um spine would give about 800.

The 547 K/V pins enter the spine's west end on M4 and M6, at least one
track apart. The pin slots within 0.1 um of the top's M6 straps are excluded
(section 6.5), which takes 0.872 um of every 5.4 um strap pitch, so about
1,050 pin sites remain within the spine's height.

6.3 Utilization
---------------

Utilization is the area of the cells and macros over the core, which is the
partition inset by 0.54 um (two rows) on each side. At RTL freeze the cell
area counted each flop at the size of its scan twin, which replaces it after
the floorplan. The figures are listed below (run record "Trial placement of
every level", on the RTL of commit ``094d0a5``).

.. table:: Partition utilization

   ============================== ===================== =====================
   Item                           Lane                  Packer
   ============================== ===================== =====================
   Cell area at RTL freeze (um2)  6,481.6               4,182.5
   Macro area, LEF outlines (um2) 3,277.1               5,617.9
   Core (um)                      138.456 x 128.520     64.584 x 292.680
   Core area (um2)                17,794.4              18,902.4
   Utilization at RTL freeze      54.8%                 51.8%
   Target at RTL freeze           55%                   52%
   Utilization after placement    54.7%                 52.4%
   ============================== ===================== =====================

Repair and hold cells add to the cell area after placement. In the first
routed pass the lane held 7,623.0 um2 of cells and the packer 5,130.4 um2
(runs/signoff.csv). The targets apply at RTL freeze.

6.4 Frozen outline
------------------

The outline and both partition shapes were fixed at RTL freeze, at the RTL
of commit ``094d0a5``, from the synthesized areas and the utilization
targets. They were derived by flow/scripts/outline.tcl and
flow/jamuna_kvq/outline.tcl on a grid of 0.432 um by 2.16 um, on which the
rows and the M3 to M5 pin tracks repeat, so that mirrored copies stay on
track at the top. The lane height was chosen on that grid so that the die,
with the packer at its synthesized area, comes nearest 1.3:1. The lane width
then follows from its area and the 55% target, and the packer's width from
its area, the 52% target and the die height. The partition sizes are now set
in flow/common.mk (``KVQ_LANE_DIE_SIZE``, ``KVQ_PACKER_DIE_SIZE``), so that a
later change of the synthesized area moves only the utilization.

The top's regions are set in flow/common.mk on the same grid. The
channel width is the largest multiple of 0.432 um within the 12 um limit
(27 x 0.432 = 11.664 um). The egress strip, about 10 um for the port buffers
of the egress and credit pins, is 23 x 0.432 = 9.936 um. The spine height is
derived in section 6.2. The frozen regions are listed below.

.. table:: Frozen outline

   ============ ================= ========== ================ =========
   Region       Size (um)         Area (um2) Target           Result
   ============ ================= ========== ================ =========
   Die          378.000 x 293.760 111,041.28 about 1.3:1      1.287:1
   Lane         139.536 x 129.600 18,083.87  55%              54.8%
   Packer       65.664 x 293.760  19,289.45  52%              51.8%
   Spine        290.736 x 34.560             about 34 um high 34.56 um
   Channels     11.664 wide                  at most 12 um    11.664 um
   Egress strip 9.936 x 293.760              about 10 um wide 9.936 um
   ============ ================= ========== ================ =========

6.5 Pins
--------

The top-level pins are placed by interface and edge as listed below, at
least one track apart (flow/jamuna_kvq/pins.tcl).

.. table:: Top pins by edge

   ====== ================================================ ====== ========
   Edge   Ports                                            Pins   Layers
   ====== ================================================ ====== ========
   West   ``kv_*``, within the spine's height               547    M4, M6
          (y = 129.600 to 164.160)
   East   ``eg_*`` and ``cr_*``, along the whole edge       527    M4, M6
   South  ``clk``, at x = 189.000                           1      M7
   South  ``rst_n``, ``reg_*``, ``scan_en``, ``scan_in``    105    M5
          and ``scan_out``, within the channel between the
          south lanes (x = 139.536 to 151.200)
   ====== ================================================ ====== ========

The M6 straps of the top's grid run to the west and east edges. The pin
placer keeps a pin's centre off a strap, but not its edges nor the spacing
that M6 asks beside a wide wire. In the routed top 25 router markers
remained, all of them M6 pins within 1 nm of a strap. The pin script
therefore excludes each side-edge slot within 0.1 um of an M6 strap, 220
exclusions in all. On the top's placed database the pin placer then put 618
pins on M4 and 456 on M6, and no M6 pin's edge lay within 0.084 um of a strap
(run record "Top global route overflow (finding B1)", section 7). The top has
not been routed with the exclusions.

The 105 south pins take fewer than half of the channel's 243 M5 tracks and
reach the spine through it. The clock pin lies under lane 1's outline, so it
is on M7, above the partition's layers.

Each lane has all its pins on its north edge, which faces the spine in a south
lane and, mirrored, in a north lane (flow/kvq_lane/pins.tcl). The pins are
on M3 and M5, in the regions listed below.

.. table:: Lane pins on the north edge

   =================================== =============================== ======
   Ports                               Place (share of the edge)       Pins
   =================================== =============================== ======
   ``in_*`` and ``lane_id``            west 60%                        550
   ``rst_n``, ``scan_*``, ``st_*``     next 10%                        8
   ``clk``                             middle of that 10%, on M5       1
   ``out_*``                           east 30%, nearest the packer    131
   =================================== =============================== ======

The stream pins are spread evenly over their region, on M3 and M5 in turn,
because the pin placer packed them at the west end of the region, where
global routing overflowed (run record "Partition routing, first full run",
section 2).

The packer has its ``ln_`` pins on its west edge within the spine's height,
its reset, scan and status pins in the 8 um above them, and ``clk`` 4 um
above the stream band, all on M4 (flow/kvq_packer/pins.tcl). Its ``eg_`` and
``cr_`` pins keep to the east edge between the south and north banks, 2 um
clear of them. Spread over the whole edge, the pins beside the banks could
be reached only round them, and the first global route overflowed 15,615
times (run record "Partition routing, first full run", section 1).

On both of the packer's edges the pins take every M4 track (48 nm apart:
544 on the west edge, 527 on the east), in the 0.54 um band between the die
edge and the core. The route stage keeps M3 and M5 out of that band over
each edge's pins, 1 um beyond the first and last, so that every pin leaves
the band on M4 and no other net runs over a pin's stub or drops a via onto
its track there (flow/scripts/route_pin_band.tcl, ``PIN_BAND_LAYERS`` in
flow/route.mk). Without it the ECO stage's second full route in two clean
runs ran one net on M5 over the west pins' stubs and dropped it onto
another pin, a short that the router kept through all its passes and
through three reroutes of the two nets (run record "Run release_run2:
make signoff from a clean checkout, again", section 5). The lane's pins
stand 288 nm apart or more, and the top's are not in such a field; neither
sets the keep-out.

The pin nets must then change layer in the first microns of the core, so no
cell is placed within 2 um of the core edge along either field, beside the
row-end tap cells (a placement blockage in flow/kvq_packer/pins.tcl). With
cells in the first sites, a full route of the packer kept one M4 short
between stream nets at a hold buffer 0.11 um inside the core (run record
"Run release_run3", section 3).

6.6 Macros
----------

All three macros have their pins on one long edge (the west edge in R0),
with ``rd_out`` at the south end of that edge. They are placed by
flow/kvq_lane/floorplan.tcl and flow/kvq_packer/floorplan.tcl as listed
below.

.. table:: Macro placement

   ================= ============ ========== ================================= ====================
   Macro             Size (um)    Level      Place                             Orientation
   ================= ============ ========== ================================= ====================
   fakeram_256x64    16.72 x 42   kvq_lane   banks 0 and 1, stacked from the   MY
                                             south-west core corner, pins
                                             facing east
   fakeram_256x64    16.72 x 42   kvq_lane   banks 2 and 3, stacked from the   R0
                                             south-east core corner, pins
                                             facing west
   fakeregfile_64x64 8.36 x 28    kvq_lane   back to back at the core centre,  R0 west, MY east
                                             pins facing out to the datapath
   fakeram_256x128   16.72 x 84   kvq_packer banks 0 and 1 at the south core   R180 west, MX east
                                             corners
   fakeram_256x128   16.72 x 84   kvq_packer banks 2 and 3 at the north core   MY west, R0 east
                                             corners
   ================= ============ ========== ================================= ====================

In each lane column the upper bank stands one M4 pitch (0.048 um) above the
lower one. Abutted, the upper bank's lowest read pin lies 48 nm from the
lower bank's M4 obstruction, which the wide-metal rule keeps 72 nm away, and
the router left one marker in each column. A whole pitch clears the rule and
keeps both banks on track (run record "Partition routing, first full run",
section 9). The lane has not been routed with the gap. The lane's columns
leave 105.0 um between their pin edges for the datapath (138.456 - 2 x
16.72).

The packer's banks stand upright, with their pin edges toward a central
column and ``rd_out`` toward the middle band. Turned by 90 degrees, a bank
would be 84 um wide, more than the packer. The central column is 31.14 um
wide (64.584 - 2 x 16.72) and the middle band 124.68 um high
(292.680 - 2 x 84).

A macro with M4 pins is moved by less than one track toward the core centre
after placement, so that those pins lie on M4 tracks. The macros have a
2 um placement and power-grid halo.

6.7 Routing layers
------------------

The routing layers of each level are listed below.

.. table:: Routing layers

   ============ ============== =========================== ===========================
   Level        Signals        Clock                       Power
   ============ ============== =========================== ===========================
   kvq_lane     M2 to M5       M2 to M5, M5 wire model     M1 and M2 rails, M5 straps
   kvq_packer   M2 to M5       M2 to M5, M5 wire model     M1 and M2 rails, M5 straps
   jamuna_kvq   M2 to M7       H-tree on M6 and M7, other  rails in its rows, M5
                               clock nets on M5 to M7      to M9 grid
   ============ ============== =========================== ===========================

One third of the M7 tracks over the whole block are reserved for the die's
own routes, as routing blockages 3.2 um wide every 9.6 um, 40 stripes across
the die (flow/jamuna_kvq/floorplan.tcl). The top's M7 use (the H-tree and
the M7 power straps) stays between the stripes.

7 Power
=======

7.1 Power grid
--------------

Each partition has M1 and M2 rails and M5 straps, and its supply pins are
the M5 straps. The SRAMs' supply pins are M4 bars across the macro, reached
from the straps. The top has rails and M5 straps in its rows (the spine,
the channels and the egress strip), M6 straps across the whole die that land
on the partitions' M5 straps, and M7, M8 and M9 straps up to its supply pins
on M9. Each strap is one of a VDD and VSS pair. The straps are listed below
(flow/kvq_lane/pdn.tcl, flow/kvq_packer/pdn.tcl, flow/jamuna_kvq/pdn.tcl).

.. table:: Power straps

   ====== ============ ========== ============ ========== ===========
   Layer  Levels       Width (um) Spacing (um) Pitch (um) Offset (um)
   ====== ============ ========== ============ ========== ===========
   M1, M2 all          0.018                   0.27       row edges
   M5     all          0.120      0.072        5.4        0.300
   M6     top          0.288      0.096        5.4        0.513
   M7     top          0.544      0.544        19.2       5.600
   M8     top          1.600      1.600        21.6       2.000
   M9     top          1.600      1.600        21.6       2.000
   ====== ============ ========== ============ ========== ===========

The die reserves the first 3.2 um of every 9.6 um on M7. An M7 pair starts
5.6 um into every other period and ends at 7.232 um, so it stays clear of the
reservation on both sides. The V6 and V8 cuts are set to a pitch of 0.078 um
and 0.114 um, because pdngen's default cut spacing breaks the deck's rules.
The platform gives M8 and M9 no resistance, so the final report sets them
from the kit's extraction rules, 8.4 and 8.9 mohm per square
(flow/scripts/final_layer_rc.tcl).

The partitions' vertical M5 straps cross a top M6 strap every 5.4 um, and
each crossing carries a V5 cut. The top's drop analysis feeds a partition's
current through one grid node for each shape of its supply pins, so a strap
pin the partition's full height carried its whole share through one cut. The
views stage therefore cuts each supply pin shape of a partition's LEF into
pieces of at most ``SUPPLY_PIN_SEGMENT`` = 5.4 um, the M6 pitch
(flow/scripts/split_supply_pins.py). The metal and the GDS are unchanged, and
each cut then has a separate node (run record "Top VDD drop at the
partitions' supply pins").

7.2 IR drop
-----------

The static drop limit of 2.5% per rail is split between the levels, because
a cell inside a partition sees the drop of both. The shares are listed below.

.. table:: Static IR drop shares

   ============ ===== ==================================================
   Level        Share Measured from
   ============ ===== ==================================================
   jamuna_kvq   1.5%  the block's supply pins to the partitions' M5 pins
   kvq_lane     1.0%  the partition's M5 supply pins to its cells
   kvq_packer   1.0%  the partition's M5 supply pins to its cells
   ============ ===== ==================================================

The top takes the larger share because its grid carries the current of all
five partitions, while a partition carries only its own over short spans
between M5 straps. The drops measured so far are listed below. They rest on
the SRAM power estimates of section 7.3 and on typical-only SRAM views, so
they are estimates.

.. table:: Static IR drop

   ============ ============================= ===============================
   Level        Drop                          Record
   ============ ============================= ===============================
   kvq_packer   0.353% (2.47 mV)              "Partition routing, first full
                                              run", section 6
   kvq_lane     passed at 1.0%, figure not    runs/signoff_kvq_lane.txt
                kept in the record
   jamuna_kvq   VDD 7.52% (52.7 mV) with the  "Top VDD drop at the
                uncut pins, VSS not analysed  partitions' supply pins"
   jamuna_kvq   VDD 0.40% with the packer     as above
                alone drawing current, 0.48%
                with lane 2 alone, pins cut
   ============ ============================= ===============================

The top's full analysis on the cut views has not been run, and VSS was cut
off at the south edge rows in the first routed top, so the top's share is
not yet measured.

7.3 SRAM and block power
------------------------

The SRAM power figures are the specification's estimates from abstract
models. They are summed below.

.. table:: SRAM power estimates

   ================== ============ ========== ============
   Macro              Each (mW)    Count      Total (mW)
   ================== ============ ========== ============
   fakeram_256x64     3.0          16         48
   fakeregfile_64x64  1.5          8          12
   fakeram_256x128    5.0          4          20
   Block                                      80
   ================== ============ ========== ============

A lane draws about 15 mW in its macros and the packer about 20 mW. On the
sustained workload, sign-off gives 51.8 mW for a lane, 43.6 mW for the packer
and 257.3 mW for the block (runs/signoff.csv). The activity comes from a run
without cell delays, so glitch power is left out, and the SRAMs count with
the estimates above, so these figures are estimates too.

8 Timing budgets
================

8.1 Sign-off conditions
-----------------------

Timing is signed off at each level and flat across both levels, in ``func``
and ``shift``, with extracted parasitics. Each level has one SDC for each
mode (flow/sdc/LEVEL_func.sdc and LEVEL_shift.sdc). The conditions are
listed below.

.. table:: Timing conditions

   ============================ ============================================
   Item                         Setting
   ============================ ============================================
   Clock                        ``clk``, 943 ps in ``func``, 10 ns in
                                ``shift``
   Uncertainty                  30 ps for setup, 10 ps for hold, both modes
   Corners                      setup at SS, hold at SS and FF
   OCV                          5% on cells and nets (0.95 early, 1.05 late)
   SRAM cells                   a further 10% (0.90 early, 1.10 late), since
                                their views are typical only
   Port drivers and loads       top: BUFx4_ASAP7_75t_L, 5 fF; partitions:
                                150 ps input transition (flow) or BUFx4
                                (sign-off), output loads as measured on
                                the first routed top (65 fF on a lane's
                                stream, 30 fF elsewhere, 6 fF egress),
                                150 ps output transition
   ============================ ============================================

The SRAM derate is set in the partitions' SDCs, and flat timing repeats it at
the top, where the SRAMs are seen only through the partition views. Cells
are LVT, with SLVT at most 32% of cells. Hold buffers are held to 10% of cell
area at each level as well as overall, with the SRAM inputs and scan counted.

The flow reads a third SDC at each level (flow/sdc/LEVEL.sdc), with the same
clock, uncertainties, derates and port budgets. It leaves ``scan_en`` free
and holds the ``scan_en`` multicycle of section 8.5. Placement, the tree
step, repair, the ECO and the partition views use it. Once the tree is
built, the port delays of all the SDCs count from the mean propagated clock
arrival at the port registers (``at_mean_arrival`` with
``clock_tree_built`` set). The flow therefore reads the SDC again after the
tree, before the tree step's repairs, and in the ECO.

8.2 Top-level ports
-------------------

The port budgets are the external delays below. Minimum delays are 0 ps.

.. table:: Top-level port budgets

   ================= ============= ============== ============== ==========
   Interface         Direction     ``func``       Left inside    ``shift``
                                                  (less 30 ps)
   ================= ============= ============== ============== ==========
   K/V (``kv_*``)    in and out    425 ps         488 ps         4.0 ns
   Credit (``cr_*``) in            470 ps         443 ps         4.0 ns
   Egress (``eg_*``) out           515 ps         398 ps         4.0 ns
   Register port     in and out    375 ps         538 ps         4.0 ns
   Reset and scan    in and out    50% of period  441 ps         4.0 ns
   ================= ============= ============== ============== ==========

In ``shift`` each port has 40% of the 10 ns period. Each top-level port is
captured or driven by a register near its pin, so each path inside is one
register and a few buffers.

8.3 Partition ports
-------------------

A path between levels gets 25% of the period inside the launching partition
(236 ps), 40% on the top's wires (377 ps), 25% inside the capturing partition
(236 ps) and 10% for uncertainty and skew (94 ps). A partition's SDCs
therefore set all port delays at 75% of the period, in both modes (707 ps in
``func`` and 7.5 ns in ``shift``). Because each partition port is registered
next to its pin, the 377 ps on the top is what the longest runs use, such as
lane 0's stream to the packer (up to about 240 um).

Partition views are written one corner per session from the flow's SDC,
which sets no driving cell. A view written with a driving cell makes the top
read crossing hold about 25 ps better than flat timing does. Their input
constraints carry the partition's derates and are tables over the input and
the clock pin transition (section 9.1). The mode SDCs
of the partitions, which sign-off reads, set the BUFx4 driver. Each output
group of a partition carries the largest net load that the first routed top
put on it, rounded up, and every crossing is held to a 150 ps transition on
both sides. With 5 fF on every output, the views read the packer's stream
inputs up to 130 ps better than flat timing (make handoff on the first
pass), because a lane's output then drove 46.6 fF with a 478 ps slew.

8.4 Hold at the crossings
-------------------------

The shortest top-to-lane crossings launch from the top's launch registers
next to the lane pins and capture at the lane's input registers. Their hold
budget is derived below. It is the plan's estimate, and the crossings'
hold has not been measured apart from the other paths.

.. table:: Hold budget of a short top-to-lane crossing

   ================================================== ========
   Item                                               ps
   ================================================== ========
   Tap-to-tap spread                                  20
   Latency mismatch between partition trees           10
   OCV, 5% of about 450 ps of clock path              22
   Hold uncertainty                                   10
   Flop hold time                                     10
   Needed                                             72
   Clock-to-Q and wire of a short crossing            about 29
   Shortfall without an offset                        43
   Launch branch offset                               45
   Margin with the offset                             about 2
   ================================================== ========

Buffering the shortfall instead would take about three hold buffers on each
of the 2,188 bits that the top launches into the lanes, about 380 um2 of
HB1xp67. That is more than the top's hold-buffer allowance of 10% of its
cell area, 254 um2 at the routed top's 2,543 um2 of cells
(runs/signoff.csv). The launch registers therefore sit on a separate tap,
``LAUNCH_CLOCK_DELAY`` = 45 ps later than the top's other registers, and
repair covers what remains. The 45 ps comes out of the setup budget of the
same crossing, which has the top's 377 ps for a short wire. In the first tree
run the lane's registers came to 285.6 ps against the 275 ps target (section
5.4), which takes about 10 ps off the offset at the lanes' crossings.

As built, the offset is taken out again. The budget above rested on the
first views, whose input constraints left out the partitions' derates and
read hold at the lanes' inputs up to 65 ps better than flat timing at SS.
With the derated, tabled views (section 9.1) the lanes' inputs on the top of
run top_vt kept 33 to 57 ps of hold at FF, of which the offset gave about
22 ps, while the offset put flat timing's register skew at 118.4 ps and its
latest register at 625.1 ps at SS. The ECO stage's first round therefore
takes the launch branch's pads out and balances it to the top's target
(``ECO_LAUNCH_CLOCK_DELAY`` = 0, flow/jamuna_kvq/eco.mk). In run top_views
its hold repairs added 31 hold buffers in round 1, where the change cost
-33.1 ps at worst, and 78 in round 2, mostly at the K/V inputs' entry
registers; flat timing then met hold at 2.1 ps (SS) and 2.4 ps (FF), with the
skew at 84.0 ps (run record "The top from its ECO stage on the partitions'
tabled views").

The port budgets count from the register nearest the mean clock arrival,
and the top's own runs, with the partitions as views, see only the top's
registers. In run top_outputs flat timing's reference for the inputs was a
lane register whose early arrival at SS was 9.3 ps earlier than the top's,
and ``reg_wdata[25]`` read -2.9 ps of hold in flat timing against 5.9 ps in
the ECO's own timing. Each ECO round therefore gives the endpoints of the
paths from the top's inputs a delay cell where their hold at SS is under
15 ps, the stage's 5 ps and 10 ps more (``ECO_PORT_HOLD_EXTRA``,
flow/jamuna_kvq/eco_port_hold.tcl); at FF the two runs agreed. In run
top_porthold that took 16 delay cells, and flat timing met hold at 5.8 ps
(SS) and 2.9 ps (FF) (run record "Partition outputs timed at the port").

In the first routed top the worst hold paths were elsewhere. The top's
misses at FF were scan hops out of the launch registers (-6.6 ps,
signoff/pending, ``jamuna_kvq:slack``), and flat timing's worst lay inside
the packer, into the page buffer's write data (-14.6 ps at FF, flat timing
record).

Inside each partition the SRAM clock pins run about 40 ps ahead of the
registers. Together with the launching register's clock-to-Q and wire, this
covers the macros' 50 ps input hold. It also gives the lane's read path
(218 ps access, about 240 ps with the 10% derate, about 50 um of wire, the
rotation mux and the register's setup) 40 ps more of the cycle. These SRAM
figures rest on a typical-only view and are estimates. The read path has not
been the lane's worst path in any run. The worst paths ran through the ports
and the datapath multiply (run record "Trial placement of every level",
signoff/pending).

8.5 Timing exceptions
---------------------

The constraints hold the timing exceptions listed below, each with the
reason written beside it in its file. There is no ``set_false_path``,
``set_max_delay``, ``set_min_delay``, ``set_disable_timing`` or clock group
in flow/sdc/*.sdc, and signoff/*.toml holds no timing exception.

.. table:: Timing exceptions

   ======================== =========================== ==========================================
   Exception                Files                       Written reason
   ======================== =========================== ==========================================
   ``set_multicycle_path``  the flow's SDCs             ``scan_en`` is held low in functional
   ``-setup 3`` and         (jamuna_kvq.sdc,            mode and switches only at the 10 ns shift
   ``-hold 2``, from the    kvq_lane.sdc,               clock. Its paths get three functional
   ``scan_en`` port         kvq_packer.sdc)             cycles, which is still less than the shift
                                                        mode leaves them, so no check of either
                                                        mode is relaxed.
   ``set_case_analysis 0``  LEVEL_func.sdc, all levels  Held at 0 in functional mode.
   on ``scan_en``
   ``set_case_analysis 1``  LEVEL_shift.sdc, all levels Held at 1 in scan shift mode.
   on ``scan_en``
   ======================== =========================== ==========================================

The case analysis defines the two modes (section 5.1). The multicycle is
needed because the flow times ``scan_en`` as a functional input. With the
partition budget of 75%, the lane's first placement left about 150 ps to
fan the enable out to 9,000 SE pins across the lane, and missed setup by
148.0 ps on 9,087 endpoints, all of them at the scan enable of a scan
flop or clock gate (run record "Scan enable budget in the flow SDC"). The
time that the multicycle leaves is compared with the shift mode below.

.. table:: Time for the ``scan_en`` fanout

   ====================================== ============ ============
   Item                                   Partition    Top
   ====================================== ============ ============
   Three functional cycles                2,829 ps     2,829 ps
   Input delay in the flow's SDC          707 ps (75%) 472 ps (50%)
   Left in the flow's SDC                 2,122 ps     2,358 ps
   Left in ``shift`` (10 ns less the      2,500 ps     6,000 ps
   input delay)
   ====================================== ============ ============

The flow's check is tighter than the shift mode's at both levels. Sign-off
holds ``scan_en`` constant in both modes, so no sign-off check depends on the
multicycle. The hold multiplier of 2 moves the hold check back to the launch
edge, as for a single-cycle path.

The multicycle holds in the device only if ``scan_en`` has settled before
the edge that uses it. The Jamuna-KVQ interface, section 11, therefore
requires that ``scan_en``, at the top and at every partition, changes at
least 3 ``clk`` cycles before the next capture or shift edge. The scan flush
bench (tb/kvq_scan_flush_tb.sv) raises ``scan_en`` and holds the clock low
for 3 periods before the first shift edge, flushes a pattern through every
chain, stops the clock, lowers ``scan_en`` 3 periods before one capture edge,
raises it again and restarts the clock 3 periods later, and flushes a second
pattern. It records each change of ``scan_en`` and fails the run on any
rising clock edge less than 3 periods after one. It also fails a chain whose
captured bits all equal the first pattern shifted on, which would mean that
``scan_en`` never reached its scan muxes. The captured values themselves are
not predicted, so one flop that fails to capture is not found.

Two targets show these checks failing. ``make scan-enable-fault`` runs the
lane's flush bench with ``scan_en`` raised two periods before the first edge
(``+scan_en_lead=2``). ``make scan-capture-fault`` runs it with ``scan_en``
lowered two periods before the capture edge, raised two periods before the
next shift edge, held high over the capture edge, and with one bit of the
second pattern inverted. Each run must fail on its own check alone. A
zero-delay simulation shifts correctly whatever the settling time, so only
the settling check can fail the first three kinds of run.

Two entries of the sign-off configurations affect checks other than timing.
``[[inserted]]`` holds ``scan_en`` at 0 when the RTL and the netlists are
compared, because scan flops are swapped and the chains stitched after the
floorplan, and the RTL ties ``scan_out`` low. ``[[allow]]`` lists the top's
``reg_addr[1:0]`` as unread inputs, because registers are 32-bit words at
byte addresses (Jamuna-KVQ interface, section 7.1).

9 Implementation flow
=====================

9.1 Stages
----------

The Makefile runs OpenROAD-flow-scripts for each level, with the project's
scripts as hooks, one target a stage (``make STAGE-LEVEL``). A stage reruns
when the checksum of its inputs changes. The packer is synthesized first,
because the lane's outline reads the packer's synthesized area, and the
packer's floorplan then takes its height from the lane's outline record. The
top is floorplanned on the partitions' views. The stages are listed below
with the project's scripts and what each stage saves.

.. table:: Flow stages

   ========= ============================================= =============================
   Stage     Project scripts                               Saves
   ========= ============================================= =============================
   synth     kvq_lane/synth_arrays.tcl (arrays mapped      1_2_yosys.v, 1_synth.odb,
             before synthesis, with -nordff so that        synth_stat.txt
             registers keep their RTL names),
             jamuna_kvq/synth_partitions.tcl
             (partitions as black boxes)
   floorplan scripts/outline.tcl or                        2_floorplan.odb, outline
             jamuna_kvq/outline.tcl, LEVEL/floorplan.tcl,  record (outline.tcl)
             LEVEL/pdn.tcl, scripts/scan_swap.tcl
             (scan twins)
   place     scripts/scan_stitch.tcl, LEVEL/pins.tcl,      3_place.odb,
             jamuna_kvq/scan_ends.tcl and                  scan_chains.txt,
             scan_order.tcl, scripts/scan_release.tcl,     3_6_summary.txt,
             repair_setup.tcl and supplies.tcl, then       runs/LEVEL_placed.png
             check_placed.tcl and report_placed.tcl
   cts       scripts/cts_pre.tcl and cts_post.tcl, or      4_cts.odb, 4_htree_taps.rpt
             at the top jamuna_kvq/clock_tree.tcl,         (top)
             clock_post.tcl and clock_balance.tcl
   route     scripts/route_overflow.tcl, or at the top     5_1_grt.odb,
             jamuna_kvq/route_clock_layers.tcl             5_3_fillcell.odb,
                                                           5_route.sdc
   eco       scripts/eco_extract.tcl and eco.tcl, and      5_4_extract.spef,
             at the top jamuna_kvq/eco_clock.tcl           5_route.odb, 5_5_eco.spef,
                                                           5_5_eco.rpt
   final     scripts/final_layer_rc.tcl                    6_final.odb, 6_final.gds,
                                                           6_final.v, 6_final.spef,
                                                           runs/LEVEL_routed.png
   views     scripts/split_supply_pins.py                  LEVEL.lef, LEVEL_slow.lib,
                                                           LEVEL_fast.lib,
                                                           LEVEL_typ.lib
   ========= ============================================= =============================

Repair follows the tree in the tree stage's script, after the SDC is read
again, and may use the HB1xp67 to HB4xp67 delay cells that the platform
bars. Timing is also repaired at global route, because the hold cells that
the tree step puts on input ports cost up to 59 ps of setup there. The
detailed router is left to clear the few overflows that global routing
passes on.

The ECO stage repairs the routed database on extracted parasitics.
Extraction runs in a separate session, because it rewrites the wires in
place and the router would then find every untouched net broken (run record
"ECO runs on the packer's routed database"). flow/scripts/eco.tcl reads
the SDC and the extracted parasitics, keeps the port nets and their cells as
they are, and runs an incremental global route. An output port whose slew
exceeds the outputs' limit less the 20% repair margin, from a driver 30 um
or more away, gets a BUFx12f beside it, 3 um inside the core at the port's
height, which then drives only the port's load (flow/scripts/eco_port_buffers.tcl, settings in flow/eco.mk):
the repairs cannot reach such a slew, since they leave the port nets as they
are. The cells go in through the database before the parasitic estimator
starts, and a round that buffers a port estimates the nets that its repairs
change from placement, since the new nets have no global-route guide. It then rebalances the top's
clock (section 5.2), repairs slew and capacitance, setup and hold, and
legalizes only the cells that were added or changed. The reroute runs in an
OpenROAD session of its own, and routes every net again from the guides:
incremental reroutes, which keep the untouched wires, stopped on DRT-1231
at cells that no repair had changed in nine of ten attempts (run record
"ECO runs on the packer's routed database", section 6). The stage runs
three rounds on the partitions and two on the top (flow/jamuna_kvq/eco.mk),
each on the last round's reroute and extraction. A round after the first
is skipped when its database misses no hold and misses setup by no more
than ECO_SETUP_FLOOR (10 ps, flow/eco.mk): the threshold swap described
below closes such a miss without moving a wire, where a further round
routes the whole level again. A reroute must
end with no router marker: the nets that its marker report names are routed
again, every other wire kept, up to three times, and then the stage stops
(flow/scripts/eco_drc_repair.tcl). Each round is a make target of its own
and reads only the database and extraction that the round before saved, so
a stage that is stopped resumes at the round it was in. When the
repairs change nothing, the routed database stands as it was. The ECO
extracts the new wires and writes its figures before and after each step to
5_5_eco.rpt, 5_5_eco2.rpt and 5_5_eco3.rpt.

The ECO repairs with the slow and the fast corner in one session, so the
port budgets there count from one reference register for both corners,
chosen nearest the mean arrival over both. Sign-off takes the register
nearest the mean at each corner on its own. On the lane the ECO therefore
read the input ports' hold about 35 ps worse than sign-off and put delay
cells on paths that sign-off did not need them on, which then missed setup
by 9.7 ps (run record "Threshold swap after the ECO stage"). The threshold
swap stage that follows (flow/scripts/vt_swap.tcl, settings in flow/vt.mk)
times one corner a session, as sign-off does. At the slow corner alone it
swaps the cells on every path under the 5 ps setup target from LVT to their
SLVT twins, delay cells first, then buffers and inverters, then logic, and
undoes a swap that takes the cell's hold slack at that corner under 5 ps.
At the fast corner alone it applies the list and undoes each swap that
takes its cell's hold slack under 5 ps and below what it was. An SLVT cell
has the same footprint and pins as its LVT twin, so no cell moves and no
wire changes. The stage writes the final stage's input and its figures at
both corners to 5_7_vt_swap.rpt; from there on the flow reads the SLVT
Liberty, LEF and GDS as well (``ASAP7_USE_VT = LVT SLVT``). Registers,
latches and clock gates keep their threshold. At the top the stage then
swaps the clock buffers on the paths of the latest registers, below the
H-tree's taps, until the latest register arrives within 590 ps of the clk
pin at SS, and keeps those swaps only if hold at FF allows them
(flow/jamuna_kvq/vt_clock.tcl, flow/jamuna_kvq/vt.mk): the routed pads of
the ECO's balance came out later than their estimates, and five launch
registers reached 603.9 ps against the 595 ps insertion limit.

The views stage writes one timing view a session (slow, fast, then typical),
since with both corners loaded the fast view would get the slow
clock-to-output, and then cuts the LEF's supply pins (section 7.1).
``write_timing_model`` alone writes each input's setup and hold constraint
as one scalar, without the SDC's derates, at the SDC's 150 ps input
transition and an ideal clock edge, and the first views so written read hold
at the lanes' inputs up to 65 ps better than flat timing at SS (run record
"Partition views with derated, tabled input checks"). The stage therefore
measures each constraint with the derates in place over input transitions of
10, 40, 80 and 150 ps and clock pin transitions of 20 and 60 ps
(flow/scripts/views_timing.tcl, flow/views.mk), and writes them into the
view as tables (flow/scripts/lib_view_tables.py). The script first checks
that the same measurement without derates gives ``write_timing_model``'s own
scalars within 0.01 ps. ``write_timing_model`` also models each output as
its last driver standing at the port, so the partition's wire from that
driver to the port drops out of the slope; the packer's ``ln_ready[0]``
driver sits 1.27 kohm of wire inside, and the top read setup at the
lane-to-packer crossings up to 22.3 ps better on those views than flat timing
(run record "Partition outputs timed at the port"). The stage therefore
measures each output's latest and earliest clock-to-output delay and
transition at the port, with the SPEF read again for each load of 2 to
160 fF, at both clock pin transitions, and writes the latest into the view
and the earliest into an early view, which is read with ``read_liberty
-min``. The tables end at the 150 ps budget, so every data
input of a view gets that budget as its max_transition, which the top's
repairs and sign-off then meet (flow/scripts/lib_input_transition.py). The stage also measures each
partition's mean register clock latency at the slow corner on its final
database (flow/scripts/views_latency.tcl), which the top's registers are
balanced to (section 5.2).

CI runs ``make ci`` (mk/verify.mk). It takes the lane through detailed
placement, where flow/scripts/check_placed.tcl fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, and then runs the floorplan check and sign-off's early
checks beside the benches. ``make signoff`` builds all levels to GDS, runs
the sign-off of each level and then the project's own scripts (section
10.2).

9.2 Repair margins and routing settings
---------------------------------------

The margins that the repairs add to the SDC's uncertainties are listed below
(``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN`` in flow/common.mk, the
``ECO_*_MARGIN`` settings in flow/eco.mk and the ``VT_*`` settings in
flow/vt.mk).

.. table:: Repair margins

   ======================= ====== ====== ============== ===========================================
   Stage                   Setup  Hold   Slew and       Reason
                                         capacitance
   ======================= ====== ====== ============== ===========================================
   place                   0 ps   none   flow default   hold waits for the clock tree
   cts and global route    0 ps   5 ps   flow default   most hold cells sit on scan hops, where a
                                                        15 ps margin cost about one cell a hop and
                                                        took the hold cells over 10% of cell area
   eco                     5 ps   5 ps   20% below the  the repairs run on OpenRCX parasitics, and
                                         limits         the first routed slews exceeded the
                                                        limits by up to 56% on nets that the
                                                        placement repairs had met
   threshold swap          5 ps   5 ps   unchanged      as the ECO; a swap changes no wire, and
                                                        flat timing read paths inside a partition
                                                        a few ps worse than its own run
   ======================= ====== ====== ============== ===========================================

At the 15 ps hold margin the hold cells took 10.41% of the lane's cell area
and 11.47% of the packer's. At 5 ps the packer's share was 8.82% at global
route and the lane's 6.66% after its tree step (run record "Where the
partitions' hold cells sit", section 4).

Global routing allows congestion at all levels. The partitions take 30
extra iterations. They derate M2 by 55% and M3 by 40%, which carry every
pin access (flow/scripts/route_layers.tcl). M4 and M5 are derated by 20%
and 15% at the packer, and by 10% and 5% at the lane
(flow/kvq_lane/route_capacity.tcl): the lane's statistics banks block M2 to
M4 over 33 x 28 um at the core centre, and at the higher derating the
router cleared the channels round them only by sending a clock net of the
register tree round the lane, 155 ps late at four maxima rows (run record
"Run release_run3", section 4). The top takes 5, since more did not lower its overflow,
and it derates the layers' capacity by 10% rather than the platform's 25%,
because its routes are long and sparse outside the west end of the spine.
With these settings and clock nets on M5 to M7, the top's global route on the
partitions' routed views ended with no overflow (run record "Top global
route overflow (finding B1)", section 6).

9.3 Status of the flow
----------------------

Every level has been built to GDS through all the stages above. The
partitions were rebuilt from synthesis through the changed flow (run record
"Detailed-route time by pass", section 4), went through the ECO stage
(run record "ECO runs on the packer's routed database", sections 5 and 6)
and through the threshold swap (run record "Threshold swap after the ECO
stage"). The top was rebuilt on their final views (run record "The top rebuilt
on the partitions' final views"), and its ECO, threshold swap and final
stages ran again on their derated, tabled views, with the launch offset
taken out (run record "The top from its ECO stage on the partitions' tabled
views"). The README gives the sign-off verdict of each level with the run and
commit that made it.

10 Verification
===============

10.1 Testbench
--------------

The top-level testbench is self-checking. It compares every egress word with
the reference model, which follows the Jamuna-KVQ interface. Each partition is
tested where it stands in the top's bench. The runs are listed below.

.. table:: Testbench runs

   ============= ================================================================
   Run           Traffic and checks
   ============= ================================================================
   workload      sustained INT8 keys and values at beat rotation, with the four
                 lanes' tile boundaries aligned and a 40-cycle credit pause. It
                 reports the ``elements_per_cycle`` and ``datapaths`` figures
                 over a steady window, and the activity for power.
   widths        INT4 and INT8 keys and values, every scale and code compared
   short         tiles closed by ``kv_last``, from 1 to 16 rows
   order         order errors with a break at each of the four beat positions,
                 and tiles that open in mid-row
   burst         a head's whole row as four consecutive beats, rate checked
                 against the Jamuna-KVQ interface, section 10
   backpressure  packer backpressure during back-to-back key tiles and random
                 egress credit gaps that toggle ``ln_ready``
   registers     each register, and writes that meet counter updates
   reset         reset at its minimum length, alone and in mid-traffic, with
                 beats in flight for one lane, in mid-page, and a credit return
                 and a register access in the first cycle after reset
   random        random heads, lengths, widths, order and credit gaps
   credits       the receiver's whole depth of credits at once (the largest
                 count the port carries) and a return in the first cycle with
                 ``eg_active`` high
   trickle       one credit at a time, with a lane stream held between a
                 descriptor and its scale beats while the next tiles close
                 (hand-off rule 4)
   reset_rules   one-cycle resets swept across the cycles of a page, a beat and
                 a register handshake with every port busy, a mid-traffic reset
                 of random length, a reset with the page buffer full, and
                 resets from random states; after each, the reset values, the
                 first accepted access on each port and the transfers refused
                 while in reset
   rate          whole tiles of 16 rows with no gap, rotating over the four
                 lanes (INT8 keys, INT4 keys, INT8 values, INT4 values, a random
                 mix) or all on one lane (INT8 keys), with a receiver of 2,048
                 words that returns each credit 1 to 3 cycles after its word
   rate_pause    rotating tiles with a receiver of 8 to 12 words that returns
                 each credit in the next cycle, and a 64-cycle pause in credit
                 return
   rate_pauses   at 8 datapaths, a rate case's rotating tiles replayed on
                 random heads of their lanes for up to 470,000 cycles, a seeded
                 receiver of 8 to 12 words that returns each credit in the next
                 cycle, and 64-cycle pauses in trains of 1 to 4, 2,000 to about
                 3,000 cycles apart, that start at every phase of the page
                 period; the cost of each train and the rate after it
   ============= ================================================================

The throughput goal is met when the workload run's elements per cycle, over
``QUANT_DATAPATHS``, is at least 3.98.

The rate runs are made by ``make bench-datapaths8`` at 8 datapaths, on a copy
of the RTL, and at 4. Each measures from tile 4 of every lane to its second
last tile. The rate is the elements accepted between the first beats of those
tiles over the cycles between them, and a lane's page period is the cycles
between the header words of those tiles' pages over the number of tiles. The
bars are 0.995 of the rates of the Jamuna-KVQ interface, section 10, and
2048 / (0.995 ``QUANT_DATAPATHS``) cycles for the page period. In
rate_pause the window after the pause opens with the first tile that is
accepted at least 256 cycles after credit return resumes.

In rate_pauses the page of stream tile n is the case's page with the header's
head, first_token and sequence set for tile n and the CRC of the words sent.
Each train of pauses is followed by 8,192 cycles and a window of at least 16
page periods that ends at the next pause. The cycles lost are the cycles
counted less the beats accepted, since ``kv_valid`` is high in every cycle and
R is one beat a cycle. The bars are the following:

- from the first resume of credit return in a train to 8,192 cycles after the
  last, at most 64 cycles lost a pause, which for a train of one pause is the
  bound of the Jamuna-KVQ interface, section 10;
- in each window, at least 31.84 elements per cycle (0.995 R), and a page
  period of at most 256.5 cycles for every lane, taken between the first and
  last page headers that the lane sends in the window over the pages between
  them.

The page period tolerance is 0.5 cycles, so a 16-period window allows the
last header 7.5 cycles late against the first. Every pause must find the
block using up its credits, and each eighth of the page period, counted from a
lane 0 header, must hold a pause start. ``make bench-datapaths8`` runs five
seeds of INT8 keys with 64 pauses each, INT4 keys with 32 and the mix with 32
and 32-period windows, since the mix's page headers move by up to 9 cycles
with the kinds of the tiles.

10.2 Assertions and scripts
---------------------------

The lane RTL carries assertions for the four hand-off rules of section 2.4
and for the output FIFO's rule of section 2.6.
The project's own scripts cover what sign-off does not measure:

- a floorplan check, run in CI on the placed design, of utilization,
  keep-outs, pin sides, macro orientation, channel widths, scan chains,
  routing layers and the M7 reservation.
- a four-state simulation in which no control output is unknown after reset.
- a run of the packer alone in which a receiver returns more credits than
  the counter holds, so that the credit assertion must fail after a reset of
  one to three cycles in two states and after a power-on or one-cycle reset
  in four states (``make assertion-fault``, run in CI).
- a scan shift simulation through each chain, which also checks that
  ``scan_en`` settles for 3 cycles before each edge (section 8.5).
- flat timing across the levels at SS and FF.
- clock insertion, skew and tap spread at both corners.
- the utilization, channel widths, hold-buffer area at each level, Vt mix,
  M7 reservation and split of the IR drop between the levels, on the final
  layout (``make checks``).

The checks that need the full flow (the global-route congestion report of
the top, flat timing at SS and FF, the hold-buffer area report, shift-mode
sign-off timing and the scan shift simulation) have run on the first routed
design. Their figures are in the runs (runs/), and each miss stands in
signoff/pending.
