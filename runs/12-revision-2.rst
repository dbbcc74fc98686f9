Revision 2: the register port across a core reset
==================================================

Revisions 0 and 1 could acknowledge a register access from a done that the
core's reset had already cleared. Revision 2 mends the port, takes revision
1's change into the RTL and is built anew in every layer. This record gives
the fault, the choice of a new revision of all layers, the mend and the runs
that judge it.

The fault
---------

The port completed an access on ``req_level_q & done_sync`` alone and loaded
``reg_rdata`` from the core's read data at that edge. The core takes its reset
two or three ``clk`` cycles after ``rst_n`` falls, and the reset clears done and
the access state, while a done already in the port's two-flop synchroniser
reaches the port up to two ``reg_clk`` edges later. Two outcomes were seen on
revision 1 with ``reg_clk`` at 10 ns, a random phase to ``clk`` and a reset of
five ``clk`` periods:

* A threshold write was acknowledged 0.1 to 3.6 ns after the core took the
  reset, and the register then read its default, with the fall 44 to 48 ns
  after ``reg_req`` rose. A threshold or counter read in the same window was
  acknowledged with the value from before the reset.
* A LUT readback returned zero with the fall 38 to 41 ns after ``reg_req``
  rose. The port still held its request level, the core took the access
  again after the release and loaded its read data with the register value of
  the readback address, zero, and the port completed on the old done at that
  edge.

A done raised at edge 1 or 2 after ``rst_n`` falls is a pulse of one or two
``clk`` cycles that the synchroniser may or may not catch, with the same
result. The bench did not find it because its reset-write test classed any
acknowledge before the core's release as belonging to the write before the
reset.

Why every layer
---------------

The port must stop acknowledging within two ``clk`` periods of the fall of
``rst_n``, long before a ``reg_clk`` edge can sample it, so the mend needs flops
on ``reg_clk`` with an asynchronous clear from ``rst_n``. The spare flops are
plain flops without reset on the core clock tree, and the read data needs 32
more flops, so no change in the metal layers alone can make it. Revision 2 is
therefore a new revision of every layer. Its RTL also takes in revision 1's
change (stray runs counted once), so the stray-run flop is an ordinary scanned
control flop, and the ID reads ``0x7A01_0203``.

The mend
--------

* Three flops in ``reg_port`` (``core_up_q``) are cleared at once by the
  ``rst_n`` pin and release at the third ``reg_clk`` edge after it rises. By
  then the core has left its reset and the done synchroniser holds only
  samples taken after the core took it.
* A done that the port sees always lowers its request level and loads the
  read data (``data_q``), but raises ``reg_ack`` only while ``core_up_q`` is set.
  Otherwise the port takes the request again, and the core performs it after
  the release.
* A request is taken only an edge after ``core_up_q`` has released
  (``core_seen_up_q``). Until then the busy and done synchronisers may still
  show the core in reset while the core already repeats the request that the
  port held, and a take there would meet that repeat's done.
* ``core_up_q`` reaches the acknowledge flop alone, so a fall of ``rst_n`` at a
  ``reg_clk`` edge decides that edge's acknowledge either way but cannot split
  it from the read data or the request level.
* ``reg_rdata`` is the loaded data while ``reg_ack`` is high and otherwise the
  data of the last acknowledge (``shown_q``), so data loaded without an
  acknowledge never reaches the port.

Bench
-----

``write_across_reset`` now classes an acknowledge by the time at which the
core took the reset: before it, the write is undone and the register reads
its default; after it, the acknowledge must come after the release and the
written value stands. Two runs join the reset line and the port reset line:

* ``reset_access`` sweeps the fall of ``rst_n`` from the rise of ``reg_req``
  to 3 ns past the idle acknowledge (about 45 ns) in 1 ns steps, across a
  threshold write, a threshold read of a known value and a readback of LUT
  entry 254, each with a reset of 5 and of 48 ``clk`` periods, and a framing
  count read in 2 ns steps. The raise comes 0.05 to 0.89 ns after a falling
  ``reg_clk`` edge, which changes from step to step, so every eighth of the
  ``clk`` phase is met in each sweep.
* ``reset_readback`` sweeps a readback of lane 0 in 0.5 ns steps with a
  short reset, while a dense event that starts at the first edge after the
  release keeps the lanes busy, so that a readback repeated after the
  release waits.

A monitor in every run fails a ``reg_ack`` that rises while the core is in
reset, and one that rises after the fall of ``rst_n`` before the fourth
``reg_clk`` edge after its rise. The stop after too many failures now fails
the simulator's exit status too.

On the RTL without the mend (revision 1's port, everything else as revision
2), the first form of ``reset_access`` failed 139 times in the simulator and
137 times in the bench's other simulator, with ``LANES`` = 3 and 6, for
example::

  reset_access: reg_ack rose while the core is in reset, taken at clk edge 11151
  reset_access: write 0001 of 72 with rst_n falling 38 ns after reg_req for 5 clk periods, acknowledged after it, reads 10, expected 72
  reset_access: read 0002 holding 1143 with rst_n falling 37 ns after reg_req for 5 clk periods, acknowledged after it, returned 1143, expected 20
  reset_access: readback 21fc with rst_n falling 32 ns after reg_req for 5 clk periods, acknowledged after it, returned 00000000, expected 0f1e2d3c

The bench raises ``reg_req`` 5 ns before the port samples it, so these falls
lie about 5 ns earlier than the ones in the fault's description.

``reset_readback`` then failed on the first form of the mend, which took a
request again as soon as busy and done looked low: the core, out of its
reset, was already repeating the request that the port had held, and the new
take met that repeat's done while the third performance rewrote the read
data, so the readback returned zero with the fall 25.5 to 29.5 ns after
``reg_req`` (8 failures in the simulator, 6 in the other). Taking the
request only an edge after ``core_up_q`` releases mended it, and variants
that release ``core_up_q`` at the first or second ``reg_clk`` edge fail the
new runs::

  reset_readback: reg_ack rose at reg_clk edge 3 after rst_n rose (29.995 ns), before edge 4

Hand-made variants of the mend with the acknowledge ungated, thresholds not
reset, a double acknowledge, ``core_up`` never rising or writes returning read
data each failed one of the new checks. All twelve bench lines pass on
revision 2 in both simulators. ``LANES`` = 6 was run only on a copy of the
bench with three edits (a ``LANES`` parameter on the bench, passed to the
top, and the ID built from it), since the bench reads the ID against a fixed
value; the reset line then passes when run in two parts, because the whole
line reaches the bench's 200 us watchdog with six lanes. The copy is not
committed.

Layout
------

The flow ran unchanged from synthesis to the routed database but for three
faults it met, each mended at its cause:

* The input port hold stage left ``tower_data[148]`` and ``tower_data[69]``
  at 23.9 ps against its 24 ps target: its last round met the target, and the
  legalisation after the rounds then moved buffers. Each round is now judged
  after legalisation.
* The late change's repair met seven tau paths 18 ps short after the move
  and, free to size any cell, resized 527 cells and added 544 buffers over
  the core, which the frozen check would refuse. Every cell but the moved
  output buffers is now kept from repair, and the change took 42 added, 50
  resized and 131 moved cells of 65,784 (0.34%), as sign-off counts them.
* A first run of sign-off's function and crossing checks failed on two
  items. The design check counted 13 bench runs against at most 12, so
  ``reset_readback`` joined the port reset line. The crossings check found
  the done synchroniser's first stage feeding the lockup latch of chain 0, since the register domain's scan
  order now ended on it. The stitch keeps a first stage off that place as it
  already did off a chain's end.
* CI's constraints check (``scripts/check_constraints.tcl``) found ``rst_n``
  reaching the data pins of ``u_port.ack_q`` and ``u_port.core_seen_up_q``
  past a synchroniser. That is the mend's intent, so the check now excuses
  those two flops by name and no other; its planted case, a core reset that
  skips the flops behind its synchroniser, is still rejected.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1 (release 1.3)
     - revision 2
   * - standard cells as placed
     - 65,511
     - 65,742
   * - synthesized cells
     - 57,581
     - 57,847
   * - port hold buffers
     - 595
     - 574
   * - insertion delay, SS
     - 344.5 ps
     - 332.2 ps
   * - skew, SS
     - 41.8 ps
     - 34.2 ps
   * - farthest flop from a spare group
     - 21.3 um (LUT channel)
     - 16.7 um
   * - scan chains
     - 1,264 or 1,265 flops
     - 1,267 or 1,268 flops
   * - late change, cells added, resized, moved
     - 65, 76, 131 (0.41%)
     - 42, 50, 131 (0.34%)

The figures of revision 2 in the table come from the release run below,
whose build equals the layouts that the sign-off runs judged. The own checks
had first been run in the working tree on the layout before the last
stitch change, whose clock tree differed (insertion 339.0 ps, skew
36.1 ps), and all passed there too.

Sign-off
--------

Both configurations were judged on the layouts built from the sources of
commit 1e3a3f0, one at a time, each with ``--record``, which writes the main
figures to ``runs/signoff.csv`` in place of the record check. The rows of the
retired configurations ``tau-metal`` and ``tau-eco-metal`` were removed::

  SIGNOFF PASS tau: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS tau-eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1 (release 1.3)
     - revision 2, ``tau``
     - revision 2, ``tau-eco``
   * - setup, func SS
     - +27.1 ps
     - +31.9 ps
     - +31.9 ps
   * - hold, worst mode, FF
     - +7.3 ps
     - +8.5 ps (shift)
     - +8.5 ps
   * - worst input port hold, FF
     - +17.3 ps (``reg_wdata[29]``)
     - +17.3 ps (``scan_in[7]``, shift); +18.4 ps (``reg_wdata[18]``) in
       function mode
     -
   * - power over the stream, TT
     - 79.44 mW
     - 79.41 mW
     - 79.42 mW
   * - drop, VDD / VSS
     - 1.4246% / 1.2326%
     - 1.4244% / 1.2323%
     - 1.4244% / 1.2323%
   * - lines, branches
     - 100%, 99.4%
     - 100% (472), 98.8% (168 of 170)
     -
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 17 of 20
     -

The two branches left are the test-mode arms of the reset bypasses
(``reset_sync`` and the port's ``core_up``), which the functional bench holds
at 0. The largest parts of the stream power are the window engine
(30.30 mW), the ring buffer (24.97 mW) and the clock tree (7.50 mW).

The control mutants that survive are 93 and 108, as before, and 103, new:
``u_port.seen`` stuck at 1 as the load condition of ``data_q``, so that the
port copies the core's read data at every ``reg_clk`` edge. Its effect is a
crossing whose data may change while it is sampled, and ``reg_rdata`` still
shows only data loaded at an acknowledge, which the core holds while done is
up. No port shows it in a simulation without metastability, and the
crossings check, which judges the load's enable, is not run on mutants. A
check inside the bench would need the port's own names, which a run of the
same bench on the flat netlist does not have, so none was added.

Release run
-----------

The clean clone of commit c07801b stood beside a lock folder copied from the
locked limits, with HOME set to an empty folder and the thread count at the
build's default of 8, and nothing else ran on the machine::

  env HOME=<empty folder> make signoff RELEASE=1

It started at 03:20:07 and ended at 04:09:02 UTC on 22 December 2026 with
exit code 0 from make, a wall time of 2,935 s (49 minutes) on 15 cores. The
memory in use was read once a minute.

.. list-table::
   :header-rows: 1

   * - part
     - from (UTC)
     - minutes
     - peak memory in use (GiB, of 47)
   * - build: synthesis to both layouts, GDS, views and sign-off inputs
     - 03:20:07
     - 4
     - 2.0
   * - sign-off ``tau``
     - 03:24:19
     - 19
     - 20.5
   * - sign-off ``tau-eco``
     - 03:43:49
     - 19
     - 31.0
   * - power report and the project's own checks
     - 04:03:00
     - 6
     - 16.0

The verdicts::

  SIGNOFF PASS tau: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS tau-eco: 31 passed; not applicable: antenna, levels, faults

The record check found every main figure as recorded, and
``build/signoff/status.txt`` held ``sign-off 0``: the power report and every
own check passed (clock, VT, M7 and floorplan targets, scan shift, the
four-state run, the late change's floorplan check and its proof). ``make
check-clock`` gave insertion 332.2 ps, skew 34.2 ps, mean arrival 323.5 ps at
SS and 184.4 ps at FF, and port registers within 7.3 ps.

CI
--

``.ci/run`` on a clean clone of commit c07801b with an empty HOME failed at
the constraints check (see "Layout"). After the check's fix, on a clean clone
of commit 716cae6 with an empty HOME and nothing else running, it passed in
529 s. The commits after it change documents only. A first attempt on
c07801b started with an emptied environment, which hid the kit's location
from synthesis; it ran no check of the design past the function checks.

Undriven scan outputs
---------------------

A copy of commit 663e0a1 without the line of the top that ties ``scan_out``
to 0 passed every check that CI ran. Synthesis of the copy on 4 threads
ended with exit 0 and one warning that ``scan_out`` has no driver, and wrote
a netlist equal byte for byte to that of the tied RTL. A two-state
Verilator run of a module with an undriven output read 0 at that output.

The unknown-state bench run on the copy's RTL in four states (``make
xcheck-rtl`` of commit 6f9d169) judged ``scan_out`` unknown in 511 of 511
samples and every other control known, and failed; on the RTL of 6f9d169 it
passed, with the planted copy failing on ``scan_out`` alone. ``.ci/run`` on
a clean clone of 6f9d169 with an empty HOME passed in 570 s. The whole
sign-off bench was not run on the copy.

Records and not run
-------------------

* The base layout's own proof (``make equiv``) runs in CI on the stitched
  netlist, not in the release run.
* ``LANES`` = 6 was run on an uncommitted copy of the bench only.
* The phase study of the 25 um rows and the dense study were not run again
  on revision 2, which keeps revision 1's grid, macros and feed.
* No pattern generation was run.
