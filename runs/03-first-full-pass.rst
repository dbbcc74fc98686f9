First full pass to GDS
======================

Three lanes, the outline re-derived for the routed area, then clock tree,
repair at SS and FF, global and detailed routing, fill, GDS and the hand-off
views. The first whole sign-off runs on this layout were made with a scratch
configuration that differed from ``signoff/tau.toml`` only in its name and
its missing crossing entries.

What failed
-----------

The first of those runs failed three checks::

  FAIL  parasitics   9 of 70925 loaded nets have no or partial parasitics:
                     macro_clock_0, macro_clock_1, ... and 4 more
  FAIL  electrical   12 ports meet logic with no buffer or pad between:
                     scan_out[0], scan_out[10], ...
  FAIL  slack        hold/shift/SS: -0.19181 ns, u_port.req_level_q/QN to
                     u_config.u_sync_request.meta_q/D; 50 endpoints miss

* The macro clock taps are nets that the tree script creates after the tree
  is built. They were left out of routing, so they had no parasitics.
  The taps are now routed with the rest.
* The AND gates that hold each scan output at 0 in function mode drove the
  ports directly. A buffer now stands between each gate and its port.
* In shift mode both clocks share one edge, so the timer checked hold on the
  D pins of scan flops whose D comes from the other domain. With ``scan_en``
  at 1 the scan flop loads SI whatever D holds, so the shift constraints
  disable the clock-to-D checks of the scan flops, with that reason beside
  them.

After these fixes the same configuration passed placement, LVS, grid,
parasitics, electrical, DRC, slack in every mode and corner, corners,
routing, constrained, exceptions, clocks and sdc.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placed (three lanes)
     - routed, first pass
   * - standard cells (taps and fill left out)
     - 60,819
     - 64,604
   * - standard-cell area
     - 10,220 um2
     - 10,620 um2
   * - utilisation
     - 50.7%
     - 52.0%
   * - setup, SS, flow's own timing
     - met
     - +21.8 ps
   * - hold, FF, flow's own timing
     - met
     - +11.6 ps

The clock tree, repair and routing added 3.8% to the cell area, against the
6% that the outline allowed. The outline arithmetic is kept beside the
floorplan settings (``flow/settings.tcl``).

Not checked in this pass: the static IR drop against the real feed points of
the chip's M8 straps (the grid was fed over all its M7 pins), and the late
change.
