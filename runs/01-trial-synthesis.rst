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

Most of the excess is in the window engine (about 46,000 cells alone in a
unit synthesis). About 11,000 of them are inverters, because ASAP7 flops have
only a QN output and synthesis keeps each register's polarity so that the
netlist can be proved equal to the RTL register by register. Without that,
the engine was 40,000 cells.

The four-lane figures come from the flow's synthesis of the RTL at commit
0e41071; the three-lane figures from the flow's synthesis after the change
of ``LANES`` (commit 7b10d38).
