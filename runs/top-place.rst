==========================
bootes_agu placement runs
==========================

These runs took ``bootes_agu`` through placement with
``flow/run_bootes_agu.sh`` at 4 threads, with ``agu_slice`` and ``core_pll``
as black boxes from their LEF and Liberty views. Timing is at SS with ideal
clocks, the 5% derates and 30 ps of setup uncertainty.

Run 1 placed the spine on a port-only stand-in of the slice (166 x 143 um
outline, pins on the east edge) to settle the die, the slice orientations,
the PLL keep-out, the pin edges and the power grid. The die is about
412 x 308 um, the four slices sit R0, MY, MX and R180 with their pins facing
the 80 um spine, and the PLL with its 8 um keep-out and routing blockage sits
at the bottom of the spine.

Run 2 used the real top netlist with the slice's timing views from a placed
slice run of that time, written with an ideal clock (the ``clk`` pin carries
about 1,000 fF and no insertion delay). Setup was dominated by one path
class::

  wns max -2068.69
  ... u_slice0/rst_n

The worst endpoints were the slices' ``rst_n`` pins, fed from the core reset
synchronizer at the bottom of the spine.

Run 3 read a scratch stand-in of the slice's Liberty instead, so paths into
and out of the slices are not judged by it. It reached global routing with no
overflow and nearly met timing inside the spine::

  Worst setup paths at the slow corner, top_paths_grt.rpt
  setup WNS -1.6 ps, TNS -12.8 ps, hold WNS -7.0 ps (fast)
  #1 slack -1.6 ps  u_gather.u_tile_out.head_beat[1] (core_clk) -> u_gather.u_element_expander.cand_token[11] (core_clk)
     45.0 um apart; 13 cells, cell 737.0 ps, wire 25.0 ps

  Total          5094257       1317504           25.86%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 859162 um

The worst paths run from the head beat register through the element
expander's admission check (beat limit, lookahead guard) into the expander's
candidate registers, 13 cells of logic. Design area with the slices is
101,533 um2, 80% of the core.

Run 4 (in progress at commit 7c7d029) shows the slice pins as the worst
endpoints in its first repair iteration (-174 ps at ``u_slice2/sc_row[6]``).
The paths between the levels are therefore open: the slice's views must come
from a run with its clock tree, and the budgets between the levels must be
derived from placed figures, before the top's figure means anything at the
slice pins. The README gives run 3's figure as the spine's own.
