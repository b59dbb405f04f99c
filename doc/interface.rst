====================
Bootes-AGU interface
====================

``bootes_agu`` takes token lists from the MoE router and block writes from the
NoC, sends dense tiles to the matrix array, passes the HBM weight bus through
and serves its registers on an AHB-Lite port. All functional ports except the
AHB port are synchronous to the core clock, which the design generates from
``ref_clk`` and forwards on ``core_clk_out``. The function behind the ports is
described in the Bootes-AGU specification.

Ports
=====

.. table:: Ports of bootes_agu

   ===================  ====  ======  =======  ================================================================
   Port                 Dir   Width   Clock    Description
   ===================  ====  ======  =======  ================================================================
   ``ref_clk``          in    1                PLL reference, 133.33 MHz (7.5 ns)
   ``fab_clk``          in    1                fabric clock, 800 MHz (1.25 ns), asynchronous to the core clock
   ``scan_clk``         in    1                scan shift clock, 100 MHz (10 ns)
   ``core_rst_n``       in    1       async    core domain reset, active low
   ``fab_rst_n``        in    1       async    fabric domain reset, active low
   ``core_clk_out``     out   1                core clock at the port registers (``scan_clk`` in shift mode)
   ``noc_wr_valid``     in    1       core     write offered
   ``noc_wr_ready``     out   1       core     write accepted when high with ``noc_wr_valid``
   ``noc_wr_addr``      in    12      core     block address A
   ``noc_wr_data``      in    256     core     elements, element i in bits 8i+7 to 8i
   ``noc_wr_scale``     in    8       core     E8M0 scale
   ``tok_valid``        in    1       core     token entry offered
   ``tok_ready``        out   1       core     entry accepted when high with ``tok_valid``
   ``tok_data``         in    32      core     token entry
   ``tile_valid``       out   1       core     beat offered
   ``tile_ready``       in    1       core     beat taken when high with ``tile_valid``
   ``tile_data``        out   1024    core     four lanes, lane j in bits 256j+255 to 256j
   ``tile_exp``         out   8       core     tile exponent
   ``tile_mask``        out   4       core     lanes that carry a block
   ``tile_end``         out   1       core     last beat of a tile
   ``tile_last``        out   1       core     last beat of a list
   ``tile_error``       out   4       core     error flag per lane
   ``ahb_hsel``         in    1       fab      slave select
   ``ahb_haddr``        in    12      fab      byte address
   ``ahb_htrans``       in    2       fab      transfer type
   ``ahb_hwrite``       in    1       fab      write
   ``ahb_hsize``        in    3       fab      transfer size
   ``ahb_hwdata``       in    32      fab      write data
   ``ahb_hready``       in    1       fab      previous transfer done on the bus
   ``ahb_hrdata``       out   32      fab      read data
   ``ahb_hreadyout``    out   1       fab      transfer done
   ``ahb_hresp``        out   1       fab      ERROR when high
   ``wt_in``            in    517     core     HBM weight bus from the streamer
   ``wt_out``           out   517     core     weight bus, three cycles later
   ``scan_mode``        in    1       static   selects ``scan_clk`` for both domains
   ``scan_en``          in    1       scan     shift enable, held low while ``scan_mode`` is low
   ``scan_in``          in    16      scan     chain inputs, chains 3s to 3s+2 in slice s, 12 to 15 in the top
   ``scan_out``         out   16      scan     chain outputs, tied low in the RTL
   ===================  ====  ======  =======  ================================================================

The PLL supply ``VDDPLL`` and the ground ``VSS`` are supply pins, not signal
ports. Port timing is given against ``core_clk_out`` for the core clock ports
and against ``fab_clk`` for the AHB port, with the budgets of the Bootes-AGU
specification, section Clocks.

Handshakes
==========

The token list, the NoC write and the tile output use valid and ready. A
transfer takes place at a core clock edge at which valid and ready are both
high. No ready output depends on the valid input of the same cycle, and
``tile_valid`` does not depend on ``tile_ready`` in the same cycle.

On the two inputs, you may raise valid at any time and may change or withdraw
the offer while ready is low. Only the value present at the transfer edge is
taken. On the tile output, ``tile_valid`` stays high and the beat stays
unchanged until the transfer, unless the core domain is reset.

Token list
----------

``tok_ready`` is high when the 64-entry queue has a free entry. The entry
format is given in the Bootes-AGU specification, section Token entries. You
end each list with an entry that has bit 31 set, because the last tile of a
list is not sent before that entry arrives.

NoC writes
----------

``noc_wr_ready`` is high whenever the core domain is out of reset, except for
the one-cycle gaps described in the Bootes-AGU specification, section
Starvation counts. A write of ``noc_wr_data`` and ``noc_wr_scale`` to block
``noc_wr_addr`` takes effect as given there in section Writes.

Tile output
-----------

The unit sends beats in BSN order, at most one per cycle. Lane j of a beat
carries the block at the position of lane j, and element i of that block is in
``tile_data`` bits 256j+8i+7 to 256j+8i.

.. list-table:: Beat fields
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value
   * - ``tile_data``
     - rescaled lanes (Bootes-AGU specification, section Rescaling), with
       errored blocks and NaN bytes replaced by zero
   * - ``tile_exp``
     - S - b of the beat's tile, or 255 (Bootes-AGU specification, section
       Errors), the same on every beat of a tile
   * - ``tile_mask``
     - 1111, except on the last beat of a tile of n blocks where n is not a
       multiple of 4, which has (1 << (n mod 4)) - 1
   * - ``tile_end``
     - 1 on the last beat of every tile
   * - ``tile_last``
     - 1 on the last beat of a list, which also has ``tile_end``
   * - ``tile_error``
     - bit j set when the block in lane j has a block error or a NaN element.
       On every beat of a tile whose exponent is 255, all four bits are set,
       including those of lanes outside ``tile_mask``.

Lanes outside ``tile_mask`` carry no block, and their data and error bits must
be ignored. While ``tile_ready`` is low the unit keeps filling its beat buffer
and reorder slots and then stops issuing. Nothing is lost, and the output
resumes with the held beat.

Weight bus
----------

Each bit of ``wt_in`` sampled at core clock edge n is driven on ``wt_out``
after edge n+2, and a receiver samples it at edge n+3. The stations have no
reset and no handshake. The bus flows through a core reset for as long as
the core clock runs, and it stops, holding its last value, while the PLL is
held in reset.

Reset and power-up
==================

You power the unit up by holding ``core_rst_n`` and ``fab_rst_n`` low together
for at least three ``fab_clk`` cycles with ``fab_clk`` running. In the
fabric domain a reset lasts from the fall of its pin to the second
``fab_clk`` edge after its pin rises, that edge included. Where the two
resets overlap in this sense, also with pins that are never low together,
they count as one reset of both domains. From the first ``fab_clk`` edge of
the overlap, PLL_CTRL holds the PLL's ``RESET`` pin high, so ``LOCK`` and
the core clock, and with it ``core_clk_out``, stay low. At the third
``fab_clk`` edge after the first of the two pins rises, ``FB_DIV`` is set to
8, and at the fourth ``RESET`` falls. The core domain leaves reset after the
PLL locks and ``core_rst_n`` is high. Power-up and every later reset of both
domains behave alike. Resets that do not overlap in this sense leave the PLL
running. A core reset pulse of any length
resets the core domain while the core clock runs. The effect of each reset on
the design's state is given in the Bootes-AGU specification, section Resets. The slices enter and leave reset one core clock edge after
the top.

Edges after a reset are counted as follows. R1 is the first core clock edge at
which ``core_rst_n`` and ``LOCK`` are both high, and F1 the first ``fab_clk``
edge at which ``fab_rst_n`` is high. The core domain is in reset up to and
including R2 and works from R3. The fabric domain is in reset up to and
including F2 and works from F3.

.. list-table:: Outputs during and after reset
   :header-rows: 1
   :widths: 24 38 38

   * - Output
     - While the domain is in reset
     - After the release
   * - ``noc_wr_ready``, ``tok_ready``
     - low as soon as the reset asserts, without a clock edge
     - low at R1, R2 and R3, high from R4
   * - ``tile_valid``
     - low as soon as the reset asserts, without a clock edge
     - low until the first beat is complete
   * - other ``tile_*`` outputs
     - no meaning, may be unknown in simulation
     - meaningful while ``tile_valid`` is high
   * - ``wt_out``
     - keeps flowing
     - unknown until three edges after ``wt_in`` is known
   * - ``core_clk_out``
     - runs while the PLL runs, low while it is held in reset
     - unchanged
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - high and OKAY from the first ``fab_clk`` edge after ``fab_rst_n``
       falls
     - as described under AHB-Lite slave
   * - ``ahb_hrdata``
     - no meaning
     - meaningful in a read data phase that ends with OKAY
   * - ``scan_out``
     - low in the RTL
     - low in the RTL. After stitching it shows the last flop of each
       chain, which has no meaning outside scan and is unknown in
       simulation until that flop is first loaded.

A reset that falls close to an edge can leave a sender thinking that a
transfer was taken at that edge. The reset clears such an entry or beat
anyway, and a write accepted within the last three edges before the reset is
written in full or not at all. After a core reset the router must send its
lists again, and the matrix array must discard the tile that was in progress.

AHB-Lite slave
==============

The slave takes an address phase at a ``fab_clk`` edge at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY
transfers get a zero-wait OKAY and have no effect. Only word accesses are
supported (``ahb_hsize`` = 2 and ``ahb_haddr[1:0]`` = 0).

A fabric register access ends with OKAY and no wait state. A write takes effect
at the edge that ends its data phase. A core register access holds
``ahb_hreadyout`` low while the request crosses to the core domain and the
acknowledge returns, which takes at most 16 ``fab_clk`` cycles while the core
domain runs at ``FB_DIV`` = 8. A write has taken effect in the core domain before its OKAY. A
read returns the register's value at one core clock cycle during the access.

An access ends with the two-cycle ERROR response (``ahb_hreadyout`` low and
``ahb_hresp`` high, then both high) in these cases:

* a size other than a word, or ``ahb_haddr[1:0]`` not zero,
* an unmapped address,
* a write to a read-only register,
* a core register access whose address phase finds LOCK or CORE_READY low,
  as PLL_STATUS shows them,
* a core register access that is waiting when CORE_READY falls.

In the first four cases the ERROR starts without a wait state, and the access
has no effect. In the last, a write may have reached the core register, but the
core reset clears it.

Reserved bits read as zero, and writes to them are ignored.

Registers
=========

.. table:: Register map

   ======  ===========  ======  ======  ==========
   Offset  Name         Domain  Access  Reset
   ======  ===========  ======  ======  ==========
   0x000   ID           fabric  RO      0x41475501
   0x004   PLL_CTRL     fabric  RW      0x00000800
   0x008   PLL_STATUS   fabric  RO      0x00000000
   0x100   CONFIG       core    RW      0x00000E00
   0x104   INJECT       core    RW      0x00000000
   0x108   ERR_STATUS   core    RW1C    0x00000000
   0x10C   ERR_COUNT    core    RW      0x00000000
   0x110   BLOCK_COUNT  core    RO      0x00000000
   0x114   LIST_COUNT   core    RO      0x00000000
   ======  ===========  ======  ======  ==========

.. table:: Register fields

   ===========  =====  ============  ==========================================================
   Register     Bits   Field         Function
   ===========  =====  ============  ==========================================================
   ID           31:0                 identification value
   PLL_CTRL     0      PLL_RESET     drives the PLL ``RESET`` pin. While it is 1 the core clock
                                     stops and the core domain is in reset.
   PLL_CTRL     13:8   FB_DIV        PLL feedback divider, reset value 8. A write changes it only
                                     if PLL_RESET was already 1 before the write. A write that
                                     changes it must also write PLL_RESET = 1. Only 8 is
                                     timed, and 0 must not be written.
   PLL_STATUS   0      LOCK          PLL lock, synchronized to ``fab_clk``
   PLL_STATUS   1      CORE_READY    core domain out of reset and its register crossing open,
                                     synchronized to ``fab_clk``
   CONFIG       2:0    TOKEN_SHIFT   2^TOKEN_SHIFT blocks per token
   CONFIG       11:8   RESCALE_BIAS  rescale bias b, two's complement, reset value -2
   INJECT       0      ELEM_PARITY   while 1, each NoC write stores its eight element parity
                                     bits inverted
   INJECT       1      SCALE_PARITY  while 1, each NoC write stores bit 28 of its scale word
                                     inverted
   ERR_STATUS   0                    element parity mismatch
   ERR_STATUS   1                    scale word bit 28 mismatch
   ERR_STATUS   2                    token mismatch
   ERR_STATUS   3                    NaN element
   ERR_STATUS   4                    scale 255
   ERR_STATUS   5                    protocol fault (scale queue tag or drain mismatch)
   ERR_STATUS   6                    tile exponent overflow or no valid scale
   ERR_COUNT    15:0                 blocks delivered with their ``tile_error`` bit set,
                                     saturating at 0xFFFF. A write loads the written value.
   BLOCK_COUNT  31:0                 blocks delivered, wrapping
   LIST_COUNT   31:0                 beats with ``tile_last`` delivered, wrapping
   ===========  =====  ============  ==========================================================

The ERR_STATUS bits are sticky, and writing 1 clears a bit. A block counts as
delivered at the edge that transfers its beat. To change ``FB_DIV`` you write PLL_RESET = 1, then the new ``FB_DIV`` with PLL_RESET = 1,
then PLL_RESET = 0, and wait until PLL_STATUS shows CORE_READY.

Requests that meet
==================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A NoC write to block X, accepted at or before the edge that accepts a
       token entry reading X
     - Every read of that entry sees the write.
   * - A NoC write to block X after the entry reading X was accepted
     - The scale read, the element read, both or neither see the write. The
       block goes out with the pair that was read and may fail its parity or
       token check, which is reported like a memory error. You must not write
       blocks of a list in flight.
   * - Two NoC writes to one block
     - The later write wins.
   * - A NoC write and reads of the same bank
     - The write takes the bank first and the reads wait, within the limit of
       the Bootes-AGU specification, section Starvation counts.
   * - ``tile_ready`` held low
     - A beat on the port stays there unchanged with ``tile_valid`` high.
       Issue stops when the beat buffer and reorder slots are full, and
       ``tok_ready`` falls when the entry queue is full. Writes are still
       accepted.
   * - ``tok_valid`` high with ``tok_ready`` low
     - Nothing is taken, and the offer may change.
   * - A write of 1 to an ERR_STATUS bit in the core cycle in which its event
       occurs
     - The bit stays set.
   * - A write to ERR_COUNT in the core cycle in which a counted block is
       delivered
     - ERR_COUNT takes the written value, and that block is not counted.
   * - A read of a counter or of ERR_STATUS during traffic
     - The order is free. The value is the one of some core cycle during the
       access.
   * - A CONFIG or INJECT write during traffic
     - The new value applies to the entries and NoC writes accepted after the
       AHB transfer has ended. Blocks in flight may use either value of
       TOKEN_SHIFT or INJECT, and a tile may mix them. A new RESCALE_BIAS
       applies to the tiles whose exponent is broadcast after the write, and
       the lanes and ``tile_exp`` of one tile always use the same bias. To
       give every block of a list one setting, change CONFIG only while no
       list is in flight.
   * - A PLL_CTRL write with a new ``FB_DIV`` while PLL_RESET is 0
     - PLL_RESET takes the written value, and ``FB_DIV`` is unchanged.
   * - A core register access during a core reset or while the PLL is
       unlocked
     - ERROR at once. Fabric registers are served normally.
   * - A core register access in flight when the core reset asserts
     - ERROR. A write may have taken effect, but the reset clears it.
   * - An access during a fabric reset
     - Ignored. ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, a write
       has no effect and read data has no meaning.
   * - An access in the first cycle after a fabric reset
     - An address phase at F1 or F2 is ignored. From F3 accesses are served,
       and a core register access first waits until the handshake that was
       in flight before the reset has returned to idle. This first access
       takes at most 32 ``fab_clk`` cycles.
   * - A fabric reset during a core register write
     - The register holds its old or its new value, never a cleared or mixed
       one. The gather keeps running, and the response is dropped.
   * - A fabric reset and a core reset during one core register write, in
       either order, apart or overlapping
     - The response is dropped, and the register holds its reset value once
       the core domain is out of reset. CORE_READY rises a few ``fab_clk``
       cycles after the core domain leaves reset.
   * - A core reset while ``tile_valid`` is high
     - ``tile_valid`` falls at once and the beat is not sent.
   * - ``scan_mode`` high
     - The functional ports have no meaning and take no transfer. Hold the
       valid inputs and ``ahb_hsel`` low. After scan, reset both domains
       together before use.

Slice partition interface
=========================

``agu_slice`` is hardened, and its ports form a timed partition boundary. Each
slice input is captured in a register at the pin edge on the edge after the
top drives it, and each output comes straight from a register. Each boundary
path is therefore one register-to-register hop across the spine. The
exceptions are ``clk`` and the scan ports, which have no pin register.
``scan_mode`` goes straight to the SRAM chip enables and ``scan_en`` to the
clock gates. ``scan_in`` is unconnected and ``scan_out`` tied low in the RTL
until the chains are stitched.

.. table:: Ports of agu_slice

   ==================  ====  ======  ======================================================================
   Port                Dir   Width   Description
   ==================  ====  ======  ======================================================================
   ``clk``             in    1       core clock (``scan_clk`` in shift mode)
   ``rst_n``           in    1       synchronous reset, active low, synchronized by the top and registered once more
   ``wr_valid``        in    1       write for this slice
   ``wr_bank``         in    2       bank of the write
   ``wr_row``          in    8       row of the write
   ``wr_data``         in    256     elements
   ``wr_scale``        in    8       E8M0 scale
   ``wr_token``        in    12      token index A >> TOKEN_SHIFT, computed by the top
   ``rd_valid``        in    1       element read
   ``rd_bank``         in    2       bank of the read
   ``rd_row``          in    8       row of the read
   ``rd_tag``          in    8       position mod 256
   ``rd_beat``         in    5       BSN of the block's beat
   ``rd_token``        in    12      expected token index
   ``sc_valid``        in    1       scale read
   ``sc_bank``         in    2       bank of the scale read
   ``sc_row``          in    8       row of the scale read
   ``sc_tag``          in    8       position mod 256
   ``sc_ret_valid``    out   1       scale returned
   ``sc_ret_ok``       out   1       bit 28 correct and scale not 255
   ``sc_ret_scale``    out   8       scale
   ``sc_ret_tile``     out   3       tag bits 7:5 of the scale read
   ``ex_valid``        in    1       tile exponent broadcast
   ``ex_tile``         in    3       tile index (tag bits 7:5)
   ``ex_scale``        in    8       S, the tile's maximum valid scale, 0 if none
   ``dr_head``         in    5       BSN of the head beat
   ``dr_valid``        out   1       block presented
   ``dr_data``         out   256     rescaled block, undefined while ``dr_valid`` is low
   ``dr_error``        out   1       block error or NaN element
   ``cfg_bias``        in    4       RESCALE_BIAS, taken with each tile exponent broadcast
   ``cfg_inject``      in    2       INJECT bits
   ``st_parity``       out   1       element parity mismatch event
   ``st_sparity``      out   1       scale word bit 28 mismatch event
   ``st_token``        out   1       token mismatch event
   ``st_nan``          out   1       NaN element event
   ``st_scale``        out   1       scale 255 event
   ``st_tag``          out   1       scale queue tag mismatch event
   ``scan_mode``       in    1       shift mode
   ``scan_en``         in    1       shift enable
   ``scan_in``         in    3       chain inputs
   ``scan_out``        out   3       chain outputs, tied low in the RTL
   ==================  ====  ======  ======================================================================

Edges are numbered from the edge at which the top's register launches the
input (edge 0), which for an element read is the issue register.

.. list-table:: Slice timing
   :header-rows: 1
   :widths: 18 12 70

   * - Operation
     - Edge
     - Action
   * - element read
     - 1
     - ``rd_*`` input register
   * -
     - 2
     - both element macros of ``rd_bank`` capture the address
   * -
     - 3
     - read register after the bank mux, exponent entry of tile
       ``rd_tag[7:5]`` registered
   * -
     - 4
     - scale queue head popped and its tag compared with ``rd_tag``,
       parity, token and scale 255 checked, shift amounts registered
   * -
     - 5
     - rescaled lanes written into the reorder FIFO, ``st_*`` registered
   * -
     - 6 or later
     - FIFO head moved into the output register (``dr_valid`` high for one
       cycle) at an edge where ((beat - head) mod 32) < 4, with head taken
       from the ``dr_head`` input register
   * - scale read
     - 1
     - ``sc_*`` input register
   * -
     - 2
     - scale macro captures the address
   * -
     - 3
     - scale register after the bank mux
   * -
     - 4
     - scale word and tag pushed into the scale queue, ``sc_ret_*`` output
       register loaded
   * - tile exponent
     - 1
     - ``ex_*`` and ``cfg_bias`` input registers
   * -
     - 2
     - exponent entry ``ex_tile`` written with b - S - 10, where b is the
       registered ``cfg_bias`` and S is ``ex_scale``
   * - write
     - 1
     - ``wr_*`` input register (w+2 counted from the NoC acceptance)
   * -
     - 2
     - all three macros of ``wr_bank`` written with the scale word built from
       ``wr_scale``, ``wr_token``, the data parity and ``cfg_inject``
   * - head
     - 1
     - ``dr_head`` input register, loaded at every edge

The top guarantees the following, and the slice relies on it without checking
more than the tag:

* no read reaches a bank's SRAM at the edge at which that bank is written,
* at most one element read and one scale read per cycle,
* no more element reads in flight than ``REORDER_DEPTH`` free FIFO slots,
  counted by mirroring the drain decision,
* no more scale reads than free scale-queue entries (a credit of 32, returned
  when the element read issues),
* element reads and scale reads each in stream order, an element read only
  after its block's scale has returned, and the tile exponent broadcast at
  least one cycle before the element read.

Because of the credits and the slot mirror, no push ever reaches a full scale
queue or a full reorder FIFO, and the slice does not check for one. The
``st_*`` outputs are independent, one per check, and several can pulse for
the same block. The slice holds eight exponent entries, one per tile index.
After reset ``dr_valid``, ``sc_ret_valid`` and ``st_*`` are low.

PLL
===

.. table:: Pins of core_pll

   ============  ======  ======  ======================================================================
   Pin           Dir     Width   Description
   ============  ======  ======  ======================================================================
   ``REF_CLK``   in      1       reference clock
   ``RESET``     in      1       active high, from PLL_CTRL, holds ``CLK_OUT`` and ``LOCK`` low while high
   ``FB_DIV``    in      6       feedback divider, quasi-static, changed only while ``RESET`` is high
   ``CLK_OUT``   out     1       output clock, the period of ``REF_CLK`` divided by ``FB_DIV``
   ``LOCK``      out     1       lock, asynchronous
   ``VDDPLL``    supply          PLL supply at core voltage, 3 mW
   ``VSS``       ground          ground shared with the core
   ============  ======  ======  ======================================================================

The timing view has ``CLK_OUT`` as a clock output and no timing arcs on
``RESET``, ``FB_DIV`` and ``LOCK``. The simulation model starts ``CLK_OUT``
when ``RESET`` falls and raises ``LOCK`` 16 ``REF_CLK`` cycles later. The
testbench can force ``LOCK`` low while ``CLK_OUT`` keeps running, and the
model then raises ``LOCK`` again 16 ``REF_CLK`` cycles after the force ends.
