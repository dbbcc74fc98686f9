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
   * - rebuild after the second review
     - e9a3c56
     - sign-off FAIL (gatesim)
     - +21.4
     - 0
     - +4.5
     - 0
     - 0
     - 10,642 um2, 64,814 cells, 52.1%
     - ``05-second-review.rst``
   * - rebuild with the output bank fix
     - c1ffa50
     - global route, overflow 1
     - +12.5 (global route)
     - 0
     - +11.1 (global route)
     - 1
     -
     - 10,573 um2, 64,186 cells
     - ``05-second-review.rst``
   * - rebuild with less of M5 kept back
     - 510e3bf
     - SIGNOFF PASS
     - +25.4 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 10,570 um2, 64,136 cells, 51.9%
     - ``05-second-review.rst``
   * - late change on the routed base
     - 95f08a7
     - SIGNOFF PASS
     - +25.4 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 10,578 um2, 64,242 cells, 51.9%
     - ``06-late-change.rst``
   * - IR feed trial, one point a crossing, 60 um
     - 9d7a751 (uncommitted trial configuration)
     - sign-off FAIL (ir, ``--only power,ir``)
     -
     -
     -
     -
     -
     - 4.19% VDD, 3.65% VSS
     - ``07-closure-review.rst``
   * - late change constraints at the base budgets (planted)
     - 6bae0f8
     - sign-off FAIL (sdc, as it must)
     -
     -
     -
     -
     -
     -
     - ``07-closure-review.rst``
   * - closure review, base revision
     - 9d7a751
     - SIGNOFF PASS
     - +25.4 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 10,570 um2, 64,136 cells, 51.9%
     - ``07-closure-review.rst``
   * - closure review, late change
     - 9d7a751
     - SIGNOFF PASS
     - +25.4 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 10,578 um2, 64,242 cells, 51.9%
     - ``07-closure-review.rst``
   * - release 1.0, clean clone, both revisions
     - 6bae0f8
     - SIGNOFF PASS, both, release bars
     - +25.4 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 10,570 and 10,578 um2, 51.9%
     - ``08-release-1.0.rst``
   * - spare cells, first sign-off of both revisions (working tree on
       50fda4a)
     - 50fda4a
     - stopped: gate-level simulation could not read a netlist with a tie
       net named like its tie cell
     -
     -
     -
     -
     -
     - 10,692.7 um2, 65,496 cells
     - ``09-release-1.1.rst``
   * - spare cells and port hold before routing, base revision, ``--record``
     - 5377ce3
     - SIGNOFF PASS
     - +27.1 (sign-off)
     - 0
     - +7.3 (sign-off, shift mode); inputs from +11.5
     - 0
     - 0
     - 10,692.7 um2, 65,496 cells, 52.3%
     - ``09-release-1.1.rst``
   * - the same, late change, ``--record``
     - 5377ce3
     - SIGNOFF PASS
     - +27.1 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0
     - 10,704.0 um2, 65,561 cells
     - ``09-release-1.1.rst``
   * - CI, clean clone
     - ccf3956
     - FAIL: ``make check-dry-run`` found the dry run stopping in a clean
       tree (fixed in 7809e3f); a release run started on the same commit
       was stopped in its build
     -
     -
     -
     -
     -
     -
     - ``09-release-1.1.rst``
   * - CI, clean clone
     - d0ca284
     - CI PASS (1,462 s)
     -
     -
     -
     -
     -
     -
     - ``09-release-1.1.rst``
   * - release 1.1, clean clone, both revisions
     - d0ca284
     - SIGNOFF PASS, both, release bars
     - +27.1 (sign-off)
     - 0
     - +7.3 (sign-off); inputs from +17.3
     - 0
     - 0
     - 10,693.8 and 10,705.0 um2, 52.3%
     - ``09-release-1.1.rst``
   * - release 1.1 layouts rebuilt from a clean clone of d0ca284, for the
       manifests of the base layers
     - d0ca284
     - routed database and late change
     -
     -
     -
     -
     -
     - DEFs byte-identical to the working build's
     - ``10-release-1.2.rst``
   * - metal revision 1, base layout, frozen check only
     - eca359e
     - ``frozen`` and ``rebuilt`` PASS, 16 nets rerouted, 0 cells changed
     - +19.5
     - 0
     - +11.5
     - 0
     - 0
     - 10,693.8 um2, 52.3%
     - ``10-release-1.2.rst``
   * - direct equivalence proofs of the patched RTL against the base metal
       revision (several settings)
     - eca359e
     - no answer (exit 2) after about 15 minutes each; the proof goes
       through the patched synthesis instead
     -
     -
     -
     -
     -
     -
     - ``10-release-1.2.rst``
   * - sign-off ``tau-metal``, full, recorded
     - d7854df
     - SIGNOFF PASS
     - +27.1 (sign-off)
     - 0
     - +7.3 (sign-off); inputs from +17.3
     - 0
     - 0
     - 10,693.8 um2, 52.3%
     - ``10-release-1.2.rst``
   * - patched bench on the revision 0 netlist (sign-off ``gatesim``)
     - d7854df
     - FAIL, as it must: ID read ``7a010003``
     -
     -
     -
     -
     -
     -
     - ``10-release-1.2.rst``
   * - sign-off ``tau-eco-metal``, full, recorded
     - d7854df
     - SIGNOFF PASS
     - +27.1 (sign-off)
     - 0
     - +7.3 (sign-off); inputs from +17.3
     - 0
     - 0
     - 10,705.0 um2, 52.3%
     - ``10-release-1.2.rst``
   * - CI, clean clone
     - 47d985d
     - FAIL: ``make check-dry-run`` stopped on the base spare report, which
       no rule named (fixed in a5f3ce3)
     -
     -
     -
     -
     -
     -
     - ``10-release-1.2.rst``
   * - CI, clean clone, empty HOME
     - a5f3ce3
     - CI PASS (2,186 s, beside a sign-off run)
     -
     -
     -
     -
     -
     -
     - ``10-release-1.2.rst``
   * - sign-off ``tau`` and ``tau-eco``, full, recorded again on the
       released layouts
     - d7854df
     - SIGNOFF PASS, both
     - +27.1 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0
     - 10,693.8 and 10,705.0 um2, 52.3%
     - ``10-release-1.2.rst``
   * - ``make all``, clean clone, empty HOME
     - dcfc1ac
     - both layouts, both metal revisions, views; byte-identical to the
       working build but for GDS time stamps (19 minutes)
     -
     -
     -
     -
     -
     -
     - ``10-release-1.2.rst``
   * - release 1.2, ``make signoff RELEASE=1``, clean clone, empty HOME
     - 6f26c99
     - SIGNOFF PASS, all four configurations; own checks pass (249 minutes)
     - +27.1 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0
     - 10,693.8 and 10,705.0 um2, 52.3%
     - ``10-release-1.2.rst``
   * - CI, clean clone, empty HOME, after the release run
     - ca8fba0
     - CI PASS (1,945 s)
     -
     -
     -
     -
     -
     -
     - ``10-release-1.2.rst``
   * - power and ir alone, all four configurations, released layouts at the
       30 um feed, over the event stream
     - before e1ad767
     - 79.44 and 79.45 mW; drop 1.889% VDD, 1.584% VSS, over the 1.86% share
     -
     -
     -
     -
     -
     -
     - ``11-release-1.3.rst``
   * - IR feed study: power and ir alone on the base layout, M8 pitch 20, 25
       and 30 um at several phases
     - e1ad767 to f82e173
     - 25 um: 1.100 to 1.425% VDD over 12 phases
     -
     -
     -
     -
     -
     -
     - ``11-release-1.3.rst``
   * - release 1.3, ``make signoff RELEASE=1``, clean clone, empty HOME
     - f82e173
     - SIGNOFF FAIL, all four configurations, on the record check alone (two
       bench figures not recorded); own checks pass (237 minutes)
     - +27.1 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0
     - 10,693.8 and 10,705.0 um2, 52.3%
     - ``11-release-1.3.rst``
   * - dense study ``tau-dense``, power and ir alone, 25 um feed
     - f82e173
     - 86.62 mW over its window; drop 1.430% VDD, 1.238% VSS
     -
     -
     -
     -
     -
     -
     - ``11-release-1.3.rst``
   * - CI, clean clone, empty HOME, after the release run
     - 5b59bb6
     - CI PASS (1,623 s), beside the dense and phase studies
     -
     -
     -
     -
     -
     -
     - ``11-release-1.3.rst``
   * - release 1.3, clean clone, all four configurations (second run)
     - ab0e429
     - sign-off, release bars: SIGNOFF PASS on all four
     - +27.1 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0
     - 65,511 cells, 52.3%
     - ``11-release-1.3.rst``
   * - revision 2, function and crossing checks, working tree before the
       stitch fix
     - 1e3a3f0
     - sign-off ``--only``: FAIL on design (13 bench runs, at most 12) and
       crossings (first stage into the lockup latch)
     -
     -
     -
     -
     -
     -
     - ``12-revision-2.rst``
   * - revision 2, base layout, ``--record``
     - 1e3a3f0
     - sign-off: SIGNOFF PASS
     - +31.9 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 65,742 cells, 52.5%
     - ``12-revision-2.rst``
   * - revision 2, late change, ``--record``
     - 1e3a3f0
     - sign-off: SIGNOFF PASS
     - +31.9 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 65,784 cells
     - ``12-revision-2.rst``
   * - release 1.4, clean clone, revision 2, both configurations
     - c07801b
     - sign-off, release bars: SIGNOFF PASS on both
     - +31.9 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 65,742 cells, 52.4%
     - ``12-revision-2.rst``
   * - CI, clean clone, empty HOME, on the release commit
     - c07801b
     - CI FAIL at the constraints check (``rst_n`` past a synchroniser into
       the port's two core-up readers)
     -
     -
     -
     -
     -
     -
     - ``12-revision-2.rst``
   * - CI, clean clone, empty HOME, after the release run
     - 716cae6
     - CI PASS (529 s)
     -
     -
     -
     -
     -
     -
     - ``12-revision-2.rst``
   * - CI, clean clone, empty HOME, with metal revision 1's files kept in
       ``archive/``
     - 773bf03
     - CI PASS (661 s)
     -
     -
     -
     -
     -
     -
     -
   * - copy of the RTL without the ``scan_out`` tie: synthesis on 4 threads,
       and the four-state run of the RTL after reset
     - 663e0a1
     - synthesis
     -
     -
     -
     -
     -
     - netlist equal byte for byte to that of the tied RTL; the RTL run
       judged ``scan_out`` unknown in 511 of 511 samples
     - ``12-revision-2.rst``
   * - CI, clean clone, empty HOME, with the four-state run of the RTL
     - 6f9d169
     - CI PASS (570 s)
     -
     -
     -
     -
     -
     -
     - ``12-revision-2.rst``
   * - CI, clean clone, empty HOME, with the run record of the undriven scan
       outputs
     - 09cdda9
     - CI PASS (514 s)
     -
     -
     -
     -
     -
     -
     - ``12-revision-2.rst``

Stage run times of the build of commit 510e3bf on 8 threads: synthesis 55 s,
clock tree and repair 127 s, global route 35 s, detailed route 18 s, final
database 14 s, and under 20 s for each of the other stages. The late change's
script took about two minutes on 8 threads, and a whole sign-off run 45 to 50
minutes on 12 cores. Two sign-off runs side by side with the project's own
checks ran out of memory (47 GB), and the late change's run was killed, so
sign-off runs are started one at a time.

``make signoff`` was then run as one command from a clean clone of commit
6b444af with an empty HOME (95 minutes on 15 cores). It rebuilt the
synthesis netlist, the routed DEF and the late change's DEF byte for byte as
in the runs above, gave SIGNOFF PASS for ``tau`` (its record check within 2%
of ``signoff.csv``, 17 of 17) and for ``tau-eco``, and the project's own checks
passed (clock, SLVT, M7, floorplan, scan shift, four-state run, the late
change's floorplan check and equivalence proof). The lock check was N/A in
that clone, which has no lock folder beside it.

``signoff.csv`` holds the main figures of the last recorded sign-off run; the
command writes it with ``--record``.
