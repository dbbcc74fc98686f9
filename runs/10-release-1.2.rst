Release 1.2: metal revision 1
=============================

Release 1.2 changes two points of function on both routed layouts of release
1.1 in the metal and via layers alone: a run of stray words adds one to the
framing error count, and ID bits [15:8] give the metal revision (the ID reads
``0x7A01_0103``). The RTL stays frozen at commit c1ffa50 and the change is a
patch (``eco/metal/revision1.patch``) that the build applies to copies of the
RTL, the model and the benches. The layouts of release 1.1 stay in the
hand-off as metal revision 0. The clean-clone release run of commit 6f26c99
signed off all four configurations (section "Release run").

Review and patch
----------------

A reviewer with no part in the patch worked the change's text through ten
cases before the patch was written. The findings, the specification's fixes
and the bench runs that cover them are in the design review (section "Change
of function in metal only"). The patch adds the control flop ``stray_q`` to
``tower_rx`` with the synchronous reset of the other control flops, gates the
stray term of ``framing_error`` with ``!stray_q``, and sets ID bits [15:8] to
``0x01``. Six directed bench runs join existing ones: ``stray_runs``,
``stray_events``, ``stray_rejected``, ``stray_reset``, ``stray_clear`` and
``id_register``.

The patched bench and model were run on the released RTL with the simulator
(70 failing lines), for example::

  read 0000 returned 7a010003, expected 7a010103
  runs of one, two and 2500 strays gave 2503 framing errors ... expected 3
  words without tower_first in cycles 144 to 200 gave 46 ... expected 2
  strays from before rst_n falls to after release edge 5 gave 101 ... expected 1
  framing error count 300 after a run whose increment lands 0 edges after the clear, expected 1

On the patched RTL the sign-off function checks passed with the bars of the
released bench (``signoff run`` of ``tau-metal`` with ``--only
design,bench,coverage,mutants``): 12 bench runs, lines 100% (459 of 459),
branches 99.4% (159 of 160), mutants 30 of 30 and 18 of 20. The survivors are
the released design's 93 and 108; no mutant of the draw fell in the new
logic, and six hand-made mutants of it were each caught by the new runs.

Gate change
-----------

``flow/metal.tcl`` finds the two changed registers' cones by the registers'
names, checks that each has the structure the mapping assumes, and takes the
nearest group with free cells of the needed kinds from the parent's spare
report. The same script ran on both layouts and chose the same cells.

.. list-table::
   :header-rows: 1

   * - spare
     - use
     - distance to the logic it joins (Manhattan, cell origins)
   * - ``spare_r3c5_flop`` (``DFFHQNx1``)
     - ``stray_q``, on clock leaf ``clknet_leaf_351_clk`` as built
     - 14.6 um to ``u_rx.running_q`` through the AO22
   * - ``spare_r3c5_nand0`` (``NAND2x1``)
     - reset release NAND valid
     - 13.5 um to the valid inverter's loads; the reset copy ``net6305``
       has its nearest other load 26 um away
   * - ``spare_r3c5_nand1`` (``NAND2x1``)
     - not first NAND not running
     - 9.8 to 14.6 um
   * - ``spare_r3c5_nor0`` (``NOR2x1``)
     - ``stray_q``'s next state
     - within the group
   * - ``spare_r3c5_ao22`` (``AO22x1``)
     - ``!running && !stray_q`` into the stray term
     - 14.1 um to the AO32 that forms the stray term
   * - ``spare_r1c5_inv1`` (``INVx1``)
     - complement of the ID register select
     - 1.5 to 9.1 um
   * - ``spare_r1c5_nand0`` (``NAND2x1``)
     - read data bit 8
     - 1.5 um to ``u_config.read_data_q[8]``

The inverter ``_096900_`` that drove read data bit 8 stays in place with its
output open and its input on its net; the spare report lists it as freed
and not free. Seven of 675 spare gates are used, and 668 stay free.

The first mapping took the reset release from the net at the framing error
flop (``net1958``) and the ID select's complement from its existing inverter
(``_053454_``). Both nets have wires on M6 or M7 (``net1958`` on M6, M7 and
V5, V6; ``_053454_`` on M6 and V5), so routing them again would have changed
the held layers. The script now refuses a changed net with wires on a held
layer, takes the reset release from the copy of the reset buffer tree that
has none and whose load lies nearest the group (``net6305``), and makes the
select's complement with a spare inverter.

Routing
-------

16 nets change connections on each layout: six new nets between the spares
and into the AO32, six logic nets that gain a spare's input (one of them
also loses the AO32's), read data bit 8's data net, which changes driver,
and the three tie nets that lose the used spares' inputs. Only these
lose their wires. They are the same on both layouts:

.. list-table::
   :header-rows: 1

   * - net
     - change
   * - ``_015134_`` (``running_q``'s QN)
     - loses the AO32's third input, gains ``spare_r3c5_nand1/B`` and
       ``spare_r3c5_ao22/A1``
   * - ``_015136_`` (``tower_first_q``'s QN)
     - gains ``spare_r3c5_nand1/A``
   * - ``_029078_`` (valid)
     - gains ``spare_r3c5_nand0/B``
   * - ``net6305`` (reset release, a copy in the buffer tree)
     - gains ``spare_r3c5_nand0/A``
   * - ``_053453_`` (ID register select)
     - gains ``spare_r1c5_inv1/A``
   * - ``_053656_`` (read data bit 8's other terms)
     - gains ``spare_r1c5_nand0/A``
   * - ``_053657_`` (read data bit 8's data)
     - driven by ``spare_r1c5_nand0`` in place of ``_096900_``
   * - ``metal_stray_run_valid_n``, ``metal_stray_first_running_n``,
       ``metal_stray_next``, ``metal_stray_q_n``, ``metal_stray_allowed``,
       ``metal_id_select_n``
     - new, between the spares and into the AO32
   * - ``spare_r3c5_low0``, ``spare_r3c5_low1``, ``spare_r1c5_low0``
     - the tie nets, which lose the used spares' inputs

``flow/metal_route.tcl`` reads the edited DEF, copies every other net's wires and vias shape by shape into special wiring, and routes the
16 nets on M2 to M5 (pins on M1): 14 s of detailed routing, no violation.
``scripts/splice_nets.py`` takes the 16 nets' wiring into the edited DEF, so
every other net keeps the parent's wiring exactly. The final stage read the
result and found no routing violation and no antenna violation.

The changed nets lie on M1, V1, M2, V2, M3, V3, M4, V4 and M5, before and
after. Sign-off's frozen check on the base (``--only frozen,rebuilt``, commit
eca359e):

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - base layers, placement, clock tree, pins, outline
     - 0 changes each
   * - V0, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad
     - 0 changes each
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 16 (goal: at most 16)

The manifests of the base layers (``signoff/tau.base-layers.txt``,
``signoff/tau-eco.base-layers.txt``) were written by
``scripts/base_manifest.py`` from the DEFs of a build of commit d0ca284 in a
clean clone (``make final eco``), the commit of release 1.1's clean-clone
run. That build's base and late change DEFs were byte-identical to the
working build's. The manifests hold 526,826 and 526,520 instances, fill and
taps included, with a digest of every instance's master, place and
orientation; sign-off compares them with the manifests of the rebuilt
parents.

Timing
------

The flow's own extraction, function mode:

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS (ps)
     - hold FF (ps)
   * - base, revision 0
     - +19.48
     - +11.44
   * - base, metal revision 1
     - +19.48
     - +11.45
   * - late change, revision 0
     - +19.37
     - +11.42
   * - late change, metal revision 1
     - +19.37
     - +11.43

The worst path through a used spare has +194.2 ps of setup at SS (read data
bit 8) and +24.7 ps of hold at FF (``stray_q``'s data), so no spare was needed
as delay.

Own checks
----------

The metal stages and checks ran on commit d7854df:

* Equivalence (``make metal-equiv-base``, ``-eco``). The patched RTL against
  its synthesis, and each revision's netlist against that synthesis, each
  exit 0. Against the released RTL each revision was found not equivalent
  (exit 1, 4,786 and 4,773 differing points), and the 9 instances that
  differ from revision 0 reach ``u_rx.framing_error``, ``u_rx.stray_q`` and
  ``u_config.read_data_q[8]`` alone. The direct proof of the patched RTL
  against a revision's netlist gave no answer (``tools/README.rst``).
* Floorplan with the used spares (``make check-metal``): both revisions pass,
  each fails when judged as revision 0 (``FAIL spares:
  spare_r1c5_nand0/A is not tied by its group`` and 20 more lines), and each
  revision 0 layout fails with the used list (``FAIL spares: ... is listed
  as used but drives nothing``).
* Scan shift (``make metal-scan-sim-base``, ``-eco``): 12 of 12 chains pass
  on each revision's netlist, 5,086 shift cycles.
* Four-state run after reset with the patched bench (``make
  metal-xcheck-base``, ``-eco``): no unknown output after the resets, and
  the ID read ``7a010103`` from the patched synthesis and each revision's
  netlist. The released bench on the base revision's netlists failed as it
  must::

    register read of 0x0000 returned 7a010103, expected 7a010003
    XCHECK FAIL

The patched bench was also run by sign-off's gate-level check on the base
layout's revision 0 netlist (a copy of ``signoff/tau-metal.toml`` with the
revision 0 DEF and GDS, ``--only gatesim``). Every run failed from every
start, at the first ID read::

  fail final/test=config,id_register: fails from seed1, seed2, seed3, ones: BENCH FAIL
    [173.142 ns, clk edge 194] config,id_register: read 0000 returned 7a010003, expected 7a010103
  SIGNOFF FAIL tau-metal (not signed off): 0 passed; failed: gatesim

To see the stray runs fail at gate level too, the new runs were simulated on
the same revision 0 netlist from a random two-state start, with the failure
limit raised, and stopped after their first ten failures::

  BENCH FAIL [173.142 ns, clk edge 194] ...: read 0000 returned 7a010003, expected 7a010103
  BENCH FAIL [3023.142 ns, clk edge 3385] stray_runs: runs of one, two and 2500 strays gave
    2503 framing errors and 0 events, expected 3 and 0
  BENCH FAIL [3473.142 ns, clk edge 3889] stray_runs: five runs of three strays with one idle
    cycle after each gave 15 framing errors and 0 events, expected 5 and 0
  BENCH FAIL [3693.142 ns, clk edge 4136] stray_runs: two runs split by tower_first without
    tower_valid gave 8 framing errors and 0 events, expected 2 and 0

A first try from an all-unknown four-state start, outside sign-off's start
states, reported ``reg_ack is x`` from the first access on and judged nothing
else. It was not investigated; the design's four-state run after reset is
the own check ``xcheck``, which passed on every netlist above.

Sign-off
--------

Full runs without the release bars, with ``--record``, one at a time, on the
layouts of commit d7854df (every later commit builds the same layouts, as the
clean build below shows):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS (ps)
     - hold FF (ps)
     - worst input port hold FF (ps)
     - IR drop
     - run time
   * - ``tau-metal``
     - SIGNOFF PASS, 30 passed
     - +27.1 (1.1 base: +27.1)
     - +7.3, shift mode (+7.3)
     - +17.3, ``reg_wdata[29]`` (+17.3); ``scan_in`` +19.1
     - 1.85% (1.85%)
     - 51 minutes
   * - ``tau-eco-metal``
     - SIGNOFF PASS, 30 passed
     - +27.1 (1.1 late change: +27.1)
     - +7.3, shift mode (+7.3)
     - +17.3, ``reg_wdata[29]``; ``scan_in`` +18.2
     - 1.85% (1.85%)
     - 44 minutes

Both runs passed every check that applies, frozen and goals among them::

  SIGNOFF PASS tau-metal: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS tau-eco-metal: 30 passed; not applicable: antenna, levels, faults, record

Their frozen checks found 0 changes in the base layers, placement, clock
tree, pins, outline and the 11 held layers, and 0 cells added, removed,
resized or moved, with 16 nets rerouted against a goal of at most 16. The
``rebuilt`` check compared the frozen table, the IR feed, the manifest of
the parent's base layers and the revision's spare report with the build.
The record check was not applicable, since these were the first recorded
runs of the two configurations.

The two revision 0 configurations were then recorded again on the released
layouts (the layouts of release 1.1, rebuilt byte for byte), since 1.1 had
recorded them on the layout of commit 5377ce3, before the routed port hold
top-up::

  SIGNOFF PASS tau: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS tau-eco: 30 passed; not applicable: antenna, levels, faults, record

The rows moved by 1.1 um2 of cell area (10,692.7 to 10,693.8 and 10,704 to
10,705 um2) and 11 um of wire length on each, and the late change's changed
share from 0.414881% to 0.414786%; the slacks, power and the other figures
kept their values. ``runs/signoff.csv`` now holds all four configurations.

Memory. A sampler read the machine's memory in use every 5 s during each run:
the peak was 29.4 GB during ``tau-metal`` and 32.6 GB during
``tau-eco-metal``, with the own checks or a gate-level simulation beside
them, and 27.3 and 25.5 GB during the records of ``tau`` and ``tau-eco``,
with CI or a clean build beside them, of 47 GB. Two sign-off runs would need about 60 GB, so the release run
judges the four configurations one at a time, about three and a half hours
of sign-off after the build.

CI
--

``.ci/run`` on a clean clone of commit 47d985d failed at once in ``make
check-dry-run``: in a tree with no build, ``make -n signoff`` stopped on
``build/flow/final/spares.rpt``, which the metal revision's gate change
reads and which no rule named. The base and late change spare reports now
come from their stages' databases by empty rules (commit a5f3ce3). On a
clean clone of a5f3ce3 with an empty HOME, CI passed in 2,186 s, beside a
sign-off run: both function runs (released and patched bench, with coverage
and mutants), the flow through placement with equivalence, the early
sign-off and the floorplan targets.

After the release run, ``.ci/run`` on a clean clone of commit ca8fba0 (the
release record, documents only after 6f26c99) with an empty HOME passed in
1,945 s, with nothing else on the machine.

Clean build
-----------

``make all`` on a clean clone of commit dcfc1ac with an empty HOME rebuilt
both layouts of release 1.1, the patched synthesis and both metal revisions
with their views and generated sign-off inputs in 19 minutes on 8 threads,
beside a sign-off run. Its DEFs, netlists, SPEF, Liberty, LEF, spare reports,
frozen tables and manifests were byte-identical to the working build's; the
GDS files differ only in the time stamp of their header.

Release run
-----------

The clean clone of commit 6f26c99 stood beside the lock folder, so the lock
check compared the locked limits, and its ``build/`` started empty. The
command ran with HOME set to an empty folder and the thread count pinned at
the build's default of 8::

  env HOME=<empty folder> make signoff RELEASE=1

It started at 05:14:15 and ended at 09:23:20 UTC on 21 December 2026 with exit
code 0, a wall time of 14,945 s (249 minutes) on 15 cores, with nothing else running on the
machine. A sampler beside it read the memory in use (``free``, in MiB) once
a minute, so a peak shorter than a minute may have been missed. The times
below are those at which each part's first line appeared in the log, to
within 10 s. The clone's base and late change DEFs are byte for byte those
of the clean build of commit d0ca284 (release 1.1), and its metal revisions'
DEFs and netlists and the synthesis netlist those of the working build on
which the figures of the earlier sections were read.

.. list-table::
   :header-rows: 1

   * - part
     - from (UTC)
     - minutes
     - peak memory in use (GiB, of 47)
   * - build: synthesis to both layouts, both metal revisions, GDS, views
       and sign-off inputs
     - 05:14:15
     - 15
     - 2.1
   * - sign-off ``tau``
     - 05:29:28
     - 54
     - 24.4
   * - sign-off ``tau-eco``
     - 06:23:43
     - 40
     - 23.9
   * - sign-off ``tau-metal``
     - 07:03:47
     - 47
     - 27.1
   * - sign-off ``tau-eco-metal``
     - 07:50:52
     - 50
     - 27.0
   * - own checks, metal revisions 0 and 1
     - 08:40:27
     - 43
     - 2.5

The peaks lie below those of the runs without the release bars (29.4 and
32.6 GB for the metal revisions), which had lighter jobs beside them. With
one configuration at a time, the machine kept about 20 GiB free throughout.

All four configurations passed under the release bars, each with its record
check within the limits of ``runs/signoff.csv``::

  SIGNOFF PASS tau: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS tau-eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS tau-metal: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS tau-eco-metal: 31 passed; not applicable: antenna, levels, faults

Each equivalence check of sign-off noted that it is not a full proof: 98 of
46,370 compare points (revision 0) and 97 of 46,373 (metal revision 1), the
split multiplier products of the lanes, rest on 20,000 random cycles. The
project's own proofs in the same run (``eco-equiv``, ``metal-equiv-base``,
``metal-equiv-eco``) are full proofs of the late change's netlist and of
both metal revisions' netlists; the base revision 0's netlist has no own
proof in this run.

The project's own checks ran in the same command, in 43 minutes, and all
passed; each planted case was rejected, as the lines ending in "as it must"
show. Revision 0 (``check-targets``, ``scan-sim``, ``xcheck``,
``check-eco``, ``eco-equiv``)::

  check_clock final: pass, insertion 344.5, skew 41.8, mean SS 326.4 FF 189.5, port registers 8.9, 0 faults
  check_vt: pass, 0 SLVT of 65511 standard cells, share 0.000, limit 0.25
  check_m7: pass, 1035 of 3168 tracks used (0.327, limit 0.667), 1056 reserved, 7739 shapes, 0 faults
  spares: 45 groups of 17 cells, 0 used, farthest flop 21.3 um from a group, 16.7 um outside the LUT channel
  check_floorplan: pass, utilisation 0.523, aspect 1.396, M7 reserved 0.333, chains 1265 ... 1264 (spread 0.001), 45 spare groups, 0 faults
  5086 shift cycles, 12 of 12 chains pass
  register read of 0x0000 returned 7a010003, expected 7a010003
  XCHECK PASS
  check_floorplan rejects the base layout's tau bus as the late change's, as it must
  Verdict: EQUIVALENT (exit 0)

Metal revision 1 of each layout (``metal-checks``), base and late change::

  spares: 45 groups of 17 cells, 7 used, farthest flop 21.3 um from a group, 16.7 um outside the LUT channel
  check_floorplan: pass, ... 45 spare groups, 0 faults
  check_floorplan rejects metal revision 1 as revision 0, as it must
  check_floorplan rejects revision 0 with metal revision 1's used spares, as it must
  Verdict: EQUIVALENT (exit 0)     (patched RTL against its synthesis)
  Verdict: EQUIVALENT (exit 0)     (each revision's netlist against that synthesis)
  EQUIV-DIFF PASS: not equivalent to the released RTL, 4773 differing points    (base; late change 4782)
  METAL-CONES PASS: 9 changed instances reach ['u_config.read_data_q[8]', 'u_rx.framing_error', 'u_rx.stray_q'] alone
  5086 shift cycles, 12 of 12 chains pass
  register read of 0x0000 returned 7a010103, expected 7a010103
  XCHECK PASS

The count of differing points against the released RTL is the checker's
list, which is not the same from run to run: the runs of commit d7854df gave
4,786 and 4,773. The check asks only that the verdict be "not equivalent"
and that the changed instances reach the three registers alone. The peak
memory of the own checks was 2.5 GiB.

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

The run's figures, read from each configuration's report, against those the
README gave before the run (from the 1.1 release run for revision 0, and
from the runs of commit d7854df for metal revision 1). Slack is the worst
of each mode and corner that the README names; input port hold is the worst
port's at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - ``tau``
     - ``tau-eco``
     - ``tau-metal``
     - ``tau-eco-metal``
   * - setup, func SS / TT / FF (ps)
     - +27.1 at SS
     - +27.1 / +275.8 / +353.8
     - +27.1 / +205.8 / +245.0
     - +27.1 / +275.8 / +353.8
     - +27.1 / +204.7 / +245.9
   * - setup, shift and capture SS (ps)
     - met
     - +3,589.4, +3,343.2
     - +3,589.1, +3,343.2
     - +3,590.0, +3,342.7
     - +3,589.7, +3,342.7
   * - hold, func SS / TT / FF (ps)
     - 
     - +33.4 / +19.9 / +10.6
     - +33.3 / +19.9 / +10.4
     - +33.4 / +19.9 / +10.6
     - +33.3 / +19.9 / +10.4
   * - hold, shift SS / TT / FF (ps), the worst of all
     - +7.3 at FF
     - +23.0 / +14.3 / +7.3
     - +22.3 / +13.8 / +7.3
     - +23.0 / +14.3 / +7.3
     - +22.3 / +13.8 / +7.3
   * - worst input port hold, FF (ps)
     - +17.3, ``reg_wdata[29]``
     - +17.3; ``scan_in[7]`` +19.1
     - +17.3; ``scan_in[7]`` +19.2
     - +17.3; ``scan_in[7]`` +19.1
     - +17.3; ``scan_in[7]`` +18.2
   * - IR drop VDD / VSS
     - 1.85% / 1.56%
     - 1.85% / 1.56%
     - 1.85% / 1.56%
     - 1.85% / 1.56%
     - 1.85% / 1.56%
   * - cells added, removed, resized, moved
     - late change 65, 0, 76, 131 (0.41%); metal 0, 0, 0, 0
     - 
     - 65, 0, 76, 131 (0.415%)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 16 on each metal revision
     - 
     - 322
     - 16
     - 16
   * - frozen: base layers, placement, clock tree, pins, outline; held layers
     - 0 changes
     - 
     - 0 (logic, clock tree, placement, pins, outline)
     - 0 each; 0 on each of the 11 held layers
     - 0 each; 0 on each of the 11 held layers
   * - clock: insertion and skew at SS (``make check-clock``)
     - 344.5 ps, 41.8 ps
     - 344.5 ps, 41.8 ps
     - 
     - 
     - 
   * - clock: latency of ``reg_clk`` and skew (sign-off ``clocks``)
     - 
     - 337.3 ps, 45.8 ps
     - 337.3 ps, 45.8 ps
     - 337.4 ps, 45.8 ps
     - 337.4 ps, 45.8 ps
   * - scan chains (shift through every chain)
     - 12 of 1,264 or 1,265 flops
     - 12 of 12 pass
     - 
     - 12 of 12 pass
     - 12 of 12 pass
   * - ID read after reset (four-state run)
     - ``7a010003`` (revision 0), ``7a010103`` (revision 1)
     - ``7a010003``
     - 
     - ``7a010103``
     - ``7a010103``
   * - placed cells, power (TT)
     - 65,511; 66.5 mW
     - 65,511; 66.53 mW
     - 65,576; 66.53 mW
     - 65,511; 66.53 mW
     - 65,576; 66.53 mW

No figure differs from the README. Two differences within the run are
explained from the reports:

* ``scan_in[7]``'s hold at FF is 0.9 ps lower on ``tau-eco-metal`` (+18.2)
  than on ``tau-eco`` (+19.2). The shift mode's SDC takes as the reference of
  the scan inputs' budgets a flop whose clock arrives at the mean, and the
  two runs chose different flops of the same mean arrival at FF (190.385
  ps): ``u_engine.cluster_delay_q[2][136]`` on ``tau-eco``,
  ``g_lane[0].u_lane.gain_low_s4[12]`` on ``tau-eco-metal``, where the
  metal change moved the mean by 0.0002 ps. With the early derate, the first
  flop's clock path reaches it at 178.08 ps and the second's, which passes
  a clock gate, at 177.17 ps, so the input's budget starts 0.91 ps earlier;
  the data path from ``scan_in[7]`` (64.25 ps) and the capture flop's
  clock path are the same in both. This was read from a report of the one
  path, run on each configuration's sign-off database, parasitics and SDC
  after the release run. The runs of commit d7854df gave the same two
  figures. The base layouts' runs chose different references too
  (``u_engine.position[13].u_position.shared_q[0]`` and
  ``u_engine.position[22].u_position.isolation_q[3]``), with the same slack.
* The mean ``reg_clk`` arrival at SS is 0.03 ps later on each metal revision
  than on its revision 0 (337.36 against 337.32 ps), and the skew 0.02 ps
  larger. The cause was not looked into.

Not run
-------

* No pattern generation was run on either revision, so the test coverage
  that the unscanned spare flop costs is a count of pins, not a figure.
* No gate-level run shifts random data through the chains and then checks a
  stray run (review finding MR-8).
