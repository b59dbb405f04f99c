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

Run 4 used the real slice LEF (165.92 x 139.36 um) with the same stand-in
Liberty, and put the upper slices' M6 pins on track. After placement and
repair setup WNS was +25.7 ps (TNS 0), and at global route -14.0 ps
(TNS -112 ps) with no overflow on any layer and 860 mm of wire. The top holds
46,871 cells (10,852 scan flops, 8,825 buffers, 15.5% SLVT), 7,712 um2 of
cells on 30.6% of the free core. Worst slack by interface at global route:
AHB 6.2 ps, tokens 25.6 ps, tile outputs 28.2 ps, into the slices 81.7 ps,
wt_out 103 ps, NoC 240 ps, wt_in 261 ps. The worst paths are logic depth, not
wire: the head beat register into the element expander (14 cells, 767 ps of
cells against 14 ps of wire), ``cfg_bias`` into the reducer's overflow flag,
and the AHB address into ``ahb_hrdata``.

The slice puts its pins on M4 and M6, and a copy flipped top to bottom (MX,
R180) cannot have both layers on track: ``place_macro`` refuses with
MPL-0005. The flow puts the M6 pins on track and leaves the M4 pins 0.008 um
off, and ``scripts/check_floorplan_top.tcl`` fails on it (337 pins off track
on each upper slice). The slice's pins must move to one horizontal layer.
The check was also seen to fail on a damaged run 1 database (a slice turned
R0, a tile pin moved to the bottom edge, the keep-out blockage deleted, a pin
on M8): four failures, exit 1.

The slice's timing is still a stand-in, so the paths between the levels are
open until the slice's views come from a run with its clock tree.
