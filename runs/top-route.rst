===========
Top routing
===========

These runs took ``bootes_agu`` from synthesis to detailed routing with
``flow/run_bootes_agu.sh finish`` on 8 threads. The slice came as its views
written from its tree (``views_cts``, slice run G), so the top's timing of
the slice rests on placement parasitics inside the slice.

Run 5: the entry queue's clock gates
====================================

Run 5 routed globally with no overflow, but its repair after global routing
left setup 91 ps short::

  final |  4 | 35 | 7 | 0 | 19 | +0.0% | -91.194 | -19196.2 | -4413.4 | 77 | u_gather.u_entry_queue.g_row\[23\].u_gate.u_icg/ENA
  [WARNING RSZ-0062] Unable to repair all setup violations.

All 89 failing endpoints were in the token entry queue: 64 row clock gates,
12 row words, 7 occupancy bits, 5 write pointer bits and the ready flag. The
worst path::

  733.88  733.88   clock network delay (propagated)
  421.88 1155.75 ^ input external delay
  116.07 1271.83 ^ tok_valid (in)
  ...
                 1476.69   data arrival time
  555.59 1493.09   clock network delay (propagated)
                 1463.09 ^ u_gather.u_entry_queue.g_row[23].u_gate.u_icg/CLK
                  -91.15   slack (VIOLATED)

The token port's budget of 45% counts from the registers' mean arrival, and
a clock gate sits 178 ps ahead of it. The RTL change of commit 678b9b1 holds
each accepted entry for one cycle, so the row gates and the counts start from
flops (``doc/plan.rst``, Entry queue). ``make bench`` and ``make mutants``
pass with it, and the sustained rate went from 3.646 to 3.632 blocks per
cycle. Run 5 also used 7,410 hold buffers, because its tree was balanced to
the slice views' maximum clock tree path at SS only (``clock-tree.rst``).

Runs 6 to 9: the tree
=====================

Run 6 balanced to the slices' mean register arrival and needed 1,509 hold
buffers. Runs 7 and 8 added the clock gate taps. Run 8 showed a 207 ps slew
at the slice clock pins at FF, where one trunk buffer drove all four pins
(106 fF); run 9 gives each pin its own buffer beside it.

Run 9's hold repair after global routing did not converge::

  2220 |  0 | 161 |  0 | +0.2% | -52.456 | -3804.116 | u_gather.u_reducer.return_ok[1]$_DFF_P_/

After 40 minutes the worst endpoint had not moved from -52.5 ps, and run 10
leaves repair after global routing out, as the slice does. Hold is repaired
after the tree only, against placement parasitics.

.. list-table:: Top runs to global routing
   :header-rows: 1

   * - Run
     - Cells after the tree
     - Hold buffers after the tree
     - Setup WNS at SS after the tree (ps)
     - Global route overflow
   * - 5
     - 61,429
     - 7,410
     - -88.9
     - 0
   * - 6
     - 61,452
     - 1,509
     - +7.8
     - 0
   * - 8
     - 62,109
     - 80
     - -27.5
     - not run
   * - 9
     - 62,076
     - 79
     - -25.5
     - 0

The -25.5 ps of runs 8 and 9 are the weight bus inputs at the first station,
where hold repair put two HB4xp67 cells (245 ps at SS) on each input against
a minimum input delay of zero.

Run 10: detailed routing
========================

Run 10 leaves repair after global routing out and routes the tree database of
run 9 with no global overflow. Detailed routing on 8 threads was still
running when this was recorded, and converging slowly::

  [INFO DRT-0199]   Number of violations = 36957.
  [INFO DRT-0199]   Number of violations = 9769.
  [INFO DRT-0199]   Number of violations = 8670.
  [INFO DRT-0199]   Number of violations = 709.
  [INFO DRT-0199]   Number of violations = 148.

The first iteration took 29 minutes and each later one about 40, until the
fourth fell to 709 and the fifth to 148. Its markers
have not been read yet (the router writes them every fifth iteration). Cell
area over 20 um bins of the tree database points at the spine just above
the PLL keep-out, where the signals from the bottom edge fan out again after
the two 12 um gaps beside the keep-out:

.. list-table:: Densest 20 um bins of the top after the tree (run 9)
   :header-rows: 1

   * - Bin (um)
     - Cell area
   * - x 200-220, y 80-100
     - 86%
   * - x 180-200, y 80-100
     - 72%
   * - x 220-240, y 80-100
     - 71%
   * - x 180-200, y 280-300
     - 66%

This is unconfirmed against the router's markers. The slice's corner of the
same kind (83%) held detailed routing at 12,000 violations until placement
was thinned there.

Run 11: thinned spine, wider mesh, routed slice views
=====================================================

Run 11 starts again from the floorplan, with three changes of commit
ae2287f and the routed slice's views (slice run I, ``build/agu_slice/views``)
in place of its tree views:

* ``flow/bootes_agu/spine_thin.tcl`` holds global placement to 50% of the
  sites over the keep-out's width, from its top edge 56 um up, and
  ``post_global_place.tcl`` removes the blockage again::

    spine thinned to 50% over x 174.0 to 238.0 um, y 56.0 to 112.0 um
    partial blockage removed

  The densest 20 um bin of the tree database fell from 86% (run 9) to 67%
  (x 180-200, y 140-160 um), and no bin above the keep-out now exceeds 64%.
* The M8 and M9 mesh carries 2 um straps every 10 um for each net (was
  1.6 um every 20 um); the technology allows no wider strap on M8
  (``PDN-0107 Width (4.0000 um) specified for layer M8 is greater than
  maximum width (2.0000 um)``, a first try with 4 um).
* The M8 ground straps that the PLL keep-out cuts are bridged across the
  ring to its VSS strap, three on each side; the grid generator ends the
  cut straps up to 8 um short of the ring, and the first try, which looked
  only 2 um out, found none.

The tree step balanced the trunk with 10 delay buffers (gap +1.3 ps at SS,
+8.9 ps at FF), repaired setup at 25 endpoints and put 653 hold buffers in,
most of them on the weight bus inputs of the first station (7,711 endpoints
missed hold before the repair, the worst -108 ps at a scan input of the
entry queue). After the tree the slow corner's setup WNS is -13.4 ps, at
``tok_data[10]`` behind two HB4xp67 hold cells, and hold at FF is +3.1 ps.
Global routing: no overflow, 986,477 um.

Detailed routing on 8 threads did not converge faster than run 10's, so the
thinned bins were not what held it::

  [INFO DRT-0199]   Number of violations = 37545.
  [INFO DRT-0199]   Number of violations = 9289.
  [INFO DRT-0199]   Number of violations = 8680.
  [INFO DRT-0199]   Number of violations = 676.
  [INFO DRT-0199]   Number of violations = 201.
  [INFO DRT-0199]   Number of violations = 126.
  [INFO DRT-0199]   Number of violations = 103.
  [INFO DRT-0199]   Number of violations = 70.

The markers of the fifth iteration (``5_route_drc.rpt-5.rpt``) show why:
123 of the 126 lie in one 20 um bin, x 200 to 220 um and y 100 to 120 um,
and 39 of them within one square micron at (209, 106). Their nets are the
entry queue's row clocks and row write enables and the top tree's net
``clknet_4_6_0_net917``:

.. list-table:: Markers of top run 11 after five iterations
   :header-rows: 1

   * - Type
     - Count
   * - Metal spacing
     - 45
   * - End-of-line keep-out (LEF58)
     - 36
   * - Short
     - 30
   * - Cut spacing table, end-of-line spacing, cut short, recheck
     - 15

The tree database holds 201 cells in x 207 to 214 um, y 101 to 109 um: 36
of the entry queue's row clock gates (ICGx1), 49 BUFx24 tree buffers, the
root buffer of each gated row's subtree beside its gate, and 21 flops. The
placer left 36 of the 64 row gates together there, and the tree builder roots each gate's subtree
(``clkbuf_0_u_gather.u_entry_queue.g_row[N].row_clk``) right beside its
gate, so 85 large clock cells and their nets meet in a few square microns.
The gate taps (``flow/bootes_agu/gate_taps.tcl``) only connect the gates to
higher tree nets and move no cell. The fifth iteration took 23 minutes at one thread's pace
(CPU 25:42 in 23:04), since one worker holds the whole spot. Keeping the row
gates apart (placement padding or a spread region for them), or placing
them beside their rows, is the fix that the next run needs; it was not made
in this run.

The wider mesh, measured by ``scripts/ir_split.sh`` on run 11's tree
database with slice run I's routed database (the same check as on top run
8, power from placement parasitics)::

  ir_split: FAIL bootes_agu VDD 22.10 mV, 3.157% (worst fed by top) against its share of 2.0%
  ir_split: ok   bootes_agu VDDPLL 6.48 mV, 0.926% (worst fed by top) against its share of 2.0%
  ir_split: u_pll pins: VDDPLL 6.48 mV down, VSS 12.88 mV up, 2.767% across the PLL (reported)
  ir_split: FAIL VDD slice 6.57 mV + top 22.10 mV = 28.67 mV, 4.096% against 3.0%

The top grid's VDD drop fell from 4.71% to 3.16%, and the PLL's ground
rise from 57 mV to 12.9 mV. The worst point is still inside ``u_slice2``,
where the slices' 237 mW of the 271 mW enter through the M7 straps (0.544
um every 10.8 um) and their vias onto the slices' M6 pins, which this run
did not change. The 2% share is not met.

Run 12 (stopped after placement) tried 20 sites of placement padding on
either side of each ICGx1 in global placement. Counted by the most row gates
in any 8 um window around one of them (a one-off count on the databases),
run 12's placement held 43 of the 64 at x 183.9, y 86.1 um, all 64 within
14.5 by 5.7 um, the same figure as run 11's own placement: the padding
changed nothing there. Run 11's tree database held 38 in such a window at
x 206.3, y 105.8 um, 22 um away, so the cluster that detailed routing met
was made by the tree step, not by the placer (run 13 below). The padding
was not kept.

Run 13: clock cells spread after the tree
=========================================

A probe that loads run 11's placement and runs only the tree builder
(``clock_tree_synthesis`` with the flow's arguments) shows where the
cluster comes from: the row gates lie in x 178.6 to 193.1, y 84.5 to 90.2
um before the command and in x 201.9 to 213.1, y 103.0 to 107.5 um after
it. The tree builder moves each clock gate to the centre of its sinks, and
each row's 27 sinks spread over the whole queue (x 174 to 241, y 84 to 126
um), because the placer lays each bit column across all 64 rows next to its
read multiplexers. Every row net thus gets the same sink region, and with
it the same H-tree: a root BUFx24 at the centre and two leaf BUFx24 at the
centres of its halves, 192 buffers on three points. Counted in 10 um bins,
the probe found 116 clock cells (gates and tree buffers) in the fullest bin.

``flow/bootes_agu/clock_spread.tcl``, the first step after the tree, counts
clock cells in 10 um bins and moves the excess of any bin over 24 to the
nearest bins with room, measured from the centre of the moved cell's loads;
a gate moves together with the single root buffer it drives. Target bins
lie wholly in the core and 2 um clear of blocks and full blockages. The cells
are set on a grid in the target bin and legalized. In run 13::

  clock_spread: 976 clock cells in 864 units, fullest 10 um bin 98 at (200, 100) um
  clock_spread: moved 120 units, 165 cells; fullest bin now 24 at (180, 150) um, limit 24

Placement is run 11's (same inputs). After the tree, the trunk again took 10
delay buffers; registers 471.9 to 600.3 ps at SS, mean 540.9 ps (run 11:
599.0 and 539.8); setup WNS +5.5 ps at SS and hold +9.6 ps at FF by the flow's
own estimate with placement parasitics (run 11: -13.4 and +3.1). Hold repair
found 7,591 endpoints and its last line reads ``Inserted 7279 hold buffers``
(run 11: 7,711 endpoints and ``Inserted 653 hold buffers``, both at +0.8% of
area); run 13's tree database holds 7,949 HB cells. Run 11's tree database
was overwritten by this run, so the two counts were not compared cell by
cell, and the difference is not explained. Global routing: no overflow,
959,914 um (run 11: 986,477 um).

The IR drop of the top's grid, measured by ``scripts/ir_split.sh`` on run
13's tree database with slice run I's routed database (placement parasitics,
as for run 11), and on two copies of that tree database to which the probe
``runs/probes/m7_over_slices.tcl`` adds an M7 strap of each net beside every
top M7 strap over the slices (120 straps, with VIA67 onto the slices' M6
pins and VIA78 under the M8 mesh):

.. list-table:: IR drop with more M7 over the slices (run 13 tree database)
   :header-rows: 1

   * - Grid over the slices
     - Top VDD
     - VDD in all
     - Verdict
   * - as built: 0.544 um straps every 10.8 um
     - 22.10 mV, 3.157%
     - 4.096%
     - FAIL
   * - one more 0.544 um strap per net in each pitch
     - 17.50 mV, 2.500%
     - 3.404%
     - FAIL
   * - one more 1.5 um strap per net in each pitch
     - 13.80 mV, 1.971%
     - 2.873%
     - PASS

VDDPLL stays at 0.93%. The drop at the slices thus sits mostly between the
top's M7 and the slices' M6 pins (0.288 um wide, every 5.4 um), where the
current runs along the pins to the next via stack; the M8 and M9 mesh above
is not the limit. The 1.5 um variant leaves 0.03% of the top's share, takes
M7 tracks over the slices (the top's M7 use there was not measured) and
was not drawn by the grid generator nor checked for DRC: it is
the change for the next top floorplan, not made in run 13.

Detailed routing of run 13 on 8 threads reached no violation in eight
iterations and 1 h 54 min (run 11: 70 after eight, with the row gates
together)::

  [INFO DRT-0199]   Number of violations = 35644.
  [INFO DRT-0199]   Number of violations = 9015.
  [INFO DRT-0199]   Number of violations = 8009.
  [INFO DRT-0199]   Number of violations = 358.
  [INFO DRT-0199]   Number of violations = 17.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

Wire length 840,074 um, 713,636 vias. The iterations ran at 6 to 8 threads'
pace until the last few markers (CPU time 3 h 46 min in 31 min elapsed for
the third). The final report then stopped on the flow's own IR analysis::

  [WARNING PSM-0020] M8 has zero resistance.
  [WARNING PSM-0020] M9 has zero resistance.
  [ERROR PSM-0021] Resistance map constains invalid values.

The platform's parasitics set no resistance for M8 and M9, where the top's
mesh lies. ``scripts/ir_split.sh`` gives them values and the sign-off's ir
check measures the drop on its own, so the run script now leaves the
report's analysis out (``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES``
empty); the final report, fill and GDS merge then ran from the routed
database. The routed layout is ``runs/pictures/bootes_agu_route.png``.

Sign-off of run 13
==================

``signoff run signoff/bootes_agu.toml -j 8 --record`` on run 13's final
database, GDS and netlist (flow of commit e36aabc, final report and GDS
after commit f2b9928; slice run I's views and GDS), 33 minutes::

  SIGNOFF FAIL bootes_agu (not signed off): 7 passed; failed: placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: gatesim, equiv, rtl, structure, crossings, power, ir, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults

Every failed check failed only with ``nothing fails under the pending row
...: remove the row``: the routed top passes placement, macros, grid,
routing, antennas (the kit has no antenna rules), DRC, LVS, corners,
parasitics and the constraint checks, and those rows left
``signoff/pending``. The open checks, with the tool's lines:

* equiv: ``1 of 1597 outputs differ from the synthesised netlist:
  core_clk_out``; rtl the same against the RTL, and 4 of 10,952 registers'
  next states undecided.
* gatesim: all nine bench runs pass on the synthesised netlist and fail on
  the final one from 3.75 ns, ``ERROR wt_out ..., expected ...``; power and
  ir have no activity for the same reason (the workload run fails).
  The bench samples every output on ``core_clk_out``, and in the final
  netlist the port's buffer reads ``clknet_3_2_0_fab_clk_int``, a leaf of
  fab_clk. The tree step (``flow/common/post_cts.tcl``) hangs the buffer on
  the nearest ungated register leaf and did not ask which clock the leaf
  belongs to; the slice, with one clock, never showed it. Commit 17cacb1
  keeps each such pin on a leaf of its own placed clock root
  (``flow/common/clock_leaf.tcl``).
* slack: setup -112.8 ps at SS func (79 endpoints,
  ``u_write_path.claim_valid`` to ``wr_data``) and ``wt_out[260]`` -16.1
  ps; hold -40.2 ps at FF func (551 endpoints, entry queue scan inputs),
  -25.8 ps at SS (``tok_data`` inputs); shift hold -482.0 ps at SS (99
  endpoints, ``u_ahb_slave.ahb_hrdata[6]`` to ``u_wt_station0.q[431]/SI``).
* clocks: port skew 80.6 ps at SS against 46.9 ps (351 of 5,729 port
  registers, ``u_wt_station0.q[19]`` 80 ps before the mean); clock slew 87.9
  ps at TT at entry queue row registers (62 of 11,001 pins over 60 ps).
* electrical: 298 pins over 0.32 ns at SS (worst 0.654 ns), ``scan_in[12]``
  and ``scan_in[13]`` without a buffer.
* structure: ``tile_mask[0]`` constant and 22 unread inputs, not yet listed
  under ``[[allow]]`` with reasons; crossings: 311 crossings of the final
  netlist with no ``[[crossing]]`` entry.
* levels: slice run I's whole run is OPEN.

The project's checks on the two routed levels (``make -k checks``, slice run
I and top run 13): four-state simulation, gather latency, scan shift (16 of
16 chains shift their length), SLVT share (14.43% slice, 12.63% top, 13.71%
design), weight bus (3 edges on 517 of 517 bits) and the top floorplan check
pass; flat timing (setup -112.8 ps at SS func, hold -482.0 ps at SS shift),
port budgets (4 groups over the slice's budget), IR split (VDD 1.03% slice,
3.20% top, 4.23% in all), clock skew (boundary registers within 97.3 ps of
their mean at SS, window 46.9 ps) and the slice floorplan check (62.2%
utilization) fail.

A repair of the routed database alone was tried first: moving the port
buffer's input to the nearest core_clk leaf (``clknet_leaf_158_net917``),
taking the wires off that leaf and the fab_clk leaf, and routing them again
between ``global_route -start_incremental`` and ``-end_incremental``. The
detailed router stopped in its first iteration, with its pin access
computed again and with the stored one (``-no_pin_access``) alike::

  [ERROR DRT-1231] Pin u_gather.u_entry_queue.g_row\[11\].word\[11\]$_DFF_P_/SE does not have access point

The flop is not on either net; why the router wanted its access point was
not examined, and the stage was not kept.

Run 14: run 13 with the clock leaf fix
======================================

Run 14 starts from run 13's placement (same inputs) with commit 17cacb1. The
tree step now reports::

  post_cts: output918/A on clknet_leaf_158_net917, driven by clkbuf_leaf_158_net917

Everything else of the tree step matches run 13: 10 trunk delay buffers,
registers 471.9 to 600.3 ps at SS (mean 540.9 ps), the same hold repair,
setup WNS +5.5 ps at SS and hold +9.6 ps at FF by the flow's estimate;
global routing without overflow, 960,452 um.

The second M7 strap over the slices is now part of ``flow/bootes_agu/supply.tcl``
(``::fp(m7_slice_width)`` 1.5 um, 2.7 um right of each main strap). A
floorplan of the top with it (scratch build, synthesis of run 13) drew 122
straps, and ``check_power_grid`` found every shape of VDD, VSS and VDDPLL
connected. No placed or routed run has used it yet: runs 13 and 14 were
made before it.

Detailed routing of run 14 on 8 threads reached no violation in eight
iterations and 1 h 55 min::

  [INFO DRT-0199]   Number of violations = 36225.
  [INFO DRT-0199]   Number of violations = 8815.
  [INFO DRT-0199]   Number of violations = 7577.
  [INFO DRT-0199]   Number of violations = 309.
  [INFO DRT-0199]   Number of violations = 14.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

Wire length 840,477 um, 714,149 vias. Fill, final report and GDS merge
followed; ``runs/pictures/bootes_agu_route.png`` is now run 14's layout.

Sign-off of run 14
==================

``signoff run signoff/bootes_agu.toml -j 10 --record`` on run 14's final
database (flow of commit 17cacb1, with the ``[[allow]]`` and
``[[crossing]]`` entries of the later commits; slice run I's views and
GDS), 30 minutes::

  SIGNOFF FAIL bootes_agu (not signed off): 20 passed; failed: gatesim, equiv, rtl, power; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The four failed checks failed only on their stale pending rows (``nothing
fails under the pending row``): with ``core_clk_out`` on a core_clk leaf,
all nine gate-level bench runs pass on the final netlist, the final netlist
matches the synthesised netlist and the RTL, and the workload gives power
(369.6 mW for the top with the four slices). Structure and crossings pass
with their new entries. Still open:

* slack: setup -110.2 ps at SS func (49 endpoints, the same
  ``claim_valid`` paths), ``wt_out[281]`` -24.6 ps; hold -71.1 ps at FF func
  (1,391 endpoints, ``push_entry_q`` to the entry queue's row words; run 13:
  -40.2 ps and 551), -41.8 ps at TT, -17.5 ps at SS (``tok_data``); shift
  hold -473.7 ps at SS.
* clocks: port skew 81.2 ps at SS (380 port registers over 46.9 ps); clock
  slew 92.8 ps at TT at 47 row register pins.
* electrical: 278 pins over 0.32 ns at SS (worst 0.688 ns); ``scan_in[12]``
  and ``scan_in[13]`` without a buffer.
* ir: the sign-off's own analysis gives VDD 4.82% (33.7 mV at ``u_slice2``)
  and VSS 3.89% (27.2 mV at ``u_pll``) against 2%.
* levels: slice run I's run is OPEN.

The only change from run 13 is one leaf, yet the hold at FF on the entry
queue's row words is 31 ps worse; the tree step's figures are equal, so the
difference lies in the routed clock and data wires, not examined further.

The project's checks on slice run I and top run 14 (``make -k checks``):
flat timing setup -110.2 ps at SS func, hold -71.1 ps at FF func and -473.7
ps at SS shift; clock skew 96.1 ps at SS and 82.7 ps at FF against 46.9;
port budgets with the same four groups over (reset input 82%); IR split as
on run 13 (3.20% top, 4.23% in all); scan shift, SLVT share, weight bus,
four-state, gather latency and the top floorplan check pass.

Run 15: clock balance, scan order and repair after global routing
=================================================================

Run 15 (flow of commits a88acef to 2a9ff88, build ``build/bootes_agu_15``)
starts from synthesis, since the functional constraints changed, and takes
the second M7 strap over the slices (commit 8ee7a03)::

  Supply over the slices: 122 M7 straps of 1.5 um

Scan. The stitch now puts the fabric clock's flops at the tails of their
chains and a buffer at each scan port::

  scan stitch: 78 flops clocked from u_fab_clk_mux.u_mux
  scan stitch: 10919 flops clocked from u_core_clk_mux.u_mux
  scan stitch: chain 12 with 2750 flops in 42 bands, the last 78 on other clock trees

Tree. Three tries of the tree step, each judged on its log:

1. Gates moved up the tree only to nets whose buffer lay within 40 um. At
   global route, one entry-queue row gate on a 60-load upper net
   (``clkbuf_2_1_0_net918``, 170 fF) switched 120 ps after its neighbour at
   FF, and hold was -74.5 ps (538 scan inputs inside ``u_gather``, 258
   ``wt_in`` inputs, 164 data inputs).
2. With at most 16 loads a net as well, gates stayed down and gated groups
   ran up to 177 ps late; the core registers spread from 530 to 661 ps at
   SS. Stopped in the tree step.
3. A moved gate now hangs on a tap buffer beside it whose input joins the
   upper net's driver's input (``flow/bootes_agu/gate_taps.tcl``), and the
   early leaves get delay buffers (``flow/bootes_agu/leaf_balance.tcl``)::

     gate_taps: pass 1 moved 112 clock gates up the tree, 13 taps
     gate_taps: gated groups from -45.7 to 16.7 ps after the ungated registers at SS
     leaf_balance: registers mean 381.0 ps at SS, groups from 367.8 to 410.4 ps, 430 delay buffers in all
     clock_trunk: trunk balanced with 12 delay buffers
     clock_trunk: fabric tree balanced with 8 delay cells
     post_cts: core_clk slow registers 10921, clock arrival min 535.4 p10 544.9 mean 555.3 p90 567.6 max 584.8 ps
     post_cts: fab_clk slow registers 80, clock arrival min 530.2 p10 530.7 mean 531.8 p90 532.7 max 534.7 ps

   Run 14's tree: gated groups -17.1 to +59.9 ps, core registers 471.9 to
   600.3 ps (mean 540.9), fabric registers at 128.7 ps, 290 ps ahead of the
   core registers in shift mode. The fabric tree now has 8 HB4xp67 delay
   cells after its mux (gap to the core tree -5.7 ps at SS, +21.8 ps at FF).

Global route and its repair (``flow/common/post_global_route.tcl``; worst of
SS and FF with global-route parasitics)::

  post_grt: before: setup -58.5 ps, hold -16.0 ps, 121 slew and capacitance violations
  post_grt: design: 0 slew and capacitance violations (scan_mode freed)
  post_grt: setup: setup +5.2 ps (60 endpoints repaired)
  post_grt: hold: setup +2.4 ps, hold -3.8 ps (634 endpoints, 285 buffers)

Global routing ended without overflow (962,632 um); the stage took 7 min 46 s.
Before the repair, the first try's global route had setup -117.1 ps and
hold -74.5 ps. The ``ports`` step of the repair (a buffer at any port still
meeting logic) was added after this run's global route.

Detailed routing of run 15 on 8 threads reached no violation in six
iterations and 1 h 45 min (run 14: eight and 1 h 55 min)::

  [INFO DRT-0199]   Number of violations = 35915.
  [INFO DRT-0199]   Number of violations = 8326.
  [INFO DRT-0199]   Number of violations = 7606.
  [INFO DRT-0199]   Number of violations = 494.
  [INFO DRT-0199]   Number of violations = 23.
  [INFO DRT-0199]   Number of violations = 0.

Wire length 844,658 um, 723,091 vias. Fill, final report and the GDS
merge followed. The merge took the slice GDS of slice run K, which replaced
slice run I in ``build/agu_slice`` while run 15 was routing: both runs have
the same abstract (the LEF files are equal), but run 15's synthesis,
placement and tree read slice run I's timing views and insertion delay
(253.3 ps at SS against run K's 251.1). ``runs/pictures/bootes_agu_route.png``
is now run 15's layout. The run script was edited while the run was going,
which left bash printing parts of the edited file after make had ended; the
flow's results are complete.

Sign-off of run 15
==================

``signoff run signoff/bootes_agu.toml -j 10 --record`` on run 15's final
database (slice run K's views and GDS)::

  SIGNOFF FAIL bootes_agu (not signed off): 23 passed; failed: drc; open: ir, slack, clocks, electrical, levels

* drc: ``rule/M7.W.2: 79 of 'Max. horizontal width of M7 : 640nm'``, on the
  1.5 um second straps over the slices (commit 8ee7a03). The scratch
  floorplan's ``check_power_grid`` had passed them; the deck had not been
  run on them before this run.
* ir: VDD 2.82% (19.7 mV at ``u_slice2``), VSS 3.72% (26.1 mV at ``u_pll``)
  against 2% (run 14: 4.82% and 3.89%).
* slack: setup -21.8 ps at SS at 41 ``tile_data`` outputs
  (``u_gather.u_tile_out.head_slot[3]``) and -10.9 ps at 5 write-data paths
  into ``u_slice3``; hold -5.0 ps at FF at 25 ``noc_wr_data`` inputs;
  shift-mode hold -29.3 ps at SS, -46.4 ps at TT and -57.9 ps at FF (44
  endpoints, ``u_reg_crossing.req_q`` into ``u_req_sync.meta`` and
  ``acc_wdata`` into ``u_core_regs`` data inputs). Run 14: -110.2, -71.1
  and -473.7 ps.
* clocks: port skew now passes at every corner; clock slew 122.0 ps at TT at
  78 entry-queue row register pins (run 14: 92.8 ps at 47).
* electrical: 150 pins over 0.32 ns at SS (worst ``place17355/Y`` 0.610 ns)
  and 21 to 22 pins over their capacitance limit, on placement buffers;
  run 14: 278 slew pins. Port buffers pass.
* levels: slice run K's run is OPEN.

The project's checks (``make -k checks`` on slice run K and top run 15; the
flat timing run again after the sign-off folders were renamed, since its
first run read run 14's netlists): IR split 0.86% slice, 1.87% top, 2.73%
in all, VDDPLL 0.93% (passes; run 14 failed at 3.20% top); clock skew 57.4
ps at SS, 41.9 ps at FF against 46.9 (run 14: 96.1 and 82.7); flat timing
setup -339.7 ps at SS func, hold -2.4 ps at FF func and -57.9 ps at FF
shift; port budgets fail on the reset input (69% against
65%); scan shift through all 16 chains, four-state, gather latency, SLVT
share, weight bus and the top floorplan check pass; the slice floorplan
check fails on utilization (63.1%).

The flat setup miss was first read as a ``fab_clk`` to ``core_clk``
crossing (``u_reg_crossing.acc_index[0]`` to ``rdata[2]``). That path is only
the first group of the report, and meets its one-period bound by 428.0 ps.
The -339.7 ps path is ``u_write_path.wr_data[213]`` into slice 3's
``u_write.write_data[213]``::

     4  112.7  495.8   46.6  739.9 ^ place17473/Y (BUFx3_ASAP7_75t_L)
     1    8.6  230.8  786.3 1526.3 ^ u_slice3/hold11466/Y (HB4xp67_ASAP7_75t_R)
     1    4.8  127.2  209.2 1735.4 ^ u_slice3/hold7574/Y (HB4xp67_ASAP7_75t_R)

A 0.50 ns slew from the top's buffer across the spine enters the slice's
input hold buffer, which then takes 786 ps. Sign-off reads the same path
through the slice's timing view at -10.9 ps. The cause is the slew on the
top's broadcast nets (see electrical above).

Why run 15 kept those slews: the flow's own extraction of its routed
database (``flow/common/eco_extract.tcl``) finds the same 150 slew and 22
capacitance misses as sign-off, with setup -19.5 ps at slow and hold
-6.1 ps at fast. Global routing had shown none, because run 15's
placement, tree and global route read slice run I's views, whose
inputs are lighter. With slice run L's views, the global-route parasitics
of run 15's database give 61 slew and 4 capacitance misses on the same nets (``place17355``
drives ``ex_tile[0]`` of all four slices, 74 fF, 10 fF at each slice
input).

A repair stage on the top's routed database, ``flow/run_bootes_agu.sh eco``
(``flow/common/eco_repair.tcl`` with ``ECO_REROUTE=changed``: only the nets
whose pins changed lose their wires and are routed again), is written for
the last misses of run 15 and has not run.

Run 16: M7 strap pairs, shift-mode crossing hold, margins after global route
============================================================================

Run 16 (flow of commit 9395c74, build ``build/bootes_agu``; run 15 kept in
``build/bootes_agu_15``) starts again from synthesis, with slice run L's
views and three changes drawn from run 15's sign-off:

* Each 1.5 um second M7 strap over the slices is now two straps of
  0.608 um, 0.284 um apart, in the same footprint (M7.W.2 allows 0.64 um,
  and M7.W.3 bars an even multiple of 32 nm)::

    Supply over the slices: 244 M7 straps of 0.608 um, 2 a pitch

* With ``TOP_SHIFT_REPAIR`` the flow's constraints keep the hold check
  between ``fab_clk`` and ``core_clk``, which shift mode times on one clock
  (``flow/sdc/bootes_agu_func.sdc``). Sign-off's functional mode is
  unchanged.
* The design step after global routing keeps 30% below the slew limit and
  20% below the capacitance limit (``GRT_SLEW_MARGIN``, ``GRT_CAP_MARGIN``),
  and the setup step keeps 25 ps (``GRT_SETUP_MARGIN``).

Tree::

  gate_taps: pass 2 moved 19 clock gates up the tree, 17 taps
  gate_taps: gated groups from -59.8 to 17.3 ps after the ungated registers at SS
  leaf_balance: registers mean 386.1 ps at SS, groups from 369.6 to 423.9 ps, 624 delay buffers in all
  clock_trunk: trunk balanced with 11 delay buffers
  clock_trunk: fabric tree balanced with 7 delay cells
  post_cts: core_clk slow registers 10921, clock arrival min 526.3 p10 533.4 mean 544.8 p90 558.6 max 582.9 ps
  post_cts: fab_clk slow registers 80, clock arrival min 518.7 p10 519.1 mean 519.7 p90 520.5 max 521.1 ps

Global route and its repair (worst of SS and FF, global-route parasitics)::

  post_grt: before: setup -40.6 ps, hold -39.7 ps, 38 slew and capacitance violations
  post_grt: design: 454 slew violations found, 425 buffers in 328 nets; 0 left
  post_grt: setup: setup +26.0 ps (165 endpoints, 35 buffers)
  post_grt: hold: setup +3.2 ps, hold +4.2 ps (491 endpoints, 297 buffers)
  post_grt: 2 ports buffered

No overflow; 968,099 um. The hold step took 22.8 ps of the setup margin.

The first try of run 16 was stopped in its first routing iteration when
its machine was replaced. Run 16 was then built again from synthesis on
the new machine (flow of commit 2f1b508, the same as 9395c74 for the top
but for the stamps; slice run L built again, with equal views). Every
figure above was read again unchanged, up to the global route's
968,099 um. The flow took 3 h 15 min in all: tree 18 min, global route
and its repair 17 min, detailed routing 2 h 26 min on 8 threads.

Detailed routing reached no violation in eight iterations (run 15: six)::

  [INFO DRT-0199]   Number of violations = 36042.
  [INFO DRT-0199]   Number of violations = 8722.
  [INFO DRT-0199]   Number of violations = 7738.
  [INFO DRT-0199]   Number of violations = 446.
  [INFO DRT-0199]   Number of violations = 23.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

Wire length 849,096 um (run 15: 844,658), 732,474 vias. Fill, final report
and the GDS merge with slice run L's GDS followed.
``runs/pictures/bootes_agu_route.png`` is now run 16's layout.

Sign-off of run 16, ``signoff run signoff/bootes_agu.toml -j 10 --record``
(37 minutes, slice run L's views, GDS and sign-off)::

  SIGNOFF FAIL bootes_agu (not signed off): 20 passed; failed: equiv, rtl, structure, drc, electrical; open: ir, slack, clocks, levels

* drc and electrical fail only on their pending rows, which nothing fails
  under any more: the deck finds no M7.W.2 marker on the strap pairs, and
  no pin breaks a slew or capacitance limit (run 15: 79 markers, 150 slew
  and 21 capacitance pins). The rows are removed.
* structure, equiv, rtl: the written netlist drives output ``tile_mask[0]``
  twice, through a loop::

    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (_69515__5)
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": tile_mask[0]
    fail outputs: 1 of 1597 outputs differ from the synthesised netlist: tile_mask[0]

  The ports step after global routing (new since run 15) buffered this
  tie-driven output and moved the port onto a new net, so the old net kept
  the port's name: ``6_final.v`` has ``TIEHIx1 _69515__5 (.H(tile_mask[0]))``,
  the buffer's input on ``tile_mask[0]`` and ``assign tile_mask[0] =
  port_buffer_tile_mask_0_y``. The database is sound (LVS passes). The step
  now skips tie cells and keeps the port on its own net, moving the driver
  to the new one; a probe of that order of edits on ``tile_mask[2]`` of the
  routed database wrote a clean netlist. Not yet in a run.
* slack: setup -6.3 ps at SS func (4 endpoints, ``tile_ready`` to
  ``u_gather.u_tile_out.head_slot[2]``); hold -3.5 ps at FF in both modes
  (``u_wt_station0.q[263]`` to ``u_write_path.in_data_q[214]``, scan
  input); TT passes. Worst per corner, setup and hold: func SS -6.3/+8.0,
  TT +147.9/+4.5, FF +225.2/-3.5; shift SS +850.6/+8.0, TT +880.0/+7.9,
  FF +894.7/-3.5 ps. Run 15: -21.8, -5.0 and -57.9 ps in shift.
* clocks: clock slew 75.6 ps at TT, 47 of 11,001 pins (run 15: 122.0 ps,
  78); port skew now fails, 48.8 ps at TT (61 registers) and 51.3 ps at FF
  (132) against 46.9, at the weight station 2 registers.
* ir: VDD 2.92% (20.5 mV at ``u_slice2``), VSS 3.71% (26 mV at ``u_pll``)
  against 2% (run 15: 2.82% and 3.72%).
* levels: slice run L's whole run is OPEN.

Power 371.4 mW; cell area 9,282 um2. The project's checks on slice run L
and top run 16: scan shift through all 16 chains, SLVT share (14.15%
slice, 12.54% top, 13.51% design), weight bus (3 edges on 517 bits), IR
split (0.86% slice, 1.94% top, 2.80% in all, VDDPLL 0.93%) and the top
floorplan check pass; clock skew fails at SS (60.6 ps, 46.9 at FF); port
budgets fail once (tightest the shift-mode scan input, 62% at the top
against 65%); flat timing gives no result at any corner (``5 drivers with
loads have no parasitics``), not examined, likely the ``tile_mask[0]``
nets above.

Probe: leaf clusters of 25 um
-----------------------------

Run 15's worst clock slew, at an entry-queue row register, came from its
leaf net: 17.7 ps at the leaf buffer's output and 124.0 ps at the register,
40.8 ps of wire delay, with 14 registers spread over 32 by 34 um. The tree
builder had chosen clusters of up to 50 um. A copy of run 16's placement
(``build/bootes_agu_16c``) was built to global route with
``-sink_clustering_max_diameter 25`` added to ``CTS_ARGS``, and both global
routes were read with the probe ``runs/probes/grt_clock_slew.tcl``
(global-route parasitics, slow corner)::

  run 16:           11113 clock pins, worst 79.3 ps, over 60 ps: 90, over 80 ps: 0
  25 um clusters:   11113 clock pins, worst 80.6 ps, over 60 ps: 90, over 80 ps: 1

The smaller clusters changed nothing at the slow pins and spread the core
registers from 534.1 to 615.8 ps at SS (run 16: 526.3 to 582.9), so the
change was dropped. The cause of the slow leaves is still open. Run 15's
leaf net of that row (``clknet_1_0__leaf_u_gather.u_entry_queue.g_row[26].row_clk``)
has about 125 um of wire, 54 um of it on M3 and 16 um on M2 (a decode of
its routed wire), although the clock nets' global routing layers start at
M4.

Probe: layers of the clock nets' global route
---------------------------------------------

``runs/probes/clock_guides.tcl`` on run 16's ``5_1_grt.odb`` sums the
global router's guides on clock nets by layer. The database holds the
platform's ranges, M2 to M7 for signals and M4 to M7 for clocks; the nets
of the tree above the leaves keep to the clock range, but the 718 leaf nets
(those that reach a register, clock gate or macro) were routed in the
signal range::

  probe_clock_guides: 718 leaf nets, 941 tree nets
  probe_clock_guides: leaf M2      20682.4 um of guides,   270 guides over 5 um
  probe_clock_guides: leaf M3      23824.9 um of guides,   894 guides over 5 um
  probe_clock_guides: leaf M4       5024.0 um of guides,   372 guides over 5 um
  probe_clock_guides: tree M3       1336.7 um of guides,     0 guides over 5 um
  probe_clock_guides: tree M4       6665.6 um of guides,   313 guides over 5 um
  probe_clock_guides: tree M5       6001.5 um of guides,   362 guides over 5 um

OpenROAD's global router applies the clock layer range only to clock nets
that reach no leaf (its change "grt: layer restrictions", pull request
1001). The tree step sizes and clusters the leaves with the wire RC of M5
(``flow/common/set_rc.tcl``), so the leaf nets, then routed mostly on M2
and M3, are slower than the tree step planned. This explains run 15's leaf
net of row 26 (54 um of M3 and 16 um of M2) and why clusters of 25 um
(probe 16c) left the slew where it was. Candidates for a next run: the
tree step's leaf estimate with M3's RC, or a leaf drive sized for it. Not
yet in a run.

Run 17: the port-buffer step that keeps each port on its own net
================================================================

Run 17 (flow of commit 8d94be8, 8 threads, on a new machine) is built
from synthesis on slice run N's views (``runs/slice-route.rst``; the
slice's repair on its routed database came later, so run 17's views and
GDS are run N's as routed). Against run 16 it carries the fix of the
ports step after global routing, and the memory clock buffers of the
common tree step, which the top, having no memory, does not use. From its
logs::

  gate_taps: gated groups from -46.4 to 18.4 ps after the ungated registers at SS
  leaf_balance: registers mean 378.5 ps at SS, groups from 363.0 to 407.3 ps, 495 delay buffers in all
  clock_trunk: trunk balanced with 12 delay buffers
  clock_trunk: fabric tree balanced with 8 delay cells
  post_cts: core_clk slow registers 10921, clock arrival min 532.3 p10 542.4 mean 552.9 p90 562.9 max 583.9 ps
  post_grt: before: setup -57.2 ps, hold -29.0 ps, 27 slew and capacitance violations
  post_grt: design: 385 buffers in 321 nets; 0 left
  post_grt: setup: setup +26.0 ps (107 endpoints)
  post_grt: hold: setup +0.9 ps, hold +1.8 ps (626 endpoints, 220 buffers; RSZ-0064)
  post_grt: 1 ports buffered

No overflow; 964,129 um.

Detailed routing reached no violation in six iterations (2 h 4 min on 8
threads, beside slice work and top run 19's tree)::

  [INFO DRT-0199]   Number of violations = 36242.
  [INFO DRT-0199]   Number of violations = 8466.
  [INFO DRT-0199]   Number of violations = 8107.
  [INFO DRT-0199]   Number of violations = 470.
  [INFO DRT-0199]   Number of violations = 17.
  [INFO DRT-0199]   Number of violations = 0.

Wire length 845,809 um, 728,649 vias; its stages took 2 h 35 min in all.
``runs/pictures/bootes_agu_route.png`` is now run 17's layout.

Sign-off of run 17, ``signoff run signoff/bootes_agu.toml -j 6 --record``
(58 minutes, beside top run 19's routing; slice run N's views and GDS, and
its sign-off run, whose 6 slew pins were repaired only later), with the
three rows of run 16's netlist fault taken off ``signoff/pending``::

  SIGNOFF FAIL bootes_agu (not signed off): 24 passed; failed: electrical; open: ir, slack, clocks, levels

* structure, equiv and rtl pass: the ports step now keeps each port on its
  own net, and the written netlist drives ``tile_mask[0]`` once.
* electrical: one pin over the slew limit at SS, ``place17486/Y`` at
  0.326 ns (a ``BUFx2`` on ``u_write_path.wr_data[155]``, the broadcast to
  the slices); TT and FF pass. It has no pending row in this run, so the
  check fails; the row is added.
* slack: setup -0.9 ps at SS func, one endpoint (``noc_wr_data[242]`` to
  ``u_write_path.in_data_q[242]``); hold -5.9 ps at FF in both modes, 5
  endpoints in func and 2 in shift (``u_gather.u_entry_queue.push_entry_q[1]``
  to ``g_row[10].word[1]``, the row whose clock leaf is the slowest).
  Worst per corner, setup and hold: func SS -0.9/+0.9, TT +130.0/+5.0, FF
  +185.6/-5.9; shift SS +858.1/+0.9, TT +884.6/+5.0, FF +899.0/-5.9 ps.
* clocks: clock slew 140.2 ps at TT at ``g_row[10].word[19]``, 62 of 11,001
  pins over 60 ps (run 16: 75.6 ps, 47); port skew passes (42.8 ps against
  46.9; run 16: 51.3 ps). The slew at TT is close to the probe's slow
  figure (137.6 ps), as the wire sets it.
* ir: VDD 2.93% (20.5 mV at ``u_slice2``), VSS 3.72% (26.1 mV at
  ``u_pll``) against 2%.
* levels: slice run N's sign-off run, as routed, is not PASS.
* DRC (261 of 1,302 windows), LVS, gate-level bench, mutants, crossings,
  power and the rest pass.

Power 371.6 mW; cell area 9,232 um2; 58,163 placed cells. The project's
checks on slice run N (as routed) and top run 17: scan shift through all
16 chains, SLVT share (14.14% slice, 12.62% top, 13.54% design), weight bus
(3 edges on 517 bits), IR split (0.85% slice, 1.94% top, 2.79% in all,
VDDPLL 0.93%) and the top floorplan check pass; clock skew fails (55.4 ps
at SS, 47.1 at FF, window 46.9). Flat timing now gives a result (run 16's
loop is gone), at SS and FF, both modes::

  corner mode     setup_wns    setup_tns    hold_wns     hold_tns  seconds  result
  SS     func          13.6          0.0         0.9          0.0      212  PASS
  SS     shift        858.1          0.0        17.8          0.0      193  PASS
  FF     func         186.1          0.0        -5.9         -6.4      231  FAIL
  FF     shift        899.0          0.0        -0.5         -0.5      191  FAIL

(run 15: setup -339.7 ps at SS func). The script does not run TT.

Probe: the top's slow clock leaves
----------------------------------

``runs/probes/clock_leaf_sizing.tcl`` on run 17's global route (slow and
fast corners loaded, so the slews are the slow corner's) lists 50 clock
nets over 50 ps; 105 register clock pins are over 60 ps, worst 137.6 ps::

  probe_leaf_sizing: 703 clock nets, worst 137.6 ps
  probe_leaf_sizing: clknet_1_1__leaf_u_gather.u_entry_queue.g_row[10].row_clk  137.6 ps  BUFx24_ASAP7_75t_L  16 sinks  64.6 um
  probe_leaf_sizing: clknet_1_0__leaf_u_gather.u_entry_queue.g_row[42].row_clk  114.7 ps  BUFx24_ASAP7_75t_L  15 sinks  78.4 um
  probe_leaf_sizing: clknet_gate_tap_6                                             76.3 ps  BUFx12f_ASAP7_75t_L 12 sinks  43.3 um
  (41 more entry-queue row leaves of 12 to 16 registers over 53 to 73 um, 50 to 80 ps;
   5 more gate taps, 51 to 62 ps; one beat-buffer lane leaf, 51.8 ps)

Each entry-queue row's gated clock has two leaves of 12 to 16 registers
spread over 55 to 78 um of half-perimeter, each driven by the largest
buffer. As in the slice, the wire sets the slew, and the leaves are routed
mostly on M2 and M3 (see the probe of the clock nets' global route above).
The new step ``flow/bootes_agu/leaf_split.tcl``, after the gate taps and
ahead of the leaf balance, cuts each clock net whose loads are all clock
pins and spread over more than 40 um into two halves along its longer
side; the far half moves to a copy of the leaf's buffer on the same parent
net, so that no register changes depth, and each buffer goes to the centre
of its half. Run 19 carries it.

Run 19: leaf split, on the repaired slice's views
=================================================

Run 19 (flow of commit 8d94be8 with the leaf split, a second checkout,
``build/bootes_agu_19``) is built from synthesis on the views of slice run
N after its repair on the routed database, the slice that signs off. From
its logs::

  leaf_split: pass 1 cut 67 leaves over 40.0 um
  leaf_split: pass 2 cut 72 leaves over 40.0 um
  leaf_split: 139 buffers added
  leaf_balance: registers mean 386.5 ps at SS, groups from 373.1 to 416.9 ps, 776 delay buffers in all
  post_cts: core_clk slow registers 10921, clock arrival min 529.3 p10 534.8 mean 545.3 p90 557.7 max 576.2 ps
  post_grt: before: setup -37.2 ps, hold -17.2 ps, 60 slew and capacitance violations
  post_grt: setup: setup +25.0 ps (86 endpoints)
  post_grt: hold: setup +1.9 ps, hold -6.0 ps (499 endpoints, 30 buffers; RSZ-0064)
  post_grt: 0 ports buffered

No overflow; 964,055 um. The probe on its global route, slow corner::

  probe_leaf_sizing: 841 clock nets, worst 106.4 ps
  probe_leaf_sizing: clknet_1_0__leaf_u_gather.u_entry_queue.g_row[6].row_clk  106.4 ps  BUFx24_ASAP7_75t_L  12 sinks  63.6 um
  probe_leaf_sizing: 2 drivers one size up, worst 106.4 ps, 12 pins over 60 ps

105 pins over 60 ps fell to 12. The leaves that still stand over 50 ps
were not cut because one of their loads is no clock pin: the tree
builder's dummy loads (``clkload526``, an ``INVx4`` with its output open,
on row 6's leaf; ``clkload467``, a ``BUFx2``, on row 10's; ``clkload8``, an
``INVx11``, on ``clknet_leaf_191_net918``, whose pins span 75 um). The
split step should count such loads with the clock pins; not yet in a run.

Detailed routing of run 19 reached no violation in nine iterations (2 h 43
min on 8 threads, beside top run 17's routing and sign-off)::

  [INFO DRT-0199]   Number of violations = 36649.
  [INFO DRT-0199]   Number of violations = 8776.
  [INFO DRT-0199]   Number of violations = 7662.
  [INFO DRT-0199]   Number of violations = 407.
  [INFO DRT-0199]   Number of violations = 39.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

Wire length 846,166 um. The flow's final report then stopped on its own
parasitics::

  [ERROR STA-1670] build/bootes_agu/results/6_final.spef line 47887, syntax error

at ``*47874 leaf_split_2_clknet_1_1__leaf_u_gather_u_entry_queue_g_row\_0\__row_clk_net``:
the leaf split named its nets and buffers from the leaves' names, whose
brackets are escaped, and kept the backslashes. No GDS was written and run
19 was not signed off. The step now drops the backslashes (checked on run
17's tree database: 136 split nets, none with a backslash); the fix is not
yet in a run.
