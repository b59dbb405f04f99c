=======
Mutants
=======

``signoff run signoff/bootes_agu.toml --only mutants -j 4`` takes about eight
minutes. On commit 7ce1b1c with the testbench of that commit it caught 25 of
30 mutants in the full draw (26 needed) and 19 of 20 in control logic::

  FAIL  mutants      1 of 2 items passed, 468 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
        note: survivor 5 (all): rtl/agu_slice_check.sv:113: u_slice0.u_check.shift_full[8] stuck at 1
        note: survivor 14 (all): rtl/agu_beat_buffer.sv:39: 'dr_error[slice] & source[slice]' stuck at 0 ...
        note: survivor 21 (all): rtl/agu_starve_count.sv:49: bit 4 of a constant inverted in 'age < 5'd16' ...
        note: survivor 27 (all): rtl/agu_clock_mux.sv:19: u_fab_clk_mux.select_func stuck at 1 ...
        note: survivor 30 (all): rtl/agu_reset_sync.sv:14: u_core_rst_sync.stage1 is never reset
        note: survivor 95 (control): rtl/agu_slot_mirror.sv:35: ... rd_valid[0] stuck at 1 ...

Each survivor was answered with a check written from the specification
(commit e771d7e). A tile with scales hundreds apart catches 5, error blocks in
every lane of every beat slot catch 14, a credit-stalled block under a
one-bank write stream for every pair of slices catches 21, and ERR_STATUS
reads during clean traffic catch 95. Afterwards 28 of 30 were caught in the
full draw and 20 of 20 in control logic.

Survivor 30 released the reset synchronizer one edge early, which the
interface then allowed ("high at R3 or R4"). The interface now states that
both ready outputs rise at R4 and the core reset run checks it. Survivor 27
(the fabric clock mux select held in functional position) has no effect at
the ports that the specification defines in scan mode; the scan shift
simulation of the stitched netlist is where it will be caught, and it stays
listed until then.

Survivor 27 caught
==================

The mutant ties the fabric clock mux's functional select high, so that in
shift mode the fabric flops see ``fab_clk`` OR ``scan_clk``. With
``fab_clk`` stopped it behaves as the design does. The specification now
states that in shift mode, with ``scan_en`` low, every flop loads on
``scan_clk`` alone, so that the register port's outputs change only after
``scan_clk`` edges (``doc/plan.rst``, Modes and scan). The ``ahb`` run
reads ID and PLL_CTRL in shift mode, first with ``fab_clk`` running and
then with it stopped, with its AHB master on ``scan_clk``. During these
reads a monitor fails the run when an output of the slave changes more
than 3 ns after the last ``scan_clk`` rise. The mutant changes ``ahb_hrdata``
in ``scan_clk``'s low half, where only ``fab_clk`` has edges.

``signoff run signoff/bootes_agu.toml --only mutants -j 4`` (4 minutes)::

  all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
  control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Before the change, the same draw left survivor 27::

  note: survivor 27 (all): rtl/agu_clock_mux.sv:19: u_fab_clk_mux.select_func stuck at 1 at pin A2 of u_fab_clk_mux.u_mux

Slice draw
==========

The slice's sign-off runs its own draw through the same bench, with
``u_slice0`` as the slice. On slice run P it caught 29 of 30 (96.7%, bar
85%) and 20 of 20 in control logic, and left one survivor that had not
been listed::

  note: survivor 23 (all): rtl/agu_rescale_lane.sv:98: 'exponent_q == 4'hf' stuck at 0, in the logic of u_rescale.gen_lane[14].u_lane.lane_nan

The ``errors`` run's NaN blocks had NaN elements in lanes 0, 10 and 31
only. It now writes a NaN into every lane of every slice (all 32 lanes of
one block in slices 0 and 3, the even and the odd lanes of two blocks in
slices 1 and 2), and survivor 23 is caught
(``signoff run signoff/agu_slice.toml --only mutants -j 3``, 67 s). The
bench's random stream moved with the new blocks, and the draw now leaves
survivor 18, which the earlier stream had caught::

  note: survivor 18 (all): rtl/agu_rescale_lane.sv:43: u_rescale.gen_lane[28].u_lane.element[4] inverted in '|element[6:3]', in the logic of u_rescale.gen_lane[28].u_lane.normal (Yosys's $reduce_or, pin A, bit 1 of 4)

It turns exponents 0 and 2 into each other in lane 28's normal flag. A
trial run of subnormal and smallest normal elements in every lane, three
blocks a slice with one scale, did not catch it and was not kept: with
the block at the tile's scale, elements of exponent 0 to 2 are shifted out
of the 8-bit result whatever their flag. A run that lifts such elements
into the result's range (through the output bias) is still to be written;
survivor 18 stays listed until then. The top's draw still catches 30 of
30 and 20 of 20 with the new blocks.

Survivor 18 caught
==================

The ``errors`` run's element codes gave lane ``i`` the exponent's low bits
``i[4:3]``, so lanes 24 to 31 held exponents 3, 7, 11 and 15 only, never
the 0 and 2 that survivor 18 swaps. The run now ends with 32 blocks whose
lane ``i`` in the ``k``-th block of a slice holds exponent ``(i + k) mod
4``, gathered as one tile with ``RESCALE_BIAS`` at +7: blocks 0 to 15 at
the tile's largest scale, blocks 16 to 31 one and two below it. At
``d = 7`` the specification's ``t = E - 10 + d`` puts exponents 0 to 3 at
``t`` of -2 to 0, inside the 8-bit result, so every lane of every slice
shows each of them, and the bench's reference model checks them with the
specification's rounding. The step comes after the run's last status
clear, so the earlier stream is unchanged; it adds about 210 cycles.

With the RTL of commit cfd58cd and the bench of commit 556065e:

``signoff run signoff/agu_slice.toml --only mutants -j 2`` (91 s)::

  all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
  control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

``signoff run signoff/bootes_agu.toml --only mutants -j 2`` (386 s)::

  all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
  control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  note: all: set aside by rule, without proof, and redrawn: 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Survivor 18 fails the ``errors`` run with 10 mismatches in lane 28 of the
new blocks. Coverage stays at 100% of lines and branches at the top
(``--only coverage``).

Register crossing and PLL control
=================================

With the RTL of commit abfdd14 and the bench of commit a6d9ed2 (eleven
runs), the top's draw changes with the RTL.

``signoff run signoff/bootes_agu.toml --only mutants -j 4`` (370 s)::

  all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
  control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  note: all: set aside by rule, without proof, and redrawn: 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The slice's draw, in the whole sign-off run of slice run Q::

  all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
  control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Register crossing ECO
=====================

With the RTL and bench of ``eco/reg_crossing.patch`` (twelve runs,
``reg_reset`` added), ``signoff run signoff/bootes_agu_eco.toml --only
mutants,coverage -j 4`` (448 s for the mutants)::

  all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
  control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  note: all: set aside by rule, without proof, and redrawn: 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  lines 100 % (at least 90), 996 of 996 covered
  branches 100 % (at least 90), 274 of 274 covered

Five of the draw's mutants lie in the new crossing logic, all caught: the
gated open flag ``ready`` stuck at 0 in the access strobe, the open grant's
synchronizer output stuck at 1, the request's set value stuck at 0, the
grant's clear on a fallen request inverted, and the open request's reset
term inverted, the last by ``reg_reset`` alone.
