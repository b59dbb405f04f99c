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
