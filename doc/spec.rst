============================
Florissant-FBC specification
============================

Florissant-FBC is a lossy constant-bitrate framebuffer compressor for a GPU's resolve path. It
takes resolved tiles of 16x16 RGBA8 pixels on a 256-bit valid/ready stream, eight pixels a
cycle, and writes every tile as exactly 512 bytes (2:1) through a 128-bit AXI4 write master,
16 bytes a cycle. The main clock ``clk`` runs at 1.0 GHz in ASAP7. Configuration and status sit
behind an AHB-Lite slave on the fabric clock ``hclk`` (400 MHz, asynchronous to ``clk``).

The design has two levels. The top level ``fbc_top`` holds the dispatcher, the staging memory,
the AXI write master and the registers. The partition ``fbc_engine`` is hardened once and
placed four times (``u_engine0`` to ``u_engine3``). An engine codes one tile in every block
period of 128 cycles, and the four together keep up with the input.

A tile's code depends only on the tile and on the step table that was loaded when the design
was enabled. It does not depend on the engine that codes it, on the tiles before it or on
backpressure, so the reference model gives the exact bytes of every block. The ports,
registers and the outcome of every access are given in "Florissant-FBC interface".

Sizes and margins
=================

The main sizes follow from the input rate and the block size.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Quantity
     - Value
     - Derivation
   * - Input rate
     - 8 pixels a cycle
     - one 256-bit beat of eight 32-bit pixels a cycle
   * - Block
     - 32 beats
     - 256 pixels, two beats a row
   * - Engine rate
     - 1 block in 128 cycles
     - 2 pixels a cycle, so 4 engines give 8 pixels a cycle
   * - Coded block
     - 4,096 bits
     - 512 bytes, 32 words of 128 bits
   * - Output rate
     - 16 bytes a cycle
     - 4 engines x 512 bytes in 128 cycles, one AXI data beat a cycle
   * - Groups
     - 128 a block
     - 4 planes x 256 coefficients in groups of 8, one group a coder cycle
   * - Pair drains
     - 16 a period
     - one pair of words every 8 cycles carries 32 words, the largest block
   * - Input buffer
     - 2 slots
     - 8,192 bits a block in 4 memories of 64x64 (32 words of each a slot)
   * - LL1 buffer
     - 2 slots
     - 4 planes x 64 LL1 coefficients x 16 bits in 2 memories of 64x64
   * - Coefficient banks
     - 2 slots
     - 64 words of 4 coefficients a plane and block, one 128x64 memory a plane
   * - Output FIFO
     - 16 words
     - see `Rate controller`_
   * - Block tail
     - 3 pairs
     - see `Rate controller`_
   * - Staging
     - 16 slots
     - 4 blocks an engine, 16 x 32 words in 2 memories of 256x128
   * - Outstanding bursts
     - 16
     - bursts waiting for B, as many as there are staging slots
   * - Memories
     - 42
     - 4 engines x (4 + 2 + 4), and 2 at the top

The input and output rates are exactly matched, so no unit has spare cycles to recover a lost
slot. Every unit therefore works on a fixed schedule, and stalls happen only at whole block
periods.

Data flow
=========

A tile arrives as 32 beats. The dispatcher numbers blocks in arrival order and sends block n
to engine n mod 4, strictly in turn, so coded blocks leave in arrival order. It registers each
accepted beat once and broadcasts it to all engines on one bus with a valid bit for each
engine.

Inside an engine the units run on whole blocks.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Work on one block
     - Storage
   * - Input buffer
     - takes 32 beats, one word into each memory a beat
     - 4 x 64x64, two slots
   * - Colour transform
     - YCoCg-R on every pixel that the wavelet reads
     - none
   * - Wavelet level 1
     - vertical, then horizontal 5/3 lifting, 2 pixels a cycle
     - reads the input buffer again for each row pair
   * - Wavelet level 2
     - the same on the 8x8 LL1 band of each plane
     - 2 x 64x64 LL1 buffer
   * - Coefficient banks
     - 16-bit coefficients, 4 a word, one bank a plane
     - 4 x 128x64, two slots
   * - Quantizer
     - levels and group lengths of every candidate step
     - none
   * - Rate controller
     - one candidate a cycle from the block's running bit count
     - none
   * - Packer and output FIFO
     - chosen group codes into 128-bit words, a pair every 8 cycles
     - 16 words in flops

The input buffer stores row r, column pair c (pixels 2c and 2c+1) in memory (c + r) mod 4 at
address slot x 32 + 2r + (c >> 2). A beat therefore writes one word into each memory, and a
five-row window of level 1 reads at most two words of any memory in two cycles.

At the top, each engine's words go into fixed slots of the staging memory, and the write
master sends every block as one INCR burst of 32 beats at ``BASE + tile x 512``.

Block schedule
==============

Common count and engine phase
-----------------------------

The top keeps a 3-bit common count. It is 0 in the first cycle after the synchronized main
reset is released and counts up by one every cycle. The top sends engine e a one-cycle
``out_sync`` pulse so that the engine's phase (0 to 7) is 0 when the common count is 2e.

Block period
------------

A block period is 128 cycles and starts only at phase 0, that is at common count 8m + 2e for
engine e. At each phase 0 while no period is running, the engine starts one if all of these
hold:

* there is work: an input block is complete, or a transformed block waits for coding;
* no input block is partly received (the engine waits for it to complete);
* if a transformed block waits for coding, a staging credit is available. The engine has 4
  credits after reset, spends one when coding starts and gets one back for each ``out_credit``
  pulse.

In a period the wavelet transforms the oldest complete input block, if there is one, and the
coder codes the block that the wavelet finished in the previous period, if there is one. The
engine advances as a whole, so the wavelet never runs ahead of a waiting coder. The engine
pulses ``in_free`` when the wavelet has read an input slot for the last time.

Coder timing
------------

The coder's cycle 0 (the decision for group 0) comes exactly L cycles after the period start.
L is the localparam ``CODER_LAG`` of ``fbc_engine``, a multiple of 8 between 40 and 56, so coder
cycle g falls on phase g mod 8. A block's coefficients are complete L cycles after the end of
the period in which it was transformed, and the coder reads them in the next period. For the
first L cycles of a period the wavelet therefore writes block n into the slot from which the
coder still reads block n-2.

That hand-off is word by word. The wavelet writes level 1 row by row and level 2 last, and the
coder reads level 2 first and then level 1 row by row, 12 groups a row. Every write of block
n into a coefficient word lands at least 93 - L cycles after the coder's read of block n-2
from that word (level-1 row 0 is the tightest case). An assertion in ``fbc_engine`` checks this
order.

A coefficient slot holds 64 words of each plane. For level 2, subband s2 (LL2 0, HL2 1, LH2 2,
HH2 3) row r is word 4 s2 + r with columns 0 to 3. For level 1, subband s1 (HL1 0, LH1 1,
HH1 2) row k half h is word 16 + 16 s1 + 2k + h with columns 4h to 4h+3. Column x of a word
is in bits 16x+15:16x. The slot is address bit 6.

Write slots
-----------

The output FIFO drains at phase 6 only. A drain pops a pair of words if at least two complete
words are present, and at that moment the FIFO holds exactly the groups up to coder cycle
(current coder cycle - 4). The drain after group time k (k mod 8 = 2) therefore happens in
coder cycle k + 4. The two words leave the engine's output registers at phases 7 and 0, and
the top writes them into the staging memory at fixed common counts.

============ ============ ===============================================
Phase        Common count Event (engine e)
============ ============ ===============================================
0            2e           period start (when one starts)
6            2e + 6       drain: the FIFO pops a pair
7            2e + 7       even word on ``out_data``
0            2e           odd word on ``out_data``
1            2e + 1       even word written into staging memory 0
2            2e + 2       odd word written into staging memory 1
============ ============ ===============================================

Engine e owns common counts 8m + 2e + 1 and 8m + 2e + 2, so the four engines fill all eight
cycles and no two engines meet on a memory. Because each engine's periods start at 8m + 2e, the
drains fall after the same group times (2, 10, ..., 122) of every block on every engine. The
rate controller's bound uses these drain points, so a tile is coded the same way by every
engine (second review, case 4).

Coded block format
==================

This section defines the coded bytes exactly. The reference model implements it.

Input tile
----------

Beat b (0 to 31) holds row b >> 1, columns 8(b & 1) to 8(b & 1) + 7. Pixel i of a beat is in
bits 32i+31:32i with R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24.

Colour transform
----------------

Each pixel is transformed with YCoCg-R, where ``>>`` is an arithmetic shift::

   Co = R - B
   t  = B + (Co >> 1)
   Cg = G - t
   Y  = t + (Cg >> 1)

This gives four planes: p = 0 is Y (0 to 255), p = 1 is Co (-255 to 255), p = 2 is Cg (-255 to
255) and p = 3 is A (0 to 255). There is no level shift.

Wavelet
-------

Each plane takes two levels of the LeGall 5/3 integer lifting. The 1-D step on x[0..N-1], N
even, with the symmetric extension x[N] = x[N-2] and d[-1] = d[0], is::

   d[i] = x[2i+1] - ((x[2i] + x[2i+2]) >> 1)      i = 0 .. N/2-1
   s[i] = x[2i]   + ((d[i-1] + d[i] + 2) >> 2)    i = 0 .. N/2-1

Level 1 applies it to every column of the 16x16 plane (rows of s, the low half, and rows of d,
the high half), then to every row of both halves. This gives four 8x8 subbands: LL1 (vertical
low, horizontal low), HL1 (vertical low, horizontal high), LH1 (vertical high, horizontal low)
and HH1 (vertical high, horizontal high). Row k of a level-1 subband comes from input rows
2k-2 to 2k+2, mirrored at the edges. Level 2 does the same on the 8x8 LL1, giving the 4x4
subbands LL2, HL2, LH2 and HH2.

Coefficients are 16-bit two's complement, and every coefficient satisfies \|c\| <= 4095.
Interval arithmetic through the lifting bounds every coefficient of a plane in the ranges above
by 4,080. The largest magnitude found by the model's search is 1,594 (HH2 of Co and Cg).

Groups
------

A group is 8 coefficients of one plane. A block has 128 groups, coded in this order:

* Groups 0 to 31 are level 2. For each subband in the order LL2, HL2, LH2, HH2, for each half
  h = 0, 1 and for each plane Y, Co, Cg, A, the group is rows 2h and 2h+1 of the subband,
  row-major (row 2h columns 0 to 3, then row 2h+1 columns 0 to 3).
* Groups 32 to 127 are level 1. For each row k = 0 to 7, for each subband HL1, LH1, HH1 and
  for each plane, the group is row k of the subband, columns 0 to 7.

The plane cycles fastest, so group g belongs to plane g mod 4.

Quantizer and codes
-------------------

The quantizer offers ``NUM_STEPS`` candidates. IDX_BITS is clog2(NUM_STEPS) (2 for 3 or 4
candidates, 3 for 5 or 6), and MINLEN = IDX_BITS + 8 is the length of the cheapest group.

Candidates 0 to NUM_STEPS-2 each use a 13-bit reciprocal R[i] (1 to 4,096) from the step
table, and for each coefficient give the level::

   q = sign(c) * ((|c| * R[i]) >> 12)

R = 4096 is a step of 1 (lossless). Candidate NUM_STEPS-1 sets every level to 0. The reset
value of the step table is R[i] = 4096 >> ((6 i) / (NUM_STEPS - 2)), with integer division.

========= =======================================
NUM_STEPS Reset step table R[0], R[1], ...
========= =======================================
3         4096, 64
4         4096, 512, 64
5         4096, 1024, 256, 64
6         4096, 2048, 512, 256, 64
========= =======================================

Each level is coded with a signed Exp-Golomb code of order 0. With u = 2q - 1 for q > 0 and
u = -2q otherwise, and n = floor(log2(u + 1)), the code is n zero bits followed by the n+1 bits
of u + 1, MSB first, 2n + 1 bits in all (q = 0 is the single bit 1).

A group code is the candidate index (IDX_BITS bits, MSB first) followed by the 8 level codes in
coefficient order. Candidate NUM_STEPS-1 therefore codes as its index and eight 1 bits, MINLEN
bits. A group of \|c\| <= 4,080 is at most IDX_BITS + 8 x 25 bits long (202 or 203). The longest
lossless group that the model found is 182 bits.

Rate controller
---------------

The rate controller picks one candidate a group. Its update of the running count and its
choice are one cycle long, because the next group's choice depends on them. It keeps the block
within its 4,096 bits and keeps the output FIFO from overflowing, using only the block's own
count and the fixed drain points, never the state of the FIFO.

Let B(k) be the bits of groups 0 to k (B(-1) = 0). The number of pair drains after group time k
and D(k), the block's bits left after those drains as if every drain took 256 of them, are::

   p(k) = floor((k + 6) / 8) for k >= 0,   p(-1) = 0     (p(2) = 1, p(127) = 16)
   D(k) = B(k) - 256 p(k),                 D(-1) = 0
   M(g) = min{ D(k) : -1 <= k <= g-1 }                   (M(0) = 0)
   r(g) = (2 - g) mod 8                                  (groups still to come before the next drain)

With BUDGET = 4096, FIFO_WORDS F = 16 and TAIL_PAIRS T = 3 (all in the RTL package)::

   A(g)   = BUDGET - MINLEN (127 - g)
   Bt(g)  = BUDGET + 256 T - 640 - MINLEN (127 - g)
   C(g)   = 128 F - 384 + 256 p(g-1) - MINLEN r(g)
   Lim(g) = min( A(g), C(g) - 256 T, min(Bt(g), C(g)) + M(g) )

Group g takes the smallest i with B(g-1) + len[i] <= Lim(g), where len[i] is the length of
candidate i's group code. If there is none, the group takes candidate NUM_STEPS-1 and an
assertion fails ("no candidate left"), which must never happen. Every term except B(g-1) and
M(g) is known a cycle early, so the loop can be reduced to compares against thresholds
computed a stage before, a priority select and one adder.

The three terms do these jobs:

* A(g) is the budget. It keeps MINLEN bits for every group still to come, so the block never
  passes 4,096 bits and the last groups always have a candidate.
* C(g) - 256 T limits the FIFO while every drain finds two words. It allows for a full tail of
  T pairs left by the previous block.
* min(Bt(g), C(g)) + M(g) is the same with the running minimum M(g), which makes up for drains
  that found fewer than two complete words. Its Bt part limits what the block leaves behind at
  the end of its period.

Why F = 16 words
   A flat tile puts its whole content into the eight LL2 groups of Y, Co, Cg and A, and only one
   drain comes before group 7. An opaque flat tile such as (0, 255, 128, 255) has all four
   plane values at 128 or more in magnitude, so with 4 candidates each of these groups is
   2 + 8 x 17 = 138 bits. The first eight groups take 1,104 bits, 848 of them still in the
   FIFO after the first drain. On top of that the FIFO may still hold the previous block's tail (T pairs, 768
   bits). The C(g) terms keep 384 bits for the word granularity (up to 255 bits that a drain
   finding a single complete word leaves behind, and one word so that the next group can
   enter in the drain cycle), and MINLEN r(g) for the cheapest groups up to the next drain. At
   group 7 this needs 128 F >= 848 + 768 + 384 + 3 MINLEN, so F must be at least 16. With
   F = 16 the bound lets a flat tile's LL2 groups through at candidate 0, and a flat tile
   decodes exactly (second review, case 1).

Why T = 3 pairs and the 640
   At the end of the period the Bt term holds the block's bits to at most 128 above what its
   16 drains carry (Bt(127) = 4,224). Drains that found a single word add up to 255 bits, so
   at most 383 bits stay behind, which the padding turns into 4 words, 2 pairs. A block that
   starts with a tail of t pairs and never sees its FIFO run low leaves at most t pairs, since
   its own bits are at most 4,096. The tail therefore never exceeds 2 pairs, and T = 3 leaves
   one pair of margin. T also sets Bt(127) above the budget, so the tail term does not cut a
   full-budget block (with T = 2, Bt(127) would be 3,968).

With these terms the FIFO never holds more than 1,919 bits after a group has entered, 14
complete words and the partial word. If the next group (at most 203 bits) enters in the drain
cycle before the pair leaves, 16 complete words are present for that cycle, which still fits.

A candidate is always left. Lim(0) is 876 (874 for 5 or 6 candidates), above MINLEN. From one
group to the next, A(g) and Bt(g) grow by MINLEN, C(g) grows by MINLEN or, right after a drain,
by 256 - 7 MINLEN, and when M(g) falls to D(g-1) the third term is at least B(g-1) + MINLEN
because min(Bt(g), C(g)) - 256 p(g-1) >= 128 - 4 MINLEN >= MINLEN. Since the chosen group met
Lim(g-1), the zero candidate always meets Lim(g).

Model results
   The model's FIFO check ran ``python3 -m fbc_model.stress --tiles 2400 --synthetic 20000
   --seed 1`` for each NUM_STEPS from 3 to 6: 9,600 tiles of 13 adversarial kinds and 80,000
   blocks of made-up group lengths, in sequences of 200 blocks with the tails carried over.

   ============================ ============= ============================
   Figure                        Limit         Worst seen
   ============================ ============= ============================
   FIFO words, tiles             16            11
   FIFO words, made-up lengths   16            14 (1,915 bits)
   Tail pairs                    3             2
   Groups with no candidate      0             0
   Blocks over 4,096 bits        0             0
   Largest \|c\|                 4,095         1,594 (bound 4,080)
   Longest group, bits           202 or 203    182
   ============================ ============= ============================

Packer and output FIFO
----------------------

The chosen group codes are appended to the block's bit stream. Stream bit j goes to word j >> 7,
bit 127 - (j & 127), so a word is filled MSB first. When the block ends, its last partial word
is padded with zeros, and an all-zero word is added if the word count is odd. Every block
therefore has an even word count W. W is at least 10 (12 with 5 or 6 candidates) and at most
32. The last word carries ``last``.

The output FIFO holds 16 complete words plus the packer's partial word. The words of a new
block start a new word, and a pair never spans two blocks because every block is an even
number of words.

The FIFO reads the second word of a popped pair from its slot in the cycle after the pop, so a
push must never meet a full FIFO. The terms of the rate controller hold the FIFO and the packer
to at most 1,919 bits after a group has entered, that is 7 pairs and 127 bits, so at most 7 of
the 8 pair slots are full. Sixteen complete words can be present only in a drain cycle, and
there the entering group is pushed at the same edge as the pop, so the pair count never reaches
8. The coder's unit bench reaches this bound ("Top-level testbench", section "Output FIFO
fill"). Its block has 34 zero groups, then one group of 170 bits (137 bits with 5 or 6
candidates), and then in every group the longest code that Lim(g) allows. The FIFO then holds 7
pairs from group 42 and 1,918 bits (1,919) after group 50, where the tiles of the other runs fill
at most 5 pairs.

Byte order
----------

Byte m of the 512-byte block is stream bits 8m to 8m+7, with stream bit 8m as the byte's MSB. On
AXI, byte m of block ``tile`` is at address ``BASE + tile x 512 + m``, in beat m >> 4 and byte
lane m & 15. The engine's 128-bit word (stream bit 0 at bit 127) is therefore byte-reversed onto
the data bus, with stream bit 0 at bit 7 of byte lane 0. Beats W to 31 of a block are zero.

Decoding
--------

A decoder reads the candidate index and the 8 level codes of each group. For candidate i <
NUM_STEPS-1 it restores each coefficient as::

   c' = 0                                           if q = 0
   c' = sign(q) * (((2|q| + 1) * 4096) // (2 R[i]))  otherwise

Candidate NUM_STEPS-1 restores zeros. The inverse wavelet runs the lifting steps backwards,
level 2 first and the horizontal step before the vertical one, and the inverse colour transform
is ``t = Y - (Cg >> 1)``, ``G = Cg + t``, ``B = t - (Co >> 1)``, ``R = B + Co``. The results are
clamped to 0 to 255. With every group at R = 4,096 the decoded tile equals the input exactly.

Top level
=========

Dispatcher
----------

The dispatcher counts 32 beats a block and gives block n to engine n mod 4. It holds 2 credits
for each engine after reset, spends one at a block's first beat and gets one back for each
``in_free`` pulse. ``rs_ready`` is high when the main domain is enabled (from the fourth ``clk``
cycle in which it sees ENABLE high) and either a block is in progress or the engine in turn has a
credit. A disable takes effect at a block boundary. The beat count ends a block. ``rs_last`` is
only checked: a ``rs_last`` on any beat other than 31, or a beat 31 without it, sets the sticky
FRAME_ERR status.

Staging memory
--------------

The staging writer has two single-port 256x128 memories with 16 block slots of 32 words. Block
n uses slot n mod 16, so engine e uses slots e, e+4, e+8 and e+12 in turn. Word w of a slot is
in memory w mod 2 at address slot x 16 + (w >> 1). Memory 0 is written in odd common cycles
and memory 1 in even ones, and in each cycle the memory that is not written is read for the
write master. This gives one write and one read a cycle, which is exactly the full output
rate. An assertion checks that no memory sees two accesses in one cycle. The writer records
each block's word count and tile number.

AXI write master
----------------

The write master sends one INCR burst of 32 beats of 16 bytes for each block, in block order,
with AWID 0, WSTRB all ones, AWCACHE and AWPROT from the configuration and the address
``BASE + tile x 512`` in 32-bit arithmetic. BASE bits 8:0 are zero, so a burst never crosses a
4 KB boundary. The address is raised once the block is completely staged, the previous address
has been accepted and fewer than 16 bursts wait for their B response, and the W beats start as
soon as it is raised, whatever AWREADY does. The staging slot is freed, with an ``out_credit``
pulse to its engine, when the burst's last W beat is accepted. A B response of SLVERR or DECERR
sets the sticky BRESP_ERR status, and the block still counts as written. BLOCK_COUNT counts B
responses.

Backpressure from AXI therefore fills the staging memory first, then the engines' input slots,
and only then lowers ``rs_ready``.

Configuration and status
------------------------

The registers are in the ``hclk`` domain. The main domain never reads them live. In the first
``clk`` cycle in which it sees ENABLE high (through a synchronizer) it loads its own copy of BASE,
AXI_ATTR and the step table as held data, and it uses only that copy until the next load. The
dispatcher starts only in the fourth such cycle. An ENABLE that ``hresetn`` cuts short is seen for
at most three ``clk`` cycles where the ``hclk`` period is at most 3 ``clk`` periods, and starts no
block. At a longer period it can be seen for a fourth cycle and start one block, which goes out
with the copy loaded before ``hresetn``. A configuration write is taken only while ENABLE is 0, the
main domain's idle flag reads 1 and no enable is pending, and an enable is taken only while idle. A
refused write sets CFG_REJECT. This keeps every block in flight on the configuration it started
with (second review, cases 2 and 3).

=============== ===============================================================
Register        Purpose
=============== ===============================================================
CTRL            ENABLE
STATUS          IDLE, BRESP_ERR, FRAME_ERR, CFG_REJECT, MAIN_RESET, CLEAR_BUSY
ERR_CLEAR       clears the sticky error bits
IRQ_ENABLE      selects the STATUS bits that raise ``irq``: IDLE (from release 1.4), BRESP_ERR,
                FRAME_ERR and CFG_REJECT
BASE            output base address, 512-byte aligned
AXI_ATTR        AWCACHE and AWPROT
BLOCK_COUNT     B responses received, wraps at 16 bits
INFO            NUM_STEPS
STEP_i          reciprocal R[i] of candidate i
=============== ===============================================================

``irq`` is a registered level, the OR of the enabled STATUS bits of the previous ``hclk`` cycle.
From release 1.4 it can also signal that the block has drained (see `Interrupt on IDLE (release
1.4)`_).

The offsets, fields, reset values and access rules are in "Florissant-FBC interface",
section "Registers".

Crossings
---------

Every control crossing goes through ``fbc_sync`` (two flops). The configuration crosses as
held data, qualified by the synchronized ENABLE. Each crossing has its reason in the sign-off
configuration.

================== ======= ======= ==================================================
Signal             From    To      Form
================== ======= ======= ==================================================
ENABLE             hclk    clk     level, qualifies the held configuration
idle flag          clk     hclk    level, reads 1 while the main domain is in reset
main reset flag    clk     hclk    level
BRESP_ERR          clk     hclk    sticky level, cleared by a 4-phase handshake
FRAME_ERR          clk     hclk    sticky level, cleared by a 4-phase handshake
clear request      hclk    clk     level of the handshake
clear acknowledge  clk     hclk    level of the handshake
error bit writes   hclk    clk     toggle for each bit, flipped by each ERR_CLEAR write
BLOCK_COUNT        clk     hclk    16-bit Gray code
configuration      hclk    clk     held data, static while ENABLE is 1
================== ======= ======= ==================================================

Error events stay sticky in the main domain and cross as levels, so two events close together
are never lost. A clear, queued or not, keeps every event that arrives after its write.

Clocks, resets and test
=======================

Clocks and modes
----------------

============ =========== ================ ==========================================
Clock        func mode   shift mode       Use
============ =========== ================ ==========================================
``clk``      1.0 GHz     100 MHz          engines, dispatcher, staging, AXI master
``hclk``     400 MHz     100 MHz          AHB-Lite registers, irq
============ =========== ================ ==========================================

The two clocks are asynchronous. The crossings' cycle counts hold while the ``hclk`` period lies
between 1.5 and 3.5 ``clk`` periods (2.5 at the rated clocks). The lower bound lets the main
domain's two-flop synchronizer see an ENABLE pulse of one ``hclk`` period, and the upper bound
keeps the 8-cycle idle hold longer than two ``hclk`` periods.

Each clock pin of either level (``clk`` of the engine, ``clk`` and ``hclk`` of the top) drives a
``BUFx16f_ASAP7_75t_L`` placed next to it, and the level's tree is built below that buffer. A
timing view gives the net behind a clock pin as lumped pin capacitance, which the level above
drives as if its wire had no resistance, so the buffer keeps the wire from the pin to the tree's
root inside the view's arcs. The top's clock tree drives the spine's registers and the four engine
clock pins, and delays the register branches to match the engine pin arrival plus the engine's own
insertion delay, pin buffer included, which the engine's timing view gives. The staging memories
hang on the register tree. Inside an engine the register files' clock buffers are fed from the
root of the tree, the pin buffer, about 60 ps ahead of the registers at FF and 110 ps at SS, so
that the tree and not hold cells meets their 50 ps input hold.

Resets
------

``rst_n`` is asserted asynchronously and released through ``fbc_reset_sync`` on ``clk``. Every
other register of the main domain uses the synchronized reset synchronously. The synchronized
reset also gates ``rs_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` with an AND, so
that they fall at once with ``rst_n`` and no handshake completes at the next edge. The path from
the ``rst_n`` port through the synchronizer's clear to these outputs is asynchronous and has a
written timing exception. Each engine takes the synchronized reset at its ``rst_n`` pin and has a
``fbc_reset_sync`` of its own at the boundary: the engine enters reset as soon as ``rst_n`` falls
at the port, with no clock edge, and leaves it two ``clk`` edges after the top's synchronizer
has released. The release reaches the engine pin from a top flop on ``clk``, so the engine
synchronizer's recovery and removal checks are timed against the engine's port budget.
``fbc_reset_sync`` instantiates two of the kit's flops with asynchronous set and reset
(``DFFASRHQNx1``), as ``fbc_clock_gate`` instantiates its cell. A simulation that starts with the
reset already low sees no falling edge, and an inferred synchronizer would then keep its start
state up to the first clock edge, whereas the cell's models clear it at power-on as the silicon
does. ``macros/`` holds the model that the project's own simulations use.

``hresetn`` is deasserted synchronously to ``hclk`` by the system, as AHB-Lite requires, so it is
the ``hclk`` domain's synchronous reset with no synchronizer. The slave leaves reset in the same
cycle as the bus and takes a transfer in the first cycle after reset.

Each reset acts on its own domain alone. What each port does in either case is given in
"Florissant-FBC interface", section "Resets".

Scan
----

Every flop is a muxed-D scan flop (ASAP7 ``SDFH*``) except the two flops of each reset
synchronizer. Chains never mix clocks. Each engine has four ``clk`` chains, and the top has two
``clk`` chains and one ``hclk`` chain, each on its own ``scan_in`` and ``scan_out`` port. The
engines' chains are brought to top-level ports as well (19 chains in all), so every chain of the
block can be shifted from the top. The RTL declares the scan ports and ties the unstitched
``scan_out`` bits to 0, and the chains are stitched after synthesis. In shift mode both clocks run at 100 MHz.

Clock gating
------------

Every clock gate is the kit's ``ICG*`` cell behind the ``fbc_clock_gate`` wrapper, with
``scan_en`` on its test enable. Each engine gates its transform, its coder and its output path
separately (the coder has its own two gates, one for the coding path and one for the output
path), and synthesis infers further gates on enabled register banks.

Floorplan
=========

The top outline is near square, about 245 by 215 um at the start, and it is fixed at RTL freeze
from a starting utilization of 56 % in each engine. The four engines form a 2x2 array around a
vertical spine. The west engines are placed R0 and the east engines MY, so that every engine's
``in_*`` and ``out_*`` pins face the spine. Channels between engines are at most 10 um wide.
The ``rs_*`` ports, ``clk`` and ``rst_n`` enter on the north edge over the spine, and the
``axi_*``, ``ahb_*``, ``hclk``, ``hresetn``, ``irq`` and scan ports leave on the south edge. The
dispatcher sits at the north end of the spine and the staging memories and the write master at
the south end, so data flows from north to south.

An engine is about 100 by 100 um. Its ``in_*`` pins are on the northern half of its spine edge
and its ``out_*`` pins on the southern half. Its ten memories stand in two rows against its
north and south edges. The input and LL1 buffers are in the north row next to the transform,
and the coefficient banks are in the south row next to the coder. Memory pins are on one side
edge (M4), so a memory is never rotated. Each row leaves channels at the pin edges that open
into the core, which holds the transform in the north and the coder in the south.

============== =============== ===== ============================
Memory         Size (um)       Count Place
============== =============== ===== ============================
64x64          8.36 x 28.0     6     engine north row
128x64         8.36 x 33.6     4     engine south row
256x128        16.72 x 84.0    2     south end of the spine
============== =============== ===== ============================

The ten memories take about 2,530 um2 of an engine's 10,000 um2. At 56 % of the rest, about
4,200 um2 is left for 24,000 standard cells, about 0.17 um2 a cell. This is an estimate that the
first placement replaces. Two engines side by side take 200 um of the top's width and leave
about 45 um for the spine, which takes the two staging memories side by side (33.4 um).

Both levels hold clusters of spare cells, so that a later change of logic can be made in metal
alone. Every point of a standard-cell row lies within 20 um of a cluster, which the flow plans at
18 um to leave room for legalization. An engine cluster holds 21 gates, a tie-high cell, four
scan flops and a clock gate. A top cluster holds 11 gates, a tie-high cell, a scan flop of each
clock that has registers near it and a clock gate. Spare data inputs are tied low through shared
tie cells and spare outputs are open, and the spare flops stand in the scan chains of their clock.
The mix, the places and the use in a metal-only change are given in "Florissant-FBC
integration", section "Spare cells and metal-only changes".

The layout flow cures nets that switching neighbours may disturb in three classes: resets, inputs
of hardened blocks and wires over hardened blocks. The clock nets are held during the cure steps,
because the trees are balanced without cure buffers. The layout tool's sign-off aim, which would
time every step as sign-off is expected to, stays off, because it would part the layout's slack
from sign-off's own. The cures that go by timing windows or by clocks out of step need that aim,
so they are not made.

Power
=====

An engine has M1 and M2 rails, M5 straps over the cells and the memories (whose supply pins are
on M4), and M6 straps that are its supply pins. The top adds M7 straps that land on the
engines' M6 and on the spine's own grid, and M8 and M9 straps that carry power only. Signals use
M1 to M6 in an engine and M1 to M7 at the top. VDD and VSS bumps sit in a checkerboard at 50 um
pitch over the whole block.

The static IR drop limit is 3 % per rail at 1.25 times peak power, with the drops of the two
levels added. Peak power is the sustained workload (all four engines coding noise at full
budget with the write channel saturated), and drop scales with current, so the limit at the
measured peak is 3 % / 1.25 = 2.4 %. It is shared as 0.6 % inside an engine, from its M6 pins,
and 1.8 % at the top, from the bumps to the engine pins.

The IR analysis takes these memory powers at 1.0 GHz: 1.5 mW per 64x64, 2.0 mW per 128x64 and
3.5 mW per 256x128. An engine's memories then draw 17 mW, the staging memories 7 mW and all 42
memories 75 mW.

The free sites of the standard-cell rows hold the kit's decap cells (``DECAPx1`` to
``DECAPx10``), placed once before detailed routing, with fillers where no decap cell fits. The
decap stays to the final layout, except where a cell that the ECO stage adds or resizes needs its
sites. The kit gives no Liberty view of its decap cells, so no capacitance or leakage is claimed
for them.

Timing budgets
==============

``clk`` is timed at 1,000 ps at the slow corner (SS, 0.63 V, 100 C) with 5 % OCV and 30 ps of
setup uncertainty, and hold is also checked at the fast corner with 8 ps. This leaves about
900 ps of cell and wire delay for a register-to-register path. ``hclk`` is timed at 2,500 ps
with 75 ps of setup uncertainty.

Memory read data reaches a flop straight or through one step of logic: the colour transform in
wavelet level 1, the vertical predict in level 2 and a 4:1 multiplexer in the coder. A memory
holds its read word until its next read, so level 1 transforms the words of a slot's first read
one cycle later, together with the word of its second read, and level 2 takes its last two words
of a slot straight from the memories. Memory inputs come from flops through at most 400 ps of logic. The memory models have typical-only timing views, so their delays take a 10 %
derate each way and figures that rest on them are estimates.

Every engine data port is registered on both sides, and ``rst_n`` enters the engine's reset
synchronizer. The top has 600 ps from its flop to an engine
input pin and from an engine output pin to its flop. The engine has the rest of the cycle from
the pin to its first flop and from its last flop to the pin.

The top I/O delays count from the mean clock arrival at the port registers, so the clock
insertion delay is not part of them. The port registers must stay within 5 % of the clock period
(50 ps for ``clk``, sign-off's bar in ASAP7) of that mean, so they sit on the matched register
tree.

=================== ================= ================== =======
Ports               Input delay       Output delay       Clock
=================== ================= ================== =======
``rs_*``            450 ps            450 ps (rs_ready)  clk
``axi_*``           500 ps            550 ps             clk
``ahb_*``, ``irq``  1,000 ps          1,000 ps           hclk
=================== ================= ================== =======

Size
====

The requirement plans about 108,000 cells for four engines and the top. The first plan split
that figure by unit before any RTL existed. The table below replaces it with the cells that
synthesis and layout give at ``NUM_STEPS`` = 3, its least value, so that the plan matches the
design that is built. Placed cells exclude fill, decap and taps, as the sign-off placement check
counts them. The figures come from the netlists and layouts of release 1.2 (layout runs 34 and 35
of the run records), and the release 1.1 figures stand beside them.

.. list-table::
   :header-rows: 1
   :widths: 30 9 11 11 11 11 17

   * - Unit
     - First plan
     - Synthesized 1.1
     - Synthesized 1.2
     - Placed 1.1
     - Placed 1.2
     - Reason for the difference from the plan
   * - Quantizer, 3 candidates
     - 10,000
     - 6,479
     - 6,262
     - 6,451
     - 6,229
     - one candidate fewer than the plan's four
   * - Wavelet, both levels, with the colour transform
     - 4,500
     - 9,030
     - 7,823
     - 9,049
     - 7,843
     - two pixel lanes with their own lifting steps, to reach 2 pixels a cycle
   * - Packer and output FIFO
     - 4,000
     - 7,132
     - 6,946
     - 7,134
     - 6,937
     - the output FIFO holds 16 words of 128 bits (2,252 flops), which the rate controller's
       bounds need
   * - Buffers and coefficient writer
     - 2,500
     - 4,004
     - 3,343
     - 4,684
     - 3,380
     - the coefficient writer assembles 64-bit words from both levels (1,294 flops)
   * - Rate controller, coder and engine control
     - 3,000
     - 5,003
     - 5,211
     - 5,027
     - 5,207
     - group scheduling, plane addressing and the engine's stream control
   * - Clock tree, port and repair buffers
     - \-
     - \-
     - \-
     - 2,951
     - 2,731
     - added by layout
   * - Hold cells
     - \-
     - \-
     - \-
     - 1,303
     - 624
     - register data from logic (595); the memories are clocked ahead of the registers, so
       their inputs need none
   * - **Engine**
     - **24,000**
     - **31,648**
     - **29,585**
     - **36,599**
     - **32,951**
     -
   * - AXI write master
     - 2,500
     - 1,851
     - 1,839
     - 1,813
     - 1,794
     -
   * - Staging writer and memory control
     - 3,500
     - 1,498
     - 1,503
     - 1,478
     - 1,468
     -
   * - Dispatcher and broadcast
     - 2,500
     - 392
     - 392
     - 392
     - 391
     -
   * - AHB-Lite registers, crossings, configuration copy and top control
     - 3,500
     - 1,473
     - 1,446
     - 1,570
     - 1,477
     -
   * - Clock tree, port and repair buffers
     - \-
     - \-
     - \-
     - 4,697
     - 1,965
     - buffers on the long wires between the spine and the engines' pins
   * - Hold cells
     - \-
     - \-
     - \-
     - 931
     - 822
     - register data from logic (561), the staging memories' inputs (218) and logic (34)
   * - **Top**
     - **12,000**
     - **5,214**
     - **5,180**
     - **10,881**
     - **7,917**
     -
   * - **Four engines and the top**
     - **108,000**
     - **131,806**
     - **123,520**
     - **157,277**
     - **139,721**
     -

Release 1.3 (layout runs 39 and 40) keeps these netlists and adds spare cells, noise cure cells
and the clock port buffers. An engine then places 33,509 cells, of which 600 are spares, 1 is a
noise cure cell and 622 are hold cells, and the top 11,603, of which 386 are spares, 2,699 noise
cure cells and 910 hold cells. The five levels place 145,639 cells, and 140,150 without the spares
and the cure cells. The units' own cells stand in the run record "Area census".

Release 1.6 keeps that engine and lays the top out from the mended RTL (layout run 47). The top
then places 11,316 cells, of which 386 are spares, 2,670 noise cure cells and 615 hold cells,
and the five levels place 145,352 cells, 139,892 without the spares and the cure cells.

Hold is repaired with a 2 ps margin after the clock tree, and an ECO stage on the extracted
wires pads only the endpoints that still miss. Logic that synthesis moves across module borders
is counted with the engine or top control, and so is logic that timing repair rebuilds at the top.

Release 1.2 took 8,252 cells out of the netlists of four engines and 17,556 out of the placed total
(record "Area recovery of release 1.2"). Registers that held copies or constant bits, words that
the memories hold until their next read, synthesis at high effort, shared tie cells, register
files clocked ahead of the registers and a top without repair against crosstalk each gave part
of it. The placed total still misses the requirement's 108,000 by 29 %. Neither the function nor
the layout is padded or cut to reach it. The rest lies in units that the first plan sized too
small for the throughput, above all the output FIFO's 2,048 bits and the two-lane wavelet. The
design has 42 memories.

Verification
============

The testbench ``fbc_top_tb`` is self-checking and compares every AXI data beat with the
reference model's bytes for the same tile and step table. Its runs are chosen by plusargs.

========================================= ================================================
Run                                       What it does
========================================= ================================================
``+test=workload``                        noise tiles at full rate, every block at full
                                          budget, AXI never stalled; prints ``FIGURE
                                          in_pixels_per_kcycle N`` and ``FIGURE
                                          out_bytes_per_kcycle N`` over a steady window of
                                          whole block periods, which must reach 7,960 and
                                          15,920
``+test=backpressure +seed=1``            random ``rs_valid`` pauses and AXI backpressure on
                                          AW, W and B; the same tiles give the same bytes;
                                          slaves that hold AWREADY until WVALID or WLAST
``+test=coder_wait``                      long AXI backpressure, so staging fills and the
                                          coder waits
``+test=main_reset``                      ``rst_n`` alone in mid-traffic with a handshake
                                          pending, and a resolve beat in the first cycle
                                          after it ends
``+test=fabric_reset``                    ``hresetn`` alone in mid-traffic with the AXI slave
                                          stalled, an AHB access in the first cycle after it
                                          ends, and enables that ``hresetn`` cuts short
``+test=config``                          register map, configuration write right after
                                          clearing ENABLE, enable after an ``hclk`` reset with
                                          blocks in flight, write right after enable, BASE
                                          alignment, a non-default step table
``+test=bus_errors``                      back-to-back SLVERR responses with STATUS and irq,
                                          B responses held back past 16 bursts, and error
                                          events after and before queued ERR_CLEAR writes
``+test=content``                         framing error on ``rs_last``, flat tiles (opaque
                                          red), all zero, mixed content
``+test=engine_order``                    one detailed tile as block 0 and as block 3 gives
                                          identical bytes
``+test=block_count``                     BLOCK_COUNT through main resets and past 2,048
``+test=idle_irq``                        the interrupt on IDLE
========================================= ================================================

The RTL carries these assertions: coefficient read before write (in ``fbc_engine``), one access
per staging memory a cycle (in the staging writer), no output FIFO overflow and a candidate
always left (in ``fbc_coder``), \|c\| <= 4095 for every coefficient, the write master's count
of raised addresses, and a block count Gray register that changes one bit a cycle.

RTL freeze
==========

The RTL is frozen at the first full pass, with ``NUM_STEPS`` = 3 and ``CODER_LAG`` = 48. From
then on an RTL change needs a reason from a sign-off report, a review finding or a failing test,
and that reason goes with the change.

The first full pass gave an engine of 120.5 x 120.7 um at 55.9 % starting utilization and a top
die of 291.1 x 248.9 um (72,470 um2), from the layouts of commit 4cd9be4. Release 1.2 changed the
RTL to recover area, and the RTL is frozen again at its last change, commit 2c388b0. Its outline,
with each engine at 56 % starting utilization:

======================================= =====================
Figure                                  Value
======================================= =====================
Engine die                              117.45 x 117.45 um
Engine die area                         13,795 um2
Engine starting utilization             55.99 %
Spine width                             45.468 um
Top die                                 282.528 x 242.460 um
Top die area (``die_area_um2``)         68,502 um2
Channel between north and south engines 5.33 um
======================================= =====================

The figures come from the whole sign-off runs and ``make figures`` of the release build of commit
c7a20cf (layout runs 34 and 35). The vector sets must be regenerated if ``NUM_STEPS`` ever changes.

Interrupt on IDLE (release 1.4)
===============================

Release 1.4 makes IRQ_ENABLE bit 0 the enable of an interrupt on IDLE, so that software can take
an interrupt when the block has drained at the end of a frame. The RTL change is confined to
``fbc_ahb_regs``. It widens the interrupt enable from bits 3:1 to 3:0, adds IDLE, as a STATUS read
returns it, to the terms of ``irq``, and returns bit 0 in the read data. The rules, the timing
and the note on software written for release 1.3 are in "Florissant-FBC interface", section
"IRQ_ENABLE and irq".

Release 1.4 made the change in the metal layers of the release 1.3 top, on eight of its spare
cells, as a metal-only ECO whose patches and scripts are kept in ``eco/idle_irq/`` (they run in a
checkout of commit 6a824b4, outside the build). From release 1.5 on the change stands in ``rtl/``
and the top is laid out from it. The bench's run ``+test=idle_irq`` checks the reset value and
read-back of bit 0, the interrupt at the end of a frame, the revision probe and both resets.
