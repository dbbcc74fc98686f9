Trial synthesis and the choice of lanes
=======================================

The first synthesis of the whole RTL ran with four lanes at 893 ps on the SS
corner, in LVT and RVT, with registers kept under their names and polarity.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - registers
     - area (um2, macros included)
   * - 4
     - 61,238
     - 15,652
     - 14,168
   * - 3
     - 57,740
     - 15,175
     - 12,996 (cells) + 4,274 (macros)

Both counts lie above the planned 50,000 cells, so three lanes, the fewest
allowed, come nearest. The placed count confirms it: 64,273 standard cells
with four lanes against 64,485 routed with three (taps and fill left out), the
latter after clock tree and hold repair.

The four-lane figures come from the flow's synthesis of the RTL at commit
0e41071; the three-lane figures from the flow's synthesis after the change
of ``LANES`` (commit 7b10d38).

Cells by unit
-------------

We counted the cells of each unit in the netlist of the frozen RTL (commit
c1ffa50), ``build/flow/synth/tau_top.v`` as the flow's synthesis wrote it on
this machine on 20 December 2026, with ``scripts/count_cells.py``::

  python3 scripts/count_cells.py build/flow/synth/tau_top.v build/flow/synth/cells.rpt

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - inverters on QN
   * - window engine (``u_engine``)
     - 44,782
     - 12,579
     - 9,467
   * - compactor (``u_compactor``)
     - 2,989
     - 362
     - 266
   * - sorter (``u_sorter``)
     - 2,460
     - 499
     - 186
   * - calibration lane 0 (``g_lane[0]``)
     - 1,585
     - 331
     - 195
   * - calibration lane 1 (``g_lane[1]``)
     - 1,578
     - 331
     - 203
   * - calibration lane 2 (``g_lane[2]``)
     - 1,605
     - 331
     - 184
   * - tower receiver (``u_rx``)
     - 1,233
     - 400
     - 398
   * - configuration (``u_config``)
     - 1,027
     - 245
     - 152
   * - register port (``u_port``)
     - 277
     - 92
     - 87
   * - ring buffer (``u_ring``)
     - 18
     - 1
     - 1
   * - core reset synchroniser (``u_reset_core``)
     - 10
     - 4
     - 3
   * - register reset synchroniser (``u_reset_reg``)
     - 7
     - 4
     - 3
   * - top level and shared
     - 19
     - 0
     - 0
   * - total
     - 57,590
     - 15,179
     - 11,145

The window engine holds 78% of the cells and 83% of the flops. Cells include
the nine macros (six in the ring buffer, one LUT macro in each lane) and the
18 clock gates (five in each lane, three in the sorter). The wrappers of the
LUT and ring macros hold nothing but the macro. Of the flops, 15,175 are
``DFFHQN`` (15,129 of drive 1, 40 of drive 2, 6 of drive 3) and 4 are
``DFFASRHQNx1`` with an asynchronous reset, two in each reset synchroniser.
There are no latches apart from those inside the clock gates.

The netlist is flat, and only flops, clock gates and macros keep their
hierarchical names, so the script assigns the other cells by their
connections:

- An inverter on a flop's QN counts with its flop.
- Any other cell counts to the unit whose flops, clock gates or macros it
  feeds through logic. If that is more than one unit, or only ports, it
  counts to the unit whose flops drive it.
- The 19 cells left over (tie cells, the ``scan_out`` buffers and reset
  gating shared by several units) are listed as top level and shared.

Note that logic between one unit's outputs and another unit's flops counts
with the second. The ring buffer's replay multiplexer (about 390 cells fed
by the ring macros) is therefore counted under the tower receiver. The script
exits non-zero on a line it cannot parse, on a net with two drivers or none,
and when its cells differ from the cell report in total or by type. It was
seen to fail on a truncated copy of the netlist and on a copy with one buffer
removed.

ASAP7 flops have only a QN output, and synthesis keeps each register's
polarity so that the equivalence proof can pair the registers one to one.
11,145 inverters take their input from a flop's QN, which is 19.4% of all
cells, and 9,467 of them sit in the window engine (21% of its cells). On
6,280 QN nets the inverter is the only load (10.9% of cells), and the other
4,865 inverters sit on QN nets that also feed logic directly. These inverters
show what kept polarity costs in this netlist, but they are not a measured
saving, because synthesis without it could fold some inversions into the
logic and would also join equal registers. The count without kept polarity
was not rerun.
