Late change: tau bus on the north edge
======================================

``make eco`` runs ``flow/eco.tcl`` on the routed database of commit 510e3bf
(the base revision) with the change's own functional constraints
(``eco/func.sdc``: tower input 428 ps, tau output 491 ps). The first run of
the script, on the layout of commit e9a3c56, took two minutes on four
threads and changed 197 cells. This record is of the run on the base layout
of 510e3bf, commit 95f08a7.

What the script did::

  eco: 131 tau pins on the north edge, 131 output buffers moved
  Inserted 65 buffers in 65 nets.          (repair_design)
  Found 5 endpoints with setup violations. (repair_timing, on estimated wires)
  cells 64242, added 106, resized 5, moved 126, share 0.0037
  router violations 0

The 65 buffers of the design repair split the new long nets between the
output buffers and the sorter's output flops. Timing repair then started
from five ``tau_data`` outputs that missed setup by up to 14.2 ps on wires
estimated from placement, and added 41 more buffers. Five output buffers were
swapped from RVT to LVT as well as moved, and the script counts them once, as
resized. A comparison of the two DEF files finds no start cell removed and no
start cell moved other than the 131 output buffers. Every other cell was
locked, and the clock nets and their drivers were kept from repair.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 510e3bf
     - late change
   * - standard cells (taps and fill left out)
     - 64,136
     - 64,242
   * - cells added, resized, moved
     -
     - 106, 5, 126 (0.37%, limit 3%)
   * - standard-cell area
     - 10,570 um2
     - 10,578 um2
   * - setup, SS, flow's own timing
     - +19.2 ps
     - +19.2 ps (an inner path)
   * - hold, FF, flow's own timing
     - +5.9 ps
     - +7.1 ps
   * - router violations
     - 0
     - 0

``make eco-equiv`` proved the change's netlist equivalent to the unchanged
RTL (``Verdict: EQUIVALENT``), and ``make check-eco`` passed the floorplan and
scan targets with the tau bus on the north edge (utilisation 51.9%). The
same check rejects the base layout, whose bus is on the east edge.

The change's own sign-off run (``signoff run signoff/tau-eco.toml
--record``, ``build/signoff/eco2``, 40 minutes, on its own) gave SIGNOFF PASS
in every mode at SS, TT and FF::

  PASS  frozen       6 of 6 items passed
  PASS  goals        3 of 3 items passed
  PASS  slack        63 of 63 items passed
  SIGNOFF PASS tau-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  frozen logic, clock_tree, placement, pins, outline: 0 changes each
    (the tau pins and their output buffers excepted)
  cells_added 106, cells_removed 0, cells_resized 5, cells_moved 131
  eco_changed_share 0.003767 (at most 0.03)
  output_setup/func/SS +113.9 ps  u_sorter.tau_data_q[11] to tau_data[11], budget 491 ps
  output_hold/func/SS  +103.5 ps  u_sorter.tau_data_q[122] to tau_data[122]
  setup/func/SS         +25.4 ps  (an inner path, as in the base revision)
  hold/func/FF           +7.2 ps
  ir drop/VDD 0.75 %, VSS 0.73 % (estimate)

Sign-off counts the five resized output buffers as moved as well, so its
share (0.38%) is a little above the script's own count (0.37%). The bench,
coverage and mutant checks of this run used the bench as it was before
commit a928826.

An earlier start of the same run, beside the base revision's run and the
project's own checks, was killed by the out-of-memory killer after eight
minutes and left no verdict.
