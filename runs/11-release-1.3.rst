Release 1.3: power and IR drop at operating activity
====================================================

Releases 1.0 to 1.2 gave the power (66.5 mW) and the static IR drop
(1.85% VDD, 1.56% VSS) as averages over the whole workload run, in which the
core is idle for 93% of the time while the LUTs are loaded through the
register port. From release 1.3 both are judged over the workload's event
stream, the window that the limits now name. Measured on the released
layouts, the stream draws 79.4 mW and the block's own drop on VDD is 1.889%,
over the 1.86% share that the specification gives the block. The cause is
the ring macros' current, carried along one M7 strap to feed rows 30 um
apart. We now state an M8 pitch of 25 um for the top, which brings the drop
to 1.425% VDD and 1.233% VSS at the worst phase of the rows that was
run. No layer of the block changes. The release run on commit f82e173 judged
all four configurations: each passed every check but the record, which
lacked the workload's two new window figures, so release 1.3 is not signed
off yet (section "Release run").

Workload and window
-------------------

The workload run prints the window in ns of simulated time. It starts at the
``clk`` edge that puts the first event's first tower word on the bus and ends
at the edge that samples the last event's last tau word. The bench fails the
run if the window holds fewer cycles than twelve events at 156. Nothing else
in the workload changed. The overflow run prints its own window under the
same names, for the power study below.

.. list-table::
   :header-rows: 1

   * - run
     - reset and LUT load
     - stream window
     - end of run
   * - RTL, sign-off ``bench`` (``--only bench``, commit 78f0f37)
     - 0 to 24.48 us
     - 24,483.827 to 26,169.811 ns (1,686.0 ns, 1,888 cycles)
     - 26.7 us
   * - RTL, the simulator, ``+test=workload +seed=1``
     - 0 to 30.57 us
     - 30,573.194 to 32,259.178 ns (1,686.0 ns)
     - 32.7 us
   * - final netlist, sign-off ``power`` (each configuration)
     - 0 to 30.57 us
     - 30,573.2 to 32,259.2 ns (1,686.0 ns)
     - 32.8 us

The window is the same length in every run. The runs differ in the length of
the LUT load, because the bench draws the register port's request gaps from
``$urandom``, which sign-off's netlist runs reseed. In the netlist run the
stream is 5.1% of the run and the load before it 93%.

A copy of the bench with eleven events in the workload failed as it should::

  BENCH FAIL [32655.670 ns, clk edge 36568] workload: the stream window holds 1732.0 cycles, fewer than twelve events at 156

Metal revision 1's patch had bench hunks after the workload and the overflow
tasks, and make refuses a hunk that applies at an offset. Only the headers of
those hunks moved (by 4, 5 and 37 lines). With the new patch ``make
metal-src`` applies every hunk with no offset, the patched RTL, model and
cross-check bench are byte for byte those of release 1.2 (compared file by
file against the 1.2 sources patched with the 1.2 patch), and the metal
revision's synthesis stamp, which holds the patched RTL's checksums, did not
change, so nothing was synthesised again. ``make all`` after the first bench
change rebuilt no stage.

Measured on the released layouts
--------------------------------

The layouts are those of release 1.2, unchanged. Each configuration was run
with sign-off's power and ir checks alone (``signoff run ... --only
power,ir``, into ``build/m13/``) at the feed of release 1.2 (M8 crossings
30 um apart, rows from the north end). The whole-run figures come from the
sign-off runs of the same layouts before the release 1.2 release run
(21 December 2026).

.. list-table::
   :header-rows: 1

   * - configuration
     - stream power
     - whole-run power
     - drop VDD, stream (whole run)
     - drop VSS, stream (whole run)
   * - ``tau``
     - 79.44 mW
     - 66.53 mW
     - 1.889% (1.855%)
     - 1.584% (1.555%)
   * - ``tau-eco``
     - 79.45 mW
     - 66.53 mW
     - 1.889% (1.855%)
     - 1.584% (1.555%)
   * - ``tau-metal``
     - 79.44 mW
     - 66.53 mW
     - 1.889% (1.855%)
     - 1.584% (1.555%)
   * - ``tau-eco-metal``
     - 79.45 mW
     - 66.53 mW
     - 1.889% (1.855%)
     - 1.584% (1.555%)

Every worst point is the supply pin of ring macro ``u_ring.slice[3]`` at
(9.44, 83.18 um), 13.2 mV on VDD and 11.1 mV on VSS at stream power::

  pass total: 79.44 mW on the run test=workload, mode func, corner TT
  note: activity is counted from 30573.2 to 32259.2 ns of the run's 32813.7
  pass drop/VDD: 1.8889 % (at most 3), 13.2 mV at u_ring.slice[3].u_ram.u_macro (9.44, 83.184)
  pass drop/VSS: 1.5841 % (at most 3), 11.1 mV at u_ring.slice[3].u_ram.u_macro (9.44, 82.8)

Sign-off's breakdown of the base layout, in mW:

.. list-table::
   :header-rows: 1

   * - window
     - clock
     - sequential
     - combinational
     - macro
     - internal
     - switching
     - leakage
     - total
   * - stream
     - 7.61
     - 25.31
     - 7.73
     - 38.79
     - 55.25
     - 12.47
     - 1.23
     - 79.44
   * - whole run
     - 7.48
     - 19.76
     - 0.51
     - 38.77
     - 49.00
     - 5.80
     - 1.23
     - 66.53

The late change and its metal revision give clock 7.61, sequential 25.31,
combinational 7.74 and macro 38.79 mW over the stream (internal 55.25,
switching 12.48, leakage 1.23 mW), and the base's metal revision gives the
base's figures to 0.001 mW. The macro group holds 28.3 mW from the memories'
typical views and the 10.5 mW that the limits add. The power of each unit over the stream, summed
from sign-off's per-instance report by ``scripts/unit_power.py`` (``make
power-report``) on the base layout, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - internal
     - switching
     - leakage
     - added by the limits
     - total
     - share
   * - window engine
     - 47,971
     - 23.64
     - 6.57
     - 0.05
     -
     - 30.26
     - 38.1%
   * - ring buffer (six macros)
     - 418
     - 18.11
     - 0.10
     - 0.77
     - 6.00
     - 24.99
     - 31.5%
   * - clock tree
     - 651
     - 2.16
     - 5.41
     - 0.00
     -
     - 7.57
     - 9.5%
   * - lane 0, 1, 2 (one LUT macro each)
     - 2,024, 1,808, 1,922
     - 3.25, 3.06, 3.04
     - 0.10, 0.01, 0.00
     - 0.13 each
     - 1.50 each
     - 4.97, 4.70, 4.67
     - 18.1%
   * - tower receiver
     - 2,469
     - 0.78
     - 0.13
     - 0.00
     -
     - 0.91
     - 1.1%
   * - compactor
     - 3,178
     - 0.57
     - 0.06
     - 0.00
     -
     - 0.63
     - 0.8%
   * - configuration and register port
     - 1,519
     - 0.37
     - 0.01
     - 0.00
     -
     - 0.38
     - 0.5%
   * - sorter
     - 2,743
     - 0.21
     - 0.07
     - 0.00
     -
     - 0.29
     - 0.4%
   * - spare cells, scan outputs, reset synchronisers
     - 817
     - 0.07
     - 0.00
     - 0.00
     -
     - 0.07
     - 0.1%

The three largest contributors are the window engine (30.3 mW), the ring
buffer (25.0 mW, of which 24.8 mW are its macros) and the clock tree
(7.6 mW). They set the target of the next job, power recovery. Of the window
engine's 30.3 mW, 18.6 mW is drawn in the idle core as well, mostly at the
clock pins of its 12,585 flops, which no clock gate stops. The flops' clock
pins and the tree together are the largest share that the design can change,
since the macros' power is fixed by their views and the limits. Cells that
feed several units (335 of the window engine's) have their power split
equally between them, and the clock tree's row holds only the tree's
buffers, while each flop's clock pin counts in its own unit.

The late change and both metal revisions give the same table within
0.01 mW, except the late change's sorter (2,808 cells, 0.29 mW).

.. image:: ../doc/ir_vdd_30um.png
   :width: 600
   :alt: VDD drop at stream power, 30 um feed: the ring macros on the west edge are the worst

The picture (``scripts/ir_map.py``, from the base layout's ``tau`` run)
shows the largest VDD drop in each 1 um bin, from dark blue (none) to red
(13.2 mV), each macro filled with its supply pin's drop, and the feed
points as white dots.

Cause
-----

* The six ring macros stand in one column on the west edge (x 0 to 16.7 um),
  with a single strap of each net over them (VDD at x 7.904 um). Each draws
  4.14 mW, 5.9 mA, at one supply pin, 3.14 mW from its typical view and
  1.0 mW from the limits.
* That strap carries the largest currents of the VDD grid: 4.37 mA on M7
  next to the feed row at y 99.7 um, and 2.7 mA through one M6 to M7 via
  array at y 39.8 um (``ir/VDD.current.csv``).
* The drop along an M7 strap grows with the square of the distance between
  feed rows. ``slice[3]`` lies midway between the rows at 69.7 and 99.7 um,
  15 um from each, and is the worst (13.2 mV). The ring macros with a feed
  row over them show 6.8 to 8.1 mV.
* The window engine's power rises by 11.6 mW over the stream, but over most
  of the core (47,971 cells), and the worst drop moved by 0.2 mV only
  (12.98 to 13.22 mV). The engine's activity is not the cause.

Fix
---

Three fixes were weighed. A wider M7 strap, or another pair over the ring
column, would change M7 in all four configurations, take tracks that the
block's routing uses outside the top's bands, and need a new revision of all
layers, with the late change and metal revision 1 made again on a new base.
Heavier M5 or M6 straps over the column cost the same. A tighter M8 pitch
shortens the strap's path to a feed for every macro at once, and the M8
pitch is ours to state. We chose the M8 pitch, 25 um for each net with the
outermost within 12.5 um of the core edges, so no layer, cell or view of the
block changes, and the same feed file reaches all four configurations.

Before the feed was changed, a reviewer with no part in the plan read it
against the requirements and the floorplan. The seven findings and what
covers them are in the design review (section "IR fix of release 1.3"). The
serious one: the top's share of 1.14 points does not hold at our stream
current unless the top's own path is lower in resistance than release 1.2
implied, so the integration notes now give the current and the resistance.

The drop at each pitch, base layout at stream power, sign-off's power and ir
checks on configurations that differ from ``signoff/tau.toml`` only in their
feed (``scripts/ir_feed.py`` with the pitch, the end the rows are counted
from and the first row's distance from that end):

.. list-table::
   :header-rows: 1

   * - M8 pitch
     - rows from, first row
     - VDD
     - VSS
     - worst macro
   * - 30 um
     - north, 15 um
     - 1.889%
     - 1.584%
     - ``slice[3]``
   * - 25 um
     - north, 1 um
     - 1.385%
     - 1.199%
     - ``slice[4]``
   * - 25 um
     - north, 2 um
     - 1.407%
     - 1.209%
     - ``slice[5]``
   * - 25 um
     - north, 3.125 um
     - 1.425%
     - 1.233%
     - ``slice[5]``
   * - 25 um
     - north, 4.25 um
     - 1.370%
     - 1.202%
     - ``slice[5]``
   * - 25 um
     - north, 6.25 um
     - 1.275%
     - 1.166%
     - ``slice[5]``
   * - 25 um
     - north, 9.375 um
     - 1.168%
     - 1.034%
     - ``slice[3]``
   * - 25 um
     - north, 12.5 um
     - 1.157%
     - 1.013%
     - ``slice[1]``
   * - 25 um
     - south, 1 um
     - 1.360%
     - 1.159%
     - ``slice[1]``
   * - 25 um
     - south, 3.125 um
     - 1.100%
     - 1.031%
     - ``slice[3]``
   * - 25 um
     - south, 6.25 um
     - 1.135%
     - 0.999%
     - ``slice[4]``
   * - 25 um
     - south, 9.375 um
     - 1.147%
     - 1.008%
     - ``slice[0]``, VSS ``slice[3]``
   * - 25 um
     - south, 12.5 um
     - 1.160%
     - 1.052%
     - ``slice[2]``
   * - 20 um
     - south, 10 um
     - 1.094%
     - 1.000%
     - ``slice[3]``
   * - 20 um
     - north, 10 um
     - 1.037%
     - 0.924%
     - ``slice[3]``

The drop falls much less from 25 to 20 um than from 30 to 25 um, since the
part below M7 does not depend on the pitch. At 25 um it depends on where the
rows fall over the ring macros: the two alignments half a pitch in gave
1.157% and 1.160%, but a first row 1 to 3 um from either end puts a ring
macro's pin far from both of its rows and gave up to 1.425%. A first row at
the strap end itself was refused by sign-off, since the lower point of each
crossing then lay off the strap::

  error drop/VDD: power.sources: ['M7', 7.904, 0.911] lies on no wire of VDD

The rows 2 and 4.25 um from the north end, either side of the worst, were
run after the release run on its build (scratch configurations in
``build/irstudy/``, made as above) and gave less than the 3.125 um rows, so
the feed of f82e173 stays at the worst phase run.

``scripts/ir_feed.py`` now refuses a first row closer than 0.32 um to the
end. The feed was first generated from the south end half a pitch in (commit
e1ad767, with the goals) and then, once the other phases had run, at the
worst of them, 3.125 um from the north end (commit f82e173). The message of
f82e173 gives the range of the phases as 1.13 to 1.42%, written before the
south phases at 3.125 and 9.375 um had finished; the lowest is 1.100%. A
stamp now joins the feed's arguments to its inputs, so a new pitch or phase
remakes the feed.

After the fix
-------------

The release run on commit f82e173 (section "Release run") judged each
configuration with the feed at 3.125 um from the north end, the worst phase
run before it. Its power and drop at stream power, against release 1.2's
whole-run figures at 30 um:

.. list-table::
   :header-rows: 1

   * - configuration
     - stream power
     - drop VDD (1.2)
     - drop VSS (1.2)
     - worst point
   * - ``tau``
     - 79.44 mW
     - 1.4246%, 9.97 mV (1.855%)
     - 1.2326%, 8.63 mV (1.555%)
     - ``u_ring.slice[5]``, (9.44, 130.70)
   * - ``tau-eco``
     - 79.45 mW
     - 1.4246%, 9.97 mV (1.855%)
     - 1.2326%, 8.63 mV (1.555%)
     - ``u_ring.slice[5]``, (9.44, 130.70)
   * - ``tau-metal``
     - 79.44 mW
     - 1.4246%, 9.97 mV (1.855%)
     - 1.2326%, 8.63 mV (1.555%)
     - ``u_ring.slice[5]``, (9.44, 130.70)
   * - ``tau-eco-metal``
     - 79.45 mW
     - 1.4246%, 9.97 mV (1.855%)
     - 1.2326%, 8.63 mV (1.555%)
     - ``u_ring.slice[5]``, (9.44, 130.70)

Each holds the goal of 1.86% with 0.44 points to spare on VDD, and the worst
point is the supply pin of the northmost ring macro, which lies between the
rows at 116.6 and 141.6 um. The breakdown by group and kind and the table of
units came out as in the runs before the fix, to 0.01 mW, since the power
does not depend on the feed. ``make power-report`` in the same run drew the
drop map at the top of the README (``doc/ir_vdd.png``), a copy of the base
configuration's ``ir_vdd.png``.

Before the other phases were run, the four configurations had been run with
the feed from the south end half a pitch in, with ``--record`` (into
``build/m25/``): 1.1603% VDD and 1.0517% VSS in each, at ring macro
``slice[2]``.

The study configuration ``signoff/tau-dense.toml`` runs the base layout on
the overflow run over its own window: two full rows and six events of 45 to
70% occupancy, back to back at 156 cycles. It is a bound beside the stream
figure, not a release bar. Its power and drop were measured over its
window, from 18,173.9 to 19,302.6 ns of the run's 19,830.4 ns
(1,128.8 ns), with the feed of the release, in its own run (``signoff run
signoff/tau-dense.toml --only power,ir``, into ``build/m25f/``, on the build
of the release run of f82e173), and the units by ``make power-report-tau-dense
SIGNOFF_RUNS=build/m25f``:

.. list-table::
   :header-rows: 1

   * - figure
     - workload, stream
     - dense events (bound)
   * - power
     - 79.44 mW
     - 86.62 mW
   * - clock, sequential, combinational, macro
     - 7.61, 25.31, 7.73, 38.79 mW
     - 8.09, 29.03, 10.69, 38.81 mW
   * - internal, switching, leakage
     - 55.25, 12.47, 1.22 mW
     - 58.99, 15.91, 1.22 mW
   * - window engine, ring buffer, clock tree
     - 30.26, 24.99, 7.57 mW
     - 34.20, 25.05, 7.96 mW
   * - drop VDD, 25 um feed at the worst phase
     - 1.4246%, 9.97 mV
     - 1.4304%, 10.01 mV
   * - drop VSS, 25 um feed at the worst phase
     - 1.2326%, 8.63 mV
     - 1.2380%, 8.67 mV
   * - drop VDD / VSS, 30 um feed (before the fix)
     - 1.889% / 1.584%
     - 1.906% / 1.598%

The dense events add 7.2 mW, mostly in the window engine and the
combinational logic, but the drop by 0.006 points only: the worst point is
the supply pin of ring macro ``slice[5]`` in both, and the macros' power
hardly depends on the events. At the feed half a pitch in from the south,
run before the phase study, the dense run gave 1.1683% VDD and 1.0594% VSS
at ``slice[2]``.

Release run
-----------

The clean clone of commit f82e173 stood beside a lock folder that holds the
locked limits, so the lock check compared them, and its ``build/`` started
empty. The command ran first in the session, with HOME set to an empty
folder, the thread count pinned at the build's default of 8 and nothing else
running on the machine::

  env HOME=<empty folder> make signoff RELEASE=1

It started at 14:26:44 and ended at 18:23:40 UTC on 21 December 2026 with
exit code 2 from make, a wall time of 14,216 s (237 minutes) on 15 cores. A
sampler beside it read the memory in use (``free``, in MiB) once a minute,
so a peak shorter than a minute may have been missed. The start of each
sign-off is the time of the first file in its folder, and its end the time
of its ``report.json``.

.. list-table::
   :header-rows: 1

   * - part
     - from (UTC)
     - minutes
     - peak memory in use (GiB, of 47)
   * - build: synthesis to both layouts, both metal revisions, GDS, views
       and sign-off inputs
     - 14:26:44
     - 16
     - 2.2
   * - sign-off ``tau``
     - 14:42:47
     - 48
     - 24.8
   * - sign-off ``tau-eco``
     - 15:30:56
     - 44
     - 30.7
   * - sign-off ``tau-metal``
     - 16:15:32
     - 42
     - 24.9
   * - sign-off ``tau-eco-metal``
     - 16:58:13
     - 46
     - 27.6
   * - power report and the project's own checks
     - 17:43:54
     - 40
     - 2.5

The verdicts::

  SIGNOFF FAIL tau (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
  SIGNOFF FAIL tau-eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
  SIGNOFF FAIL tau-metal (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
  SIGNOFF FAIL tau-eco-metal (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

In each configuration the record check failed on one item, and every other
check passed under the release bars, the goals of 1.86% included::

  FAIL  record       16 of 17 items passed, 0 s
        fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_stream_from_ns, bench_stream_to_ns

The power report and the project's own checks passed in the same run
(``build/signoff/status.txt`` held ``sign-off 1`` alone): the clock, VT, M7
and floorplan checks, the scan shift, the X check on both revisions, the
late change's proof and the metal revisions' checks and proofs.

*Cause.* The workload's two window times are main figures of the bench, and
the record compares every main figure with ``runs/signoff.csv``. The record
of commit 171dc6d was made with the power and ir checks alone, which renew
only their own figures, so the bench's new figures were never written. No
earlier run showed it: CI runs no record, and the power and ir runs of the
fix ran no bench.

*Fix.* Each configuration's bench was run again with ``--record`` (``signoff
run ... --only bench --record``), which added the two figures to its rows
and changed no other line (commit 5b59bb6). A run of the base
configuration's bench and record checks alone on that commit (``--only
bench,record``) then passed the record::

  PASS  record       5 of 5 items passed, 0 s
          pass listed: 0 figures are not in runs/signoff.csv (--record writes them)
          pass bench_stream_from_ns: 24484, recorded as 24484 (within 490)
          pass bench_stream_to_ns: 26170, recorded as 26170 (within 523)

The other three configurations' record was not run again alone. The second
release run below judged all four.

Margins of release 1.2, judged again in this run on every configuration:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ``tau``
     - ``tau-eco``
     - ``tau-metal``
     - ``tau-eco-metal``
   * - setup, func SS (ps)
     - +27.1
     - +27.1
     - +27.1
     - +27.1
     - +27.1
   * - hold, worst of all modes, FF (ps)
     - +7.3
     - +7.3
     - +7.3
     - +7.3
     - +7.3
   * - worst input port hold, FF (ps)
     - +17.3, ``reg_wdata[29]``
     - +17.3
     - +17.3
     - +17.3
     - +17.3
   * - IR drop VDD / VSS
     - 1.85% / 1.56% (whole run, 30 um)
     - 1.42% / 1.23%
     - 1.42% / 1.23%
     - 1.42% / 1.23%
     - 1.42% / 1.23%

``make check-clock`` on the base layout gave insertion 344.5 ps and skew
41.8 ps at SS, mean arrival 326.4 ps at SS and 189.5 ps at FF, and port
registers within 8.9 ps, as in release 1.2. No margin of release 1.2 was
lost.

Second release run
------------------

The release run was made again on a clean clone of commit ab0e429, whose
sources are those of 5b59bb6 (the two commits after it change documents
only). It stood beside a lock folder copied from the locked limits, with
HOME set to an empty folder and the thread count at the build's default of
8, and it was the first run of the session. It was not alone on the machine:
from its twelfth minute the session built and checked other work of the
repository in another folder on up to 4 threads each, and those jobs shared
the cores and the memory. No run of this one's own files was touched::

  env HOME=<empty folder> make signoff RELEASE=1

It started at 01:16:28 and ended at 02:37:16 UTC on 22 December 2026 with
exit code 0 from make, a wall time of 4,848 s (81 minutes) on 15 cores, on a
machine that was new to the session and ran each part far faster than the
run of f82e173. The memory in use was read once a minute as before, and it
counts the other jobs too, so each figure bounds this run's own use.

.. list-table::
   :header-rows: 1

   * - part
     - from (UTC)
     - minutes
     - peak memory in use (GiB, of 47)
   * - build: synthesis to both layouts, both metal revisions, GDS, views
       and sign-off inputs
     - 01:16:28
     - 5
     - 2.3
   * - sign-off ``tau``
     - 01:21:32
     - 15
     - 25.5
   * - sign-off ``tau-eco``
     - 01:36:50
     - 15
     - 27.6
   * - sign-off ``tau-metal``
     - 01:51:34
     - 15
     - 26.5
   * - sign-off ``tau-eco-metal``
     - 02:07:01
     - 15
     - 30.1
   * - power report and the project's own checks
     - 02:21:57
     - 15
     - 13.9

The verdicts::

  SIGNOFF PASS tau: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS tau-eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS tau-metal: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS tau-eco-metal: 31 passed; not applicable: antenna, levels, faults

``build/signoff/status.txt`` held ``sign-off 0``, and the power report and
every own check passed. The margins are those of the run of f82e173 in every
configuration: setup +27.1 ps at SS (+27.05 ps in the two layouts of the late
change), hold +7.3 ps at FF, the worst input port +17.3 ps at FF
(``reg_wdata[29]``, function and capture modes), and a drop of 1.4246% VDD
(9.97 mV) and 1.2326% VSS (8.63 mV) at ``u_ring.slice[5]``. ``make
check-clock`` gave insertion 344.5 ps and skew 41.8 ps. Over the stream the
base layout draws 79.44 mW and the late change 79.45 mW, with the window
engine (30.26 mW), the ring buffer (24.99 mW) and the clock tree (7.57 mW)
the largest parts.

CI
--

``.ci/run`` on a clean clone of commit 5b59bb6 (the recorded figures) with
an empty HOME passed in 1,623 s, beside the dense and phase study runs. The
commits after it change documents only.

Records and not run
-------------------

* ``runs/signoff.csv``: the power figure of each configuration was recorded
  again with ``--record`` by the power and ir runs on the released layouts
  (commit 171dc6d). After the release run, each configuration's bench was
  run with ``--record`` (``--only bench``), which added
  ``bench_stream_from_ns`` (24,483.8) and ``bench_stream_to_ns`` (26,169.8)
  to its rows. The release run compared every other figure with its recorded value
  and found each within 2%.
* Each configuration now holds ``ir_drop_pct`` at 1.86 as a goal, and the
  release run found it held.
* Release 1.3 is signed off by its second release run, on commit ab0e429.
  That run shared the machine with other jobs from its twelfth minute, so its
  times and memory figures are not those of a run alone.
* The phases of the 25 um rule were sampled at the first rows in the table
  above. The rule allows any phase, so the figure is the worst of the phases
  run, not a bound over all of them. The 20 and 30 um rows were run at one
  or two phases only.
* The top's acceptance of the 25 um pitch and of the resistance that its
  share needs is not recorded here.
* The dense study was run with the power and ir checks alone, on the base
  layout only.
