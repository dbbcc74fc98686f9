Runs
====

One row for each run that decided something. WNS and hold are the worst
slack at SS (setup) and FF (hold) in function mode, from the flow's own timing
unless the row says sign-off. Area is the standard-cell area without taps and
fill, with the utilisation of cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis, four lanes
     - 0e41071
     - synthesis
     - met (estimate)
     - 0
     -
     -
     -
     - 61,238 cells
     - ``01-trial-synthesis.rst``
   * - trial placement, four lanes
     - 9597eec
     - detailed placement
     - +13.6 (ideal clocks)
     - 0
     - +28.6 (ideal clocks)
     -
     -
     - 64,273 cells, 54.9%
     - ``02-trial-placement.rst``
   * - first full pass, three lanes
     - 050f0c5
     - GDS and views
     - +21.8
     - 0
     - +11.6
     - 0
     - 0
     - 10,620 um2, 64,604 cells, 52.0%
     - ``03-first-full-pass.rst``
   * - first whole sign-off
     - 050f0c5
     - SIGNOFF PASS
     - +31.0 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 10,620 um2, 52.0%
     - ``04-signoff-first-full-pass.rst``

Stage run times of the first full pass on 8 threads: synthesis 35 s,
floorplan 3 s, power grid 1 s, scan swap 1 s, global placement 9 s, stitching
7 s, detailed placement 14 s, clock tree and repair 132 s, global route 40 s,
detailed route 20 s, final database 13 s.

``signoff.csv`` holds the main figures of the last recorded sign-off run; the
command writes it with ``--record``.
