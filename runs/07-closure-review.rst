Closure review: budgets, IR feed, planned size and reset runs
=============================================================

The closure review read both signed-off revisions before hand-off and gave
seven items (CR-1 to CR-7 in the design review). None of them changed the
RTL (frozen at commit c1ffa50) or either layout. The configurations, the IR
feed, the bench, the Makefile's checks and the documents changed, and both
revisions were then signed off again, one run at a time.

Late change budgets
-------------------

The late change's configuration included only the base limits, so its
``sdc`` check bound the tau outputs to 402 ps and the tower inputs to
357 ps, and a copy of ``eco/func.sdc`` left at those budgets would have
passed. ``signoff/tau-eco.limits.toml`` now comes first in its include list
with 428 ps and 491 ps, and the first entry that matches a port binds.

The late change's run passed ``sdc``. To see which budgets bind, a copy of
``eco/func.sdc`` with the base budgets (357 and 402 ps) was run through
``sdc`` alone under the late change's configuration, function mode only
(``build/signoff/eco-weak``). It failed on the late change's own budgets::

  FAIL  sdc          10 of 12 items passed, 1806 s
        fail input_delay/func: tower_data[0], tower_data[100], tower_data[101] and 383 more:
          [0, 0.3779] ns against the mean clock arrival at SS (min at most 0, max at least 0.428)
        fail output_delay/func: tau_data[0], tau_data[100], tau_data[101] and 128 more:
          [-0.02085, 0.402] ns against the mean clock arrival at SS (min at most 0, max at least 0.491)

Before the fix the configuration bound only the base limits, which this copy
meets. A first try of this run, beside the two sign-off
runs, was stopped to keep memory for them and then run again alone.

The frozen table excepted ``output*``, which freed every port's output
buffer. It now names the 131 buffers that drive the tau pins
(``output4974`` to ``output5104``). A glob with a character class matched
nothing in the sign-off command, so the names are listed. With
``output5104`` left out of a copy of the table, ``frozen`` failed as it
must::

  FAIL  frozen       5 of 6 items passed, 346 s
        fail placement: 1 changes: output5104 (was 181.818 106.92 R0, is 150.876 144.45 MX)

IR drop fed at the top's crossings
----------------------------------

Sign-off fed each rail over all of its M7 pins, along the whole length of
every strap. The top feeds the block only where its M8 straps cross ours, so
the block must state the largest M8 pitch that it can take.
``scripts/ir_feed.py`` writes the feed points into ``signoff/ir_feed.toml``
from the routed DEF: on every M7 strap, rows of crossings a pitch apart, the
outer rows half a pitch inside the strap ends.

The first trial runs (``signoff run --only power,ir`` at 60 um, and the
command's own solver script run again with the feeds of other pitches) gave
drops that did not fall with the pitch: 3.06% at 25 um, 1.71% at 30 um. The
voltage map showed rows with no effect. The solver joins a feed point to the
strap's nodes inside a square of the strap's width (0.544 um), and the nodes
stand 0.64 um apart along the strap, so a point can miss them all. Each
crossing is now given as two points 0.32 um apart, which covers 0.864 um of
the strap, and the drop then rose steadily with the pitch:

.. list-table::
   :header-rows: 1

   * - M8 pitch of each net
     - VDD
     - VSS
   * - 25 um
     - 1.15%
     - 1.04%
   * - 30 um
     - 1.73%
     - 1.45%
   * - 30 um, rows counted from the north end
     - 1.86%
     - 1.56%
   * - 30 um, rows 5 um further south (north end gap 20 um)
     - 1.94%
     - 1.61%
   * - 35 um
     - 2.18%
     - 1.86%
   * - 40 um
     - 2.50%
     - 2.15%
   * - 45 um
     - 2.65%
     - 2.25%
   * - 50 um
     - 3.05%
     - 2.66%

These rows come from the sign-off command's IR script of a ``--only
power,ir`` run at 60 um (4.19% VDD, 3.65% VSS, with one point a crossing),
run again by hand with each feed. The worst point is a ring macro's supply
pin in every case: the six ring macros draw 1.0 mW each from the west column,
which has one M7 strap of each net over it. We chose 30 um, with the outer
crossings within 15 um of the core edges, and sign off at the worse of the
two alignments (rows counted from the north end). The specification and the
integration notes state it as a requirement on the top.

The base revision's sign-off then read the same figures with the committed
feed::

  PASS  ir           2 of 2 items passed, 2468 s
        drop/VDD 1.8561 % (at most 3), 13 mV at u_ring.slice[3].u_ram.u_macro (9.44, 83.184)
        drop/VSS 1.5571 % (at most 3), 10.9 mV at u_ring.slice[3].u_ram.u_macro (9.44, 82.8)
        note: static, with ideal supplies: VDD at the 160 points of power.sources; VSS at the 170 points of power.sources

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - every M7 strap along its length (sign-off of commit 510e3bf)
     - 0.74%
     - 0.73%
   * - M8 crossings at 30 um, rows from the north end (closure review)
     - 1.86%
     - 1.56%

The grid was not changed, since the drop at the stated pitch leaves 1.14
points of the 3% limit. The generator stops with a message on a DEF that has
no M7 strap of a net, as a truncated copy of the routed DEF showed.

Planned size
------------

``scripts/count_cells.py`` counted the synthesized netlist of the frozen RTL
by unit: 57,590 cells, 15,179 flops and 11,145 inverters on a flop's QN
(19.4%). The figures are in the trial synthesis record, and the
specification, the README and the tools notes cite them. The specification
now plans about 58,000 synthesized and 64,000 placed cells with nine macros,
so the ``cell_count`` row left ``signoff/pending``. The count without kept
register polarity was not rerun.

Reset runs
----------

Three directed runs were added, chained after ``reset_core`` and
``reset_port`` so that the bench stays at twelve runs:

* ``reset_pulse``: ``rst_n`` pulses that no clock edge samples low, at eight
  points of an event in flight, and two longer pulses that pin the edge at
  which the core takes the reset. Thresholds go to their defaults, the
  staging word and the LUT are kept, the event in flight sends no words past
  edge 3, and the next event is taken from the fifth edge after the release.
* ``reset_port_pulse``: ``reg_rst_n`` pulses shorter than a ``reg_clk``
  period at each of ten edges of an access, with the request held and
  released. ``reg_ack`` stays low until a held request is taken again, 13
  edges after the fall, and configuration is kept.
* ``reset_write``: threshold writes with ``rst_n`` falling around them. An
  acknowledge before the release reads the default, because the reset undid
  the write, and a later one reads the written value, because the write was
  performed again. Acknowledges land on each of edges 0 to 4 after the fall.

Each run failed on a planted fault in a copy of the RTL: a reset
synchroniser without its asynchronous clear (``reset_pulse``, 90 failures,
and ``reset_port_pulse``, 35) and threshold registers without reset
(``reset_write``, 39). A write that the core performs at edge 1 or 2 is
performed again after the release, since its done never reaches the port,
so at the ports it looks like a write cut by the reset. The bench predicts
the edge from the acknowledge delay, and a scratch copy of the bench that
looked inside the design confirmed the core write at edges 1 and 2 once. That
copy is not committed, because the sign-off bench may not look inside.

In the base revision's sign-off the bench passed on the RTL and at gate
level, on the synthesized and the final netlist from three random starts and
from all ones::

  bench   run/test=reset_core,reset_pulse,reset_write   BENCH PASS
  bench   run/test=reset_port,reset_port_pulse          BENCH PASS
  gatesim final/test=reset_core,reset_pulse,reset_write passes from seed1, seed2, seed3, ones
  gatesim final/test=reset_port,reset_port_pulse        passes from seed1, seed2, seed3, ones

None of the runs failed, so the RTL stays as it was. The two control mutants
that no port shows (a lane's chip-enable reset, ring writes outside events)
still survive, and the new runs did not catch them.

Makefile checks
---------------

Each own check target now calls one script under ``tests/run/``, which runs
the check and then its planted case. Every target printed the same lines as
before on the routed design and still rejected its planted case.

Sign-off of both revisions
--------------------------

The layout was built with ``make all`` (8 threads) from the commits of this
review, whose flow and RTL are those of commit 510e3bf. Both sign-off runs
were recorded (``--record``). The base run ran alone. The late change's run
was started beside it once, and was stopped when free memory fell to 6 GB; it
was started again when the base run was in its last timing audits, and
finished alone. ``runs/signoff.csv`` came out unchanged for both, so every
main figure equals that of the runs of commit 510e3bf::

  SIGNOFF PASS tau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tau-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base, before
     - base, closure review
     - late change, closure review
   * - setup slack, worst, SS
     - +25.4 ps
     - +25.4 ps
     - +25.4 ps
   * - hold slack, worst, FF
     - +7.2 ps
     - +7.2 ps
     - +7.2 ps
   * - tau output setup slack, SS
     - not in the record
     - +280.8 ps (budget 402 ps)
     - +113.9 ps (budget 491 ps)
   * - IR drop, VDD and VSS
     - 0.74%, 0.73% (every strap fed)
     - 1.86%, 1.56% (30 um crossings)
     - 1.86%, 1.56% (30 um crossings)
   * - bench and gate-level runs
     - 12 and 24
     - 12 and 24, with three reset runs chained in
     - 12 and 24
   * - mutants caught
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.4%
     - 100%, 99.4%
   * - cells changed by the late change
     -
     -
     - 106 added, 5 resized, 131 moved (0.38%)
   * - die area (goal at most 29,600 um2)
     - 29,561.2 um2
     - 29,561.2 um2
     - 29,561.2 um2

The late change's ``frozen`` check found no change outside the tau pins and
the 131 named buffers, and every name in the exception matched a change.
