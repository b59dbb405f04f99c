========================
Bootes-AGU specification
========================

Bootes-AGU gathers MXFP8 activation blocks for one compute tile of the MoE
inference accelerator. The MoE router sends lists of token ranges. The unit
reads every block of a list from its SRAMs, rescales it to the largest
exponent of its 32-block tile and sends dense tiles of 8-bit integers, with
one exponent per tile, to the matrix array. The chip holds 64 copies, one per
compute tile. The design is built in ASAP7 for a core clock of 1.0667 GHz
(0.9375 ns).

The design has two levels. The hardened partition ``agu_slice`` holds four
SRAM banks with their read, check and rescale pipeline, and four copies of it
(``u_slice0`` to ``u_slice3``) are placed. The top level ``bootes_agu`` holds
the spine logic (schedulers, reducer, write path, beat buffer and register
slave), the three stations of the HBM weight bus, the clock and reset logic
and the clocking team's PLL (``core_pll``, instance ``u_pll``). Its logic is
split into the write path (``agu_write_path``), the gather control and output
(``agu_gather``) and the register slave (``agu_ahb_slave`` and
``agu_core_regs``). The planned
size is 24,000 cells per slice and 16,000 at the top, about 112,000 in all,
with 48 SRAM macros. You find the ports and registers in the Bootes-AGU
interface document.

.. table:: Implementation targets

   ==================  ========================================================
   Item                Target
   ==================  ========================================================
   Core clock          1.0667 GHz from the 133.33 MHz reference, one sixth of
                       the 6.4 Gb/s HBM3 pin rate
   Timing              setup and hold at SS, 0.63 V, 100 C with OCV, hold also
                       at FF
   Gather latency      at most 8 core clock edges from scheduler issue to the
                       output port, without contention
   Throughput          4 blocks per cycle at peak, at least 3.5 on the
                       sustained workload
   Slice utilization   53%
   Plain channels      at most 10 um wide
   SLVT cells          at most 35% of cells
   Static IR drop      VDD 3% (1% inside a slice, 2% in the top grid), VDDPLL 2%
   Weight bus          at most 4 core cycles through the spine, all 517 bits
                       aligned
   Routing layers      slice up to M6, top up to M7
   ==================  ========================================================

Block addresses and memories
============================

A block holds 32 E4M3 elements and one E8M0 scale. A block address A[11:0]
names one of 4,096 blocks. Consecutive blocks rotate over the slices, which
keeps all four slices busy on a contiguous range.

.. table:: Block address

   =====  =======  ==========================
   Field  Bits     Meaning
   =====  =======  ==========================
   slice  A[1:0]   slice 0 to 3
   bank   A[3:2]   bank 0 to 3 in the slice
   row    A[11:4]  word 0 to 255 in the bank
   =====  =======  ==========================

Each bank holds two ``fakeram_256x128`` macros and one ``fakeram7_256x32``
macro. The unit has 16 banks and 48 macros. The low element macro
(``u_bank<b>_elem_lo``) stores elements 0 to 15 (data bits 127:0) and the high
one (``u_bank<b>_elem_hi``) elements 16 to 31 (data bits 255:128). Element i
of a block is in data bits 8i+7 to 8i. The scale macro (``u_bank<b>_scale``)
stores the scale word below. The element macros sit behind the wrapper
``agu_sram_elem`` and the scale macro behind ``agu_sram_scale``, each with the
macro as ``u_macro``. A macro captures its address at a clock edge and
presents the read data after that edge.

.. table:: Scale word

   =====  =============================================================
   Bits   Field
   =====  =============================================================
   7:0    E8M0 scale s
   19:8   token index, A >> ``TOKEN_SHIFT`` at the time of the write
   27:20  element parity, bit 20+j is the XOR of data bits 32j+31 to 32j
   28     XOR of bits 19:0
   31:29  zero
   =====  =============================================================

The slice builds the scale word when it writes a block. The top supplies the
token index and the slice computes both parities. The INJECT register inverts
the element parity bits (bit 0) or bit 28 (bit 1) of each write while it is
set. You use it to store parity errors on purpose.

Token lists and the stream
==========================

Token entries
-------------

The router sends one 32-bit token entry per transfer on ``tok_data``. An entry
names a token, a first block inside it and a block count.

.. table:: Token entry

   =====  =====================================
   Bits   Field
   =====  =====================================
   11:0   token
   18:12  first block, 0 to 127
   25:19  block count minus one (1 to 128 blocks)
   30:26  ignored
   31     last entry of a list
   =====  =====================================

``TOKEN_SHIFT`` (k, 0 to 7) sets 2^k blocks per token. Block i of the entry is
at A = ((token << k) + first + i) mod 4096. The expected token index of each
block is the entry's token. A block whose stored index differs fails the token
check, which catches a range that runs past its token, a token that does not
fit in 12 - k bits, and blocks written with another ``TOKEN_SHIFT``.

Stream positions and tiles
--------------------------

The blocks of all lists form one stream in list order, and each block gets a
stream position p. This description counts positions without bound, and the
design keeps only p mod 256, the block's 8-bit tag. After the last
block of a list, p moves on to the next multiple of 32, and the next list
starts a new tile.

A tile is 32 consecutive positions starting at a multiple of 32. Its index is
tag bits 7:5, which tells eight tiles apart. A tile ends after 32 blocks or
at the last block of its list, which makes the last tile of a list short when
the list length is not a multiple of 32. A tile's exponent is known only when
the tile has ended. The last tile of a list therefore waits for the entry
that has bit 31 set.

A beat is four positions starting at a multiple of 4, and the block at
position p goes to lane p mod 4. A tile of n blocks has ceil(n/4) beats. The
last beat of a short tile carries n mod 4 blocks in lanes 0 upwards when n is
not a multiple of 4. Positions skipped at the end of a list have no beats.

Each beat has a 5-bit beat sequence number (BSN), which counts the beats of the
output sequence modulo 32. The head beat is the oldest beat not yet sent, and
the head is its BSN. The top keeps a table of 16 beats with their lane mask,
tile end and list end.

.. table:: Example of two lists (40 blocks, then 5 blocks)

   ==========  ==========  =====  ======  ================================
   Positions   Tile index  Beats  BSN     Last beat
   ==========  ==========  =====  ======  ================================
   0 to 31     0           8      0 to 7  tile end
   32 to 39    1           2      8, 9    tile end, list end
   64 to 68    2           2      10, 11  mask lane 0, tile end, list end
   ==========  ==========  =====  ======  ================================

Gather pipeline
===============

A block passes through the top twice, once for its scale and once for its
elements, and the slices pair the two by tag.

1. Token entries wait in a 64-entry queue. Two expanders read it, one for the
   scale lookahead and one for the element scheduler. The lookahead expander
   runs ahead, and an entry is freed once the element expander has copied it
   into its two-entry prefetch buffer.
2. The scale lookahead issues up to four scale reads per cycle from its
   16-entry window, no two in the same slice and oldest first in each slice.
   The slice reads the scale macro, checks bit 28 and the scale, pushes the
   scale word with its tag into its scale queue and returns the scale with a
   valid bit to the top.
3. The reducer keeps the maximum valid scale S of each tile in eight tile
   records. When all scales of a tile have returned, it broadcasts S with the
   tile index to all slices, which keep eight exponent entries, one per tile
   index.
4. The element scheduler issues up to four blocks per cycle from its 16-entry
   window, no two in the same slice (see Scheduler windows). Within a slice
   it issues strictly oldest first, and each slice receives its blocks in
   stream order. A block issues
   only when its tile exponent was broadcast at least one cycle earlier, its
   slice has a free reorder slot and its bank is not claimed by a write.
5. The slice reads both element macros of the bank and registers the selected
   bank's 256 bits. It then pops the head of its scale queue, compares its tag,
   checks parity and token, rescales 32 lanes in two stages and writes the
   result into its reorder FIFO.
6. Each cycle the top sends the head to all slices. A slice moves its oldest
   completed block into its output register when the block's beat lies within
   four beats of the head. The top writes each presented block into its lane
   of the beat buffer without a handshake.
7. The top sends the head beat when all its lanes are filled, with the tile
   exponent and flags, and frees it when ``tile_ready`` is high.

Issue and lookahead limits
--------------------------

Three limits keep the 8-bit tags and 5-bit BSNs unambiguous.

* The element scheduler issues a block only if its tile is the head's tile or
  one of the next two (tile index minus the head's tile index, mod 8, is 0, 1
  or 2).
* A tile record is in use from the tile's first block in the lookahead
  expander until the tile's last beat is sent. The lookahead expander does
  not start a tile whose record is in use. At most eight tiles (256
  positions) are then in flight, and the lookahead can read scales up to
  seven tiles past the head's tile. The 32 scale-queue credits of each slice
  bound it as well, because a scale read holds its credit until the block's
  element read issues. On whole tiles the scale reads then run at most four
  tiles ahead of the element reads.
* The element expander does not emit a block whose beat is 16 or more beats
  past the head beat, which bounds the beat table at 16 entries.

The element expander also stays behind the lookahead expander. It takes an
entry only after the lookahead expander has taken it, and it emits a block
only after the lookahead has emitted that block. Without this guard the
element expander could run ahead of the tile records on short lists, and a
block could take the tag of a block still in flight.

No two blocks in flight share a tag, and a slice's exponent entry is
rewritten only after the last block of the tile that used it has been
rescaled.

Scheduler windows
-----------------

Each scheduler's 16-entry window is organized as four queues of four entries,
one per slice. An expander emits up to four consecutive blocks of one entry in
a cycle, and consecutive blocks always fall in four different slices, so each
queue takes at most one block per cycle. A scheduler considers only the head
of each queue, which is the oldest block of that slice. An expander holds back
a block whose slice queue is full, together with the blocks after it.

Entry queue
-----------

The lookahead expander must be able to lead the element expander by two tiles,
because the element scheduler's window can hold blocks of one tile whose
scales are not all read yet. An entry stays in the queue until the element
expander copies it into its two-entry prefetch buffer. With one block per
entry, a lead of two tiles (64 positions) holds 64 entries. The queue
therefore has 64 entries of 27 used bits.

An accepted entry is held in a register for one cycle and written to its row
on the next edge, so the expanders see it two edges after the handshake. The
row clock gates and the counts then start from flops, because the token
port's input budget of 45% leaves too little of the period for a clock
gate's enable. ``tok_ready`` counts the held entry as taken and is unchanged
by the extra stage.

Scale queue
-----------

Each slice keeps a scale queue of 32 entries. An entry holds the 8-bit tag,
the fields of the scale word that the element check needs and the result of
the bit 28 check. Entries leave in stream order, because both the scale
reads and the element reads of a slice are issued oldest first. The top holds
a credit count of 32 per slice, takes one credit per scale read and returns it
when the element read of that block issues. Thirty-two entries hold a whole
tile, and a tile whose blocks all lie in one slice cannot deadlock the slice.
A credit returns when an element read issues, and the scale read that uses
it issues one edge later at the earliest. Its scale word reaches the queue at
edge 5 counted from that element read, one edge after the element read has
popped its entry at edge 4, so a push never finds the queue full.

Reorder FIFO and the slot loop
------------------------------

Each slice has ``REORDER_DEPTH`` reorder slots, organized as a FIFO in arrival
order, which is stream order within the slice. A slot is taken at issue
(edge 0) and the block enters the FIFO at edge 5. At each edge the slice
moves the FIFO head into its output register if the head's beat lies within
the drain window, and the earliest such move is at edge 6. The top mirrors
each slice's drain decision from the head it sent and the blocks it issued,
so a slot freed at edge 6 can be taken by an issue at the same edge. The slot
loop is therefore six edges, and six slots are the fewest that keep a slice
at one block per cycle. ``REORDER_DEPTH`` is 7 (see Throughput). No slot is
reserved, because the slice holding the oldest unsent block has no younger
blocks in its slots. The slot mirror never lets an issue take a slot beyond
``REORDER_DEPTH``, so no block arrives at a full FIFO.

Drain window and beat buffer
----------------------------

The drain window holds the four beats with BSN from head to head + 3. A block
with beat b is inside it when (b - head) mod 32 < 4. The beat buffer has four
beat slots of four lanes of 256 bits (4,096 bits), and beat b uses slot
b mod 4. Each beat in the window therefore has a free slot.

The window loop sets the buffer depth. A beat sent at edge T moves the head at
T, the slices register it at T+1, present a block of the new beat at T+2, and
the lane is filled at T+3. The beat can then be sent at T+4. Four beats keep
one beat per cycle. A slice presents at most one block per cycle, which the top
writes into lane p mod 4 of slot b mod 4.

Rescaling
=========

An element x is an E4M3 byte with sign x[7], exponent e = x[6:3] and mantissa
m = x[2:0]. It is NaN when e = 15 and m = 7, with either sign. Otherwise let
M = m when e = 0 and M = 8 + m when e > 0, and E = max(e, 1), so that the
element's value is M * 2^(E - 10).

Let s be the block's scale, S the tile's maximum valid scale and b the signed
4-bit register ``RESCALE_BIAS`` (reset value -2). With d = s - S + b and
t = E - 10 + d, the magnitude is min(M * 2^t, 127) for t >= 0 and M / 2^(-t)
rounded to nearest with ties to even for t < 0. The lane value q is the
magnitude with the element's sign, as 8-bit two's complement, from -127 to
+127. A negative zero gives 0, and -128 never occurs.

The top sends ``tile_exp`` = S - b with the tile. Each slice stores
b - S - 10 for a tile when its exponent is broadcast, and the check stage adds
the block scale to it. The slice's bias is therefore that of the broadcast,
the same value that the top uses for ``tile_exp``. The element's value is then
close to q * 2^(tile_exp - 127), the same bias as E8M0. With the default bias
the element 448 in the block with the tile's largest scale maps to 112.

.. table:: Rescale examples

   ====  ======  =====  ==  ======================
   x     value   s - S  b   q
   ====  ======  =====  ==  ======================
   0x7E  448     0      -2  112
   0xFE  -448    0      -2  -112
   0x52  10      0      -2  2 (2.5, tie to even)
   0x56  14      0      -2  4 (3.5, tie to even)
   0x7E  448     0      1   127 (saturated)
   0x7E  448     -10    -2  0
   0x03  3/512   0      7   1 (0.75 rounded)
   ====  ======  =====  ==  ======================

Errors
======

The slices check each block, and the top checks each tile. A block error
replaces the whole block with zeros. A NaN element replaces only that byte.
Either sets the block's lane bit of ``tile_error``.

.. list-table:: Error conditions
   :header-rows: 1
   :widths: 40 25 35

   * - Condition
     - Detected
     - Output
   * - element parity mismatch in any of the eight groups
     - element check
     - block zero, lane error
   * - scale word bit 28 mismatch
     - scale read and element check
     - scale left out of S, block zero, lane error
   * - stored token index differs from the entry's token
     - element check
     - block zero, lane error
   * - NaN element
     - element check
     - that byte zero, other bytes rescaled, lane error
   * - scale 255
     - scale read and element check
     - scale left out of S, block zero, lane error
   * - scale queue tag differs from the read's tag
     - element check
     - block zero, lane error
   * - a slice's drain differs from the top's mirror
     - top
     - beat content not defined
   * - tile without a valid scale, or S - b below 0 or above 254
     - reducer
     - ``tile_exp`` = 255, all four ``tile_error`` bits set on every beat of
       the tile

A scale counts as valid when bit 28 is correct and the scale is not 255. The
slice checks this at the scale read and returns the result with the scale, so
a corrupt scale cannot raise the tile maximum. A tile without a valid scale
has S = 0 in the broadcast, and all its blocks carry block errors. On an
exponent overflow the lanes still carry the values rescaled with S, but the
exponent 255 makes the tile unusable. The tag and drain checks guard the
design's own protocol and do not fire in correct operation.

Note that a block that fails only the token check still has a valid scale, so
its scale takes part in the tile maximum. A foreign block can therefore lower
the resolution of the other blocks in its tile.

The slices report each check as a one-cycle event, which sets its sticky bit
in ERR_STATUS. Every check has its own event, and one block can raise
several. ERR_COUNT counts delivered blocks whose lane error bit was set,
BLOCK_COUNT counts delivered blocks and LIST_COUNT counts delivered list ends.
The Bootes-AGU interface document gives the register fields.

Latency
=======

The gather latency is counted in core clock edges from the element
scheduler's issue register to the output port. The budget is 8, and the design
uses 7.

.. table:: Gather latency

   ====  ==========================================  ============================
   Edge  Stage                                       Place
   ====  ==========================================  ============================
   0     issue register                              top, centre of the spine
   1     slice input register                        slice, pin edge
   2     SRAM captures the address                   slice macros
   3     read register after the bank mux, tile      slice, above its banks
         exponent entry looked up
   4     scale queue pop, tag, parity and token      slice
         checks, shift amounts
   5     rescaled lanes into the reorder FIFO        slice
   6     slice output register                       slice, pin edge
   7     beat buffer lane, which drives the port     top, spine near the top edge
         through the head-beat mux
   ====  ==========================================  ============================

The spare edge is not used, and no station may be added on the return path
from the slices. A return station would lengthen the window loop to five
edges, and the four-beat buffer would cap the output at 16 blocks in five
cycles (3.2 blocks per cycle). Keeping four blocks per cycle would then need
five beats and a 20-position window, and blocks would issue 36 positions
ahead of the head.

With 7 edges the lead at full rate is 32 positions. A beat sent at edge T was
filled at T-1, presented at T-2 and issued at T-8, when the head was 8 beats
back. On whole tiles each block then issues within the head's tile or the
next. The third issue tile serves short tiles at list ends, which hold few
blocks but take a whole tile index each.

Throughput
==========

Peak throughput is four blocks per cycle. On one list of contiguous whole
tiles, cut into entries that each hold a multiple of four blocks, with
``tile_ready`` high, the unit must send a beat in every cycle from the first
beat of the second tile to the last beat of the second-last tile. An entry
that ends inside a beat can cost one cycle at the start of a later tile.

The sustained workload must reach 3.5 blocks per cycle, counted as blocks
delivered over the cycles from the first token handshake to the last beat. It
uses these settings:

* ``TOKEN_SHIFT`` = 7 and the default ``RESCALE_BIAS``.
* At least 4,096 blocks in entries with a random token, a random count of 1
  to 64 blocks and a random first block from 0 to 128 minus the count.
* Lists of 1 to 16 entries, chosen at random.
* A NoC write offered on one cycle in eight, to blocks that no entry of the
  workload reads.
* ``tile_ready`` always high.

``REORDER_DEPTH`` can be set from 4 to 7. Because the slot loop is six edges,
a depth D below 6 caps each slice at D/6 blocks per cycle and the unit at
4D/6 (2.67 at 4, 3.33 at 5). That is below the sustained target, and only 6
and 7 can meet it. At a depth D below 6 the peak is about 4D/6 blocks per
cycle, and the sustained target is 3.5 x D/6 (2.33 at 4, 2.92 at 5). The depth is the one whose slice comes nearest the planned
24,000 cells. Run synth-1 gave about 15,100 cells per slice at depth 6,
including the 12 macros, and every depth from 4 to 7 stays well below the
plan. ``REORDER_DEPTH`` is therefore 7, and the rates below are measured at
that depth.

.. table:: Measured rates at REORDER_DEPTH = 7

   ===============================  ================
   Run                              Blocks per cycle
   ===============================  ================
   ``test=workload`` (sustained)    3.646
   ``test=peak``                    4.000
   cycle model, seeds 1 to 6        3.66 to 3.71
   ===============================  ================

The cycle model runs the same workload with
``python3 model/agu_cycle.py sustained --records 8 --issue-tiles 3 --depth 7
--seed N``. Its defaults still describe the earlier four records, two issue
tiles and depth 6. Note that the model broadcasts a tile exponent six edges
after the last scale read of the tile, one edge earlier than the RTL (see
Reducer), so its figures are slightly optimistic. The testbench figure is the
one that counts against the target.

Writes
======

A NoC write is accepted at a core clock edge w when ``noc_wr_valid`` and
``noc_wr_ready`` are both high. The write path at the bottom of the spine
registers it at w and claims its bank for the issue at w+1. Neither
scheduler issues a read of that slice and bank at w+1. At w+1 the write is
broadcast up the spine to all slices with a valid bit per slice (264 data and
scale bits with row, bank and token index), the target slice registers it at
w+2, and all three macros of the bank are written at w+3. A read issued at w+1
would reach the SRAM at the same edge, which is why the claim blocks it.

The ordering rules are these:

* A write accepted no later than a token entry is seen by every read of that
  entry.
* Writes are applied in order, and of two writes to one block the later wins.
* A write to a block of an entry that was accepted earlier can be seen by the
  scale read, the element read, both or neither. The block then goes out with
  whichever pair was read and may fail its parity or token check, which is
  reported like a memory error. You must not write blocks of a list in flight.

Starvation counts
-----------------

A write stream to one bank could keep a block from issuing for as long as it
lasts. Each scheduler therefore counts the cycles in which its oldest unissued
block is kept from issue only by a write claim on its bank. A count returns to
zero when that block issues, and it restarts from zero when it reaches 8. When
either count reaches 8, ``noc_wr_ready`` is low in the next cycle, and no write
claims the bank for the following issue. The two counts act independently, so
their gaps can fall in adjacent cycles. Both counts are needed. If a tile
starts with a block in slice 0, bank 1 and continues with a block in slice 0,
bank 0 while writes hit bank 0 of slice 0 every cycle, the element scheduler is
waiting for the tile exponent and only the lookahead's count sees the
starvation.

Reducer
-------

The reducer holds eight tile records, indexed by tile index. A record collects
the number of scales expected and returned, the maximum valid scale S and the
flags of the tile. When the last scale of an ended tile has returned, the
reducer broadcasts S and the tile index to all four slices and computes
``tile_exp`` = S - b and the overflow flag for the output. It broadcasts one
tile per cycle, the complete tile nearest the head first.

The reducer registers the scale returns at the spine before merging them
into the records, and it picks the tile to broadcast from the registered
records, because the merge over eight records takes most of a cycle. Counted
from a scale read's issue register (edge 0), the return reaches the slice's
output register at edge 4, the reducer's input register at 5 and the record
at 6, and the broadcast is registered at 7. The element scheduler reads a
mask of open tiles formed from registers only (within the three issue tiles,
with the exponent sent), so the element read of the tile can issue at
edge 8.

Registers
=========

The AHB-Lite slave runs on ``fab_clk``. It holds the fabric registers
(identification, PLL control and PLL status) itself, because the PLL must be
set up before the core clock runs. The core registers (configuration,
injection, error status and counters) are reached through a four-phase request
and acknowledge handshake with two-flop synchronizers, with the address and
data held stable meanwhile. While the core domain is in reset or the PLL is
unlocked, a core register access ends with an ERROR response.

A core reset closes the crossing at once. The open flag is a scan flop that
the reset clears at a core clock edge, and the fabric side and the core
registers see it through a gate with the core reset synchronizer's output,
which asserts without a clock edge, also while the PLL has stopped the core
clock. While the crossing is closed, the fabric side withdraws every request,
with an ERROR response where one is waiting, and a fabric reset cannot keep a
request standing. After each core reset the core side asks to open once the
grant of its previous request has fallen, and the fabric side grants the new
request only while it sees the crossing closed and no request standing. A
grant still on its way from before the reset therefore cannot open the
crossing, and a request raised before a core reset ends is never performed
after it, for a reset pulse of any length. Every register of this handshake
is reset to a known value, and no order of fabric and core resets leaves the
crossing closed. PLL_STATUS.CORE_READY shows the open flag. The register map
and the timing of accesses are given in the Bootes-AGU interface document.

Clocks, resets and modes
========================

Clocks
------

.. table:: Clocks

   ================  =========  ====================================================
   Clock (SDC name)  Period     Source
   ================  =========  ====================================================
   core_clk          0.9375 ns  ``u_pll/CLK_OUT`` through the clock mux
                                ``u_core_clk_mux`` (top), port ``clk`` (slice)
   fab_clk           1.25 ns    port ``fab_clk`` through the clock mux
                                ``u_fab_clk_mux``
   ref_clk           7.5 ns     port ``ref_clk``, to the PLL only
   scan_clk          10 ns      port ``scan_clk`` (top), port ``clk`` in shift mode
                                (slice)
   ================  =========  ====================================================

The PLL multiplies the 133.33 MHz reference by ``FB_DIV`` = 8. The fabric and
scan clocks are asynchronous to the core clock. Setup uncertainty is 30 ps,
which includes the PLL jitter, and hold uncertainty is 8 ps, on all clocks.
The two clock muxes sit behind the wrapper ``agu_clock_mux``. ASAP7 has no
clock mux cell, and the wrapper instantiates fixed kit gates.

The top forwards the core clock on ``core_clk_out``, taken from the clock tree
at the insertion delay of the port registers. Because the core clock is
generated inside the die, the neighbours time the core clock ports against
``core_clk_out``. The port budgets are shares of the period of each port's
clock, counted from the mean clock arrival at the port registers. The port
registers must stay within the skew window around that mean, and the
insertion delay is not taken from the budget.

.. table:: Port budgets (external input or output delay)

   ==========================  ========  =====
   Ports                       Clock     Delay
   ==========================  ========  =====
   ``noc_wr_*``                core_clk  50%
   ``tok_*``                   core_clk  45%
   ``tile_*``                  core_clk  40%
   ``wt_in``, ``wt_out``       core_clk  50%
   ``ahb_*``                   fab_clk   50%
   ``scan_in``, ``scan_out``   scan_clk  50%
   ==========================  ========  =====

.. table:: Clock domain crossings

   ==============================================  ========  ============================================
   Signal                                          Into      Scheme
   ==============================================  ========  ============================================
   ``core_rst_n`` and ``LOCK``                     core_clk  reset synchronizer (``agu_reset_sync``)
   ``fab_rst_n``                                   fab_clk   reset synchronizer
   ``LOCK``, crossing open, request to open        fab_clk   two-flop synchronizers
   ``core_rst_n``                                  fab_clk   reset synchronizer
   grant to open                                   core_clk  two-flop synchronizer
   register request                                core_clk  two-flop synchronizer, address and write data
                                                             held
   register acknowledge                            fab_clk   two-flop synchronizer, read data held
   PLL ``RESET`` and ``FB_DIV``                    PLL       quasi-static
   ==============================================  ========  ============================================

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a reset synchronizer of two flops with an asynchronous clear. The core
reset synchronizer takes ``core_rst_n`` AND ``LOCK``, and the core logic is
held in reset until ``core_rst_n`` is high and the PLL is locked. It releases
on the second core clock edge after both are high. The fabric synchronizer does
the same with ``fab_rst_n`` on ``fab_clk``. Flops in both domains use a
synchronous reset from the synchronizer output, because no ASAP7 scan flop has
an asynchronous reset. The register crossing's open flag is the one exception
(section Registers).

A synchronous reset takes effect one edge late and not at all without a
clock. ``noc_wr_ready``, ``tok_ready`` and ``tile_valid`` are therefore also
ANDed with the asynchronously asserted core reset. No port then accepts a
transfer while the logic behind it is in reset. That gate has a written
timing exception. The slice registers its reset input once more, and a slice
enters and leaves reset one edge after the top.

.. list-table:: What a reset does
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - core alone (``core_rst_n`` low, or the PLL unlocked)
     - Clears all core state: entry queue, windows, tiles in flight, beat
       buffer, scale queues, reorder slots, core registers and counters. SRAM
       contents are kept, and a write accepted before the reset is written in
       full or not at all. ``noc_wr_ready``, ``tok_ready`` and ``tile_valid``
       go low at once. The weight bus keeps flowing while the core clock
       runs. The PLL and the fabric registers are unaffected. Core register
       accesses end with ERROR.
   * - fabric alone (``fab_rst_n`` low)
     - Returns the AHB slave to idle and the fabric registers other than
       PLL_CTRL to their reset values. The PLL and the core domain keep
       running. A register handshake in flight completes in the core, where a
       write takes effect, and its response is dropped.
   * - both (a fabric reset and a ``core_rst_n`` reset that overlap in the
       fabric domain, as defined in the Bootes-AGU interface, section Reset
       and power-up)
     - All of the above, and PLL_CTRL returns to its reset value. The PLL's
       ``RESET`` pin is raised from the first ``fab_clk`` edge of the
       overlap, so ``LOCK`` and the core clock, ``core_clk_out`` among its
       loads, stop low. After the release, ``FB_DIV`` returns to 8 while
       ``RESET`` is still high, and then ``RESET`` falls. The core domain
       leaves reset after the PLL has locked with ``FB_DIV`` = 8.

PLL_CTRL is reset only in a reset of both domains. ``core_rst_n`` reaches
the fabric domain through a reset synchronizer of its own, which asserts
without a clock edge, so the reset of PLL control is active from power-up
on. ``FB_DIV`` changes only at an edge at which ``RESET`` is already high and
stays high. A fabric reset alone cannot stop the core clock. The
fabric-side request of the register handshake is withdrawn while the
crossing is closed and not by a fabric reset, and the address and data that
it holds have no reset. A fabric reset during a core register write then
leaves the register with its old or its new value and never a cleared or
mixed one. After a fabric reset alone, a new core
access waits until the previous handshake has returned to idle.

Modes and scan
--------------

The design has two modes. In ``func`` each domain runs on its clock. In
``shift`` (``scan_mode`` high) both clock muxes select ``scan_clk``, all flops
shift on it, clock gates are opened by ``scan_en`` through their scan enable,
the reset synchronizer outputs are held inactive and the SRAM chip enables are
held low. ``scan_mode`` is static. Scan capture is not timed as a mode.
With ``scan_mode`` high and ``scan_en`` low, every flop loads its functional
input on ``scan_clk`` and on no other clock. The register port then works on
``scan_clk``, and its outputs change only after ``scan_clk`` edges, whether
``fab_clk`` runs or is stopped.

There are 16 scan chains, three in each slice (chains 3s to 3s+2 in slice s)
and four in the top (chains 12 to 15). Each chain holds under about 1,500
flops, and no chain ends on a synchronizer's first stage. The chains are
stitched after placement, and the RTL ties ``scan_out`` low. A buffer stands
between each scan port and its chain. In the top, the ``fab_clk`` flops end
their chain, so that a chain passes from the core tree into the fabric tree
once and never back, and the fabric tree is delayed after its clock mux to
the core tree's depth, so that ``scan_clk`` reaches both domains' flops
about together while shifting.

Floorplan
=========

The first cut below is sized from estimates, and the outline is set again from
the first synthesis (see Sizes from the first synthesis). Utilization is
standard-cell area, with taps, buffers and the clock tree but without fill and
decap, over the core area left after the macros, their channels and halos.

.. table:: First-cut floorplan

   ==========  ==============================================================
   Item        First cut
   ==========  ==============================================================
   Die         about 412 x 316 um, width to height 1.3
   Slice       about 166 x 143 um, four copies
   Spine       about 80 um wide, full height
   Pin strips  about 15 um along the bottom and top edges
   PLL         40 x 40 um at the bottom of the spine, 8 um cell keep-out,
               routing blockage over it
   ==========  ==============================================================

Slice
-----

In its own layout a slice has its signal pins on the east edge and its macros
along the south edge. The eight ``fakeram_256x128`` macros (16.72 x 84 um) form
one row as four bank pairs. The two macros of a pair face each other across a
pin channel of at most 10 um (7 um in the first cut), the west macro placed MY
and the east macro R0, and the pairs stand back to back. The macros have their
pins on M4 and obstructions up to M4, and pin wires leave the channel on M5
over the macros. Each bank's ``fakeram7_256x32`` macro (8.36 x 42 um) stands
on the inner side of its pair, in line with the channel.

The logic band runs along the north side. The read muxes and read registers
sit above the banks, and pairing, rescale and reorder slots follow toward the
east edge, where the input and output registers sit. The signal pins occupy
the logic band's stretch of the east edge, and the supply pins are on M6.
The slice routes up to M6.

Die
---

The slices sit in two pairs, left and right of the spine, with their pin edges
facing it. The lower left copy is placed R0, the lower right MY, the upper
left MX and the upper right R180. Each slice then has its macros toward the
die's outer edge and its logic toward the die's horizontal centre line, where
the schedulers sit.

The spine holds, from bottom to top:

1. the PLL and the two clock muxes,
2. the bottom port logic (NoC write and token registers, AHB slave and
   register crossing, first weight station),
3. the entry queue, expanders, schedulers and reducer at the die centre,
4. the second weight station,
5. the beat buffer and the third weight station at the top.

The bottom edge carries the NoC write, token list and AHB ports, ``ref_clk``,
``fab_clk``, ``scan_clk``, ``core_clk_out``, the resets, the scan ports and
``wt_in``. The top edge carries ``tile_*`` and ``wt_out``. Top-level signals
cross a slice only on M7, which runs vertically. Each horizontal run of the top
therefore lies in the spine or in a pin strip. Top-level signals route up to
M7, and M8 and M9 carry only the supply mesh.

The weight bus passes through three stations of flops without reset, so
``wt_out`` equals ``wt_in`` three core clock edges earlier on each bit. It
splits into two halves that pass left and right of the PLL keep-out. The
keep-out leaves about 16.6 um of spine on each side, and about 960 signals
from the bottom edge (weight bus, NoC write, token list, AHB and scan) pass
through these two gaps. They offer about 2,130 vertical tracks on M3, M5 and
M7 together, which makes the gaps the most crowded part of the spine.

The PLL abstract is 40 x 40 um with an obstruction on all routing layers
(M1 to M9). Its signal pins lie on its top edge, which faces the spine, and
the 8 um keep-out around it holds no cells.

Clock tree
----------

The core clock leaves the PLL and the clock mux at the bottom of the spine and
runs up a trunk of placed buffers to the die centre. The four slices' clock
pins sit at the same place on each pin edge, mirrored, and the trunk reaches
them at equal length. Each slice builds its own tree, and the top balances its
register groups to the slice insertion delay given by the slice's timing
view. The SRAM clock pins join the register tree of their slice, not a
separate macro tree. In the top, a clock gate whose registers lie far apart
(the entry queue's row gates, whose registers the placer spreads by bit) is
first copied by location, one copy for each group of about nine registers,
and each copy drives its group without a buffer. A clock gate whose registers are late is
moved up the tree onto a tap buffer beside it, and leaves whose registers
are early get delay buffers ahead of them, so that the core registers fall
inside the port skew window around their mean.

Power
=====

A slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The top adds M7 straps over the whole die, joined to the slices' M6 pins, and
an M8 and M9 mesh fed from VDD and VSS bumps on a regular array of about
40 um. In every 10 um of the mesh each net has a 2 um strap, the widest
that M8 allows, and a 1 um strap beside it, 1 um from its neighbours, the
spacing that M8 and M9 ask beside a wire of 1 um or wider. Each bump is a
16 um pad that takes every M9 strap of its net under it. The bumps
alternate between VDD and VSS like a checkerboard. The bottom row, which
loses the PLL's site and its two neighbours to the PLL and its VDDPLL
bumps, takes the other parity, so that VSS keeps bumps two sites from the
PLL. The grid leaves the PLL area open. ``VDDPLL`` is a separate net at core
voltage, fed from two bumps next to the PLL and routed on its own straps to
the PLL's supply pins. The PLL shares VSS with the core.

The VDD drop budget of 3% is shared as 1% inside a slice and 2% in the top
grid, because the drops of the two levels add. ``VDDPLL`` is held to 2%.

.. table:: Power for the drop analysis

   ========================  ======  ===========
   Item                      Power   Count
   ========================  ======  ===========
   ``fakeram_256x128``       4 mW    8 per slice
   ``fakeram7_256x32``       1.5 mW  4 per slice
   ``core_pll`` on VDDPLL    3 mW    1
   ========================  ======  ===========

A slice's macros draw 38 mW, or 152 mW for the four slices. The top's drop
analysis loads each slice with these 38 mW of SRAM power plus the slice's logic
power from its own power analysis. The top grid then carries the full current
of the slices.

Note that the sign-off command adds the figures of this table to each
macro's own Liberty power, which is about 3.0 mW for every SRAM model and
3 mW for the PLL view. Its drop analysis therefore loads a slice with about
84 mW where this table gives about 48 mW, and the whole design with about
372 mW instead of about 223 mW. The project's own drop split
(``scripts/ir_split.sh``) replaces each macro's Liberty power with the
table's figure.

Verification
============

The reference models in ``model/`` come before the RTL. ``agu_model.py`` gives
the exact output beats of a case (configuration, writes and token lists), and
``agu_cycle.py`` models the schedulers, tile records, slot mirror and beat
buffer edge by edge. ``make -C model throughput`` prints the throughput tables
and ``make -C model trace`` the issue trace of a small case.

Two Murphi models check the protocol and the scheduler pipeline at the
smallest sizes at which requests collide. ``make model`` runs them (Debian
package rumur, C compiled with ``-O2 -mcx16``) and ``make -C model faults``
plants one fault at a time, each of which must be found. The protocol model
delivers messages at issue, keeps one scale-return register, lets a slice see
``dr_head`` at most one beat late and reduces data to block and tile identity.
It leaves out writes, errors, resets, registers and the beat table. The
scheduler model has one lane per beat (two with a one-beat buffer), two
positions per tile, expanders that take one block per cycle, a starvation
limit of 3 and writes to slice 0 only. Free write streams are checked with one
slice only, because two slices ran past five minutes.

The top-level testbench ``tb/bootes_agu_tb.sv`` is written from this
specification and the interface document. Its eleven runs check every beat
at the ports against the testbench's own model and check ``wt_out`` against
``wt_in`` three edges earlier in every cycle. In every run it also holds the
PLL's divider and ``LOCK`` to their rules at ``core_clk_out``, and two runs
cut core register accesses by core reset pulses (``reg_abort``) and reset
both domains after a change of ``FB_DIV`` (``pll_restart``).

Sizes from the first synthesis
==============================

The first-cut figures below were estimates. Run synth-1 settled
``REORDER_DEPTH``, and the outline is sized from the cell area that the
routed slice needs, which is about a fifth more than placement gives,
because of the clock tree, the hold buffers on the memory inputs and the
repair after routing. The right-hand column gives the figures that the
present floorplan is built from.

.. list-table:: Sizes from the first synthesis and the routed runs
   :header-rows: 1
   :widths: 24 40 16 20

   * - Size
     - Derivation
     - First cut
     - Present
   * - Slice cell area A
     - routed cell area with taps, buffers and clock tree
     - 3,600 um2
     - 3,919 um2 (slice run N, routed)
   * - Slice blocked area B
     - 12 macros (12,640 um2) with channels and halos
     - 16,950 um2
     - 16,278 um2
   * - Slice width W
     - 4 x (2 x 16.72 + channel) + margins
     - 166 um
     - 165.92 um (channel 7.49 um)
   * - Slice height H
     - (A / 0.53 + B) / core width + margins
     - 143 um
     - 146.92 um
   * - Die height
     - 2 H + 2 x 15
     - 316 um
     - 323.84 um
   * - Spine width
     - 1.3 x die height - 2 W
     - 80 um
     - 89.2 um
   * - Die width
     - 2 W + spine width, in whole sites
     - 412 um
     - 421.09 um
   * - ``REORDER_DEPTH``
     - 6 or 7, nearest the planned size
     - 6
     - 7, since every depth stays well below 24,000 cells
   * - Sustained rate
     - cycle model and sustained workload at that depth
     - 3.5 or more
     - 3.646 (``test=workload``), 3.66 to 3.71 (cycle model)
   * - Slice cells
     - synthesized count
     - 24,000
     - 15,115 at depth 6 including the 12 macros (run synth-1); 15,834
       standard cells at depth 7 (slice run P)
   * - Top cells
     - synthesized count
     - 16,000
     - 44,388
   * - Slice flops per chain
     - slice flops / 3
     - about 1,400
     - 1,492 (4,475 flops)
   * - Top flops per chain
     - top flops / 4
     - about 2,600
     - 2,750 (11,001 flops)

The first-cut slice flop estimate, made for depth 6 and 7-bit tags, is about
4,100, mostly the reorder FIFO (6 x 262 bits), the scale queue (32 x 39
bits), the write input register (287 bits) and the read, rescale and output
registers. The top's is about 10,300, mostly
the beat buffer (4,096 bits), the entry queue (64 x 27 bits), the weight
stations (3 x 517 bits), the two windows and the write registers. The beat
buffer and the entry queue alone make the top larger than its planned 16,000
cells. At this estimate the top's four chains exceed the chain target of about
1,500 flops, which the first synthesis must settle.
