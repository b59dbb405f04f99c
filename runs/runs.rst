====
Runs
====

Each row is one run that decided something. Timing is at SS; before the
clock tree it uses ideal clocks and hold is only indicative, after it
placement parasitics. Hold is at FF. Detail is in the record named in the
last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice synth-1 (depth 6)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,745 with macros
     - ``synth-1.rst``
   * - slice A
     - 3_6 repair
     - -125.7
     - -5,231
     - +9.6
     - not run
     - not run
     - 3,017 of cells
     - ``slice-place.rst``
   * - slice B
     - 3_place
     - +3.7
     - 0
     - -7.1
     - 7,197
     - not run
     - 3,080 of cells
     - ``slice-place.rst``
   * - slice C
     - 3_place
     - +0.5
     - 0
     - -7.1
     - not run
     - not run
     - 3,238 (56.4%)
     - ``slice-place.rst``
   * - slice D
     - 3_place, global route
     - +17.0 (-94 at global route)
     - 0
     - -7.2
     - 6,269
     - not run
     - 3,238 of cells (53.1%)
     - ``slice-place.rst``
   * - top 2
     - 3_place
     - -2,068.7
     - -2,848,154
     - -2,598
     - not run
     - not run
     - 100,505 with slices
     - ``top-place.rst``
   * - top 3 (stand-in slice timing)
     - global route
     - -1.6
     - -12.8
     - -7.0
     - 0
     - not run
     - 101,533 with slices
     - ``top-place.rst``
   * - top 4 (stand-in slice timing)
     - global route
     - +25.7 placed, -14.0 at global route
     - 0 / -112
     - -7.4
     - 0
     - not run
     - 7,712 of cells (30.6%)
     - ``top-place.rst``
   * - slice F
     - global route (stopped)
     - n/a
     - n/a
     - -8.7 after the tree
     - not finished in an hour
     - not run
     - n/a
     - ``clock-tree.rst``, ``slice-route.rst``
   * - slice G
     - global route (stopped)
     - -71.1 after the tree
     - -878
     - -9.6 after the tree
     - 150
     - not run
     - n/a
     - ``slice-route.rst``
   * - slice H
     - detailed route (stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - 11,969 at iteration 5
     - n/a
     - ``slice-route.rst``
   * - slice I
     - GDS
     - +55.2 placed, -77.2 after the tree
     - -784
     - -7.1 after the tree
     - 0
     - 0
     - 62.2% of rows
     - ``slice-route.rst``
   * - slice J (derived budgets)
     - detailed route, then repair
     - -24.2 routed (extracted)
     - n/a
     - -5.5 routed (extracted)
     - 0
     - 1 after 64 iterations; 2 after the repair's 20
     - n/a
     - ``slice-route.rst``
   * - top 5
     - global route (stopped)
     - -91.2 at global route
     - -19,196
     - n/a
     - 0
     - not run
     - 61,429 cells
     - ``top-route.rst``
   * - top 6
     - detailed route (stopped)
     - +7.8 after the tree
     - 0
     - +9.2 after the tree
     - 0
     - not run
     - 61,452 cells
     - ``clock-tree.rst``
   * - top 8
     - global route (stopped)
     - -27.5 after the tree
     - -115
     - -7.9 after the tree
     - not run
     - not run
     - 62,109 cells
     - ``clock-tree.rst``
   * - top 9
     - global route (stopped)
     - -25.5 after the tree
     - -99
     - -7.9 after the tree
     - 0
     - not run
     - 62,076 cells
     - ``top-route.rst``
   * - top 10
     - detailed route
     - as top 9
     - as top 9
     - as top 9
     - 0
     - 148 at iteration 4, still routing
     - 62,076 cells
     - ``top-route.rst``
   * - top 11
     - detailed route
     - -13.4 after the tree
     - -13
     - +3.1 after the tree
     - 0
     - 126 at iteration 5, 123 of them in one 20 um bin; 70 at iteration 7, still routing
     - 62,330 cells
     - ``top-route.rst``
   * - top 12 (ICG padding)
     - placement (stopped)
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - n/a
     - ``top-route.rst``
   * - top 13 (clock cells spread)
     - final, whole sign-off run
     - -112.8 (sign-off, SS func)
     - -1,854
     - -40.2 (FF func); -482.0 in shift at SS
     - 0
     - 0 after 8 iterations; sign-off DRC and LVS pass
     - 9,291 of cells
     - ``top-route.rst``
   * - slice I repair stage
     - detailed routing (stopped)
     - -12.0 before
     - n/a
     - -22.3 before
     - 0
     - 144 at iteration 24, stopped
     - n/a
     - ``slice-route.rst``
   * - top 14 (clock leaf fix)
     - final, whole sign-off run
     - -110.2 (sign-off, SS func)
     - -1,199
     - -71.1 (FF func); -473.7 in shift at SS
     - 0
     - 0 after 8 iterations; sign-off DRC and LVS pass
     - 9,291 of cells
     - ``top-route.rst``
   * - slice K (repair after global routing)
     - final, whole sign-off run
     - -44.6 (sign-off, SS func)
     - n/a
     - -68.0 in shift at SS; functional hold passes
     - 0
     - 0 after 17 iterations; sign-off DRC and LVS pass
     - n/a
     - ``slice-route.rst``
   * - slice L (shift budgets, port buffers)
     - final, whole sign-off run
     - -41.5 (sign-off, SS func)
     - -82.3
     - +2.6 (FF, both modes)
     - 0
     - 0 after 36 iterations; sign-off DRC and LVS pass
     - 3,881 of cells
     - ``slice-route.rst``
   * - top 15 (clock balance, scan order, repair after global routing)
     - final, whole sign-off run
     - -21.8 (sign-off, SS func)
     - n/a
     - -5.0 (FF func); -57.9 in shift at FF
     - 0
     - 0 after 6 iterations; sign-off LVS passes, DRC 79 M7.W.2
     - n/a
     - ``top-route.rst``
   * - top 16c (probe: leaf clusters of 25 um)
     - global route
     - -1.1 at global route
     - n/a
     - +6.9 at global route
     - 0
     - not run
     - n/a
     - ``top-route.rst``
   * - top 16 (M7 strap pairs, repair margins after global routing)
     - final, whole sign-off run
     - -6.3 (sign-off, SS func)
     - -15.5
     - -3.5 (FF, both modes)
     - 0
     - 0 after 8 iterations; sign-off DRC and LVS pass
     - 9,282 of cells
     - ``top-route.rst``
   * - slice M (port step keeps each port on its net)
     - final
     - +6.5 at global route
     - n/a
     - +13.9 at global route
     - 0
     - 0 after 36 iterations (337,849 um, as run L)
     - n/a
     - ``slice-route.rst``
   * - slice N (memories on clock leaves of their own)
     - final, whole sign-off run
     - +9.5 (sign-off, SS func)
     - 0
     - +6.4 (FF, both modes)
     - 0
     - 0 after 12 iterations; sign-off DRC and LVS pass
     - 3,885.6 of cells
     - ``slice-route.rst``
   * - slice N with repair on the routed database
     - final, whole sign-off run: SIGNOFF PASS
     - +22.5 (sign-off, SS func)
     - 0
     - +5.6 (FF, both modes)
     - 0
     - 0 after 9 iterations of the repair's route; DRC and LVS pass
     - 3,896.5 of cells
     - ``slice-route.rst``
   * - top 17 (port step fix, slice N's views)
     - final, whole sign-off run
     - -0.9 (sign-off, SS func)
     - -0.9
     - -5.9 (FF, both modes)
     - 0
     - 0 after 6 iterations (845,809 um)
     - 9,232 of cells
     - ``top-route.rst``
   * - top 19 (leaf split, repaired slice's views)
     - detailed routing; final report stopped (STA-1670)
     - +1.9 at global route
     - n/a
     - -6.0 at global route
     - 0
     - 0 after 9 iterations (846,166 um)
     - n/a
     - ``top-route.rst``
   * - top 20 (leaf split with dummy loads, repaired slice's views)
     - final, whole sign-off run
     - -28.9 (sign-off, SS func)
     - -94.3
     - -16.7 (FF func); -14.8 (FF shift)
     - 0
     - 0 after 10 iterations (850,405 um)
     - 9,428.1 of cells
     - ``top-route.rst``
   * - top 20 with the repair on its routed database (commit 032d1e5)
     - final, whole sign-off run
     - -33.4 (sign-off, SS func)
     - -256.1
     - +9.4 (FF, both modes)
     - 0
     - 0 after 5 iterations of the changed nets' route (852,808 um)
     - 9,466.2 of cells
     - ``top-route.rst``
   * - top 20 with a second repair on the first's result (``SETUP_SLACK_MARGIN=20``)
     - final, whole sign-off run
     - -13.6 (sign-off, SS func)
     - -13.6
     - +9.2 (FF func)
     - 0
     - 0 after 7 iterations of the changed nets' route (853,619 um)
     - 9,481.5 of cells
     - ``top-route.rst``
   * - top 20 with threshold swaps on its second repair (commit e095425)
     - final, whole sign-off run
     - +12.5 (sign-off, SS func)
     - 0
     - +9.2 (FF func)
     - 0
     - unchanged (853,619 um)
     - 9,481.5 of cells
     - ``top-route.rst``
   * - slice N against the routed top's budgets
     - final, whole sign-off run
     - +22.5 (sign-off, SS func)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 3,896.5 of cells
     - ``slice-route.rst``
   * - slice P (outline for 53%, write inputs at 50%), two repair passes
     - final, whole sign-off run: SIGNOFF PASS
     - +17.7 (sign-off, SS func)
     - 0
     - +13.7 (FF, both modes)
     - 0
     - 0 after 8 iterations, and after each repair's route from the kept guides (325,821 um); DRC and LVS pass
     - 3,898.1 of cells (52.8%)
     - ``slice-route.rst``
   * - top 22 (slice run P's views, spine 89.2 um, new M8 and M9 grid)
     - detailed route, stopped after 9 iterations
     - +0.8 after the repair after global routing
     - 0
     - +5.4 after the repair after global routing
     - 0 (991,321 um)
     - 41 after iteration 8, not converging
     - n/a
     - ``top-route.rst``
   * - top 23 (slice run P's views, clock gate copies), repair pass and swaps
     - final, whole sign-off run: SIGNOFF FAIL (clocks, routing, drc, lvs, record; ir open)
     - +9.0 (sign-off, SS func output; registers +11.5)
     - 0
     - +3.6 (sign-off, FF func)
     - 0 (974,584 um)
     - 0 after 8 iterations, and after the repair's route of its changed nets (856,330 um); one VDDPLL to VSS short in the PLL ring's supply straps
     - 9,148.1 of cells
     - ``top-route.rst``
   * - top 23 with the edited repair (gate copies ICGx8DC, PLL ring strap moved), swaps, second repair pass with fresh global routes, swaps
     - final, whole sign-off run: SIGNOFF FAIL (drc; ir and clocks open)
     - +9.2 (sign-off, SS func output; registers +12.5)
     - 0
     - +5.6 (sign-off, FF func)
     - 0 (974,584 um)
     - 0 after each repair pass's route (860,318 um); one V1.S.2 marker in sign-off's DRC
     - 9,272.0 of cells
     - ``top-route.rst``
   * - top 24 (slice reset through its own OR, gate copies of at most 12, slew limit of 320 ps at every pin), swaps; repair pass left out
     - final, whole sign-off run: SIGNOFF OPEN (ir)
     - +16.6 (sign-off, SS func registers; outputs +28.2)
     - 0
     - +3.1 (sign-off, FF, both modes)
     - 0 (990,937 um)
     - 0 after 7 iterations (870,629 um); no marker in sign-off's DRC
     - 9,330.7 of cells
     - ``top-route.rst``
   * - slice Q (slice run P's flow on a new machine, configuration inputs at 8 and 57), two repair passes
     - final, whole sign-off run: SIGNOFF PASS
     - +23.6 (sign-off, SS func)
     - 0
     - +14.4 (sign-off, FF, both modes)
     - 0 (368,786 um)
     - 0 after 7 iterations (326,346 um); 0 after each repair pass's route
     - 3,917.2 of cells
     - ``slice-route.rst``
   * - top 25 (mended RTL of commit abfdd14, budget views, slice run Q), repair pass, swaps, the slices' final abstract, clock slew swaps
     - final, whole sign-off run: SIGNOFF OPEN (ir)
     - +22.6 (sign-off, SS func; -12.4 against the budget views before the repair pass)
     - 0
     - +7.9 (sign-off, FF func)
     - 0 (986,317 um)
     - 0 after 8 iterations (864,709 um); 0 after the repair pass's route (7 iterations); no marker in sign-off's DRC
     - 9,421.6 of cells
     - ``top-route.rst``
   * - top 25 with the register crossing ECO (``eco/reg_crossing.patch``), second pass
     - final, whole sign-off run: SIGNOFF OPEN (ir)
     - +10.9 (sign-off, SS func; flow +10.9 against the budget views)
     - 0
     - +9.8 (sign-off, FF)
     - n/a (incremental global route of 29 nets)
     - 0 after 4 iterations (864,884 um); no marker in sign-off's DRC
     - 9,421.7 of cells
     - ``top-eco.rst``
