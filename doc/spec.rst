Tau finder and calibrator
=========================

The ``tau`` block finds hadronic tau candidates in one event of calorimeter
towers, calibrates them and sends the eight highest to the global trigger. It
is one flat level (top module ``tau_top``) in ASAP7, clocked at 1.12 GHz
(893 ps). Six processor chips take events in turn, so a chip receives a full
event every six bunch crossings, which is 168 core cycles. This document is
the specification: the RTL, the reference model and the testbench are
written from it. Ports and registers are listed in the interface notes.

The RTL was frozen at commit 7b10d38. The first whole sign-off run on its
layout called for no RTL change. A second review of the plan then showed two
faults that directed tests confirm: a LUT commit repeated after a core reset
used a staging word that the reset had cleared, and the reset reached the
control flops asynchronously. Both were fixed in the RTL. The gate-level runs
of the bench then showed the output bank loading a stale word at the edge at
which the core takes a reset, and the bank now loads zero in reset. The RTL
is frozen at commit c1ffa50. Later RTL changes need a reason from a report, a
review or a failing test.

We keep the block flat, because a partition boundary would cut the window
engine, whose wiring is the hard part.

The plan estimated about 50,000 cells and ten macros. The planned size is now
about 58,000 synthesized cells, about 64,000 placed standard cells (taps and
fill left out) and nine macros, from the counts in the run record "Trial
synthesis and the choice of lanes" (section "Cells by unit"). The window engine alone synthesizes to about 44,800 cells with 12,600
flops, and because ASAP7 flops have only an inverted output, about a fifth of
all cells are inverters on a flop output that keep each register's polarity.
Three lanes, the fewest allowed, give three LUT macros and the ring buffer
six.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 3
     - calibration lanes, each with its own LUT macro (3 to 6 allowed)
   * - ID register
     - ``0x7A01_RRLL``
     - block code ``0x7A01``, ``RR`` the revision (``02``, section
       "Revisions"), ``LL`` is ``LANES``

``LANES`` is chosen to bring the placed standard-cell count nearest the
planned 50,000. Every count came out above it, and three lanes gave the
fewest cells, so we use three. The run records keep the counts.

Towers and row words
--------------------

A tower is 12 bits: ET in [8:0] and EM fraction in [11:9]. The detector has
two halves in eta. Half 0 is negative eta and half 1 positive eta. Each half
has 72 phi rows (phi wraps) and 28 eta indices, 0 at eta zero and 27 the
outermost.

A row word on ``tower_data[383:0]`` holds 32 tower slots of one phi row of one
half. Slot ``i`` is ``tower_data[12*i+11:12*i]``.

.. list-table::
   :header-rows: 1

   * - slot
     - tower
   * - 0
     - other half, eta index 3
   * - 1
     - other half, eta index 2
   * - 2
     - other half, eta index 1
   * - 3
     - other half, eta index 0
   * - 4 + e
     - this half, eta index ``e`` (0 to 27)

Slots 0 to 3 are duplicated by the link from across eta zero. The design uses
the copies it receives in the same word and never looks them up in the other
half's words. Slot 0 is stored and replayed but never read by the window
engine, because no window reaches four towers across eta zero.

In the rest of this document an eta index of -1, -2 or -3 means slot 3, 2 or 1
of the same word, and an index above 27 reads as zero.

Event timeline
--------------

A word is a cycle with ``tower_valid`` high. An event starts with a word that
has ``tower_first`` high. That cycle is cycle 0 of the event, and row ``r`` of
half ``h`` arrives in cycle ``2r + h``, so the last word arrives in cycle 143.
``tower_first`` without ``tower_valid`` is ignored.

.. list-table::
   :header-rows: 1

   * - cycles
     - tower bus
     - inside the block
   * - 0 to 11
     - rows 0 to 5 of both halves
     - the words are also written to the ring macros
   * - 12 to 143
     - rows 6 to 71
     - the window engine scores windows
   * - 144 to 155
     - must be idle
     - the ring macros replay rows 0 to 5, still alternating halves
   * - 156 on
     - the next event may start
     - the last candidates drain to the output

The nominal spacing of ``tower_first`` is 168 cycles and the shortest
accepted spacing is 156. We call the sequence of 156 row slots of an event
(144 live words and 12 replayed ones) its row sequence, numbered ``s = 0`` to
77 in each half: live row ``r`` has ``s = r`` and replayed row ``r`` has
``s = 72 + r``.

Ring closure
~~~~~~~~~~~~

Six ``fakeram7_128x64`` macros keep rows 0 to 5 of both halves. Macro ``k``
holds bits ``[64k+63:64k]`` of the word of row ``r`` and half ``h`` at
address ``2r + h``, which is the word's cycle, so only 12 of its 128 words
are used. The words of cycles 0 to 11 are written from
the input register in cycles 1 to 12. From cycle 143 the ring is read in the
same order, one word a cycle, and the read data is taken into the input
register in cycles 144 to 155 through the replay multiplexer, in place of the
bus. A write and a read never fall in the same cycle.

Windows
-------

The window engine evaluates one row word a cycle at all 28 eta positions of
that word's half. A window is named by its newest row ``s`` and its half. It
covers rows ``s-6`` to ``s`` of that half (seven rows) and eta indices
``e-3`` to ``e+3`` around each position ``e``. Its centre row is
``c = (s - 3) mod 72``.

A window is scoring when ``6 <= s <= 77``: its newest row is a live row 6 to
71 or a replayed row 0 to 5. An event therefore has exactly 144 scoring
windows, 72 centres in each half, centre rows 3 to 71 and then 0 to 2. Only
scoring windows give candidates.

Seed
~~~~

The tower at the centre ``T(c, e)`` is a seed when its ET is at least the
seed threshold and it is a local maximum of its 3 x 3 neighbourhood under the
tie rule of the eFEX seed finder (Design and test of the electron Feature
EXtractor (eFEX) pre-production module for the ATLAS Phase-I Upgrade, seed
finder). Top wins over bottom and left wins over right, where top is the later
phi row (``c + 1``) and left is the lower global eta:

* in half 0 (negative eta) the left neighbour of index ``e`` is ``e + 1``
  and the right neighbour is ``e - 1``,
* in half 1 the left neighbour is ``e - 1`` and the right neighbour is
  ``e + 1``.

The centre must be strictly greater than each neighbour that would win a tie
and greater than or equal to each neighbour that would lose one:

.. list-table::
   :header-rows: 1

   * - neighbour
     - condition on the centre ET
   * - the three towers of row ``c + 1``
     - greater than
   * - left neighbour in row ``c``
     - greater than
   * - right neighbour in row ``c``
     - greater than or equal
   * - the three towers of row ``c - 1``
     - greater than or equal

Across eta zero this gives half 0's index 0 the win against an equal tower at
half 1's index 0 in the same row, because that tower is half 0's right
neighbour and half 1's left neighbour.

Cluster and merge
~~~~~~~~~~~~~~~~~

The single cluster ET is the 3 x 3 sum of ET around the seed (13 bits,
at most 4,599).

The secondary candidates are the 3 x 3 sums centred two towers out, at the
eight offsets below, written as (phi, global eta) steps. "Left 2" is two steps
toward lower global eta (index ``e + 2`` in half 0, ``e - 2`` in half 1).

.. list-table::
   :header-rows: 1

   * - order
     - secondary centre
     - towers shared with the seed's 3 x 3
   * - 0
     - ``c + 2``, same eta
     - row ``c + 1``, indices ``e - 1`` to ``e + 1``
   * - 1
     - ``c - 2``, same eta
     - row ``c - 1``, indices ``e - 1`` to ``e + 1``
   * - 2
     - ``c``, left 2
     - column left 1, rows ``c - 1`` to ``c + 1``
   * - 3
     - ``c``, right 2
     - column right 1, rows ``c - 1`` to ``c + 1``
   * - 4
     - ``c + 2``, left 2
     - tower (``c + 1``, left 1)
   * - 5
     - ``c + 2``, right 2
     - tower (``c + 1``, right 1)
   * - 6
     - ``c - 2``, left 2
     - tower (``c - 1``, left 1)
   * - 7
     - ``c - 2``, right 2
     - tower (``c - 1``, right 1)

The secondary is the highest of the eight sums. Equal sums go to the lowest
order number. Sums reach across eta zero through slots 1 to 3, and towers
beyond index 27 count as zero. The tau is merged when the secondary sum is at
least the merge threshold. The merged ET counts each tower of the union once:

``merged = single + secondary - shared``

where ``shared`` is the sum of the towers in the last column of the table. It
needs 14 bits: a seed of 511 with its four nearest neighbours at 510 and every
other tower of a diagonal merge at 511 gives 8,683. The merged ET is computed
for every seed and used only when the tau is merged.

Isolation
~~~~~~~~~

The isolation sum is the 7 x 7 sum of ET over rows ``s-6`` to ``s`` and
indices ``e-3`` to ``e+3``, less the tau's own towers: the merged ET for a
merged tau and the single ET otherwise (15 bits, at most 25,039).

The 7 x 7 sum is built from one running sum per column and half over the last
seven rows of that half. With each new row the running sum of a column adds
the new tower and subtracts the tower seven rows back. On row ``s = 0`` of each
half the sum is loaded with the new tower instead of added to, and for
``s = 0`` to 6 nothing is subtracted. The sums are then exact from the first
scoring window of every event, whatever state power-up, a framing error or an
upset left in them. The update closes in one cycle.

Candidate
~~~~~~~~~

A seed in a scoring window gives a candidate with these fields:

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - single ET
     - 13
   * - merged ET
     - 14
   * - merged flag
     - 1
   * - isolation sum
     - 15
   * - half
     - 1
   * - eta index ``e``
     - 5
   * - centre phi row ``c``
     - 7
   * - EM fraction of the seed tower
     - 3
   * - row overflow (more seeds in this window row than ``LANES``)
     - 1

Thresholds
~~~~~~~~~~

The engine uses shadow copies of the seed threshold (9 bits) and the merge
threshold (13 bits). They are loaded from the configuration registers when an
event's first scoring window (``s = 6``, half 0) enters the engine. At the
shortest spacing the previous event's last windows have then left the engine,
so one event never mixes settings.

Compaction
----------

For each scoring window the compactor takes up to ``LANES`` seeds, lowest eta
index first: the ``k``-th seed goes to lane ``k``. Seeds beyond ``LANES`` are
dropped and counted in the overflow count, and every candidate of such a
window has its row-overflow bit set.

Calibration
-----------

Each lane holds a ``fakeram_256x64`` LUT, identical in every lane. The raw ET
of a candidate is its merged ET when it is merged and its single ET otherwise.
The LUT address is ``{e[4:0], bin[2:0]}``, where the energy bin comes from the
leading one of the raw ET:

.. list-table::
   :header-rows: 1

   * - raw ET
     - bin
   * - 0 to 15
     - 0
   * - 16 to 31
     - 1
   * - 32 to 63
     - 2
   * - 64 to 127
     - 3
   * - 128 to 255
     - 4
   * - 256 to 511
     - 5
   * - 512 to 1023
     - 6
   * - 1024 and above
     - 7

The 64-bit entry holds a single-tau half in [31:0] and a merged-tau half in
[63:32]. Within a half:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [11:0]
     - gain
     - unsigned, 8 fractional bits
   * - [21:12]
     - offset
     - two's complement, integer ET
   * - [31:22]
     - isolation threshold
     - unsigned, 8 fractional bits

The calibrated ET is ``((raw * gain) >> 8) + offset``, clamped to 0 below
and saturated to 4,095 above. The tau is isolated when
``iso * 256 <= threshold * raw``, a cross-multiplication with no divider.

Sorter and output
-----------------

The sorter keeps the eight highest calibrated ET of an event and takes up to
``LANES`` candidates a cycle. Equal ET goes to the earlier candidate, where
earlier means an earlier scoring window in the row sequence (half 0 before
half 1 for the same ``s``) and, within one window, the lower lane (lower eta
index). It closes an event on the event's 144th scoring window (``s = 77``,
half 1), whose token travels with the candidates, then sends two consecutive 128-bit words on ``tau_data``: taus 0 to 3
in the first, taus 4 to 7 in the second, tau ``i`` of a word in bits
``[32i+31:32i]``, highest ET first.

.. list-table:: Tau word
   :header-rows: 1

   * - bits
     - field
   * - [31:20]
     - calibrated ET
   * - [19:13]
     - centre phi row ``c``
   * - [12:8]
     - eta index ``e``
   * - [7]
     - half
   * - [6]
     - isolated
   * - [5]
     - merged
   * - [4:2]
     - EM fraction of the seed tower
   * - [1]
     - row overflow
   * - [0]
     - valid

A slot with no tau is all zero. ``tau_valid`` is high for both words,
``tau_first`` for the first only, and ``tau_error`` for both words of an
event with a framing error. ``tau_data`` is zero in every cycle in which
``tau_valid`` is low, and ``tau_first`` and ``tau_error`` are low.

Latency and throughput
----------------------

The first output word is on the port in cycle 170 of its event, 27 cycles
after the event's last tower word, and the second in cycle 171. Output cycles
count as input cycles do: the receiver samples the first word at the rising
edge 170 cycles after the one that sampled ``tower_first``, and the second at
the next edge. The bound is
28 cycles, one bunch crossing. Twelve of those cycles are the replay, so the
path from the newest row to the port has 16 cycles, which we split as follows:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input register and replay multiplexer
     - 1
   * - window engine, from the complete window to a candidate
     - 4
   * - compaction
     - 2
   * - calibration lane, with the LUT read
     - 5
   * - sorter merge
     - 2
   * - output register
     - 1
   * - spare
     - 1

The block takes one row word every cycle without stalls, so it sustains
events at the shortest spacing of 156 cycles, and output words then follow
each other every 156 cycles.

Framing errors
--------------

An event in flight has a framing error when any of these happens:

* ``tower_valid`` is low in one of cycles 1 to 143,
* a word with ``tower_first`` arrives in cycles 1 to 155,
* a word without ``tower_first`` arrives in cycles 144 to 155.

Event cycles always count from the last accepted ``tower_first``, so the
shortest spacing of 156 cycles is measured from it and never from a rejected
one. The first such error of an event adds one to the framing error count,
and later errors of the same event add nothing. The event still runs to cycle
155 and sends its two output words in cycles 170 and 171 with every slot zero
and ``tau_error`` high. What such an event adds to the overflow count is
free. A ``tower_first`` in cycles 1 to 155 is rejected. It
starts no event and gives no output words of its own, and it voids the event
still being received or replayed. The next ``tower_first`` at cycle 156 or
later starts an event as usual.

For example, event A starts at cycle 0 and sends all 144 words, a stray
``tower_first`` comes in cycle 150 and event B starts in cycle 168. A is
voided and sends its two error words in cycles 170 and 171. B is accepted,
because it comes 168 cycles after A, and gives its own words as normal. The
framing error count rises by one and the event count by two.

A word without ``tower_first`` is a stray word when it comes in cycle 156 or
later of the last accepted event, or when no event has been accepted since
the core reset. Stray words are otherwise ignored. A stray word adds one to
the framing error count only when the word sampled in the cycle before was
not a stray word, so a run of consecutive stray words counts once. An idle
cycle (``tower_valid`` low, whatever ``tower_first`` is), a word of an event
and a core reset each end a run.

A link that resynchronises can send long runs of valid words without
``tower_first``, and a count per word then says nothing of how often the link
failed. An event's own framing error and a run that starts
right after its cycle 155 count separately. For example, event A sends its
144 words and the link then sends words without ``tower_first`` in cycles 144
to 200: cycle 144 adds one as A's error and cycles 156 to 200 add one more as
a run, where revision 0, which counted every stray word, counts 46.

The event count adds one for every accepted ``tower_first``.

Configuration
-------------

The configuration registers, the counters and the LUT access rules are given
in the interface notes, with the register port's handshake. The points that
decide function are:

* thresholds reach the engine only through the shadow load described above,
* a LUT entry commit is written to every lane in the same cycle, in a cycle in
  which no event is between its first scoring window entering the engine and
  its last candidate's LUT read, so each event is calibrated wholly with the
  old table or wholly with the new one,
* a LUT readback waits for a cycle in which its lane reads nothing.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register port alone.
Each reset pin clears a two-flop reset synchroniser asynchronously. Its
output then passes
two plain flops on the same clock before it reaches the control flops, so the
control flops see both the assertion and the release on a clock edge. The
reset can then never change inside the setup window of a control flop, such
as those that drive the LUT macros' enables. Control flops reset
synchronously, and datapath flops have no reset. Clocks run during reset.

Counting the first rising edge of the domain's clock after its reset pin falls
as edge 1, the control flops take the reset at edge 3. Until then the domain
runs as normal, so an access or a LUT commit that the core performs at edge 1
or 2 takes effect, and the reset at edge 3 then undoes a threshold write. The
register port does not acknowledge it (see below), so it is performed again
after the release and acknowledged then. A pulse shorter than a clock period
is still caught by the synchroniser's asynchronous clear.

The register port sees the core's done through a two-flop synchroniser on
``reg_clk``, so a done that the core raised before its reset can reach the
port up to two ``reg_clk`` edges after the reset has cleared it. The port
must not acknowledge from it. ``rst_n`` therefore also clears three flops in
the port asynchronously, which release at the third rising edge of
``reg_clk`` after ``rst_n`` rises. By then the core has left its reset and
the synchroniser holds only samples taken after the core took it. These and
the synchronisers' first two flops are the only flops with an asynchronous
reset. While they are clear, a done that the port sees lowers its request
level and loads the read data without an acknowledge. The port takes the
request again an edge after they release, when busy and done show the core
after its reset, and once both are low. The core takes its reset at
least two ``clk`` periods (1,786 ps) after ``rst_n`` falls, and the path
from ``rst_n`` through these flops' clear to the acknowledge flop is an input
buffer, the clear-to-output arc and two gates, so an acknowledge at the
``reg_clk`` edge where these flops clear still comes before the core's
reset. The acknowledge flop reads them, and so does one flop that holds off
the next take for an edge, and these two are the only flops that the reset
pin reaches past a synchroniser. A fall of ``rst_n`` at a ``reg_clk`` edge
can therefore decide that edge's acknowledge either way but can never split
it from the read data or the request level. ``reg_rdata`` shows loaded data only with an
acknowledge, and otherwise keeps the data of the last one.

A core reset sets configuration to its defaults, counters to zero and every
pipeline empty. LUT and ring contents and the LUT staging word are kept. The
staging word is kept because an access whose done was lost to the reset is
performed again after the release, and a repeated commit must write the same
entry. An event in flight is lost and sends no output. From the third edge
after ``rst_n`` falls until the release has passed the synchronisers, words
are ignored, ``tau_valid`` stays low and no register access is taken. Counting
the first rising edge of ``clk`` that samples ``rst_n`` high as edge 1, a
``tower_first`` sampled at edge 5 or later is accepted and one sampled at
edges 1 to 4 is ignored without an error count. Ignored words are not stray
words. The flop that marks a stray run is a control flop and takes the reset
with the others, so a stray word sampled at edge 5 or
later after the release starts a new run. A register port reset leaves a run
alone.

A register port reset returns the port to idle with ``reg_ack`` low.
Configuration is kept. An access that the core has already taken completes
there, without an acknowledge. The port takes a request by level: once its
reset wait is over, ``reg_req`` high with ``reg_ack`` low is a new request,
so a request held high across the reset is taken again with the fields then
on the port.
The port's own timing after a reset is given in the interface notes.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``reg_clk``
     - held inputs
   * - ``func``
     - 893 ps
     - 10 ns, asynchronous
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - 10 ns
     - 10 ns, same edge as ``clk``
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - 10 ns
     - 10 ns, pulsed apart from ``clk``
     - ``test_mode`` 1, ``scan_en`` 0

Uncertainty is 27 ps for setup and 8 ps for hold on every clock. Derates are
5% early and late on cells and nets, and 10% on the macros, which have only a
typical view. Timing figures that rest on those views are estimates.

Two signals cross from ``reg_clk`` to ``clk`` and two back, each through a
two-flop synchroniser, and the held address, data and read data cross as
qualified data. Each crossing is bounded by a maximum delay in the
constraints.

Port timing
~~~~~~~~~~~

Every output comes straight from a flop. Every input goes into a flop through
at most one gate: the replay multiplexer on ``tower_data`` and the synchronous
reset on ``tower_valid`` and ``tower_first``.

At the slow corner the top references the I/O budgets of both clocks to a
fixed point 350 ps after our clock pin. The constraints write every port
delay against the mean clock arrival at our registers, and at the slow corner
they widen each budget by the gap between that mean and 350 ps, on the side
that the gap makes worse. With a mean of 327 ps, tower data really arrives
at 350 + 357 ps, so each input's maximum delay grows by 23 ps, and the top
captures at 350 ps, so each output's minimum delay falls to -23 ps. A mean
above 350 ps would lower the input minimum and raise the output maximum
instead. At the fast corner the top's tree is as fast as ours, so the delays
count from our own mean there, without a gap. Both trees are built to a mean
of 320 to 350 ps at the slow corner. The ``reg_clk`` tree is small, so it is
lifted to that mean by buffers at its root, and ``reg_ack`` then changes well
after the top's 350 ps reference.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget
   * - ``tower_*``
     - west
     - input delay 357 ps (40% of the period)
   * - ``tau_*``
     - east
     - output delay 402 ps (45%)
   * - ``reg_*``
     - south
     - 4.0 ns in and out
   * - ``scan_*``, ``test_mode``
     - north
     - 4.0 ns in the test modes

Every input port's paths keep at least 15 ps of hold slack at FF in the
block's own sign-off, since flat timing at the top can read a block's hold
4 to 6 ps worse than the block alone. The flow meets this in two steps, and
the constraints stay as they are; the port paths have hundreds of
picoseconds of setup slack to give.

* After the clock tree, a stage puts a delay buffer in front of each register
  that an input port reaches with less than 24 ps of hold at FF on placement
  estimates, a round at a time (580 buffers in two rounds).
* The placement estimates overrate the long nets from the south-edge
  register pins: ``reg_wdata[2]`` read 24.7 ps there and 11.2 ps on the
  extracted routing. So after routing, a stage extracts the layout, measures
  every input port at FF in function and shift mode, and gives each path
  still under 18 ps a buffer for each 8 ps it lacks, by an ECO on the routed
  database with every other cell locked (15 buffers).

The final stage then measures every input port at FF on its extracted wires
and fails the build if one is under 15 ps.

DFT
---

Twelve mux-D scan chains within 10% of each other in length are stitched by
location after global placement. The register-domain flops head chain 0,
followed by a lockup latch. Reset synchroniser flops and the register port's
three core-up flops are not scanned because no ASAP7 scan flop has an
asynchronous reset. No pattern generation has been run, so no coverage
figure is given. In test mode the synchronised
resets are bypassed by the reset pins, and clock gates take ``scan_en`` on
their test enable. No chain ends on a synchroniser's first stage.

Floorplan
---------

The outline follows the data flow, west to east.

* The six ring macros stand in one column flush with the west core edge,
  macro 0 at the south, mirrored so their pins face east. Each lies beside
  the rows of its 64-bit slice, and the tower pins run on M6 over them.
* The window engine fills the middle as 32 horizontal slices, slot 0 at the
  south, so neighbour wiring is short and vertical.
* The compactor is a column at the east end of the engine.
* The LUT macros form columns of at most two in the south-east, pins facing a
  shared channel of about 22 um that holds the lanes.
* The sorter and the output bank sit in the north-east, within 40 um of the
  east-edge pins and of the north edge's east half.
* The register port and configuration sit at the south edge, west of the LUT
  columns, and the clock pin is at the middle of the south edge.

Sizes
~~~~~

The outline is derived from the routed area of the first full pass (commit
050f0c5), with three lanes. Before that pass the trial outline used the plan's
estimate of 10,000 um2 of routed cells and 4,980 um2 of macros, which gave
the same core.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - ring macros, 6 x 16.72 x 21.6 um
     - 2,167 um2
   * - LUT macros, 3 x 16.72 x 42.0 um
     - 2,107 um2
   * - routed standard cells, clock tree and hold buffers included
     - 10,606 um2
   * - taps
     - 91 um2
   * - cells, taps and macros
     - 14,971 um2
   * - core at 52% utilisation
     - 28,790 um2
   * - core at 1.4:1, snapped to rows and to whole M7 bands of 6.144 um
     - 200.556 x 143.64 um (28,808 um2)
   * - die, with a 1.08 um margin
     - 202.752 x 145.8 um (29,561 um2)

The routed design then fills 52.0% of the core (51.9% on the layout of
commit 510e3bf, after the second review's fixes), and the core's aspect
ratio is 1.396. With 765 spare cells (86.6 um2, section "Spare cells") and
574 input port hold buffers, revision 2 places 65,742 standard cells, which
fill 52.4% of the same core, 0.3 points of it the spares, and the die stays
29,561.2 um2. The ring column is 129.6 um tall and fits the core's height. A
column of two LUT macros is 84 um tall, which leaves the north-east free for
the sorter and the output bank.

Spare cells
~~~~~~~~~~~

From release 1.1 the block carries groups of spare gates, so that a later
change of function can be made in the metal layers alone, with the base
layers, the placement and the clock tree frozen. The fix may fall anywhere:
in the window engine, the compaction, a lane or the sorter. So the groups
stand on a regular grid over the whole standard-cell area, and each group
holds what a small control or datapath fix needs.

.. list-table:: One group
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``INVx1``, ``INVx2``
     - 2, 1
     - inversion, a mux select's complement
   * - ``BUFx2``
     - 1
     - a buffer or a small delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - any 2-input function with the inverters
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - enables, clears and small decodes in one stage
   * - ``XOR2x1``
     - 1
     - a parity, a compare or an increment bit
   * - ``AO22x1``
     - 1
     - a 2:1 mux, with one of the inverters on its select (the kit has no
       mux cell)
   * - ``DFFHQNx1``
     - 1
     - a register bit of a fix
   * - ``TIELOx1``
     - 2
     - one for each row of the group, tying its inputs

All are LVT at drive x1 or x2, like the design's flops, so a spare fits a
path of the core clock. A group is 15 gates and 2 ties, 132 sites in two
rows (3.6 x 0.54 um, 1.92 um2).

*Grid.* The standard-cell area is the core less the ring column, 182.8 um
by 143.6 um. Points spaced p apart leave no place farther than p/sqrt(2)
from a point, so 20 um of reach needs p of about 28 um in open rows. The
placed logic is densest in the window engine, where a fix has the most
candidates, so the grid is finer than that: 8 columns by 6 rows, a pitch of
22.84 x 23.94 um. Of the 48 points, two lie inside the east LUT column's
keep-out and are dropped. One lies in the LUT channel with no free place
within 25 um and is dropped too; the other channel point moves 10.6 um to
the channel's mouth. Six more move 1.3 to 4.1 um to clear a keep-out or a
tap. That gives 45 groups of 17 cells: 675 spare gates and 90 ties, 765
cells and 86.6 um2, 1.0% of the 64,977 other placed cells of revision 2
(1.2% with the ties). Other grids were measured on the global placement's flops with the
same rules: 7 x 6 (26 um) left flops outside the channel 29.0 um from a
group; 9 x 6 (47 groups) loses points to the LUT macros' keep-out and left
them 19.8 um away, against 16.5 um for 8 x 6, though it reaches the channel
within 19.9 um.

*Where they may not go.* A group keeps 3 um clear of every macro keep-out and
of the channel between the LUT columns, where the macros' pins and their
hold buffers need the rows, and 6 um from the core edges, where the pins and
their port buffers lie. The flow script finds each group's place by query
after global placement and scan stitching: it searches the rows outward from
the grid point for the nearest place that is clear of the keep-outs, the
taps and the other groups.

*Reach reached.* On the routed layout of revision 2, every flop lies within
16.7 um of a group's centre, the flops of the lanes in the LUT channel
included, which reach the groups at the channel's mouth and beside it, since
no group may stand in the channel.

*Connections.* Every input of a spare gate is tied low by the tie cell of its
row, and every output is open. The flop's data is tied low and its clock
pin is a sink of the core clock tree from the start, so that a metal-only
change never adds a clock sink or touches the tree. The flop has no scan
input and stays off the scan chains: the chains, their lengths (1,267 or
1,268 flops) and the shift test stay as built whatever a fix uses, and a
spare flop on a chain would only shift a tied constant. The cost is that a
fix that takes a spare flop leaves that one flop unscanned, which a fix's
own test plan must cover.

*Held in place.* The groups are locked from the moment they are placed, and
the gates and ties, with their tie nets, are kept from repair. The flop is
left free of that mark, which the clock tree builder refuses on a sink, but
it is locked like the rest and has no timed path to be repaired. The flow
writes a report of every spare (group, instance, master, place, orientation)
and the reach at each build; the final layout's copy is ``doc/spares.rpt``,
and sign-off checks that the committed copy equals the rebuilt one. The
floorplan check counts the groups, checks each one's cells, ties, open
outputs and clock, and the reach, and rejects a layout with a group removed.
A metal revision lists the spares it uses, with what each then does, in its
own spare report. The floorplan check reads that list, expects each used spare to drive logic
and every other spare to be as built, and rejects a layout whose spares do
not match the list in either direction.

Power, routing and clock tree
-----------------------------

The grid has M1 rails with M2 followpins, M5 straps over the macros and the
core, M6 horizontal straps and M7 vertical straps, which are the block's
supply pins. Routing uses M1 to M7. The top keeps one M7 track in three
across the whole block for its link buses, as evenly spaced bands that no
block metal, supplies included, may touch.

Static IR drop is at most 3% per rail with 1.5 mW on each LUT macro and
1.0 mW on each ring macro. The macros' typical power views give each one
another 3.14 mW, which sign-off adds to the stated figure, so a ring macro
draws 4.14 mW and a LUT macro 4.64 mW. Power and drop are therefore
estimates until the memories are characterised.

Power and drop are judged over the workload's event stream, at TT and
893 ps. The stream runs from the ``clk`` edge that puts the first event's
first tower word on the bus to the edge that samples the last event's last
tau word, and the workload run prints both times (``FIGURE stream_from_ns``
and ``FIGURE stream_to_ns``). Twelve events at 156 cycles give a window of
1,888 cycles (1,686 ns), and the run fails if the window holds fewer than
1,872. Before the stream the run loads the LUTs through the register port
with no tower word on the bus, and that load takes 93% of the gate-level run
(30.6 of its 32.8 us). The average over the whole run is an idle figure.
Activity comes from a run without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - window
     - power
     - of which clock, sequential, combinational, macro
   * - workload, event stream, revision 2
     - 79.4 mW
     - 7.5, 25.4, 7.7, 38.8 mW
   * - workload, event stream, revision 1
     - 79.4 mW
     - 7.6, 25.3, 7.7, 38.8 mW
   * - workload, whole run (idle core), revision 1
     - 66.5 mW
     - 7.5, 19.8, 0.5, 38.8 mW
   * - dense events (the overflow run), its own window, a bound, revision 1
     - 86.6 mW
     - 8.1, 29.0, 10.7, 38.8 mW

The workload's events are light (three to six clusters in sparse noise), so
the stream figure is the workload's and not the worst. The overflow run's two
full rows and six events of 45 to 70% occupancy bound it.

The limit of 3% is shared with the top, since the drops add. The block's own
static drop is held at 1.86% of the supply on each rail at stream power, a
goal of each sign-off configuration, which leaves 1.14 points (7.98 mV) for
the top's grid and bumps. That share of the top's grows with our current,
113.4 mA at stream power (123.7 mA at the bound), so the top's path to our M7
pins must stay under 70.3 milliohm (64.5 at the bound).

The top feeds the block only where its M8 straps cross our M7 straps, so the
largest M8 pitch is ours to state. Each M7 strap (0.544 um, 0.74 ohm/um)
carries the current of its 12.288 um column to the nearest crossing, and the
drop grows with the square of the distance. The six ring macros stand in one
column with a single strap of each net over it, and each draws 4.14 mW at one
supply pin, so the worst point is always a ring macro's pin. The window
engine's activity adds 11.6 mW to the stream over the idle figure, spread
over most of the core, and moves the worst drop by 0.2 mV only. We solved
the grid of revision 1's layouts at stream power with sign-off's ir check,
the rows of crossings a pitch apart, the first a given distance from the
north or the south strap end and the last within half a pitch of the other:

.. list-table::
   :header-rows: 1

   * - M8 pitch of each net
     - phases run (first row from the end)
     - worst drop, VDD
     - worst drop, VSS
     - worst phase
   * - 30 um
     - one (15 um from the north)
     - 1.889%
     - 1.584%
     - north, 15 um
   * - 25 um
     - 12 (1 to 12.5 um from either end)
     - 1.425%
     - 1.233%
     - north, 3.125 um
   * - 20 um
     - two (10 um from either end)
     - 1.094%
     - 1.000%
     - south, 10 um

The drop depends on where the rows fall over the ring macros. At 25 um it
ranged from 1.100% to 1.425% on VDD over the phases run, and the rows half a
pitch in gave 1.157% and 1.160% only. From 25 to 20 um the drop falls much
less than from 30 to 25 um, since the part of it below M7 does not depend on
the pitch.

We require M8 straps of each net at most 25 um apart over the block, with
the outermost of each net within 12.5 um of the north and south core edges.
At 30 um, as stated up to release 1.2, the block's drop at stream power is
1.889%, over its share. Sign-off feeds every configuration at the worst
phase that was run (``IR_FEED_ARGS`` in the Makefile). The rule allows any
phase, so the figure is the worst of those run, not a bound over all of
them, and leaves 0.44 points to the share. Revision 2 has the same grid,
macros and feed, and its drop at that phase is 1.424% VDD and 1.232% VSS, at
the same ring macro pin.

One tree from the clock pin reaches every flop and macro clock pin, with an
insertion delay of at most 350 ps and skew of at most 80 ps at the slow
corner. The ``reg_clk`` tree is lifted by a chain of buffers at its root to
the same mean arrival as the core tree, for the port timing above. The macro
clock pins are tapped up to 40 ps ahead of the flops that drive them, inside
the skew limit, to give their inputs hold margin.

Late change
-----------

The top's next floorplan moves the tau bus to the east half of the north
edge with an output delay of 491 ps (55% of the period) and raises the tower
input delay to 428 ps (48%). The base layout keeps the current budgets,
and the change is made as an ECO on its routed database. The ECO has its
own functional constraints with the new budgets, and the other modes keep
theirs.

* The 131 tau pins move to M5 on the east half of the north edge, west to
  east in bit order with ``tau_valid``, ``tau_first`` and ``tau_error``
  between bits 63 and 64.
* Each port's output buffer moves to the top row under its pin. The nets on
  both sides of it are routed anew, and repair may add buffers and resize
  cells on them.
* The clock tree, the macros, every flop and every other pin stay where they
  are, and no flop is added. All other cells are locked while the moved and
  added cells are legalised, and the clock nets and their drivers are kept
  from repair.
* At most 3% of the standard cells may be added, resized or moved.
* The tower bus needs no change, because each input goes straight into a
  flop with more than 70 ps of setup slack to spare.

The ECO's netlist is proved equivalent to the unchanged RTL, and its layout
is signed off with the same limits as the base layout.

Revisions
---------

The ID register gives the revision in bits [15:8].

* Revision 0 is the pair of layouts of releases 1.0 and 1.1.
* Revision 1 (releases 1.2 and 1.3) changed two points of function on both
  layouts of revision 0 in the metal and via layers alone, on spare cells:
  stray runs in the framing error count (section "Framing errors") and the
  revision in the ID register.
* Revision 2 is this design. It mends the register port across a core reset
  (section "Resets") and carries revision 1's change in its RTL.

Revisions 0 and 1 acknowledge an access from a done that is still in the
port's synchroniser when the core takes its reset. A threshold write is then
lost, and a read returns the value from before the reset or, for a LUT
readback, zero. The mend needs three flops on ``reg_clk`` with an
asynchronous clear from ``rst_n`` and 32 more flops for the read data. Every
spare flop is a plain flop on the core clock, so no change in the metal
layers alone can make it. Revision 2 is therefore new in every layer, built
by the same flow from the RTL, and its own spare-cell groups are kept for a
later change in metal.
