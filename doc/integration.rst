Integration notes
=================

These notes are for the chip team that places ``tau`` in the processor top.
The ports, registers and handshake are in the interface notes, and the
function in the specification.

Hand-off views
--------------

``make`` builds every view from the committed sources. Nothing below is
committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/flow/final/tau_top.gds``
   * - abstract
     - ``build/views/tau_top.lef``
   * - timing models
     - ``build/views/tau_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - netlist
     - ``build/flow/final/tau_top.v`` (with fill and taps:
       ``tau_top_physical.v``)
   * - parasitics
     - ``build/flow/final/tau_top_slow.spef``, ``_typical.spef``,
       ``_fast.spef``
   * - constraints
     - ``build/views/tau_top_func.sdc``, ``_shift.sdc``, ``_capture.sdc``

Each timing model is written in a session with only its own corner loaded,
from constraints without the driving cells, so the fast model carries the
fast clock-to-output and the clock port's driver is not counted twice.

The late change (``make eco``) has the same set of views under
``build/eco/``: ``tau_top.gds``, ``tau_top.v``, ``tau_top_physical.v`` and the
SPEF files, and ``views/`` with the LEF, the three timing models and the SDC
of each mode. Its functional SDC carries the new budgets (tower input 428 ps,
tau output 491 ps).

Outline and pins
----------------

The die is 202.752 by 145.8 um (core 200.556 by 143.64 um, 1.08 um margin).
Its width is exactly 33 M7 bands of 6.144 um. Pins follow the order in the
interface notes: the tower bus on M6 on the west edge over the ring macros,
the tau bus in the upper half of the east edge, the register port and clocks
on the south edge with ``clk`` at its middle, and the test pins in the west
half of the north edge. The east half of the north edge is free for the late
change. In the late change's layout the tau bus stands there on M5, west to
east in bit order with ``tau_valid``, ``tau_first`` and ``tau_error``
between bits 63 and 64, and every other pin is where the base revision has
it.

M7 reservation
--------------

The top routes its link buses over the block on one M7 track in three. In
every 96 M7 tracks (6.144 um) the last 32 tracks are left to the top, so the
bands start 4.064 um into each period and are 2.048 um wide. No block metal,
supplies included, touches them, and the LEF leaves them open. The block's
own routing used 32% of the M7 tracks (``make check-m7``, layout of commit
510e3bf).

Supplies
--------

``VDD`` and ``VSS`` are M7 straps outside the reserved bands, alternating,
each net every 12.288 um. The static IR-drop limit of 3% per rail is the
block's whole budget in the current run, fed over all its M7 straps. The
top's own grid drop adds to it, so the chip plan must give the block a share
of the total drop. The power assumes 1.5 mW on each LUT macro and 1.0 mW on
each ring macro.

Clocks
------

The I/O budgets count from a clock 350 ps after the clock pin, for ``clk``
and ``reg_clk`` alike, as the top assumes at SS. Our constraints write every
port delay against the mean arrival at our registers and, at SS, widen each
budget by the gap between that mean and 350 ps. Both trees are held at a mean
of 320 to 350 ps at SS, the ``reg_clk`` tree by a chain of root buffers, and
the port registers lie within 30 ps of the core mean. At FF the constraints
count from our own mean, which is far earlier, as is the top's. The SDC
files in the hand-off views are written at SS, so they carry the widened
budgets.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` mean arrival at registers
     - 327.3 ps
     - 189.9 ps
   * - ``clk`` insertion delay, latest sink
     - 337.0 ps
     -
   * - ``clk`` skew over every sink
     - 35.8 ps
     -
   * - port registers, farthest from the mean
     - 7.0 ps
     -
   * - ``reg_clk`` mean arrival
     - 336.9 ps
     -

These figures come from ``make check-clock`` on the layout of commit
510e3bf. The macro clock pins are tapped 15 to 24 ps ahead of the flops
that drive them, for hold at their inputs.

Scan
----

There are twelve chains, ``scan_in[i]`` to ``scan_out[i]``, of 1,264 or
1,265 cells. Chain 0 starts with the 94 flops of the register clock domain,
then a lockup latch, then core flops. Chains 0 to 2 invert from input to
output, because ASAP7's scan flop has only an inverted output. The four reset
synchroniser flops with an asynchronous clear are not on any chain. The two
flops behind each of them are scanned. Each ``scan_out`` is gated by
``scan_en``, so it is 0 in function mode. Shift runs at 10 ns with
``test_mode`` and ``scan_en`` at 1.
