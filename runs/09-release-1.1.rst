Release 1.1
===========

Release 1.1 hands both revisions of the block to chip integration again, on
a base that carries spare cells for changes in the metal layers alone. The
RTL stayed frozen at commit c1ffa50. The flow gained three stages (spare
cells, input port hold before routing, and input port hold by an ECO on the
routed database), the late change's frozen list and the IR feed became
generated files that sign-off compares with the build, and a dry run of the
sign-off target no longer runs anything. Both revisions were then judged
under the release bars by one command from a clean clone with an empty HOME.

Spare cells
-----------

The plan is derived in the specification (section "Spare cells"). In short:
45 groups of 15 gates (two ``INVx1``, an ``INVx2``, a ``BUFx2``, two
``NAND2x1``, two ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
``OAI22x1``, ``XOR2x1``, an ``AO22x1`` that serves as a 2:1 mux with an
inverter on its select, and a ``DFFHQNx1``) and two ``TIELOx1``, all LVT, on
an 8 x 6 grid of 22.84 by 23.94 um over the standard-cell area.

``flow/spares.tcl`` runs as a stage after global placement and scan
stitching. It reads the macro keep-outs and the LUT channel from the
placement blockages, drops the grid points inside a keep-out (r0c7, r1c7)
and the channel point that has no free place within 25 um (r0c6), and moves
each other group to the nearest place, by a search of the rows outward from
its grid point, that stays 3 um clear of the keep-outs and the channel,
6 um from the core edges, and off the taps and the other groups. Seven
groups moved, by 1.3 to 4.1 um, and r1c6 by 10.6 um to the channel's mouth.
Each cell's inputs are tied to its row's tie cell, its outputs are left
open, the flop's clock pin is connected to the core clock net before the
tree is built, and every spare is locked. The gates, the ties and the tie
nets are kept from repair; the flop is not, because the tree builder
refuses a sink so marked.

The first build named each tie net like its tie cell (``spare_r0c0_tie0``).
The base sign-off's gate-level simulation then stopped, because the netlist
held a wire and a cell of one name, and both sign-off runs were stopped. The
nets are now ``spare_<group>_low0`` and ``_low1``.

The spares stayed as placed: the ``group``, ``cell`` and ``type`` lines of
the spare report are the same after the spares stage, in the final database
and in the late change (compared with ``diff``), so no spare moved, changed
master or was removed through detailed placement, the clock tree, repair,
routing and the late change. The floorplan check (``make check-floorplan``
on the placed design, ``make check-final-floorplan`` on the routed one)
counts the groups against 45, checks each group's 17 cells and masters,
that they are fixed, that every input is tied by a tie cell of its group,
that every output is open and that the flop is clocked from ``clk``, and
that every flop outside the LUT channel lies within 20 um of a group. It
passed on both, and it rejected a copy of the placed design without group
r2c3::

  FAIL spares: 44 groups, not 45

Reach on the routed layout (``doc/spares.rpt``): every flop outside the LUT
channel lies within 16.7 um of a group's centre; the 194 flops in the
channel lie up to 21.3 um away.

Spare cells in the figures: 765 cells (675 gates, 90 ties), 86.6 um2, 1.2%
of the 64,746 other placed cells and 0.3 points of the 52.3% routed
utilisation. The die is unchanged (29,561.2 um2, under the locked goal of
29,600 um2).

The spare flops are off the scan chains: the chains, their lengths (seven
of 1,265 and five of 1,264 flops) and the shift test stay as built whatever
a fix uses, and a flop on a chain with its data tied would only shift a
constant. A fix that takes a spare flop leaves that flop unscanned.

Input port hold
---------------

The worst input port path had +7.2 ps of hold at FF in release 1.0
(``reg_wdata[30]``). The target is 15 ps at FF in the block's own sign-off.

``flow/port_hold.tcl`` runs after the clock tree. On placement estimates it
put a ``BUFx2`` in front of each register that an input port reached with
less than 24 ps at FF: 415 endpoints in the first round and 165 in the
second, 580 buffers, after which every input port read at least 24.1 ps.

The first sign-off of the new layout (``--record`` runs on the layout of
commit 5377ce3, both SIGNOFF PASS) showed that this was not enough:
``reg_addr[9]`` at 11.5 ps and ``reg_wdata[14]`` at 12.0 ps at FF, and the
flow's own extraction read ``reg_wdata[2]`` at 11.2 ps and ``scan_in[2]`` at
13.2 ps in shift mode. The path report of ``reg_wdata[2]`` explains it: the
net from the south-edge input buffer to the flop's mux is long, placement
estimates gave it 10.1 fF and the extraction 6.7 fF, so the buffer and the
mux were 12.6 ps faster on the routed layout (24.7 ps of slack before
routing, 11.2 ps after). Raising the estimate's target would have been a
guess at that error, so the rest is done on extracted wires:
``flow/port_hold_measure.tcl`` extracts the routed layout and lists the
input port paths under 18 ps at FF in function and in shift mode, and
``flow/port_hold_eco.tcl`` locks every cell, gives each listed endpoint a
buffer for each 8 ps it lacks, removes the wires of the split nets and lets
the router complete them. It took 36 s: 15 endpoints, 15 buffers, no router
violations. The final stage then measures every input port at FF on its
own extraction (``build/flow/final/ports.rpt``) and fails the build under
15 ps; the worst is 18.8 ps (``reg_addr[10]``, ``reg_wdata[29]``). Run
once with the target raised to 20 ps, that gate failed as it must, naming
six ports.

In the release run's sign-off the worst input port hold at FF is +17.3 ps (``reg_wdata[29]``),
and every input port group is listed in the integration notes (section
"Hold margin at the ports").

Margins
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - why it moved
   * - setup slack, SS, worst of every mode
     - +25.4 ps
     - +27.1 ps
     - new placement around the spare groups and new repair; no path was
       aimed at
   * - hold slack, worst, FF
     - +7.2 ps (``reg_wdata[30]``, an input)
     - +7.3 ps (shift mode, FF)
     - the input paths were raised; the worst is now an inner path
   * - clock insertion, latest sink, SS
     - 337.0 ps
     - 344.5 ps
     - the tree was built anew with 45 more sinks spread over the core and
       the cells moved round the groups; the latest sinks are lane 0's
       flops in the LUT channel
   * - clock skew, every sink, SS
     - 35.8 ps
     - 41.8 ps
     - the same
   * - mean arrival, ``clk``, SS and FF
     - 327.3 and 189.9 ps
     - 326.4 and 189.5 ps
     - the root chain holds the mean to its target
   * - port registers against the mean
     - 7.0 ps
     - 8.9 ps
     -
   * - ``reg_clk`` mean, SS
     - 336.9 ps
     - 337.2 ps
     -
   * - standard cells placed
     - 64,136
     - 65,511
     - 765 spare cells and 595 port hold buffers
   * - utilisation, routed
     - 51.9%
     - 52.3%
     - the same
   * - IR drop, VDD and VSS
     - 1.86% and 1.56%
     - 1.85% VDD and 1.56% VSS
     - the grid is unchanged
   * - power, TT
     - 66.8 mW
     - 66.5 mW
     -

Insertion, skew and the mean stay inside their limits (350 ps, 80 ps and 320
to 350 ps), and the mean arrivals stay in the window that the top assumes.
The insertion delay has 5.5 ps left, and its latest sinks are in the
channel, where no spare group stands.

Late change
-----------

The late change is the same script (``flow/eco.tcl``) on the new routed
base. The names of the 131 tau output buffers happen to be those of 1.0
(``output4974`` to ``output5104``), and the frozen list is no longer kept by
hand: ``scripts/frozen_except.py`` reads the buffers that drive the tau
pins from the base layout's DEF and writes ``signoff/tau-eco.frozen.toml``,
which the late change's configuration includes. ``make signoff-inputs``
writes the same file under ``build/``, and the configuration's
``[[rebuilt]]`` entry has sign-off compare the two. The script counted
65 cells added, 76 resized and 55 moved of 65,576 (0.30%); sign-off's
``eco_changed_share`` is 0.41%, against 3%. The spare cells did not
move. ``make eco-equiv`` proved the late change's netlist equivalent to the
RTL.

IR feed
-------

``scripts/ir_feed.py`` generated the feed again from the new routed DEF
(``make signoff-inputs``). The grid did not change, so the feed points are
those of 1.0; only the file's header changed. Sign-off compares the
committed ``signoff/ir_feed.toml`` with the built one, in both
configurations. The drop is 1.85% VDD and 1.56% VSS against 3% in the base revision and
1.85% VDD, 1.56% VSS in the late change, which leaves the top 1.15 points.

Dry run
-------

The sign-off target ran the sign-off command and called make again on one
recipe line, and make runs such a line even under ``-n``. With a stand-in
for the sign-off command on PATH, ``make -n -f`` on the Makefile of commit
50fda4a called it twice (``signoff run signoff/tau.toml`` and
``signoff/tau-eco.toml``). The command now stands on lines of its own, the
own checks are a target that one line calls, and the results meet in a
status file; ``check-flow-cases`` passes the make command under another
name. ``make check-dry-run`` runs ``make -n signoff RELEASE=1`` and ``make
-n check-flow-cases`` with the stand-in and fails if it is called or a file
under ``build/`` other than sign-off's changes; it rejects a copy of the
one-line recipe (``tests/cases/dry_run/one_line.mk``). CI runs it.

CI's first run of it, from a clean clone of commit ccf3956, failed: in a
clean tree the own checks' target stopped for want of a rule for the final
netlist, and the status line wrote into a folder that did not exist. Commit
7809e3f names the final netlists and DEF as products of the final database
and makes the folder. A release run started on commit ccf3956 was stopped
in its build, and the release run was started again on the fixed commit.

Tags
----

The tag ``v1.0`` that the README named is not in the repository as handed
on. The README now names each release by the commit of its clean-clone run
and the commit that records it, and relies on no tag.

Release run
-----------

The clean clone of commit d0ca284 stood beside the lock folder, so the lock
check compared the locked limits. The command ran with HOME set to an empty
folder::

  env HOME=<empty folder> make signoff RELEASE=1

It started at 20:23:29 and ended at 22:31:24 UTC on 20 December 2026 with
exit code 0, a wall time of 7,675 s (128 minutes) on 15 cores. The build
from synthesis to both GDS files and all hand-off views took 13 minutes,
while CI ran from another clean clone beside it; the base sign-off took 51
minutes, the late change's sign-off 49 minutes and the own checks 14
minutes. The clone's synthesis netlist, base and late change DEF, SPEF,
LEF and Liberty views, spare report and IR feed are byte for byte those of
the working build on which the figures above were first read.

Both runs passed under the release bars, with the record check within 2% of
``runs/signoff.csv``, which the ``--record`` runs on the layout of commit
5377ce3 wrote::

  SIGNOFF PASS tau: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS tau-eco: 31 passed; not applicable: antenna, levels, faults

The project's own checks passed in the same command::

  check_clock final: pass, insertion 344.5, skew 41.8, mean SS 326.4 FF 189.5, port registers 8.9, 0 faults
  check_vt: pass, 0 SLVT of 65511 standard cells, share 0.000, limit 0.25
  check_m7: pass, 1035 of 3168 tracks used (0.327, limit 0.667), 1056 reserved, 7739 shapes, 0 faults
  spares: 45 groups of 17 cells, farthest flop 21.3 um from a group, 16.7 um outside the LUT channel
  check_floorplan: pass, utilisation 0.523, aspect 1.396, M7 reserved 0.333, chains 1265 ... 1264 (spread 0.001), 45 spare groups, 0 faults
  5086 shift cycles, 12 of 12 chains pass
  XCHECK PASS
  check_floorplan rejects the base layout's tau bus as the late change's, as it must
  Verdict: EQUIVALENT (exit 0)

Each own check also rejected its planted case, as the lines ending in "as
it must" in the log show. Outside the release command, on the working build
whose files equal the clone's, ``make check-dft-cases`` (crossed chains, a
falling-edge flop, a control flop without reset) and ``make
check-floorplan`` (a moved pin, an ungated scan output, a missing spare
group) passed and rejected their planted cases.

Beside it, CI (``.ci/run``) ran from a clean clone of commit d0ca284 with an
empty HOME: CI PASS, exit 0, in 1,462 s.

What stays open
---------------

``signoff/pending`` is empty. The weaknesses listed in the README stay open:
two control mutants that no port shows, no metastability simulation, a
threshold write performed at edge 1 or 2 of a core reset that looks the same
at the ports as one that the reset cut, and estimates that rest on the SRAM
macros' typical-only views. Release 1.1 adds three: the spare flops are off
the scan chains, the LUT channel's flops lie up to 21.3 um from a spare
group, and the clock insertion delay has 5.5 ps left under its limit.
