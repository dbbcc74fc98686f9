Interface notes
===============

These notes give what is seen at the ports and registers of ``tau_top``. The
function behind them is in the specification. Bit 0 is the least significant
bit of every bus.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - function
   * - ``tower_data``
     - 384
     - in
     - ``clk``
     - west
     - row word, 32 tower slots of 12 bits
   * - ``tower_valid``
     - 1
     - in
     - ``clk``
     - west
     - a row word is on ``tower_data``
   * - ``tower_first``
     - 1
     - in
     - ``clk``
     - west
     - the word is row 0 of half 0, cycle 0 of an event
   * - ``tau_data``
     - 128
     - out
     - ``clk``
     - east
     - four tau words, zero while ``tau_valid`` is low
   * - ``tau_valid``
     - 1
     - out
     - ``clk``
     - east
     - one of the two output words of an event is on ``tau_data``
   * - ``tau_first``
     - 1
     - out
     - ``clk``
     - east
     - the first output word (taus 0 to 3), low while ``tau_valid`` is low
   * - ``tau_error``
     - 1
     - out
     - ``clk``
     - east
     - the event had a framing error, every tau slot is zero, low while
       ``tau_valid`` is low
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - south
     - four-phase request
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 16
     - in
     - ``reg_clk``
     - south
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - south
     - four-phase acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``clk``
     - 1
     - in
     -
     - south, middle
     - core clock, 893 ps
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - south
     - core reset, active low
   * - ``reg_clk``
     - 1
     - in
     -
     - south
     - register clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - asynchronous
     - south
     - register port reset, active low
   * - ``scan_in``
     - 12
     - in
     - ``clk``
     - north, west half
     - scan chain inputs
   * - ``scan_out``
     - 12
     - out
     - ``clk``
     - north, west half
     - scan chain outputs
   * - ``scan_en``
     - 1
     - in
     -
     - north, west half
     - shift enable, 0 in function
   * - ``test_mode``
     - 1
     - in
     -
     - north, west half
     - test mode, 0 in function

Pins run south to north on the west and east edges and west to east on the
south and north edges, in bit order. ``tower_valid`` and ``tower_first`` stand
at the middle of the tower bus, and ``tau_valid``, ``tau_first`` and
``tau_error`` at the middle of the tau bus, which takes the upper half of the
east edge.

Tower bus
---------

Inputs are sampled on the rising edge of ``clk``. An event is 144 consecutive
words, the first with ``tower_first`` high, in the order row 0 half 0, row 0
half 1, row 1 half 0 and so on up to row 71 half 1. The bus must then stay idle
for at least 12 cycles, so ``tower_first`` comes at least 156 cycles after the
last accepted one. A ``tower_first`` that comes earlier is rejected. It starts
no event and gives no words of its own, and the event that it cuts into is
sent as an error event. The specification lists the framing errors and what
follows them. A ``tower_first`` sampled in the first four rising edges that
see ``rst_n`` high is ignored, and one sampled at the fifth or later is
accepted.

Tau bus
-------

Outputs change after the rising edge of ``clk``. Each accepted event without a
framing error gives two words with ``tau_valid`` high in consecutive cycles,
``tau_first`` high on the first. The first word comes in cycle 170 of the
event, 27 cycles after the event's last tower word. Output cycles count as
input cycles do: the receiver samples the first word at the rising edge 170
cycles after the one that sampled ``tower_first``, and the second at the next
edge. An event with a framing error gives its two words at the same time, with
``tau_error`` high on both and ``tau_data`` zero. An event cut by ``rst_n``
gives no words. If the core takes the reset at the edge that would load an
event's second word, the first word goes out alone.

Register port
-------------

The port is a four-phase handshake, synchronous to ``reg_clk``. Inputs are
sampled and outputs change on its rising edge.

#. The master drives ``reg_addr``, ``reg_write`` and, for a write,
   ``reg_wdata``, and raises ``reg_req`` in the same cycle or later. It holds
   them until it sees ``reg_ack`` high.
#. The block performs the access and raises ``reg_ack`` on the edge that loads
   ``reg_rdata``. For a read, ``reg_rdata`` holds the register. For a write or
   an unmapped read it holds zero.
#. The master lowers ``reg_req``.
#. The block lowers ``reg_ack`` on the edge after it samples ``reg_req`` low.
   ``reg_rdata`` holds its value until the next acknowledge.

The master raises the next ``reg_req`` only after ``reg_ack`` has fallen. The
block takes a request by level, when it samples ``reg_req`` high while
``reg_ack`` is low, and not on a rising edge of ``reg_req``. It may wait before
it takes a request, because it takes one only when the core has finished the
previous one. An access takes about eight ``reg_clk``
cycles when the core is idle, and a LUT access can wait for up to one event
frame (168 ``clk`` cycles) on top.

Inside, ``reg_port`` captures the request and passes a request level to the
core through a two-flop synchroniser. The core copies the captured fields in
the cycle it takes the request, raises a busy level, performs the access, holds
the read data and raises a done level. When the port sees done it loads
``reg_rdata``, raises ``reg_ack`` and lowers its request level. The core then
lowers done and, a cycle later, busy. The port takes a new request only when
it sees busy and done both low. From the fall of ``rst_n`` to the third rising
edge of ``reg_clk`` after its rise, a done that the port sees may predate the
core's reset, so the port then lowers its request level without an
acknowledge. It takes the request again after that window, once busy and
done are both low.

Registers
---------

Word addresses on ``reg_addr``. Unlisted bits of a register read as zero.
Unmapped reads return zero and unmapped writes are ignored, with an
acknowledge in both cases. Reads of ``0x1000`` to ``0x11FF`` return zero and
have no effect. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - access
     - reset value
   * - ``0x0000``
     - ID, revision and ``LANES``
     - [31:16] ``0x7A01``, [15:8] revision, [7:0] ``LANES``
     - read
     - ``0x7A01_0203``
   * - ``0x0001``
     - seed threshold
     - [8:0]
     - read, write
     - 10
   * - ``0x0002``
     - merge threshold
     - [12:0]
     - read, write
     - 20
   * - ``0x0010``
     - event count
     - [31:0]
     - read
     - 0
   * - ``0x0011``
     - overflow count
     - [31:0]
     - read, a write of any value clears
     - 0
   * - ``0x0012``
     - framing error count
     - [31:0]
     - read, a write of any value clears
     - 0
   * - ``0x0020``
     - LUT staging word
     - [31:0]
     - read, write
     - kept by ``rst_n``, unknown after power-up
   * - ``0x1000 + 2k``
     - LUT staging word (alias of ``0x0020``)
     - [31:0]
     - write
     -
   * - ``0x1000 + 2k + 1``
     - LUT entry ``k`` (0 to 255), commit
     - [31:0]
     - write
     -
   * - ``0x2000 + 0x200 l + a``
     - LUT readback, lane ``l``, entry ``a >> 1``
     - [31:0]
     - read
     -

Software tells the revisions apart by ID bits [15:8] and should read the
fields rather than compare the whole word.

.. list-table::
   :header-rows: 1

   * - revision
     - layouts
     - differs from revision 2
   * - 0
     - releases 1.0 and 1.1
     - The framing error count counts each stray word, not each run. An
       access across ``rst_n`` can be acknowledged from a done that the core's
       reset has cleared, so a write can be lost and a read can return the
       value from before the reset or, for a LUT readback, zero.
   * - 1
     - metal revision 1 of those layouts, releases 1.2 and 1.3
     - An access across ``rst_n`` as in revision 0.
   * - 2
     - every layer new, with revision 1's change in the RTL
     -

On revisions 0 and 1, software that pulses ``rst_n`` while it accesses the
registers should read back what it wrote once the core is out of reset.

A write to ``0x1000 + 2k + 1`` commits the 64-bit entry ``{wdata, staging}``
to entry ``k`` of every lane's LUT. The usual sequence is a write to
``0x1000 + 2k`` and then one to ``0x1000 + 2k + 1``. A readback returns bits
[31:0] of the entry for even ``a`` and bits [63:32] for odd ``a``. Readbacks of
a lane at or above ``LANES`` are unmapped. Counters wrap at 2^32. The LUT and
ring macros are not reset and come up with unknown contents, so the LUT must be
loaded before any event whose candidates use it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - LUT commit while events run
     - The commit waits for a cycle in which no event is between its first
       scoring window entering the engine and its last candidate leaving the
       lanes, and is written to every lane in that cycle. Each event is
       calibrated wholly with the old table or wholly with the new one. A
       commit acknowledged before an event's ``tower_first`` applies to that
       event. A commit whose ``reg_req`` rises after the event's cycle 12
       applies from the next event. For one in flight across an event start,
       the order is free.
   * - LUT readback while events run
     - Calibration reads win. The readback waits for a cycle in which its
       lane reads nothing, and completes within one event frame.
   * - counter clear and increment in the same cycle
     - The counter ends at the increment of that cycle, so no count is lost.
   * - framing error count cleared during a stray run
     - A clear does not end the run, so the later words of a run that began
       before the clear add nothing. If the run's first word adds its one in
       the clear's own cycle, the count ends at 1.
   * - threshold write while an event runs
     - The engine uses shadow copies loaded when the event's first scoring
       window enters the engine (about cycle 13). A write acknowledged before
       the event's ``tower_first`` applies to that event. A write whose
       ``reg_req`` rises after the event's cycle 12 applies from the next
       event. Between these the order is free, but an event never mixes old
       and new thresholds.
   * - register access across ``rst_n``
     - No request is taken while the core is in reset. An access that is not
       acknowledged when the core takes the reset is performed again after
       the release, then acknowledged, so a write acknowledged after that edge
       is in force and a read gives the value after the reset. ``reg_ack``
       does not rise from the fall of ``rst_n`` to the third rising edge of
       ``reg_clk`` after its rise, so the earliest acknowledge after a reset
       comes at the fourth. This is safe because every write in the map is
       idempotent (a repeated clear may also clear counts made in between).
       The LUT staging word survives the reset, so a repeated commit writes
       the same 64-bit entry as the first one. A threshold write whose acknowledge
       came before the core took the reset is undone by it, like all
       configuration.
       An access whose acknowledge was already high keeps it until
       ``reg_req`` falls.
   * - register access across ``reg_rst_n``
     - The port takes the reset at the third rising edge of ``reg_clk``
       after ``reg_rst_n`` falls. It then drops ``reg_ack`` and its request
       level and clears ``reg_rdata``. An access that the core has taken completes there,
       without an acknowledge. After the release has passed the port's
       synchroniser the port waits three more ``reg_clk`` cycles, then takes
       a request once the core's busy and done are both low. A ``reg_req``
       held high across the reset is then taken as a new request with the
       fields then on the port, performed and acknowledged, so a master
       that can see a port reset holds the fields until it lowers
       ``reg_req``.
   * - first ``tower_first`` after ``rst_n``
     - Accepted when sampled at the fifth rising edge of ``clk`` that sees
       ``rst_n`` high, or later. Earlier ones are ignored and not counted.
   * - traffic as ``rst_n`` falls
     - The core takes the reset at the third rising edge of ``clk`` after
       ``rst_n`` falls. Words, accesses and output words of the two edges
       before it are handled as normal, and the reset then clears what they
       left in flight.
   * - first request after ``reg_rst_n``
     - Counting the first rising edge of ``reg_clk`` that sees ``reg_rst_n``
       high as edge 1, ``reg_req`` is first sampled for a new request at
       edge 8. The port takes its reset at the third rising edge of
       ``reg_clk`` after ``reg_rst_n`` falls.

Test pins
---------

In function ``test_mode`` and ``scan_en`` are held at 0. In test mode the
synchronised resets are bypassed by ``rst_n`` and ``reg_rst_n``, and
``scan_en`` drives the clock gates' test enable. ``scan_out`` is driven by the
last flop of each chain once the chains are stitched. Chain lengths and the
chain order are in the integration notes.
