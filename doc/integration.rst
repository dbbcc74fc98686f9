Integration notes
=================

These notes are for the chip team that places ``tau`` in the processor top.
They cover both layouts of revision 2 of the block: the base layout, and the
late change that moves the tau bus to the north edge. Revision 2 is new in
every layer and replaces revisions 0 and 1 (section "Revisions" below). The
ports, registers and handshake are in the interface notes, and the function
in the specification.

Hand-off views
--------------

``make`` builds every view of both layouts from the committed sources, and
``make signoff`` then judges both. Nothing below is committed.

.. list-table::
   :header-rows: 1

   * - view
     - base layout
     - late change
     - command
   * - layout (GDS)
     - ``build/flow/final/tau_top.gds``
     - ``build/eco/tau_top.gds``
     - ``make gds``, ``make eco-gds``
   * - routed database and DEF
     - ``build/flow/final/tau_top.odb``, ``.def``
     - ``build/eco/tau_top.odb``, ``.def``
     - ``make final``, ``make eco``
   * - abstract (LEF)
     - ``build/views/tau_top.lef``
     - ``build/eco/views/tau_top.lef``
     - ``make views``, ``make eco-views``
   * - timing models
     - ``build/views/tau_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``build/eco/views/tau_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make views``, ``make eco-views``
   * - constraints, one file a mode
     - ``build/views/tau_top_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - ``build/eco/views/tau_top_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - ``make views``, ``make eco-views``
   * - netlist (with taps and fill: ``tau_top_physical.v``)
     - ``build/flow/final/tau_top.v``
     - ``build/eco/tau_top.v``
     - ``make final``, ``make eco``
   * - parasitics
     - ``build/flow/final/tau_top_slow.spef``, ``_typical.spef``,
       ``_fast.spef``
     - ``build/eco/tau_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``make final``, ``make eco``

Each timing model is written in a session with only its own corner loaded,
from constraints without the driving cells, so the fast model carries the
fast clock-to-output and the clock port's driver is not counted twice. The
late change's functional SDC carries its own budgets (below). ``make
eco-equiv`` proves the late change's netlist equivalent to the RTL.

Outline and pins
----------------

The die is 202.752 by 145.8 um (29,561.2 um2; core 200.556 by 143.64 um,
1.08 um margin). Its width is exactly 33 M7 bands of 6.144 um. Pins follow
the order in the interface notes: south to north on the west and east edges,
west to east on the south and north edges, in bit order.

.. list-table::
   :header-rows: 1

   * - pins
     - base layout
     - late change
   * - ``tower_data``, ``tower_valid``, ``tower_first``
     - west edge, M6, over the ring macros
     - unchanged
   * - ``tau_data``, ``tau_valid``, ``tau_first``, ``tau_error``
     - upper half of the east edge, M4
     - east half of the north edge, M5, control pins between bits 63 and 64
   * - register port, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
     - south edge, M5, ``clk`` at its middle
     - unchanged
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - west half of the north edge, M5
     - unchanged
   * - ``VDD``, ``VSS``
     - M7 straps
     - unchanged

M7 reservation
--------------

The top routes its link buses over the block on one M7 track in three. In
every 96 M7 tracks (6.144 um) the last 32 tracks are left to the top, so the
bands start 4.064 um into each period and are 2.048 um wide. No block metal,
supplies included, touches them, and the LEF leaves them open. The block's
own routing uses 32% of the M7 tracks (``make check-m7``).

Supplies
--------

``VDD`` and ``VSS`` are M7 straps, 0.544 um wide, outside the reserved bands,
alternating, each net every 12.288 um. The top must feed them from M8 straps
of each net that are at most 25 um apart over the block, with the outermost
of each net within 12.5 um of the north and south core edges, and at least
0.9 um wide where they cross. This is tighter than the 30 um and 15 um stated
up to release 1.2. A top built to
the old rule leaves the block's own drop at 1.89% at stream power, and the
chip then misses 3% with the top's full share.

.. list-table::
   :header-rows: 1

   * - figure, TT, 893 ps
     - value
   * - power over the workload's event stream
     - 79.4 mW (113.4 mA)
   * - power over the dense events of the bench, a bound (revision 1)
     - 86.6 mW (123.7 mA)
   * - power over the whole workload run, mostly the LUT load with an idle
       core (revision 1)
     - 66.5 mW
   * - block's own static drop at stream power, fed at the 25 um crossings
     - 1.424% VDD, 1.232% VSS (the worst phase of the rows that was run)
   * - block's share of the 3% limit
     - 1.86% on each rail
   * - top's share, from the bumps to our M7 pins
     - 1.14 points (7.98 mV), under 70.3 milliohm at 113.4 mA, 64.5 milliohm at 123.7 mA

The block's own drop at stream power depends on the M8 pitch and on where
the rows fall over the ring macros on the west edge:

.. list-table::
   :header-rows: 1

   * - M8 pitch of each net
     - phases of the rows run
     - worst drop, VDD
     - worst drop, VSS
   * - 30 um (release 1.2)
     - one
     - 1.889%
     - 1.584%
   * - 25 um
     - 12
     - 1.425%
     - 1.233%
   * - 20 um
     - two
     - 1.094%
     - 1.000%

The stream power and the drop at 25 um come from the sign-off of revision 2
(run record "Revision 2: the register port across a core reset"), and the
other figures from sign-off's power and ir checks of revision 1 in release
1.3 (run record "Release 1.3: power and IR drop at operating activity"),
whose grid, macros and feed revision 2 keeps. The derivation and the drop at other pitches are in
the specification (section "Power, routing and clock tree"). The power
includes 1.5 mW on each LUT macro and 1.0 mW on each ring macro on top of
their typical views, and the worst drop is at a ring macro's supply pin.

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
budgets. The late change keeps the clock tree of the base layout unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` mean arrival at registers
     - 323.5 ps
     - 184.4 ps
   * - ``clk`` insertion delay, latest sink
     - 332.2 ps
     -
   * - ``clk`` skew over every sink
     - 34.2 ps
     -
   * - port registers, farthest from the mean
     - 7.3 ps
     -
   * - ``reg_clk`` mean arrival
     - 336.9 ps
     -

These figures come from ``make check-clock`` on the revision 2 layout (run
record "Revision 2: the register port across a core reset"). The 45 spare flops are sinks of the core tree
and are counted in them. The macro clock pins are tapped 17 to 27 ps ahead
of the flops that drive them, for hold at their inputs.

Hold margin at the ports
------------------------

The hold slack at each port group, against the budgets' minimum delays in the
functional SDC, is the margin that the block leaves to a top that times it
with its views. Every input port's paths keep at least 15 ps at FF in the
block's own sign-off, for the 4 to 6 ps by which flat timing at a top can
read a block's hold worse than the block alone. Figures are the worst of each
group in the base layout's sign-off of revision 2, function mode, read
from its table of endpoint slacks by ``scripts/port_hold_groups.sh``; the
scan port figures are from shift mode. That table holds the worst path into
each endpoint, so a port path that is not the worst into its register does
not show there; the flow's final stage measures every input port's paths
on its own extraction (``build/flow/final/ports.rpt``), and reads 18.7 ps at
worst (``reg_wdata[18]``). Capture mode gives the same
input figures as function mode.

.. list-table::
   :header-rows: 1

   * - ports
     - hold slack, FF
     - hold slack, SS
   * - ``reg_addr``, ``reg_wdata``, ``reg_write``, ``reg_req``
     - +18.4 ps (``reg_wdata[18]``)
     - +55.0 ps
   * - ``tower_data``, ``tower_valid``, ``tower_first``
     - +20.7 ps (``tower_data[288]``)
     - +74.3 ps
   * - ``scan_in`` (shift mode)
     - +17.3 ps (``scan_in[7]``)
     - +64.4 ps
   * - ``tau_data``, ``tau_valid``, ``tau_first``, ``tau_error``
     - +48.0 ps (``tau_data[31]``)
     - +80.7 ps
   * - ``reg_ack``, ``reg_rdata``
     - +63.5 ps (``reg_rdata[18]``)
     - +117.3 ps
   * - ``scan_out`` (shift mode)
     - +69.6 ps (``scan_out[11]``)
     - +103.8 ps

In the late change the tau outputs leave +61.4 ps at FF (``tau_data[127]``)
and +108.7 ps at SS against its own budgets, and the other groups are as
above (sign-off of revision 2, late change).

Flat timing at a top has read hold inside a block 4 to 6 ps worse than the
block alone, so a top that times the block flat should expect its port hold
margins to shrink by about that much.

Spare cells
-----------

The base carries 45 groups of spare gates for changes in the metal layers
alone (``doc/spares.rpt`` lists each cell with its place). Their inputs are
tied low by tie cells of their group and their outputs are open; the spare
flops are sinks of the core clock tree. They are part of both layouts'
netlists and layouts, and they add no port.

Scan
----

There are twelve chains, ``scan_in[i]`` to ``scan_out[i]``, of 1,267 or
1,268 cells. Chain 0 starts with the 127 flops of the register clock domain,
then a lockup latch, then core flops. Chains 0 to 2 invert from input to
output, because ASAP7's scan flop has only an inverted output. The four reset
synchroniser flops with an asynchronous clear, the register port's three
core-up flops, which ``rst_n`` clears, and the 45 spare flops are not on any
chain. The two flops behind each synchroniser are scanned. Each ``scan_out`` is gated by
``scan_en``, so it is 0 in function mode. Shift runs at 10 ns with
``test_mode`` and ``scan_en`` at 1. The late change moves no flop, so its
chains are those of the base layout.

Late change
-----------

The late change is an ECO on the routed base database (``flow/eco.tcl``),
with its own functional constraints. Only the tau bus differs.

.. list-table::
   :header-rows: 1

   * - item
     - base layout
     - late change
   * - tau bus pins
     - 131, east edge, M4
     - 131, north edge east half, M5
   * - tau output budget
     - 402 ps
     - 491 ps
   * - tower input budget
     - 357 ps
     - 428 ps
   * - standard cells (taps and fill left out)
     - 65,742
     - 65,784
   * - cells added, resized, moved
     -
     - 42 added, 50 resized, 131 moved of 65,784 (0.34%)
   * - clock tree, macros, flops, other pins
     -
     - unchanged (sign-off ``frozen``)

The 131 output buffers (``output4972`` to ``output5102``) move under their
new pins, and repair adds buffers on the longer nets between them and the
sorter's output flops and may resize the moved buffers. Every other cell is
kept from repair. The list of those buffers that sign-off lets move is
generated from the base layout (``signoff/tau-eco.frozen.toml``).

Revisions
---------

Revision 2 replaces revisions 0 and 1 (releases 1.0 to 1.3). Its outline,
pins, supply straps and M7 bands are those of revision 1, so the top's
floorplan and routing need no change. Every mask layer is new, and the top
must take revision 2's views, since the cells, the netlist, the timing models
and the abstract's obstructions all differ.

.. list-table::
   :header-rows: 1

   * - item
     - revision 1 (releases 1.2 and 1.3)
     - revision 2
   * - ID register (``0x0000``)
     - ``0x7A01_0103``
     - ``0x7A01_0203``
   * - register access across ``rst_n``
     - can be acknowledged from a done that the core's reset cleared
     - acknowledged only from the access performed after the release
   * - framing error count
     - one for each run of consecutive stray words, the mark in a spare flop
       off the scan chains
     - the same, the mark in a scanned control flop
   * - spare cells used
     - 7 of 675 spare gates
     - none

Estimates
---------

The SRAM macros have only typical timing and power views. Their SS and FF
timing is the typical view with a cell derate, and their power is the 1.5 and
1.0 mW stated above added to the typical views, so the power (79.4 mW over
the event stream), the IR drop and the macro timing arcs at SS and FF are
estimates until the memory views are characterised at every corner.
