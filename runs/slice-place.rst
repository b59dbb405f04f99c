=========================
agu_slice placement runs
=========================

These runs took ``agu_slice`` from synthesis through detailed placement with
``flow/run_agu_slice.sh place`` at 4 threads. Timing is at SS with ideal
clocks, the 5% derates and 30 ps of setup uncertainty. Hold before the clock
tree is only indicative.

Runs 1 and 2 (outline 165.92 x 139 um, density 0.62 and 0.72) diverged in
global placement (GPL-0305). The placer pulled the read and write logic into
the pin channels between the macros. The logic is now fenced into the band
north of the macros during global placement (``band_fence.tcl``), the fence
is removed afterwards and scan is stitched (``post_global_place.tcl``).
Timing-driven repair keeps no buffers there, because buffers join no fence
group, and routability-driven placement is off, because its estimate only
inflated the band.

Run A used the flow's ``3_6_place_repair_timing`` step. Its hold repair with
an ideal clock added 361 buffers, and legalizing them over the macro row took
setup from +4.5 ps to -125.7 ps::

  place repair timing report_wns
  wns max -125.72

Hold is therefore left for after the clock tree, and the flow stops at
``3_place``. Run C gave ``scan_en`` its own buffer tree (case analysis had
left it driving about 4,400 pins unbuffered), which raised utilization to
56.4% and failed the floorplan check. Run D grew the outline to
165.92 x 139.36 um and passes it.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Outline (um), density
     - Stage
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Utilization
     - Overflow
   * - A
     - 165.92 x 139, 0.70
     - 3_6
     - -125.7 / -5,231
     - +9.6 / +0.5
     - 50.2%
     - not run
   * - B
     - 165.92 x 137.2, 0.60
     - 3_place
     - +3.7 / 0
     - -7.1 / -9.4
     - 53.6%
     - 7,197
   * - C
     - as B, ``scan_en`` tree
     - 3_place
     - +0.5 / 0
     - -7.1 / -9.4
     - 56.4%
     - not run
   * - D
     - 165.92 x 139.36, 0.60
     - 3_place
     - +17.0 / 0
     - -7.2 / -9.4
     - 53.1%
     - 6,269

Run D has 16,704 placed cells (17.9% SLVT), 3,238 um2 of cells over
6,098 um2 of free core. The worst path at placement is the reorder FIFO's
head select::

  Startpoint: u_reorder.read_select[4]$_SDFFE_PN0P_
  Endpoint: u_reorder.dr_data[233]$_DFF_P_
     5    6.2   72.0   87.4   87.4 v u_reorder.read_select[4]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
   ...17 buffers of a serial repair chain...
     1   15.7  245.9  117.4  808.4 ^ _15596_/Y (OR3x1_ASAP7_75t_R)
                              17.0   slack (MET)

Each select bit drives about 257 mux inputs, and the buffer chain takes about
540 ps of the 832 ps arrival. Register copies of the select, one per group of
data bits, would shorten it; this is left for the RTL changes before freeze.

Run D is not routable yet. Global routing (two iterations) leaves 6,269
overflow: M5 3,565, M6 1,177, M4 947, M3 453, M2 127. About 2,150 macro pin
wires must climb over the macro row on M5, the only vertical layer there, and
the 42 um tall scale macros cut the 51 um logic band into columns, leaving
only M6 for east-west traffic. The worst setup path at global route is -94 ps
(a rescale lane's x1 flop driving 22 loads). The floorplan must change before
detailed routing (for example the scale macros grouped at the west end of the
band), and the plan's placement of the scale macros is then reviewed again.
