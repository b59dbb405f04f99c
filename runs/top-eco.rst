Top ECO: register crossing
==========================

The ECO starts from top run 25's routed database (``make top-final top-eco
top-abstract top-clock-slew``) and changes the register crossing
(``agu_reg_crossing``) alone. The RTL and flow of run 25 stay as they are.
The change to the RTL and the tests is ``eco/reg_crossing.patch``, which
``make eco-src`` applies to a copy of the sources, and the gates follow it
in ``flow/bootes_agu/eco_reg_crossing.tcl``.

Cause
-----

The mend of commit abfdd14 left three faults in the crossing, each shown by
driving the ports as the interface document describes them:

* A fabric reset and then a core reset during one core register write
  could leave CORE_READY low for good. The fabric reset cleared the AHB
  slave's record of the access, so nothing withdrew the request, and the
  crossing kept it as long as its open flag was high. When the core reset
  closed the crossing before the acknowledge reached the fabric side, the
  request stayed high, and both the open flag and the epoch acknowledge
  waited for it to fall. In the new bench run ``reg_reset`` on the old RTL,
  the first trial never saw CORE_READY again
  (``ERROR PLL lock or core ready never seen in PLL_STATUS``).
* The open flag had an asynchronous clear, so that the crossing closed at
  once while the core clock is stopped. ASAP7 has no scan flop with an
  asynchronous reset, so the flag was on no scan chain, and the scan shift
  check failed on top run 25.
* The reset epoch took the inverse of its synchronized acknowledge in
  reset, and the acknowledge copied the synchronized epoch, through
  synchronizers without reset. With the core clock stopped through a
  reset of both domains, neither ever took a known value in a four-state
  simulation, and CORE_READY never rose there. The gather latency bench had
  been changed to release ``core_rst_n`` first to step round it.

Fix
---

* The fabric side withdraws every request while the crossing shows closed
  (``req_q`` clears on ``!core_ready``), whichever reset came first.
* The open flag ``ready_q`` is a scan flop with a synchronous clear. The
  fabric side and the core registers see ``ready``, an AND of the flag and
  the core reset synchronizer's output, which asserts without a clock edge
  and is held off in scan mode.
* A request and grant handshake replaces the epoch. After each core reset
  the core side raises ``open_req_q`` once the grant ``open_ack_q`` of its
  previous request has fallen, and the fabric side raises the grant only
  while it sees the crossing closed and no request standing. Both are reset
  to 0, so every register of the handshake is known after reset.

This is the third RTL change after the freeze, and its reason is this
report. The patch also adds the bench run ``reg_reset`` (28 writes met by
a fabric reset of 0.3 or 0.6 ns and then a core reset of 0.5 ns 0.05 to
0.7 ns after the fabric synchronizer releases, and 14 met by overlapping
resets of both domains), makes the four-state bench wait for
PLL_STATUS.CORE_READY and fail on a core register write answered ERROR,
and returns the gather latency bench to a release of both resets together.
``reg_reset`` fails on the old RTL and passes on the new, and the
four-state bench fails on the old crossing (``tests/cases/four_state_crossing_epoch.patch``)
and passes on the new.

Gate-level change
-----------------

``flow/bootes_agu/eco_reg_crossing.tcl`` finds each net from the
crossing's registers and checks its function before it uses it. It runs in
the repair pass of ``flow/common/eco_repair.tcl``, which legalizes the new
cells with the others locked, repairs what the change breaks, and routes
the changed nets again. After the route the crossing's registers take the
names that synthesis of the patched RTL gives them
(``eco_reg_crossing_names.tcl``).

.. list-table:: Gate-level change
   :header-rows: 1

   * - Function
     - Cells
   * - request withdrawn while closed
     - an AND2 of the old next state and ``core_ready`` into ``req_q``
   * - open flag
     - SDFHx1 in place of the DFFASRHQNx1 and its tie cell, on the chain
       between the open request and ``ack_q``; NOR3 and OA21 for its next
       state
   * - ``ready`` and its inverse
     - NOR2 and OR2 of the flag's QN and the core reset synchronizer's own
       AND2 (the reset, asserted)
   * - open request (the old epoch register)
     - OA211 for its next state
   * - open grant (the old epoch acknowledge)
     - NAND2 and AOI211 for its next state
   * - old next-state logic
     - 7 gates swept

Passes
------

The first pass took ``ready`` from the end of the core reset tree
(``net16609``), whose root lies 120 um from the crossing. Its extraction
after the route read setup at SS of -44.2 ps, from the reset
synchronizer's second stage through the tree, ``ready`` and the access
strobe into ``err_count_q``::

  eco: after slow: setup WNS -44.2 ps, hold WNS 10.8 ps
  ...
  90.72 1015.75 ^ place16610/Y (BUFx5_ASAP7_75t_SL)
  97.08 1112.83 ^ eco_ready_out/Y (AND2x2_ASAP7_75t_R)
  57.67 1170.50 ^ _60003_/Y (AND3x2_ASAP7_75t_SL)

Its new gates also named their output nets as themselves, which a SPEF
reader takes for pins (``STA-1652 ... pin eco_ready:16 not found``) and
Yosys refuses (``Cannot add cell `\eco_open_ack_blocked' because a signal
with the same name was already created``). The gates now take the reset
from the AND2 beside the synchronizer, 34 um away, and name their nets
``NAME_net``. The pass also added 5 hold buffers at endpoints of run 25
between 9.0 and 10 ps, against the flow's 10 ps margin, which sign-off had
passed; the ECO's pass now repairs hold under 5 ps only, and it added no
buffer. On the first pass's database, sign-off's ``rtl`` check proved the
final netlist equal to the patched RTL, and ``structure`` passed.

The second pass, from the same start (``make top-eco-crossing``, 11
threads beside the CI run), added the 8 gates and the scan flop and no
other cell, and routed 29 changed nets again in 4 iterations (312, 145,
144, 0 violations; 54 minutes), to 864,884 um::

  eco: before slow: setup WNS 20.5 ps, hold WNS 10.5 ps
  eco: before fast: setup WNS 190.2 ps, hold WNS 9.0 ps
  eco: 59089 cells locked, 8 new
  eco: 29 nets changed by the repair; routed again: changed
  eco: 0 routing violations after the ECO's detailed route
  eco: after slow: setup WNS 10.9 ps, hold WNS 10.8 ps
  eco: after fast: setup WNS 189.8 ps, hold WNS 9.1 ps
  eco: after: 0 slew, 0 capacitance misses

The flow's worst setup path at SS (budget views) is now the core reset
synchronizer's AND2, which the open flag's gates load 34 um away, through
the reset buffers into a beat buffer clock gate's enable (+10.9 ps; run
25's worst was +20.5 ps at ``noc_wr_data[146]``).

Sign-off
--------

``signoff run signoff/bootes_agu_eco.toml -j 7 --record`` on the second
pass (commit e614df3) gives SIGNOFF OPEN, 29 passed, open ``ir``::

  PASS  frozen       7 of 7 items passed, 618 s
  PASS  gatesim      24 of 24 items passed, 661 s
  PASS  rtl          6 of 6 items passed, 1091 s
  PASS  drc          3 of 3 items passed, 5387 s
  SIGNOFF OPEN bootes_agu_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

.. list-table:: Top run 25 and the ECO, sign-off figures
   :header-rows: 1

   * - Figure
     - Run 25
     - ECO
   * - setup at SS, func (ps)
     - +22.6
     - +10.9
   * - setup at TT and FF, func (ps)
     - +140.6, +191.2
     - +140.9, +188.6
   * - hold at FF (ps)
     - +7.9
     - +9.8
   * - port skew, clock slew at TT (ps)
     - 36.8, 56.9
     - 36.7, 56.9
   * - wire length (um), router violations
     - 864,855, 0
     - 864,885, 0
   * - cell area (um2)
     - 9,421.6
     - 9,421.7
   * - ``ir``, VDD and VSS (tool row)
     - 2.22%, 3.01%
     - 2.22%, 3.01%
   * - gate-level bench runs
     - 22 of 22
     - 24 of 24

The ``[frozen]`` check passes against run 25: ports, pins, pin order,
outline, placement and clock tree are unchanged apart from the crossing's
registers and the seven swept gates (16 cells added, 16 removed, none
resized or moved, 203 nets routed again, the router's neighbours among
them). The crossings check takes the open flag's synchroniser gated by the
core reset synchronizer, and the reset synchronizer's output into it as a
reset crossing of its own. The ``ir`` row is the command's limit, as on
run 25.

The project's checks on the result (``make checks``): scan shift passes
on all 16 chains with every flop but the reset synchronizers on a chain
(top chains up to 2,752), the four-state simulation passes with CORE_READY
after a release of both resets and every core register write answered
OKAY, the gather latency is 7 edges with both resets released together,
flat timing gives +10.9 ps of setup at SS func and +9.8 ps of hold at FF,
the port budgets pass in all 12 groups (write inputs 46.4%, drain outputs
51.0% against 51%), clock skew at the slice boundary is 34.0 ps at SS and
23.0 ps at FF, the SLVT share 13.84%, the weight bus 3 edges on all 517
bits, the IR split VDD 2.20% and VSS 2.54% in all, and both floorplan
checks pass. The hand-off views are written from the ECO's database.

Not run: a gate-level four-state simulation of the final netlist, and
sign-off's DRC deck on the 1,135 windows outside its sample.
