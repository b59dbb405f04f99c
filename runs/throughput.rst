=====================
Sustained throughput
=====================

The first complete RTL (commit 8a6ab55) passed all nine testbench runs but
missed the sustained goal::

  signoff run signoff/bootes_agu.toml --only lock,design,bench
  figures: bench_cycles=5592 bench_sustained_blocks_per_cycle=3.338 bench_peak_blocks_per_cycle=4

The testbench counted 172 cycles without a beat in 1,261: 98 after list
ends, 67 single bubbles inside tiles and 7 after tile ends, with
``tok_ready`` low on 460 offered cycles, so the router was not the limit. The
cycle model agreed (``python3 model/agu_cycle.py sustained --seed N``, seeds 1
to 6: 3.29 to 3.47). Per run, about 479 slice-cycles were lost to the
two-tile element issue limit and 135 to waiting for a free tile record. A
tile holds its record from its first scale read to its last beat, about 32
cycles at peak, so four records left no slack for the short tiles at list
ends.

A deeper reorder FIFO alone did not help (3.374 at depth 7), nor did eight
records alone (3.398) or a three-tile issue limit alone (3.399). Eight tile
records with element issue for the head's tile and the next two gave 3.64 at
depth 6 and 3.69 at depth 7. This became DR-13 (``doc/design_review.rst``)
and commit 7ce1b1c.

.. list-table:: Sustained workload, blocks per cycle
   :header-rows: 1

   * - Run
     - Before (commit 8a6ab55)
     - After (commit 7ce1b1c)
   * - ``test=workload``, testbench
     - 3.338
     - 3.646
   * - ``test=peak``, testbench
     - 4.000
     - 4.000
   * - cycle model, seeds 1 to 6
     - 3.29 to 3.47
     - 3.66 to 3.71

The model broadcasts a tile exponent one edge earlier than the RTL, which
registers the scale returns; a copy of the model with the later broadcast gave
3.650 to 3.710, so the model is slightly optimistic.
