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
