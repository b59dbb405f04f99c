Four-state simulation of the routed netlists
============================================

The four-state bench (``tb/four_state_tb.sv`` with the ECO's patch) ran on
slice run Q's final netlist and the ECO's final top netlist in Icarus 13
(``make check-four-state-gate``, commit 76ab80f). With ``GATE_LEVEL`` the
bench takes the slice outputs at the pins of ``u_slice0`` to ``u_slice3``
and follows ``core_rst_slice_n`` in place of the RTL's
``core_rst_async_n``, which synthesis merges into the reset logic. Cell
models are the kit's, renamed for each threshold voltage, with flops
switching 10 ps after their clock and no SDF.

First run
---------

The first run judged ``scan_out`` as the RTL run does, as an output tied
low, and failed::

  [162.656 ns] unknown: scan_out (power-up)
  FOUR_STATE FAIL 25 unknown samples, first scan_out

Bits 0, 3, 6 and 9 stayed unknown until about 186 ns and bit 12 until
177.656 ns. The chain trace (``scripts/scan_chains.py trace``) gives the
flops that end those chains: ``u_write.write_data[218]`` in each slice,
which takes ``wr_data`` without a reset and is first loaded by the first
NoC write (182.5 ns), and the crossing's ``acc_index[1]``, whose held
address has no reset and is first loaded by the CONFIG write. The cell
models are right to show both as unknown. Every handshake, AHB response,
``core_clk_out`` and slice output was known in every sample.

Fix
---

The interface gave ``scan_out`` after stitching as chain data, so the
unknowns are data, not a control output. The netlist run now counts
``scan_out`` apart and does not judge it, and the interface's table of
outputs after reset states that ``scan_out`` shows the last flop of each
chain and is unknown in simulation until that flop is first loaded. The
RTL run still judges ``scan_out`` as tied low, with the same output as
before.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - RTL (ECO's sources)
     - Routed netlists
   * - Control outputs judged
     - 11 (32 bits)
     - 10 (16 bits)
   * - Slice outputs judged
     - 44
     - 44, at the pins
   * - Unknown samples
     - 0
     - 0
   * - ``scan_out`` unknown, counted only
     - judged, 0
     - 25 of 1,500 samples
   * - Core and fabric cycles
     - 1,500 and 1,254
     - 1,500 and 1,253
   * - Beats with ``tile_valid`` high
     - 53
     - 62
   * - Run time
     - 6 s
     - 196 s (39 s to compile)

The core domain leaves reset one core edge earlier in the netlist run
(162.198 ns against 163.125 ns). The PLL model raises ``LOCK`` and its
clock in one time step, and in the netlist the clock reaches the reset
synchronizer after its reset has already released, so that edge counts as
R1. Both orders are legal, since ``LOCK`` is asynchronous to the clock, and
the random traffic differs from there on.

The bad case ``tests/cases/four_state_gate_ready_open.sed`` leaves the D pin
of the entry queue's ``ready_q`` open in a copy of the top netlist. The run
fails with ``tok_ready`` first (162.656 ns, power-up), the slice outputs
from 342.656 ns and ``tile_valid`` from 347.344 ns, about 68,000 unknown
samples in all (``make cases``).

Not covered: timing. The run is zero-delay, so an unknown that only a
setup or hold miss would cause is not seen.
