====
Runs
====

Each row is one run that decided something. Timing is at SS with ideal clocks
before the clock tree; hold before the tree is only indicative. Detail is in
the record named in the last column.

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
