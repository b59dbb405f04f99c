=============
Slice routing
=============

These runs took ``agu_slice`` from the tree to detailed routing with
``flow/run_agu_slice.sh finish`` on 4 threads, from the placement of run E
(``slice-place.rst``). Each was stopped at the stage named in the table, and
each stop decided the next run.

Global routing after the tree
=============================

Run F built the tree with the flow's double-spaced rule on its root nets.
Global routing then ran its extra iterations for an hour, taking the rule off
a few nets at a time::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_scale_queue.gen_entry\[23\].entry_clk
  [INFO GRT-0102] Start extra iteration 23/30

Run G built the tree without the rule and capped the iterations at 15.
Global routing ended with 150 gcells over by one, 112 of them on M5, east of
the scale memories (x 49 to 62 um, y 80 to 100 um)::

  M5              463892        165633           35.71%             0 /  3 / 112
  Total          1860427        683215           36.72%             4 /  4 / 150

The repair after global routing then inserted 229 buffers, and the router's
incremental pass after it did not end within 50 minutes. Run H counts all M5
tracks and 95% of M6 in global routing (``pre_global_route.tcl``), since only
the memory pin wires use them there; the placer keeps the floorplan's
derating. That routed with no overflow::

  M5              558684        166573           29.82%             0 /  0 /  0
  Total          1955509        654108           33.45%             0 /  0 /  0

Its repair after global routing took the hold buffers off the slice inputs
to recover setup and put them back for hold, and the incremental pass after
that again had not ended after 20 minutes. Repair after global routing is
now left out (``SKIP_INCREMENTAL_REPAIR``), and the flow's incremental pass
without ``-allow_congestion`` stops on any overflow (``GRT-0116``).

Detailed routing
================

Run H's detailed routing stalled at about 12,000 violations::

  [INFO DRT-0199]   Number of violations = 23794.
  [INFO DRT-0199]   Number of violations = 15099.
  [INFO DRT-0199]   Number of violations = 15397.
  [INFO DRT-0199]   Number of violations = 13014.
  [INFO DRT-0199]   Number of violations = 12273.
  [INFO DRT-0199]   Number of violations = 11969.

All 11,969 markers of its fifth iteration lay between x 40 and 70 um and y 80
and 130 um, beside the scale memories' pin edge. The placed cells there
filled 83% of the sites, against 40% further east: the scale queue's 450
flops and the scale read multiplexers, pulled to the memories' read data.

.. list-table:: Site use beside the scale memories after placement
   :header-rows: 1

   * - Window (um)
     - Run H
     - Partial blockage at 50%
     - Partial blockage at 30% (run I)
   * - x 47-57, y 88-100
     - 83.1%
     - 78.5%
     - 34.2%
   * - x 47-57, y 100-115
     - 83.8%
     - 84.0%
     - 74.5%
   * - x 57-70, y 88-110
     - 83.5%
     - 63.6%
     - 30.1%
   * - x 70-100, y 88-135
     - 40.1%
     - 41.6%
     - 51.8%

Run I holds global placement to 30% of the sites over the 25 um beside the
scale memories (``band_fence.tcl``). The blockage is removed after global
placement, because the legalizer would read it as a full one.

Run I routed clean. Detailed routing took 33 iterations and 52 minutes::

  12634 3078 2659 952 790 688 600 488 371 325 230 146 125 106 106 99 64 64
  35 31 19 3 3 3 3 3 3 1 1 1 1 1 0

It left 331,825 um of signal wire. The routed slice fills 62.2% of its rows
(``scripts/check_floorplan_slice.tcl``), against 53% at placement and the
plan's target of 53%: the tree, 40 hold buffers and the legalized
blockage area added the rest. The widest pin channel is 7.49 um (limit
10 um), and the three chains hold 1,492, 1,492 and 1,491 flops.

.. image:: pictures/agu_slice_route.png

Sign-off
========

``signoff run signoff/agu_slice.toml -j 4 --record`` on run I (20 minutes)
passed every check but three, whose rows now stand in ``signoff/pending``::

  OPEN  electrical   6 of 13 items passed
        fail slew/func/SS: 409 pins over; worst _24373_/B 0.9097 ns (at most 0.32)
        fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]
  OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.087492 ns (at least 0), wr_data[103] to u_write.write_data[103]$_DFF_P_/D; 41 of 10248 endpoints miss
        fail hold/func/FF: -0.012701 ns (at least 0), wr_bank[0] to u_write.write_bank[0]$_DFF_P_/D; 48 of 10248 endpoints miss
  OPEN  clocks       8 of 10 items passed
        fail slew/func/TT: 62.202 ps (at most 60), u_scale_queue.head_entry[23]$_DFFE_PP_/CLK; 1 of 4475 pins over

.. list-table:: Slice run I at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF (func)
     - -87.5 / +44.7 / +119.5 ps
   * - Hold slack, SS / TT / FF (func)
     - +20.2 / +2.5 / -12.7 ps
   * - Clock skew, port skew
     - 34.9 ps, 19.0 ps
   * - Static IR drop, VDD
     - 0.44% (3.1 mV)
   * - Power on the workload
     - 84.2 mW, 74.4 mW of it in the memories
   * - Router violations, DRC beyond the stock markers
     - 0, 0
   * - Cells placed, cell area
     - 21,497, 3,828 um2

The slew misses and the input setup misses come from leaving repair after
global routing out, and the hold cells at the inputs from the slice's zero
minimum input delay. Neither was repaired on the routed database in this run.

Run J: derived port budgets and the routed-database repair
==========================================================

Run J rebuilds the slice from synthesis with the port budgets derived from
the top (``doc/budgets.rst``; commit ae2287f), in place of 65% at every
port with a zero minimum, into ``build/agu_slice_j`` on 4 threads. The
write inputs' budget falls from 65% to 43% of the period, which gives the
path from ``wr_data`` to its register the 206 ps that run I missed by
87.5 ps; the negative minimums (-1% on inputs, down to -4% on the scale
return outputs) ask for more hold delay instead. The tree step put 4,271
hold buffers in (run I: 40 at that step). Global routing: no overflow,
380,246 um.

Detailed routing took 53 minutes and left one marker from its 22nd
iteration to its 64th::

  violation type: Metal Spacing
        srcs: net:_04926_ net:VSS
        bbox = (158.9250, 108.5230) - (158.9400, 108.5570) on Layer M3

The net is the output of the inverter ``_16618_``, whose cell (x 158.706 to
158.868 um) sits under the VSS strap on M5 (x 158.820 to 158.940 um), where
the M2 to M5 via stack of the rail leaves the router no room on M3.

The repair stage (``flow/run_agu_slice.sh eco``, commits 3b59447 and
40f07d9) extracts the routed database in a session of its own and reads it
against the derived budgets::

  before slow: setup WNS -24.2 ps, hold WNS 19.1 ps
  before fast: setup WNS 145.2 ps, hold WNS -5.5 ps
  before: 265 slew, 0 capacitance misses

The setup miss is ``scan_in[0]`` to the first flop of a chain in ``func``,
behind a hold cell: the scan ports keep 65% with a zero minimum in that
mode. The worst slew, 0.74 ns, is on the inverter from ``scan_mode`` to the
memories' chip enables, which ``repair_design`` passes over because case
analysis holds it constant. The repair buffered the three ``scan_out``
ports, repaired 46 nets for slew with a 10% margin, sized that inverter from
INVx1 to INVx8 and inserted 325 hold buffers, then routed the whole slice
again.

Two ways of routing the repaired slice failed first, on slice run I's
database:

* extracting in the repair session itself left the detailed router with
  2,849 nets reported as ``checkConnectivity break`` and a crash (SIGSEGV);
* taking the wires off the 958 changed nets alone, between
  ``global_route -start_incremental`` and ``-end_incremental``, left the
  router at 2,789 violations after six iterations, against 688 for run I's
  route from nothing.

Routing the whole repaired slice again reached one marker by its 22nd
iteration, as in the flow, and the iterations past the 40th took 8 minutes
each, so that run was stopped at its 43rd. The stage now routes 20
iterations; on run J that left two markers at the same place, both M3
shorts to VDD beside the VDD strap on M5 (x 159.03 um, y 106.1 and 107.2
um)::

  eco: 2 routing violations after the ECO's detailed route

A marker step of commit 40f07d9 then moved the cells beside the markers and
routed their nets again. Moving the two cells on the markers' nets by 1 um
left one marker for a further 20 iterations; moving all 91 cells within
1.5 um by 1.5 um left the router at 664 violations after six iterations
(1,900, 844, 742, 672, 665, 664), worse than before, and the step was taken
out again. The spot, under the two M5 straps at x 158.8 to 159.1 um, held a marker
in both routes of run J's placements but none in run I's; why run I's
placement routed there was not examined, and a keep-out for cells under
the strap pair is not tried yet.

Run J with its repair is therefore not the slice that the top uses. The
top (run 11) was built against run I's views, and the slice's sign-off in
this record stays on run I's layout, now judged against the derived
budgets of the committed constraints.

Repair stage on run I
=====================

``flow/run_agu_slice.sh eco ECO_ROUTE_END_ITERATION=64`` on run I's routed
database (flow of commit 6ef2cd5; 64 routing iterations instead of the
stage's 36). Before the repair, by the stage's own extraction::

  eco: before slow: setup WNS -12.0 ps, hold WNS 13.0 ps
  eco: before fast: setup WNS 170.8 ps, hold WNS -22.3 ps
  eco: before: 409 slew, 0 capacitance misses

The repair sized the ``scan_mode`` inverter to the memory chip enables
(``_24369_``, INVx1 to INVx8), added 498 cells and changed 1,023 nets, and
the stage then routed every signal net again. The router's violations by
iteration::

  13133 4009 3480 1228 1069 980 912 865 798 797 562 426 412 412 412 335 301
  2023 685 460 282 158 152 144

From the ninth iteration on, each took 3 to 16 minutes at one thread's pace
(CPU time equal to elapsed time on 4 threads), so the markers stood in one
or a few workers' windows; the stage writes no marker report before it
ends, so where they stood is not known. Run I's own route from global
routing reached 0 in 33 iterations and 48 minutes. The run was stopped at
the 24th iteration (144 violations, 2 h 10 min after the start), once the
top had routed, so that the top's GDS, views and sign-off all rest on run
I's layout. Run I's results were left untouched (the stage writes them only
at its end). The slice's sign-off stays as recorded in ``runs/signoff.csv``.
The stage now writes the marker report after each iteration
(``-drc_report_iter_step 1``); it has not run since.

Run K: repair after global routing
==================================

Run K (flow of commits a88acef to 2a9ff88; built in ``build/agu_slice_k``,
now ``build/agu_slice``) is the first slice run with the repair after global
routing of ``flow/common/post_global_route.tcl`` and a buffer at each scan
port. Its first global route repaired slew with ``scan_mode`` still held
constant, which left the scan-mode inverter to the memory enables at 0.83 ns::

  _24379_/B                             320.00  829.67 -509.67 (VIOLATED)

That route was stopped in detailed routing, ``scan_mode`` freed for the
slew repair, and the stage run again from the tree's database::

  post_grt: before 558 slew and capacitance violations   (setup +23.9, hold -4.9 ps)
  post_grt: design 0 slew and capacitance violations     (hold -7.9 ps)
  post_grt: setup: no setup violations found
  post_grt: hold: setup +10.5 ps, hold +10.4 ps (151 endpoints, 163 buffers)

The tree step inserted 4,252 hold buffers (4,036 endpoints, most on the
memories' inputs). Detailed routing reached no violation in 17 iterations (11,845, 3,273,
2,994, 901, 423, 290, 220, 188, 172, 150, 69, 60, 21, 18, 17, 17, 0), 30
minutes on 4 threads. Views from the routed database: the LEF is identical to run I's,
and the insertion delays are 251.1, 194.2 and 162.1 ps at SS, TT and FF
(run I: 253.3, 196.6, 164.5).

Sign-off, ``signoff run signoff/agu_slice.toml -j 4 --record`` (10 min)::

  SIGNOFF OPEN agu_slice (not signed off): 24 passed; open: slack, clocks, electrical

* electrical: 7 pins over 0.32 ns at SS (worst ``_14147_/C`` 0.356 ns;
  run I: 409, worst 0.910 ns); ten inputs meet logic with no buffer
  (``cfg_bias[0..3]``, ``cfg_inject[0]`` and five more).
* slack: setup -44.6 ps at SS at ``wr_data[236]`` to
  ``u_write.write_data[236]`` (4 endpoints): two HB4xp67 hold buffers drive
  the long wire from the port (0.17 and 0.26 ns), which detailed routing
  made 55 ps slower than the global route's estimate; shift-mode hold
  -68.0 ps at SS at ``rst_n`` to ``reset_n`` (8 to 9 endpoints), which the
  flow does not time (functional minimum 10% of the period, shift 0).
  Functional hold passes at every corner (run I: -22.1 ps at FF).
* clocks: clock slew 82.9 ps at TT at ``u_scale_queue.write_pointer[2]``,
  7 of 4,475 pins over 60 ps (run I: 62.2 ps at one pin).

IR, DRC, LVS, equivalence, gate-level simulation, crossings and the rest
pass as on run I.

Run L: shift-mode input budgets and port buffers
================================================

Run L (flow of commit 89c1f40, ``build/agu_slice_l``) adds the shift-mode
input budgets to the flow's hold repair, 30 ps of setup in hand after
global routing, and a buffer at any port still meeting logic. Two earlier
tries of its global-route stage failed and were taken out:

* port buffers made before the router's incremental session: SIGSEGV in
  ``grt::GlobalRouter::addDirtyNet`` at the next legalization;
* port buffers inside the session but ahead of the hold repair, with
  inverters counted as logic: 279 buffers at the pin edge, then
  ``[ERROR GRT-0232] Routing congestion too high`` after 16 minutes.

With the step last and inverters counted as buffers::

  post_grt: before: setup +23.4 ps, hold -3.3 ps, 558 slew and capacitance violations
  post_grt: setup: setup +31.6 ps (3 endpoints repaired against the 30 ps margin)
  post_grt: hold: setup +6.5 ps, hold +13.9 ps (133 endpoints)
  post_grt: 1 ports buffered

Detailed routing reached no violation in 36 iterations, 41 minutes on 4
threads; wire length 337,849 um.

Views from the routed database, one session a corner
(``SLICE_BUILD=build/agu_slice_l VIEW_SOURCE=6_final flow/run_agu_slice.sh
views``): the LEF differs from run K's only in the upper edge of the M1 to
M6 obstructions (138.479 against 138.524 um), the pins are the same; the
insertion delays are 250.0, 193.3 and 161.3 ps at SS, TT and FF. Run L then
took the place of run K in ``build/agu_slice`` (run K kept in
``build/agu_slice_k``), and top run 16 reads its views.

Sign-off, ``signoff run signoff/agu_slice.toml -j 4 --record`` (11 min)::

  SIGNOFF OPEN agu_slice (not signed off): 24 passed; open: slack, clocks, electrical

* slack: setup -41.5 ps at SS at ``wr_data[138]`` to
  ``u_write.write_data[138]`` (3 of 10,248 endpoints, 82.3 ps in all; run
  K: -44.6 ps, 4 endpoints), the same hold buffers on the port's long
  wire. Shift-mode hold now passes at every corner (run K: -68.0 ps at SS
  at ``rst_n``); the worst hold is +2.6 ps at FF in both modes.
* electrical: 11 pins over 0.32 ns at SS, worst ``_14109_/C`` 0.354 ns
  (run K: 7, 0.356 ns); TT and FF pass. Every port now meets a buffer
  (``port_buffers`` passes; run K: ten inputs without one).
* clocks: clock slew 82.7 ps at TT at ``u_scale_queue.write_pointer[2]``,
  6 of 4,475 pins over 60 ps (run K: 82.9 ps, 7 pins). Port skew 21.7 ps
  at FF against 46.9.

IR drop 0.44% (3.1 mV), DRC 0, LVS, equivalence, gate-level simulation,
crossings and the rest pass. Power 84.4 mW, 74.4 of it in the memories.

Run L built again on a new machine
==================================

The build folder does not outlive its machine. On a new one, run L was built
again from commit 2f1b508 (``flow/run_agu_slice.sh finish``, 4 threads; the
flow files that the slice reads are those of run L, apart from the scan
stitch's ``global_connect`` of commit f069a1b, which moves no cell). Every
figure read back equals run L's::

  post_cts: core_clk slow registers 4475, clock arrival min 307.5 p10 318.2 mean 324.6 p90 330.2 max 343.7 ps
  post_grt: before: setup +23.4 ps, hold -3.3 ps, 558 slew and capacitance violations
  post_grt: hold: setup +6.5 ps, hold +13.9 ps
  [INFO DRT-0199]   Number of violations = 0.      (36th iteration)
  Total wire length = 337849 um.
  views: mean register clock arrival 250.0 ps at slow (193.3 typical, 161.3 fast)

The flow took 83 minutes in all; detailed routing took 66 of them, against
41 on the first machine. The sign-off run (15 minutes) gives the same
verdict, failures and figures as run L's: 24 passed, open slack (-41.5
ps), clocks (82.7 ps) and electrical (11 pins); power 84.4 mW, IR drop
0.44%, 337,849 um of wire.

Why ``wr_data`` misses setup
----------------------------

The three failing endpoints each have two ``HB4xp67`` hold buffers between
the port and its register. They come from the tree step's hold repair,
which started from -75.5 ps on the ``wr_data`` registers and inserted 4,282
hold buffers (``4_1_cts.log``). Read on the routed database at FF with
sign-off's constraints (a probe of ``report_checks -path_delay min``, not
kept), the path from ``wr_data[138]`` holds by +134.0 ps: the second buffer
was not needed there. At the tree step, with placement parasitics, the same
path held by +91.7 ps and met setup by +80.3 ps at SS, so the repair's
setup guard let it pass. Routing then cost 122 ps of setup:

============================  ==============  ================
At SS                         tree step       sign-off
============================  ==============  ================
first hold buffer             165.9 ps        174.4 ps
second hold buffer            180.6 ps        253.3 ps (0.24 ns slew, 10 fF)
register setup time           26.0 ps         48.3 ps
setup slack                   +80.3 ps        -41.5 ps
============================  ==============  ================

The second buffer, an ``HB4xp67`` of the weakest drive, stands near the
port and drives the port's long wire to the register. A next slice run
should keep the hold repair's delay beside the register, or size the
buffer that drives the long wire, and give the tree step's setup guard the
routed wire's cost. Not yet in a run.

Clock leaf layers
-----------------

``runs/probes/clock_guides.tcl`` on run L's ``5_1_grt.odb`` (see
``runs/top-route.rst``, probe of the clock nets' global route) shows the
same split as at the top: the 131 tree nets have no guide over 5 um below
M4, and the 373 leaf nets have 17.6 mm of guides on M2 and M3 (361 guides
over 5 um) against 3.3 mm on M4 to M6. Whether this alone makes the 82.7 ps
of clock slew at ``u_scale_queue.write_pointer[2]`` was not examined.

Run M: the port-buffer step that keeps each port on its own net
===============================================================

Run M (flow of commit 223a901, ``flow/run_agu_slice.sh finish``, 4 threads,
on a new machine) carries the fix of the ports step after global routing
(``flow/common/post_global_route.tcl``, see ``top-route.rst``, run 16). The
slice's step buffers one input, whose handling the fix leaves as it was, so
run M repeats run L: the same tree (mean 324.6 ps at SS), global route and
repair figures, 36 iterations of detailed routing (42 minutes) and
337,849 um of wire. It was not signed off; run N took its place.

Memory clock pins on leaves of their own
----------------------------------------

``runs/probes/clock_leaf_sizing.tcl`` on run M's global route, TT alone
(``CORNERS=typical``), lists every clock net whose worst register clock
pin is over 50 ps::

  probe_leaf_sizing: 373 clock nets, worst 91.8 ps
  probe_leaf_sizing: clknet_leaf_9_clk_regs     52.4 ps  BUFx24_ASAP7_75t_L  17 sinks  42.7 um
  probe_leaf_sizing: clknet_leaf_8_clk_regs     91.8 ps  BUFx24_ASAP7_75t_L  21 sinks  70.1 um
  probe_leaf_sizing: clknet_leaf_70_clk_regs    61.8 ps  BUFx24_ASAP7_75t_L  17 sinks  65.7 um
  probe_leaf_sizing: clknet_leaf_69_clk_regs    72.1 ps  BUFx24_ASAP7_75t_L  13 sinks  35.9 um
  probe_leaf_sizing: clknet_leaf_7_clk_regs     63.6 ps  BUFx24_ASAP7_75t_L  15 sinks  57.1 um
  probe_leaf_sizing: 0 drivers one size up, worst 91.8 ps, 8 pins over 60 ps

All five are leaves on which the tree step had hung a memory's clock pin
(``4_1_cts.log``: ``u_bank0_scale``, ``u_bank0_elem_hi``,
``u_bank1_elem_hi``, ``u_bank1_scale``, ``u_bank3_scale``), and each is
already driven by the largest buffer, so the slew comes from the wire that
the memory's pin on the macro's far edge adds to the register leaf, not
from the drive. The step in ``flow/common/post_cts.tcl`` now gives each
memory a buffer of its own: a copy of the nearest register leaf's buffer,
on that buffer's parent net, placed beside the memory's clock pin. The
memory stays on the register tree at the same depth.

A second probe, the tree step's clock wire estimate on M3 rather than M5
(``CLOCK_WIRE_LAYER=M3`` on a copy of run M's placement,
``build/agu_slice_m3``, memories hung as before), gave 361 clock nets and
a worst of 29.9 ps at global route, but setup -5.0 ps and hold -6.0 ps
after the repair; not pursued, and why it also helps was not examined.

Run N: memories on leaves of their own
======================================

Run N (flow of commit 8d94be8, 4 threads) differs from run M only in the
memory clock buffers. From its logs::

  post_cts: u_bank0_scale.u_macro/clk on clknet_memory_u_bank0_scale_u_macro, driven by
            clkbuf_memory_u_bank0_scale_u_macro (BUFx24_ASAP7_75t_L) on clknet_3_2__leaf_clk_regs,
            the parent of clknet_leaf_8_clk_regs
  post_cts: core_clk slow registers 4475, clock arrival min 307.5 p10 319.3 mean 325.2 p90 331.0 max 345.7 ps
  (run M:                                             min 307.5 p10 318.2 mean 324.6 p90 330.2 max 343.7 ps)
  [INFO RSZ-0032] Inserted 4196 hold buffers.      (tree step; run M: 4282)
  probe_leaf_sizing: 373 clock nets, worst 26.7 ps  (global route, TT; run M: 91.8 ps)
  post_grt: before: setup +26.9 ps, hold -1.4 ps, 560 slew and capacitance violations
  post_grt: hold: setup +40.8 ps, hold +6.2 ps     (run M: +6.5 and +13.9 ps)
  post_grt: 1 ports buffered

Detailed routing reached no violation in 12 iterations, 22 minutes on 4
threads (run M: 36 iterations, 42 minutes); 332,470 um of wire, 265,999
vias. The flow took 34 minutes in all.

Sign-off of run N, ``signoff run signoff/agu_slice.toml -j 4 --record``
(10 minutes)::

  SIGNOFF FAIL agu_slice (not signed off): 24 passed; failed: slack, clocks; open: electrical
  fail pending/*: nothing fails under the pending row agu_slice:slack: remove the row
  fail pending/*: nothing fails under the pending row agu_slice:clocks: remove the row

* slack and clocks fail only on their pending rows: setup +9.5 ps at SS,
  +121.8 at TT, +168.6 at FF; hold +34.3, +20.6 and +6.4 ps, the same in
  shift mode (shift setup at least +2.99 ns). Clock slew 27.6 ps at TT
  (run L: 82.7 ps), skew 42.4 ps, port skew 24.4 ps. The worst setup
  path is now ``rd_bank[1]`` to ``u_read.rd_bank_q[1]``, through two
  ``HB4xp67`` hold buffers; the ``wr_data`` paths of run L meet setup
  (the tree step's hold repair differs, 4,196 buffers against 4,282; the
  change on those paths was not examined).
* electrical: 6 pins over 0.32 ns at SS, worst ``_14121_/C`` 0.376 ns,
  driven by ``_14120_`` (AO22x1) on a memory read-data select; 0.241 ns at
  TT, so the drive, not the wire, sets it. The repair after global routing
  had left no pin over its 10% margin.
* IR drop 0.89% (VSS, 6.2 mV; run L 0.44%), worst at two of the new
  memory clock buffers, which stand side by side at (49.46, 87.48) at the
  logic band's lower edge. It passes the 1% limit.

Power 84.5 mW; cell area 3,885.6 um2.

Run N with repair on its routed database
----------------------------------------

The repair stage on the routed database (``flow/common/eco_repair.tcl``,
``flow/run_agu_slice.sh eco``) ran on a copy of run N
(``build/agu_slice_eco``), 4 threads. It reads the routed wires' parasitics
from the flow's own extraction, which read as sign-off does (setup +8.5 ps
at slow against sign-off's +9.5, hold +6.3 ps at fast against +6.4)::

  eco: before slow: setup WNS 8.5 ps, hold WNS 34.3 ps
  eco: before fast: setup WNS 168.5 ps, hold WNS 6.3 ps
  eco: before: 6 slew, 0 capacitance misses
  [INFO RSZ-0034] Found 19 slew violations.          (10% margin)
  [INFO RSZ-0039] Resized 6 instances.
  [INFO RSZ-0038] Inserted 17 buffers in 17 nets.
  [INFO RSZ-0046] Found 75 endpoints with hold violations.   (15 ps margin)
  [INFO RSZ-0032] Inserted 97 hold buffers.
  eco: 22003 cells locked, 114 new
  eco: 243 nets changed by the repair

The first try routed only the changed nets among the kept wires
(``ECO_REROUTE=changed``). The router stopped in its first iteration::

  [ERROR DRT-1231] Pin u_reorder.gen_entry\[1\].stored_data\[14\]$_DFF_P_/SE does not have access point

on a register that the repair had not touched. The stage now has a third
mode, ``ECO_REROUTE=guides``: the changed nets get new guides from the
global router's incremental session, every other net keeps its guides, and
every signal wire is taken off, so that the detailed router starts from
the guides alone. With it, detailed routing reached no violation in 9
iterations (332,664 um), and the stage's own extraction afterwards::

  eco: after slow: setup WNS 22.4 ps, hold WNS 35.1 ps
  eco: after fast: setup WNS 169.7 ps, hold WNS 4.9 ps
  eco: after: 0 slew, 0 capacitance misses

The stage took about 20 minutes. ``make signoff`` now runs it after the
slice's flow (``make slice-eco``), and the slice's views come from its
result: against run N's views the LEF is the same, the timing models move
by about 1 ps, and the insertion delays are 249.3, 192.7 and 160.9 ps at
SS, TT and FF (run N: 249.9, 193.3, 161.4).

Sign-off of run N with the repair, ``signoff run signoff/agu_slice.toml -j 4
--record``, with the slice's three pending rows removed. A first run from a
second checkout of the same commit, which has no locked limits beside it,
gave SIGNOFF PASS with 26 checks and the lock check not applicable; the
run from this checkout, once run N's repaired result had taken the place
of run N in ``build/agu_slice`` (run N as routed kept in
``build/agu_slice_n``), gave the same figures and (14 minutes)::

  SIGNOFF PASS agu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

* setup +22.5 ps at SS, +122.2 at TT, +169.3 at FF; hold +35.1, +21.2 and
  +5.6 ps, the same in shift mode; shift setup at least +2.99 ns.
* slew and capacitance within their limits at every corner; clock slew
  27.1 ps at TT, skew 41.9 ps, port skew 24.5 ps against 46.9.
* IR drop 0.89% (6.3 mV), DRC 0, LVS, equivalence, gate-level simulation,
  crossings and the rest pass. Power 84.5 mW; cell area 3,896.5 um2;
  22,123 placed cells.

Slice run N against the routed top's budgets
============================================

``scripts/port_budgets.sh`` on slice run N with its repair and top run 20
with its repairs and threshold swaps showed that the check had merged the
catch-all ``"*"`` entry of ``signoff/agu_slice.toml`` (65%) into every
group. With each group held to its own entry, it failed on seven groups::

  port_budgets: summary: FAIL func drain output: the top takes 51% of the period, the slice is built for 39%
  port_budgets: summary: FAIL func configuration input: the top's earliest is 9.12% of the period at u_slice0/cfg_inject[1], the slice assumes 11%
  port_budgets: summary: FAIL func status output: the top takes 36% of the period, the slice is built for 25%
  port_budgets: summary: FAIL shift scan output: the top's earliest is 0.72% of the period at u_slice3/scan_out[0], the slice assumes 1%

with reset, write and the drain inputs besides. The slice's constraints
(``flow/sdc/agu_slice_func.sdc``, ``signoff/agu_slice.toml``) now take the
routed figure wherever it is wider than the tree estimate, and never a
narrower one. A trial with the write inputs at the routed 49%
(``signoff run --only slack,sdc,constrained``) missed setup::

  fail setup/func/SS: -0.032202 ns (at least 0), wr_data[181] to u_write.write_data[181]$_DFF_P_/D; 4 of 10248 endpoints miss, by 0.06582 ns in all

so the write inputs stay at 43% and remain the check's one failure. With
the other groups widened, slice run N signs off unchanged (``signoff run
signoff/agu_slice.toml -j 4 --record``, 14 minutes)::

  SIGNOFF PASS agu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those above: setup +22.5 ps at SS, hold +5.6 ps at FF,
output hold +29.5 ps at FF. The port budget check afterwards::

  port_budgets: summary: FAIL func write input: the top takes 49% of the period, the slice is built for 43%

Flat timing passes on the write paths, so both levels together have the
time; a slice run built to 49% would settle the split.

Probe: a slice built to the routed write budget
===============================================

A slice run in a folder of its own (``build/agu_slice_w``, 4 threads, 45
minutes to GDS) took the committed flow with the write inputs at 49% in a
copy of the functional constraints, the routed top's figure. Its repair
after global routing reported ``worst slack max 31.3`` and ``worst slack
min 10.9``. Sign-off's slack and electrical checks on its final database,
against a copy of ``signoff/agu_slice.toml`` with the same budget::

  PASS  slack        36 of 36 items passed, 81 s
  FAIL  electrical   11 of 13 items passed, 81 s
        fail slew/func/SS: 10 pins over; worst _15196_/A 0.3386 ns (at most 0.32), _25138_/B 0.3375 ns (at most 0.32)

Setup is +19.8 ps at SS (``wr_bank[1]``) and hold +10.4 ps at FF, so a
slice built to 49% closes timing. The slew pins are of the kind that the
repair on the routed database fixed on slice run N, but here that repair
(``ECO_REROUTE=guides``) stopped in its incremental global route::

  eco: 113 nets changed by the repair; routed again: guides
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The committed budget stays at 43%, and the probe's database is not used
by the top. A slice run built to 49% needs its repair to route, and the
top built again on its views.

Slice run P: the outline for 53% and the routed write budget
============================================================

Slice run N filled 63.3% of its rows against the plan's 53%. The outline had
been sized from the placed cell area (about 3,240 um2), and the tree, the
hold buffers on the memory inputs and the repair after routing add about a
fifth to it. The slice is now 28 rows taller (165.92 x 146.92 um), sized for
53% with run N's routed area of 3,919 um2, and the spine is widened to
89.2 um so that the die keeps a width of 1.3 times its height (421.09 x
323.84 um). The same run takes the write inputs at 50% of the period, one
point above the 49% that the routed top 20 called for, since the taller
die lengthens the write broadcast to the upper slices.

The flow ran unchanged otherwise (``make slice-final``, 4 threads, 39
minutes to GDS). Global routing ended without overflow (368,576 um), and
the repair after it reported::

  post_grt: design, worst of both corners:
  worst slack max 41.0
  worst slack min 2.1

Detailed routing ended with no violation after 8 iterations (325,617 um).
With the wider band, the repair on the routed database routed from the
kept guides, where the probe built to 49% in the old outline had stopped
with GRT-0232. One pass left a hold miss and four slew pins, so ``make
slice-eco`` now runs a second pass on the first's result:

.. table:: Repair on the routed database, flow extraction

   ============  ==========  ==========  ==========
   Figure        Routed      First pass  Second pass
   ============  ==========  ==========  ==========
   Setup, SS     -7.6 ps     +14.0 ps    +14.7 ps
   Hold, FF      +9.6 ps     -1.0 ps     +13.7 ps
   Slew misses   58          4           0
   New cells                 67          23
   ============  ==========  ==========  ==========

The -7.6 ps at ``wr_bank[1]`` came from a hold buffer (HB4xp67, 274 ps)
behind a long input wire at 0.38 ns of slew. The first pass's slew repair
fixed the wire, and its hold buffers on ``wr_scale[5]`` fell 1 ps short
once routed.

The whole sign-off run on the result (``signoff run
signoff/agu_slice.toml -j 4 --record``, 14 minutes)::

  SIGNOFF PASS agu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. table:: Slice run N and slice run P, sign-off figures

   ===========================  ==============  ==============
   Figure                       Run N, repair   Run P, two passes
   ===========================  ==============  ==============
   Outline                      165.92 x 139.36 165.92 x 146.92
   Write inputs built for       43%             50%
   Utilization, routed          63.3%           52.8%
   Setup, SS func               +22.5 ps        +17.7 ps
   Setup, TT / FF               +122.2 / +169.3 +135.0 / +178.8
   Hold, FF                     +5.6 ps         +13.7 ps
   Hold, SS / TT                +35.1 / +21.2   +27.6 / +22.5
   Static IR drop               0.89%           0.83% (VSS)
   Clock skew, port skew        41.9, 24.5 ps   29.7, 14.7 ps
   Wire length                  332,664 um      325,821 um
   Cell area                    3,896.5 um2     3,898.1 um2
   ===========================  ==============  ==============

The worst setup path is now ``wr_data[246]``, built for the wider write
budget. The floorplan check on the routed database reads::

  pass utilization 52.8% (3925 um2 of cells over 7428 um2; rows hold 7401 um2), target 53% +- 3

Before the tree the same check reads 43.3%. It now scales a placed area by
this run's growth from placement to routing (3,217 to 3,925 um2, a ratio
of 1.22) and holds the projection, 52.8%, to the target, so that CI, which
stops at placement, judges the outline as it will be routed. The case
``floorplan_slice_large_flops`` (every scan flop at four times the drive)
fails it at 59.3%.

Not yet run on slice run P: the port budget derivation, flat timing, the
clock skew across both levels and the IR split, which need the top built
on its views (top run 22).

Slice run P against the budgets of top run 23
=============================================

``scripts/port_budgets.sh`` on slice run P and top run 23 with its repair
and swaps failed on the reset inputs (the top takes 67% of the period
against 54%) and the configuration inputs (56% against 51%, and an
earliest change at 8.28% of the period against 9%); see
``doc/budgets.rst``. Both groups were widened in
``flow/sdc/agu_slice_func.sdc`` and ``signoff/agu_slice.toml`` and slice
run P, routed as it is, was signed off again against them.

With the reset inputs at 67% and the configuration inputs at 8 and 56,
one item failed (``signoff run signoff/agu_slice.toml -j 3``)::

  fail setup/func/SS: -0.049826 ns (at least 0), rst_n to reset_n$_DFF_P_/D; 1 of 10248 endpoints miss, by 0.04983 ns in all
  SIGNOFF FAIL agu_slice (not signed off): 26 passed; failed: slack, record

With the reset inputs at 60% and the configuration inputs at 8 and 56::

  SIGNOFF PASS agu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup at SS is now +15.8 ps, at ``rst_n`` to ``reset_n``; TT +129.2 ps
and FF +178.8 ps. Hold is unchanged (+13.7 ps at FF). The reset group
stays open in the port budgets (67% derived, 60% built).

Slice run P against top run 24's budgets
----------------------------------------

Top run 24 takes 49% of the period at the reset inputs, 57% at the
configuration inputs and 57% at the write inputs (``doc/budgets.rst``).
With the write inputs at 57% and the configuration inputs at 57%, slice
run P missed setup on the write inputs alone
(``signoff run signoff/agu_slice.toml --only slack -j 3``)::

  fail setup/func/SS: -0.047909 ns (at least 0), wr_data[246] to u_write.write_data[246]$_DFF_P_/D; 17 of 10248 endpoints miss, by 0.2939 ns in all

The write inputs therefore stay at 50%, and the configuration inputs are
widened to 8 and 57. The whole run on these constraints, with the bench of
commit 556065e (``signoff run signoff/agu_slice.toml -j 4``)::

  SIGNOFF PASS agu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup at SS stays +15.8 ps (``rst_n``), hold +13.7 ps at FF.

Slice run Q: the same flow on a new machine
===========================================

Slice run Q is ``make slice-final``, ``make slice-eco`` and ``make
slice-views-final`` from a clean build folder (4 threads), with the
constraints of commit 5509673: the configuration inputs at 8 and 57,
which slice run P had only been signed off against, now also drive the
flow's repair. Global routing ended without overflow (368,786 um), and
detailed routing reached no violation in 7 iterations (10,366, 1,831,
1,720, 185, 37, 7, 0), with 326,346 um of wire.

.. table:: Repair on the routed database, flow extraction (slice run Q)

   ============  ==========  ==========  ===========
   Figure        Routed      First pass  Second pass
   ============  ==========  ==========  ===========
   Setup, SS     +21.2 ps    +4.3 ps     +22.6 ps
   Hold, FF      +1.3 ps     +9.3 ps     +14.4 ps
   Slew misses   40          4           0
   New cells                 290         23
   Nets routed   all, from   all, from
                 guides      guides
   ============  ==========  ==========  ===========

Each pass routed every signal wire again from the kept guides and ended
with no violation. The first pass left four slew pins, as on slice run P,
and the second cleared them.

Top run 25 was started on views written from this run's routed database
before its repair passes, so that the top could be placed while the
passes ran. The abstract is identical, the mean register clock arrival
moved by under 1 ps at each corner, and the pins' own arcs moved by up to
69 ps (``wr_scale[5]``, where the repair added hold buffers). The budget
views that the top is timed against (``doc/budgets.rst``) are unchanged
by it, within 0.8 ps, at every functional input's setup at SS and hold at
FF, because each of those is held to its budget and not to the slice's own
arc. Sign-off and the checks across both levels read the views after the
repair passes.

The whole sign-off run on the result, with the bench of commit a6d9ed2
(``make signoff-slice SIGNOFF_JOBS=4``, 18 minutes)::

  SIGNOFF PASS agu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. table:: Slice runs P and Q, sign-off figures

   ===========================  ==============  ==============
   Figure                       Run P           Run Q
   ===========================  ==============  ==============
   Setup, SS func               +15.8 ps        +23.6 ps
   Setup, TT / FF               +129.2 / +178.8 +132.8 / +178.6
   Hold, FF                     +13.7 ps        +14.4 ps
   Port skew, FF                14.7 ps         16.5 ps
   Clock slew, TT               28.0 ps         29.8 ps
   Static IR drop, VSS / VDD    0.83% / 0.54%   0.84% / 0.54%
   Cell area                    3,898.1 um2     3,917.2 um2
   ===========================  ==============  ==============

The worst setup path is ``wr_data[239]``, against the write budget of 50%.
The record check finds every main figure within 2% of ``runs/signoff.csv``.
