========================
Bootes-AGU design review
========================

Before design work the plan was checked against the requirements by working
concrete cases through it, and the plan was fixed where a case failed. Rows
DR-1 to DR-12 come from the first review and rows R2-1 to R2-6 from a second
review of the revised plan. Each row gives the failing case, its severity, the
fix or the reason for none, and the run that covers it. Later work that
changes the architecture is reviewed the same way and added here. Row DR-13
records the first such change, which widened the tags and the tile records
after the sustained workload missed its target. Rows DR-2 and DR-5 give the
sizes as they stand after DR-13.

A run named ``test=NAME`` is a run of the top-level testbench. The flat timing
script ``scripts/flat_timing.tcl`` is not written yet, and the top's sign-off
drop analysis has not been run yet.

The Murphi models ``model/murphi/agu_protocol.m`` and
``model/murphi/agu_sched.m`` are run by ``make model`` at several sizes. Their
default constants describe the earlier version with four tile records and
element reads for the head's tile and the next. The runs ``protocol_issue3``,
``sched_issue3`` and ``sched_records8`` set three issue tiles and, in the last,
eight tile records, which is the design after DR-13. Every run passes and every
planted fault of ``make faults`` is found. What the models leave out is listed
in the specification, section Verification.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 33 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - One 32-block entry at block 0. A single expander filled both 16-entry
       windows with blocks 0 to 15, so scales 16 to 31 were never read and
       tile 0 never got its exponent.
     - serious
     - A 64-entry queue read by two expanders. The lookahead can lead the
       element scheduler by two tiles even with one-block entries.
     - ``model/murphi/agu_sched.m``, ``test=smoke`` (one 32-block entry),
       ``test=short`` (one-block entries)
   * - DR-2
     - Three one-block lists at blocks 0x000, 0x011 and 0x022 took positions
       0, 32 and 64, with 6-bit tags 0, 32 and 0. With ``tile_ready`` low
       the third block overwrote the first in lane 0, so the first list
       carried the third list's data and the beat at position 64 never
       filled.
     - serious
     - Element reads only for the head's tile and the next two, lookahead up
       to seven tiles past the head's tile, 8-bit tags, eight tile records
       and eight exponent entries per slice, so no two blocks in flight share
       a tag. These are the sizes after DR-13. The first fix had two issue
       tiles, lookahead up to three tiles past the head's tile, 7-bit tags
       and four records.
     - ``model/murphi/agu_sched.m``, ``test=short`` (short lists with
       ``tile_ready`` held low, then released)
   * - DR-3
     - A contiguous range at peak. With a two-beat drain window, a beat sent
       at edge T is refilled at T+3, so two beats go out every four cycles,
       2 blocks per cycle.
     - serious
     - A four-beat buffer (16 positions, 4,096 bits).
     - ``model/agu_cycle.py``, ``test=peak``
   * - DR-4
     - A slot taken at issue was freed at edge 6 and seen by the scheduler
       at edge 7, and one slot per slice was reserved for the oldest block.
       Depth 6 then gave at most 3.43 blocks per cycle, or 2.86 with the
       reservation.
     - serious
     - Strict oldest-first issue within each slice, which needs no reserved
       slot. The top mirrors the drain decision, and a slot is reused six
       edges after its issue.
     - ``model/murphi/agu_sched.m`` (deadlock), ``model/agu_cycle.py``,
       ``test=workload``
   * - DR-5
     - A contiguous range of whole tiles with a one-tile lookahead. Tile
       k+2's scale reads started after tile k's last issue and its exponent
       arrived 13 to 14 edges later, giving 3.05 to 3.2 blocks per cycle.
     - serious
     - The lookahead runs at least two tiles ahead of the element scheduler,
       and each slice keeps a 32-entry scale queue matched by tag. After
       DR-13 the lookahead can run up to seven tiles past the head's tile,
       within the 32 scale-queue credits of each slice.
     - ``model/agu_cycle.py``, ``test=peak``
   * - DR-6
     - ``core_rst_n`` low for 10 cycles while the streamer drove ``wt_in``.
       Weight stations cleared by the reset sent zeros for the beats in
       flight and for every beat during the reset.
     - serious
     - Stations without reset. ``wt_out`` equals ``wt_in`` three edges
       earlier whenever the core clock runs.
     - ``test=core_reset``
   * - DR-7
     - ``fab_rst_n`` pulsed in mid-traffic. PLL_CTRL returned to its reset
       value, held the PLL in reset, ``LOCK`` fell and the core domain went
       into reset.
     - serious
     - PLL_CTRL is reset only while ``core_rst_n`` is low as well. A fabric
       reset alone leaves the PLL and the core domain running.
     - ``test=fab_reset`` (mid-traffic, with an access in the first cycle
       after the reset)
   * - DR-8
     - ``core_rst_n`` fell 0.3 ns before an edge with ``tok_valid`` and
       ``tok_ready`` high, and the synchronous-reset ready flop was still
       high at that edge. With the core clock stopped, the three handshake
       outputs kept their values for the whole reset.
     - serious
     - ``noc_wr_ready``, ``tok_ready`` and ``tile_valid`` are also gated by
       the asynchronously asserted reset, with a written timing exception.
     - ``test=core_reset`` (reset between edges, and with the PLL unlocked)
   * - DR-9
     - Eight 256x128 macros in one row fixed the slice near 180 um wide.
       With about 3,600 um2 of cells, 180 x 155 um gave 26 to 35%
       utilization, and a slice sized for 53% (131 um tall) gave a die
       aspect of 1.51.
     - serious
     - 7 um pin channels, pairs abutted, and slice and die sized together.
       First cut 166 x 143 um slices in a 412 x 316 um die, resized from the
       first synthesis.
     - ``scripts/check_floorplan.py``
   * - DR-10
     - ``TOKEN_SHIFT`` 4 and the NoC writing block 0 of every token, one
       write per cycle into slice 0, bank 0. With the head block in that
       bank, neither of its reads issued for 256 cycles.
     - moderate
     - ``noc_wr_ready`` drops for one cycle after writes have kept a
       scheduler's oldest block from its bank for 8 cycles.
     - ``test=writes``
   * - DR-11
     - A write to block X landed between X's scale read and its element
       read. The new data was checked against the old parity and rescaled
       with the old scale.
     - moderate
     - No address match in hardware. Software must not write blocks of a
       list in flight, and the specification states the outcome and lists
       the weakness.
     - ``model/murphi/agu_protocol.m``, ``test=writes``
   * - DR-12
     - With a 40% output delay and about 0.4 ns of clock insertion to the
       beat buffer, the tile output path looked 20 to 40 ps short.
     - moderate
     - No change. Port budgets count from the mean clock arrival at the port
       registers, and insertion delay is not taken from the budget. The port
       registers must stay within the skew window around that mean.
     - sign-off timing checks of the top, ``scripts/flat_timing.tcl``
       (not written yet)
   * - R2-1
     - The core clock is generated inside the die, and the neighbours had no
       clock at the boundary to time the core clock ports against.
     - serious
     - ``core_clk_out``, forwarded from the tree at the insertion delay of
       the port registers.
     - sign-off timing checks of the top
   * - R2-2
     - A scale word with a bad bit 28 or a scale of 255 was checked only at
       the element read, after its scale had already set the tile maximum.
       One corrupt scale pushed every other block of its tile toward zero,
       and a tile without a valid scale had no defined output.
     - serious
     - The slice checks the scale word at the scale read and returns a valid
       bit, and the reducer leaves invalid scales out of the maximum. A tile
       without a valid scale goes out with ``tile_exp`` = 255 and every lane
       flagged.
     - ``test=errors``
   * - R2-3
     - A tile starting with block X at A = 4 (slice 0, bank 1) followed by Y
       at A = 0 (slice 0, bank 0), while the NoC wrote other rows of slice
       0, bank 0 every cycle. The lookahead never read Y's scale, and the
       element scheduler, which was waiting for the exponent, saw no
       starvation.
     - serious
     - One starvation count per scheduler. Either count reaching 8 drops
       ``noc_wr_ready`` for one cycle.
     - ``test=writes`` (this case, which must finish)
   * - R2-4
     - The top's drop analysis saw only the top's cells. The 38 mW of
       SRAM power in each slice and the slices' logic power were missing from
       the current in the top grid.
     - moderate
     - The top's drop analysis loads each slice with 38 mW of SRAM power
       plus its logic power.
     - the top's sign-off drop analysis (not run yet)
   * - R2-5
     - A return station placed in the spare latency edge lengthens the
       window loop to five edges, and the four-beat buffer caps the output at
       3.2 blocks per cycle.
     - moderate
     - No station. The specification keeps the spare edge unused and states
       that a station would need five beats, a 20-position window and
       element reads two tiles past the head.
     - settled in the specification, ``test=peak`` (four blocks per cycle
       at 7 edges)
   * - R2-6
     - An AHB write to CONFIG with ``fab_rst_n`` falling about 2 ns later.
       The fabric reset cleared the handshake's request and data flops in
       mid-crossing, and CONFIG could take a cleared or mixed value.
     - serious
     - Those flops are reset only with the core reset, and after a fabric
       reset alone a new core access waits until the handshake is idle.
       CONFIG holds its old or new value and the gather keeps running.
     - ``test=fab_reset``
   * - DR-13
     - The sustained workload with four tile records and element reads only
       for the head's tile and the next gave 3.338 blocks per cycle
       (``test=workload``) against the specification's 3.5, and the cycle
       model 3.29 to 3.47 over seeds 1 to 6. A short tile at a list end
       takes a whole record and one of the two issue tiles, so issue stalled
       behind such tiles.
     - serious
     - 8-bit tags with the tile index in bits 7:5, eight tile records and
       eight exponent entries per slice, element reads for the head's tile
       and the next two, and ``REORDER_DEPTH`` 7. The reducer registers the
       scale returns, and the element scheduler reads a registered mask of
       open tiles. The workload gives 3.646 and the peak run 4.000 blocks
       per cycle, and the cycle model 3.66 to 3.71.
     - ``test=workload``, ``model/agu_cycle.py sustained --records 8
       --issue-tiles 3 --depth 7``
