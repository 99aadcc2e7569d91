.. ============================================================================
.. interface.rst  Jamuna-KVQ ports, formats, registers and behaviour
.. ============================================================================

==============================
Jamuna-KVQ interface
==============================

1 Overview
==========

Jamuna-KVQ receives the keys and values of one transformer layer as BF16
rows, quantizes them in tiles of 16 tokens by 128 channels, and sends the
codes, scales and a CRC-32 as pages on a credit-based egress. All logic runs
on one clock, ``clk``, with one synchronous active-low reset, ``rst_n``. This
document gives everything that is seen at the ports and registers, and is the
reference for the RTL, the reference model and the testbench.

The package ``kvq_pkg`` holds the sizes below. ``QUANT_DATAPATHS`` is 4 or
8, and the rates in section 10 scale with it.

.. table:: Main parameters

   ================== ======= ==========================================
   Name               Value   Meaning
   ================== ======= ==========================================
   QUANT_DATAPATHS    4       quantizer datapaths per lane
   LANES              4       lane partitions
   LANE_SLOTS         3       input-buffer slots per lane
   RESET_STAGES       3       register stages from ``rst_n`` to every flop
   HEAD_BITS          6       width of the head number
   LAYER_BITS         7       width of the layer number
   TOKEN_BITS         16      width of the token number
   CREDIT_BITS        12      width of the egress credit counter
   ================== ======= ==========================================

2 Top-level ports
=================

Every port is synchronous to the rising edge of ``clk``. The ports are
listed below by interface.

.. table:: Top-level ports of ``jamuna_kvq``

   ============== ===== ====== ==============================================
   Port           Dir   Width  Meaning
   ============== ===== ====== ==============================================
   clk            in    1      clock, 943 ps
   rst_n          in    1      synchronous reset, active low (section 8)
   kv_valid       in    1      a K/V beat is offered
   kv_ready       out   1      the block can take a beat; from a register
   kv_data        in    512    32 BF16 elements, element i in bits 16i+15:16i
   kv_head        in    6      head number
   kv_layer       in    7      layer number
   kv_token       in    16     token number
   kv_value       in    1      1 for values, 0 for keys
   kv_beat        in    2      beat index within the token's row (0 to 3)
   kv_last        in    1      the row is the last of its tile (read on beat 3)
   eg_active      out   1      egress credit logic is out of reset
   eg_valid       out   1      an egress word is sent
   eg_data        out   512    egress word
   eg_lane        out   2      lane whose page the word belongs to
   eg_sop         out   1      the word is a page header
   eg_eop         out   1      the word is a page's CRC word
   cr_valid       in    1      credits are returned
   cr_count       in    8      number of credits returned (0 to 255)
   reg_req        in    1      register request, one cycle
   reg_we         in    1      1 for a write
   reg_addr       in    12     byte address
   reg_wdata      in    32     write data
   reg_ack        out   1      request done, one cycle
   reg_rdata      out   32     read data, valid with ``reg_ack``
   scan_en        in    1      scan shift enable
   scan_in        in    12     scan chain inputs
   scan_out       out   12     scan chain outputs
   ============== ===== ====== ==============================================

Scan chains 2l and 2l+1 run through lane l, chains 8 and 9 through the
packer, and chains 10 and 11 through the top's own registers.

3 K/V input
===========

3.1 Transfers
-------------

A beat is transferred at each rising edge at which ``kv_valid`` and
``kv_ready`` are both high. ``kv_ready`` comes from a register and does not
depend on ``kv_valid`` in the same cycle. While ``kv_valid`` is high and
``kv_ready`` is low, the offered beat must be held unchanged. ``kv_valid``
may fall before the offered beat is taken.

A beat reaches its lane's input register three cycles after it is accepted,
within the five cycles that the source allows, when the lane has a free input
slot. Otherwise it waits in the top, and the beats accepted after it wait
behind it, since the top passes beats on in the order in which it accepted
them. At most three beats wait in the top.

A beat carries channels 32b to 32b+31 of one token's 128-channel row, where b
is ``kv_beat``. The element of channel 32b+i is in ``kv_data[16i+15:16i]``.

3.2 Lanes and tiles
-------------------

Each beat goes to the lane that the head map (section 7) gives for
``kv_head``. A lane builds one tile at a time. A tile holds the rows of one
head, one layer and one kind (key or value) whose token numbers share bits
15:4. The first token of a tile, t0, is the token of the beat that opens
it. Row r of the tile holds token t0 + r, so a tile holds 16 - t0[3:0] rows
at most.

For each head, the order rules are:

- the beats of a row arrive in beat order 0, 1, 2, 3;
- the rows of a tile arrive in ascending, consecutive token order;
- a lane receives one tile at a time, so the source finishes a tile before it
  sends a beat of another tile to the same lane.

Beats of different lanes may interleave in any order on the port.

A tile is closed normally by beat 3 of the row whose token has bits 3:0 equal
to 15, or by beat 3 of a row with ``kv_last`` high. ``kv_last`` is ignored on
beats 0 to 2.

3.3 Order errors
----------------

A lane with an open tile expects beat b+1 of the same token after beat b, and
beat 0 of token t+1 after beat 3 of token t, with the same head, layer and
kind. A lane with no open tile expects beat 0 of any token. Any other beat is
an order error, and the lane handles it as follows.

1. If a tile is open, it is closed short. The missing beats of its last row
   are filled with zero elements, and that row counts as a whole token. The
   page of that tile has the flag ``closed_early``.
2. The offending beat opens a new tile whose first token is the beat's token.
   If the beat index is not 0, the missing beats 0 to b-1 of that row are
   zero elements, and the page has the flag ``opened_mid_row``.
3. The error counter (``ERROR_COUNT``) counts one per offending beat.

No accepted beat is lost or duplicated. For example, with heads 0 and 4 on
lane 0, the sequence head 0 token 5 beats 0 and 1, head 4 token 9 beats 0 to
3, head 0 token 5 beats 2 and 3 gives three pages: head 0 from token 5 with
one row (beats 2 and 3 zero, ``closed_early``), head 4 from token 9 with one
row (``closed_early`` since the next beat breaks it), and head 0 from token 5
with one row (beats 0 and 1 zero, ``opened_mid_row``), and counts two errors.
The third page stays open until a beat for lane 0 breaks it or a row closes
it (section 3.2).

3.4 Code width
--------------

The code width of a tile is taken from the ``CODE_WIDTH`` table (section 7)
for the layer of the tile's first beat: INT8 when the layer's bit is 0, INT4
when it is 1. Q is 127 for INT8 and 7 for INT4.

4 Arithmetic
============

4.1 Element conditioning
------------------------

Each element x is conditioned before any other use. With e = x[14:7] and
m = x[6:0]:

.. table:: Conditioning of BF16 elements

   ========================= =========================================
   Input                     Conditioned value
   ========================= =========================================
   e = 0 (zero, subnormal)   +0 (0x0000)
   e = 255, m = 0 (infinity) largest finite of its sign (0x7F7F, 0xFF7F)
   e = 255, m != 0 (NaN)     +0 (0x0000)
   otherwise                 x
   ========================= =========================================

The magnitude of a conditioned element is its bits 14:0, read as an unsigned
number. Comparing magnitudes so orders them by absolute value.

4.2 Maxima, scales and reciprocals
----------------------------------

For a key tile, each channel's maximum M is the largest magnitude of that
channel over the tile's rows. For a value tile, each row's maximum M is the
largest magnitude over its 128 channels. Rows that the tile does not hold
have M = 0.

The scale S and the reciprocal R of a maximum M are BF16 numbers:

- if M = 0, then S = 0x0000 and R = 0x0000;
- otherwise S = rne(M / Q), flushed to +0 if its exponent field would be
  below 1;
- otherwise R = rne(Q / M), set to 0x7F7F if its exponent field would be
  above 254.

rne() rounds the exact quotient to an 8-bit significand (7 stored bits), to
nearest with ties to even, with an unbounded exponent. S and R are positive.
For example, M = 0x3FC0 (1.5) in INT8 gives S = 0x3C42 (0.01184082) and
R = 0x42A9 (84.5).

4.3 Codes
---------

Each code is C = sat(rne_int(x * R)), where x is the conditioned element, R
is the reciprocal of its channel (keys) or row (values), the product is exact,
rne_int() rounds to the nearest integer with ties to even, and sat() limits
the result to the range -Q to +Q. An INT8 code is stored as an 8-bit two's
complement byte and an INT4 code as a 4-bit two's complement nibble. Note
that R is at most Q / M (1 + 2^-8), so the rounded product of an element of
the same tile never exceeds Q and sat() is a guard only. Codes of
rows that the tile does not hold are 0.

5 Pages
=======

5.1 Page layout
---------------

Each tile gives one page of 512-bit words. Word w of a page is sent as one
egress word, and its byte k is bits 8k+7:8k. The page layout is given below.

.. table:: Page words

   ============ ============== ==============================================
   Words        Name           Contents
   ============ ============== ==============================================
   0            header         section 5.2
   1 to 4 (key) scales         128 BF16 scales; channel c in word 1 + c/32,
                               bits 16(c mod 32)+15:16(c mod 32)
   1 (value)    scales         16 BF16 scales; row r in bits 16r+15:16r,
                               bits 511:256 zero
   next 32/16   codes          the code region (section 5.3), 32 words in
                               INT8 and 16 in INT4
   last         CRC            CRC-32 in bits 31:0, bits 511:32 zero
   ============ ============== ==============================================

A page is therefore 38 words for an INT8 key tile, 22 for an INT4 key tile,
35 for an INT8 value tile and 19 for an INT4 value tile. ``eg_sop`` marks
word 0 and ``eg_eop`` the CRC word.

5.2 Header
----------

The header word has the fields below. All other bits are zero. Bits 127:0
are the lane's descriptor beat (section 6.2) as it was sent.

.. table:: Header fields

   ========= ================ ============================================
   Bits      Field            Meaning
   ========= ================ ============================================
   15:0      first_token      t0
   20:16     token_count      rows held, 1 to 16
   29:24     head             head number
   38:32     layer            layer number
   40        value            1 for a value tile
   41        int4             1 for INT4 codes
   42        closed_early     closed by an order error
   43        opened_mid_row   opened by a beat other than beat 0
   49:48     lane             lane index
   143:128   sequence         page number of this lane since reset, modulo 2^16
   151:144   length           page length in words, CRC word included
   ========= ================ ============================================

5.3 Code region
---------------

The code region is a string of codes. For a key tile, code index
k = 16c + r for channel c and row r (channel-major, so a channel's 16 codes
are contiguous). For a value tile, k = 128r + c (row-major). In INT8, code k
is byte k of the region. In INT4, code k is in byte k/2 of the region, in
bits 3:0 for even k and bits 7:4 for odd k. Byte j of the region is byte
j mod 64 of code word j/64.

5.4 CRC
-------

The CRC word holds the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected
input and output, initial value 0xFFFFFFFF, final exclusive-or 0xFFFFFFFF)
computed over the bytes of all the page's words before the CRC word, word 0
first and byte 0 of each word first. This is the value that zlib's crc32()
returns for that byte string.

6 Partition ports
=================

6.1 Common rules
----------------

Every partition output is driven by a register, and every partition input is
captured by a register next to its pin, so no combinational path crosses a
partition boundary. ``rst_n`` at a partition is the top's reset after two
register stages. Each partition has ``clk``, ``rst_n``, ``scan_en``,
``scan_in[1:0]`` and ``scan_out[1:0]``.

6.2 Lane
--------

The lane's ports are listed below.

.. table:: Ports of ``kvq_lane``

   ============ ===== ====== ==================================================
   Port         Dir   Width  Meaning
   ============ ===== ====== ==================================================
   lane_id      in    2      lane index, tied at the top
   in_valid     in    1      a beat for this lane, one cycle
   in_data      in    512    the beat's elements
   in_head      in    6      sideband, as on the K/V port
   in_layer     in    7
   in_token     in    16
   in_value     in    1
   in_beat      in    2
   in_last      in    1
   in_int8      in    1      1 for INT8 codes, from the code-width table
   in_credit    out   1      one input slot freed, one cycle
   out_valid    out   1      a stream beat is sent
   out_ready    in    1      the packer has room (section 6.4)
   out_data     out   128    stream beat
   out_last     out   1      last beat of the tile
   st_error     out   1      an order error, one cycle
   st_busy      out   1      a beat is in the input slots, or a tile is open,
                             draining or in the output FIFO
   ============ ===== ====== ==================================================

On an idle lane, ``st_busy`` rises in cycle m+6 for a beat accepted in cycle m.

The top sends a beat on ``in_valid`` only while it holds a credit for the
lane. It holds LANE_SLOTS credits after reset, uses one per beat, and gets one
back for each ``in_credit`` pulse.

The lane sends each tile as a stream of 128-bit beats: a descriptor beat
(bits 127:0 of the header in section 5.2, with bits 127:50 zero), then the
scale beats (16 for keys, holding channels 8j to 8j+7 in beat j, and 2 for
values, holding rows 8j to 8j+7), then the code region as 128-bit beats
(128 in INT8, 64 in INT4, beat j holding bytes 16j to 16j+15). ``out_last``
marks the last code beat.

6.3 Packer
----------

The packer's ports are listed below.

.. table:: Ports of ``kvq_packer``

   ============ ===== ====== ==================================================
   Port         Dir   Width  Meaning
   ============ ===== ====== ==================================================
   ln_valid     in    4      lane l's stream beat is valid (bit l)
   ln_ready     out   4      room for lane l (section 6.4)
   ln_data      in    512    lane l's beat in bits 128l+127:128l
   ln_last      in    4      last beat of lane l's tile
   eg_*         out          as at the top
   cr_valid     in    1      as at the top
   cr_count     in    8      as at the top
   st_credits   out   12     current egress credit count
   st_holding   out   1      the page buffer holds words
   ============ ===== ====== ==================================================

The packer frames each lane's stream into pages (section 5). It adds the
sequence and length fields to the header, packs four stream beats into each
512-bit word (two scale beats and 256 zero bits for a value tile's scale
word), and appends the CRC word.

6.4 Lane streams
----------------

A stream beat is transferred in each cycle in which ``out_valid`` is high.
The lane may send a beat in cycle n only if ``out_ready`` was high at its
input register in cycle n. ``out_ready`` is registered in the packer, and the
packer drives it high only while its receive buffer has room for every beat
that can be in flight, so a beat sent under these rules is never refused.

7 Registers
===========

7.1 Register port
-----------------

A request is a one-cycle pulse on ``reg_req`` with ``reg_we``, ``reg_addr``
and ``reg_wdata``. For a request in cycle n, a write takes effect at the end
of cycle n+1, and ``reg_ack`` is high in cycle n+2 with ``reg_rdata`` holding
the register's value in cycle n+1. ``reg_rdata`` is zero when ``reg_ack`` is
low. The master issues the next request no earlier than the cycle after
``reg_ack``; a pulse in cycles n+1 and n+2 is ignored. The acknowledge of a
write carries the register's old value. Address bits
1:0 are ignored. A read of an address not listed returns zero, and a write to
it, or to a read-only register, changes nothing; both are acknowledged.

7.2 Register map
----------------

The registers are listed below. Reset values are given in hexadecimal.

.. table:: Register map

   ======== ============== ====== ============ ===================================
   Address  Name           Access Reset        Meaning
   ======== ============== ====== ============ ===================================
   0x000    ID             RO     0x4B56_5101  block identity and revision
   0x004    CTRL           RW     0x0000_0001  bit 0: accept K/V beats; bits
                                               31:1 read as zero
   0x008    STATUS         RO     0x0000_0001  bit 0: eg_active; bits 4:1:
                                               ``st_busy`` of lanes 0 to 3;
                                               bit 5: ``st_holding`` of the
                                               packer
   0x010    CODE_WIDTH0    RW     0x0000_0000  bit i: layer i is INT4
   0x014    CODE_WIDTH1    RW     0x0000_0000  bit i: layer 32+i is INT4
   0x018    CODE_WIDTH2    RW     0x0000_0000  bit i: layer 64+i is INT4
   0x01C    CODE_WIDTH3    RW     0x0000_0000  bit i: layer 96+i is INT4
   0x020    HEAD_MAP0      RW     0xE4E4_E4E4  bits 2j+1:2j: lane of head j
   0x024    HEAD_MAP1      RW     0xE4E4_E4E4  lane of head 16+j
   0x028    HEAD_MAP2      RW     0xE4E4_E4E4  lane of head 32+j
   0x02C    HEAD_MAP3      RW     0xE4E4_E4E4  lane of head 48+j
   0x040    BEAT_COUNT     RW     0x0000_0000  K/V beats accepted
   0x044    PAGE_COUNT     RW     0x0000_0000  pages sent (words with eg_eop)
   0x048    ERROR_COUNT    RW     0x0000_0000  order errors, all lanes
   0x04C    CREDIT_COUNT   RO     0x0000_0000  egress credits held
   ======== ============== ====== ============ ===================================

The default head map sends head h to lane h mod 4.

7.3 Requests that meet
----------------------

The rules below give the outcome wherever a register write meets a hardware
update or a change of traffic.

- ``CTRL`` bit 0 low holds ``kv_ready`` low from cycle n+3 for a write
  request in cycle n, and bit 0 high raises it in cycle n+3 unless three
  beats wait in the top (section 3.1). Beats already accepted are processed.
- A beat accepted in cycle m is counted in ``BEAT_COUNT`` at the end of cycle
  m+1. A page whose ``eg_eop`` word is sent in cycle m is counted in
  ``PAGE_COUNT`` at the end of cycle m+1. A counter write and a count at the
  same edge give the written value plus one, so no event is lost. A write in
  cycle n+1 (request in cycle n) therefore leaves ``BEAT_COUNT`` equal to the
  written value plus the beats accepted from cycle n on.
- ``ERROR_COUNT`` counts an order error when the lane checks the offending
  beat, after the lane's earlier beats and before the first word of the page
  that the beat opens is sent. When no earlier beat waits in the block, that
  is at most 16 cycles after the beat is accepted. A write and a count at the
  same edge give the written value plus one.
- Counters wrap from 0xFFFF_FFFF to zero.
- A read of ``CREDIT_COUNT`` that returns the value of cycle n+1 gives the
  credits returned (``cr_valid``) up to cycle n-1 less the words sent
  (``eg_valid``) up to cycle n.
- The code width is read when a beat is accepted and the lane keeps the first
  beat's width for the whole tile. The head map is read when a beat is
  accepted. A beat accepted in cycle n+1 of a ``CODE_WIDTH`` or ``HEAD_MAP``
  write requested in cycle n sees the old value, and a beat accepted from
  cycle n+2 the new one. Changing the head map of a head whose tile is open
  leaves that tile open on its old lane, where later beats continue it or
  break it by the rules of section 3.3.

8 Reset
=======

The block has one clock and one reset, so the rules for several clock or
reset domains do not apply.
``rst_n`` is sampled at the rising edge of ``clk`` and must come from a
register clocked by ``clk``, because the block has no reset synchronizer. It is retimed and
distributed in RESET_STAGES register stages, and every register that has a
reset takes its reset state at the same edge: if ``rst_n`` is low at edge k,
every such register is reset at edge k+3. A reset of length L cycles at the
pin therefore holds the whole block in reset for exactly L cycles, from edge
k+3 to edge k+L+2.

The minimum reset length is one cycle, because every stage, counter, buffer
and handshake of the block is cleared at the same edge. After a reset:

- every accepted beat whose page has not been completely sent is discarded,
  and the page is dropped;
- ``kv_ready``, ``reg_ack``, ``eg_valid`` and ``eg_active`` are low while the
  block is in reset, and the block accepts no beat, register request or
  credit return;
- ``eg_active`` is high from the cycle after edge k+L+3, and ``kv_ready`` can
  be high from that cycle;
- a register request in the cycle after edge k+L+2 is accepted;
- the credit count, the page sequence numbers and every counter start at
  zero, and the registers take the reset values of section 7.2.

A request or beat accepted in the two cycles before the reset reaches the
logic gets no acknowledge or page.

9 Egress and credits
====================

One credit allows one egress word. The block sends a word only while
``eg_active`` is high and it holds a credit. ``eg_data``, ``eg_lane``,
``eg_sop`` and ``eg_eop`` are zero when ``eg_valid`` is low.

A credit return is the cycle in which ``cr_valid`` is high; it adds
``cr_count`` to the credit count. A return is counted only if ``eg_active``
is high in the same cycle. The receiver must:

- return credits only while ``eg_active`` is high, starting with its whole
  free depth, at most 2^CREDIT_BITS - 1 words in all;
- drop any page left open when ``eg_active`` falls, and restart its own count
  at its full depth;
- assert this block's ``rst_n`` for at least the minimum reset length (section
  8) whenever it is reset itself, so that ``eg_active`` falls and both sides
  restart their counts. A receiver that is reset alone would otherwise make
  the two counts disagree.

Words of the four lanes' pages interleave word by word, and the order of one
lane's words is the page order. A receiver that returns a page's credits
only when the page is complete must therefore hold at least 152 words (four
38-word pages).

While credits are available, a word goes straight to the egress. A word that
cannot be sent for lack of credits is held in the page buffer (256 words). A
lane with held words sends them, in order, before any new word, and a held
word takes the buffer's port ahead of a write whenever a credit is free, so
with a credit free in every cycle the held words leave one a cycle, and a
full buffer drains in 256 cycles.

10 Rates
========

The rates below are claimed with credits returned at least as fast as words
are sent, so that the block holds a credit whenever it has a word to send. R
is the full rate, 4 x ``QUANT_DATAPATHS`` elements per cycle:
16 at 4 datapaths (one beat every two cycles) and 32 at 8 (one beat every
cycle).

.. table:: Rates by arrival order

   ============================================= ==============================
   Arrival order                                 Sustained rate
   ============================================= ==============================
   Beats rotate over the lanes, so that no lane  R
   gets more than one beat in any four accepted
   beats
   A head's whole row as four consecutive beats, at least 0.4 R
   heads rotating over the lanes
   All beats to one lane                         0.25 R
   ============================================= ==============================

After a pause in credit return of up to 64 cycles, the held words leave one a
cycle with a credit free in every cycle, and drain within 256 cycles. The
rate then returns to R. At 8 datapaths the pause can also cost the K/V port
up to as many cycles as it lasted, within 8,192 cycles after credit return
resumes, and the rate is R from then on.

A lane sends one tile's page data every 2048 / ``QUANT_DATAPATHS`` cycles at
R (512 cycles at 4 datapaths).

11 Scan
=======

Every flop of the block is a scan flop. While ``scan_en`` is high, each
rising edge of ``clk`` shifts the 12 chains by one bit from ``scan_in`` towards
``scan_out``, at up to 100 MHz. The chains are assigned to the partitions as
listed in section 2. A rising edge with ``scan_en`` low is a capture edge, at
which the flops load their functional inputs as in normal operation.

``scan_en``, at the top and at every partition, must change at least 3 ``clk``
cycles before the next capture or shift edge, because its fanout is timed as a
3-cycle multicycle path.
Because every rising edge shifts or captures, ``clk`` must be stopped for
those 3 cycles, before a capture edge and again before the first shift edge
after it.
