Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. Each finding below has the failing
case, its severity, the fix now in the specification, and the bench run or
layout run that covers it. Bench runs are named by their ``+test`` argument.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 38 26 30

   * - id
     - failing case
     - fix
     - covered by
   * - DR-1
     - The isolation running sums have no reset. After power-up every later
       add and subtract keeps the start offset, and in four-state simulation
       every isolated bit is X. A framing error or an upset leaves the same
       kind of offset.
     - Each half's running sum is loaded on its row 0 and the subtraction is
       masked for rows 0 to 6.
     - ``framing`` (a good event right after an aborted one), ``reset_core``,
       four-state runs of the bench, gate-level runs of the bench from three
       random starts and from all ones (sign-off ``gatesim``, both netlists,
       run record of the closure review)
   * - DR-2
     - Equal towers at half 0 index 0 and half 1 index 0 in one row each see
       the other as the left neighbour, both lose the tie, and the tau is
       dropped.
     - Left is the lower global eta, mirrored by the half bit, so half 0's
       index 0 wins.
     - ``ties``
   * - DR-3
     - A LUT commit taken by each lane in its own idle cycle reaches the lanes
       at different times, so two taus of one event at the same address are
       calibrated with different tables.
     - The commit is written to every lane in one cycle, in the gap between
       events.
     - ``lut`` (reload in mid-traffic, each event checked against wholly the
       old or wholly the new table)
   * - DR-4
     - Windows whose newest row is the next event's row 0 to 2 are centred on
       replayed rows 3 to 5 and give duplicate or phantom taus.
     - A window is judged by its newest row: live rows 6 to 71 and replayed
       rows 0 to 5 of the same event, exactly 144 an event. The sorter closes
       on the event's 144th window.
     - ``edges`` and ``workload`` (156-cycle spacing with seeds in rows 0 to 5)
   * - DR-5
     - At 156-cycle spacing the threshold shadows load while the previous
       event's last windows are still in the engine.
     - Shadows load when the event's first scoring window enters the engine.
     - ``config`` (threshold writes between events at 156-cycle spacing)
   * - DR-6
     - A diagonal merge of saturated towers sums to 8,683 and wraps in 13
       bits.
     - Merged ET is 14 bits up to the lane.
     - ``merge``
   * - DR-7
     - A register port reset during a waiting LUT commit lets the port take a
       new request at once, and a core reset while the acknowledge is high
       drops it early and repeats the access.
     - The core returns a busy level, the port takes a request only with busy
       and done low and three cycles after its own reset, and the acknowledge
       falls only after the request.
     - ``reset_core``, ``reset_port``

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 38 26 30

   * - id
     - failing case
     - fix
     - covered by
   * - DR-8
     - The plan's outline assumed 8,300 um2 of cells, which would route at 57
       to 62% utilisation.
     - The outline is derived from the routed area of the first full pass.
     - utilisation of the placement and of the first full pass (run records)
   * - DR-9
     - A column of three LUT macros leaves too little room in the north-east
       for the sorter and the output bank.
     - No column holds more than two LUT macros.
     - floorplan check
   * - DR-10
     - A port reference typed in as 350 ps is wrong by 150 ps at the fast
       corner.
     - Every port delay is written against the mean clock arrival at every
       corner.
     - sign-off checks ``sdc`` and ``clocks``, own clock report (DR-21
       refines the slow corner)
   * - DR-11
     - ``(raw x gain) >> 8 + offset`` shifts by ``8 + offset``.
     - Written with the shift in parentheses.
     - ``merge`` (calibration at its limits)
   * - DR-12
     - The kit's model of ``fakeram_256x64`` ORs writes and
       ``fakeram7_128x64`` ships only a stub.
     - Plain-write models beside the wrappers, named for sign-off.
     - ``lut``
   * - DR-13
     - A ``tower_first`` in the first cycles after ``rst_n`` rises is lost
       without an error count.
     - The specification names the first accepted edge.
     - ``reset_core`` (an event started at exactly that edge)
   * - DR-14
     - An acknowledge taken straight from the done synchroniser rises one edge
       before the read data.
     - ``reg_ack`` comes from a flop set on the edge that loads ``reg_rdata``.
     - every register read of the bench samples data with the acknowledge
   * - DR-15
     - Control flops with an asynchronous reset have no ASAP7 scan twin and
       fall out of the chains.
     - Only the reset synchronisers reset asynchronously.
     - scan swap report (four unscanned flops), ``make scan-sim``
   * - DR-16
     - Four lanes and 556 macro pins in a 14 um channel reach 68 to 83% local
       density.
     - The channel is about 22 um wide.
     - placement density (the first placement left the channel nearly empty,
       so the case was not exercised)
   * - DR-17
     - Each of the 734 macro input pins needs about 50 ps of hold, about 3,700
       buffers in all.
     - The macro clock pins are tapped up to 40 ps ahead of the flops that
       drive them.
     - hold buffers in the flow's logs: 1,753 after the clock tree and 884
       at global route for the whole design, fewer than the 3,700 estimated
       for the macro inputs alone; macro
       clock pins 15 to 24 ps ahead of their flops and skew 35.8 ps at SS
       (``make check-clock``). Layout of the closure review's sign-off.

Second review
-------------

A second reading of the plan after the first full pass worked five more
cases through it, and each held for the plan as written. The design already
handled DR-20 and DR-22, so only the specification changed for them. DR-18
and DR-19 changed the RTL, and DR-21 the constraints and the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 6 38 26 30

   * - id
     - failing case
     - fix
     - covered by
   * - DR-18
     - Serious. A LUT commit is written and done is raised, then ``rst_n``
       pulses before the port sees done. The reset clears the staging word,
       and the repeated commit writes the right high half with a zero low
       half into every lane.
     - The staging word is kept through a core reset, like the LUT.
     - ``reset_core`` (resets swept across the window between commit and
       acknowledge, both halves read back in every lane)
   * - DR-19
     - Serious. The reset synchroniser asserts asynchronously and its output
       is the synchronous reset of the control flops, so a falling ``rst_n``
       can change it inside their setup window. Some reset a cycle late or go
       metastable, among them the flops that drive the LUT enables.
     - Two plain flops follow each reset synchroniser, so both edges reach
       the control flops on a clock edge. The added cycles are in the
       specification.
     - constraints check in CI (a reset pin reaches data pins only at a
       synchroniser's first stage, rejecting a planted bypass), ``reset_core``
       (the new reset cycles at the ports, reset falling inside a cycle
       during a commit)
   * - DR-20
     - Minor. A ``reg_req`` held high across ``reg_rst_n`` would wait forever
       for an acknowledge if the port took requests on the rising edge of
       ``reg_req``.
     - Requests are taken by level. The specification now says so.
     - ``reset_port`` (request held high through the reset until the
       acknowledge)
   * - DR-21
     - Serious. At SS the top reads the ports against 350 ps after the clock
       pin, but the constraints used our mean arrival. With a core mean of
       327 ps the input budgets were 23 ps optimistic, and the ``reg_clk``
       tree (mean 97 ps) let ``reg_ack`` change about 200 ps before the top's
       hold edge.
     - At SS each budget is widened by the gap between our mean and 350 ps.
       The ``reg_clk`` tree is lifted to the core tree's mean by root
       buffers.
     - sign-off ``slack`` and ``sdc`` (output hold of the register port at
       SS), own clock check of both tree means
   * - DR-22
     - Minor. A stray ``tower_first`` in cycle 150 of event A, then event B
       in cycle 168. Measured from the stray, B would be rejected. It was
       also open whether A or the stray start gets the error words.
     - The spacing counts from the last accepted ``tower_first``. A rejected
       one starts no event and gives no words, and voids the event in
       flight.
     - ``framing`` (A voided, B accepted, counts checked)

Closure review
--------------

A closure review read both signed-off revisions (the base layout of commit
510e3bf and the late change) as a block owner's reviewer would before
hand-off. It found seven items. Only the configurations, the sign-off feed,
the bench, the documents and the Makefile changed; the RTL and both layouts
did not.

.. list-table::
   :header-rows: 1
   :widths: 6 38 26 30

   * - id
     - failing case
     - fix
     - covered by
   * - CR-1
     - Serious. The late change's sign-off included only the base limits, so
       its ``sdc`` check bound the tau outputs to 402 ps and the tower inputs
       to 357 ps. A copy of its constraints left at those budgets would have
       passed the same run.
     - The late change's own budgets (428 ps in, 491 ps out) come first in
       its configuration, so they bind.
     - sign-off ``sdc`` of the late change (budgets bound, run record of the
       closure review)
   * - CR-2
     - Minor. The late change's frozen table excepted every output buffer,
       so ``reg_ack``, ``reg_rdata`` and ``scan_out`` buffers could have
       moved unnoticed.
     - The table names the 131 buffers that drive the tau pins.
     - sign-off ``frozen`` (fails on ``output5104`` when that name is left
       out)
   * - CR-3
     - Serious. The static drop was judged with every M7 strap fed along its
       whole length, which no top provides. Fed only where M8 straps cross,
       the ring macros in the west column draw their current along M7
       straps between the crossings.
     - The specification derives the top's largest M8 strap pitch, and the
       sign-off analysis is fed only at the crossings that pitch gives.
     - sign-off ``ir`` of both revisions at that feed
   * - CR-4
     - Serious. The specification still planned about 50,000 cells and ten
       macros, against 57,590 synthesized and 64,136 placed cells with nine
       macros, and two records disagreed on what kept register polarity
       costs.
     - The planned size is corrected from one count of the synthesized
       netlist, which the other documents cite.
     - the cell count by unit in the trial synthesis record
   * - CR-5
     - Serious. No run drove a reset pulse shorter than a clock period in
       mid-traffic, on either domain, or a threshold write acknowledged in
       the two edges before the core takes a reset.
     - Directed bench runs with the outcomes that the specification and the
       interface notes state. The RTL passed them unchanged.
     - ``reset_pulse``, ``reset_port_pulse`` and ``reset_write``, chained
       into the ``reset_core`` and ``reset_port`` runs, on the RTL and both
       netlists (sign-off ``bench`` and ``gatesim`` of the closure review)
   * - CR-6
     - Minor. Two rows above named covering runs as not yet run after they
       had passed.
     - The cover column names the run of each row.
     - this document
   * - CR-7
     - Minor. The Makefile's check targets were long shell lines that ran a
       check, built a planted bad copy and searched its messages.
     - Each check and its planted case is a short script of its own, and
       the Makefile lists the steps.
     - the same make targets, each seen to pass and to reject its planted
       case

Change of function in metal only
--------------------------------

Before the patch for metal revision 1 was written, a reviewer who had no part
in it read the specification, the interface notes and the text of the
change, and worked cases through them. The change held where the text
decided the case. The findings are about text that was silent, ambiguous or
out of date; each is now covered by a bench run of the patched bench on the
patched RTL and on both metal revisions' netlists (sign-off ``bench`` and
``gatesim``). The patched bench fails on the released RTL with 70 lines
(``runs/10-release-1.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 26 30

   * - id
     - case
     - fix
     - covered by
   * - MR-1
     - Strays right after an event's cycle 155. "No event in flight" was not
       defined, and the reset section could be read as keeping an event in
       flight until its output words in cycles 170 and 171.
     - A stray word is one in cycle 156 or later of the last accepted event,
       or before any event since the core reset.
     - ``stray_events``: strays in 156, in 156 to 160 and in 157 to 400 each
       count 1, and an event at 156 counts 0
   * - MR-2
     - Runs of one, two and 2,500 strays. The specification still counted
       each word, and both revisions will be in use.
     - "Framing errors" gives both rules and ties them to ID bits [15:8].
     - ``stray_runs`` (3; the released RTL gives 2,503)
   * - MR-3
     - Words without ``tower_first`` from cycle 144 on into 156 and later.
       The event's error and the run count separately, so one unbroken
       link fault counts twice.
     - Stated, with the example, in "Framing errors".
     - ``stray_events``: four variants, each counting 2
   * - MR-4
     - Strays after a rejected ``tower_first`` (the next event at cycle 155
       or 100, and the specification's own example).
     - None needed: cycles count from the last accepted event.
     - ``stray_rejected``: 2, 2, and 2 with two events; an event at 156
       counts 0
   * - MR-5
     - A run across a core reset. The text did not say whether words ignored
       during the reset are strays, nor how the new state resets.
     - Ignored words are not strays; the run mark is a control flop, so the
       first stray at release edge 5 or later starts a new run. Its reset
       reaches the spare flop through its data gates.
     - ``stray_reset``: six cases, among them strays at release edges 4 and
       5 only (1) and a ``reg_rst_n`` pulse inside a run (1)
   * - MR-6
     - A counter clear in the middle of a run. The count reads 0 after the
       clear while the run goes on, which software may not expect.
     - A row in "Requests that meet" of the interface notes.
     - ``stray_clear``, with the run's first increment placed 2 and 1
       edges before, at and 1 edge after the clearing edge (0, 0, 1, 1)
   * - MR-7
     - Run boundaries: one idle cycle, ``tower_first`` without
       ``tower_valid``, and a run ended by an accepted event.
     - An idle cycle is one with ``tower_valid`` low, whatever
       ``tower_first`` is.
     - ``stray_runs`` and ``stray_events``
   * - MR-8
     - Shift and capture. The spare flop is off the chains, so its state is
       unknown after a test session and it masks the stray term in
       single-capture patterns.
     - "DFT" states the reset needed after test and the 36 stuck-at faults
       lost, counted by pin.
     - ``make metal-scan-sim-base`` and ``-eco`` at commit ab0e429 (rules in
       ``archive/metal-revision-1/rules.mk``): the twelve chains shift as
       in revision 0. No gate-level run shifts random data and then checks a
       stray run, and no pattern generation was run (open).
   * - MR-9
     - The ID in both revisions. The parameter table and the register row
       gave ``0x7A01_0003`` only.
     - ``0x7A01_RRLL`` in the parameters, and a register row with both
       values; software reads the fields.
     - ``id_register`` on the RTL and both netlists; the patched four-state
       bench expects ``0x7A01_0103`` (``make metal-xcheck-base``, ``-eco``
       at commit ab0e429, rules in ``archive/metal-revision-1/rules.mk``)
   * - MR-10
     - The spare-cell text and the floorplan check require every spare tied,
       which revision 1 breaks.
     - A revision lists its used spares in its spare report, and the check
       reads that list.
     - ``make check-metal`` at commit ab0e429
       (``archive/metal-revision-1/tests/run/check_metal.sh``): each
       revision passes with its list, fails when judged as revision 0, and
       revision 0 fails with the list

The four findings of the plan's review on how the change is judged (design
review of the architecture, section "Change of function in metal only"):

.. list-table::
   :header-rows: 1
   :widths: 6 38 26 30

   * - id
     - case
     - fix
     - covered by
   * - DR-18
     - A rebuilt parent that drifted from the layout released in 1.1 would
       pass the frozen check.
     - A manifest of each revision 0 layout's base layers, written by
       ``archive/metal-revision-1/scripts/base_manifest.py`` from the DEFs
       of a build of commit d0ca284, committed and compared with the rebuilt
       parent.
     - sign-off ``rebuilt`` in ``tau-metal`` and ``tau-eco-metal`` at commit
       ab0e429 (``archive/metal-revision-1/signoff/``)
   * - DR-19
     - Included files add up, so a metal configuration that included its
       parent's files would get a second frozen table.
     - Each metal configuration includes the limits and the IR feed, and has
       its own frozen table.
     - both configurations validate, and sign-off ``ir`` runs with the feed
   * - DR-20
     - Four sign-offs one at a time take about four and a half hours.
     - One metal sign-off's peak memory is measured, and the release run
       starts first in a session.
     - the measured peak, and the release run on commit 6f26c99, alone on
       the machine, in 249 minutes (run record "Release 1.2: metal revision
       1", section "Release run")
   * - DR-21
     - The four-state bench expected the ID of revision 0, and own checks
       read the base netlists by default.
     - The bench's ID value is in the patch, and every own check of a metal
       revision takes that revision's netlist or layout.
     - ``make metal-checks`` at commit ab0e429 (rules in
       ``archive/metal-revision-1/rules.mk``)

IR fix of release 1.3
---------------------

Over the workload's event stream the block's own drop at the 30 um feed is
1.889% on VDD, over its share of 1.86%. Before the feed was changed, a
reviewer who had no part in the plan for the fix read it against the
requirements, the floorplan and the grid, with the measured power and drop,
and recomputed the budgets. The plan states a 25 um M8 pitch for the top and
changes no layer of the block. The reviewer found it acceptable, with these
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 26 30

   * - id
     - case
     - fix
     - covered by
   * - PR-1 (serious)
     - The plan said that more M8 straps keep the top's share from growing.
       Release 1.2 gave the top 1.15 points at 66.5 mW (95.0 mA), which is
       84.7 milliohm. At the stream's 113.5 mA the same path drops 1.37
       points, not 1.14. More M8 straps over the block leave the bumps,
       package and M9 as they are.
     - The claim is gone. The integration notes give the current (113.5 mA,
       123.7 mA at the dense bound) and the resistance that the top's
       1.14 points allow (70.3 and 64.5 milliohm).
     - integration notes, section "Supplies"; the top's acceptance is open
       (README)
   * - PR-2
     - The rule allows any phase of the rows, and only the two alignments at
       half a pitch were run. At 30 um those two differed by 0.13 points.
     - 12 phases were run, the first row 1 to 12.5 um from either
       end. They gave 1.100 to 1.425% on VDD. Sign-off feeds every
       configuration at the worst of them, and the documents give that
       figure as the worst of the phases run, not a bound.
     - the phase rows of the table in ``runs/11-release-1.3.rst``, and
       sign-off ``ir`` of the four configurations at that phase
   * - PR-3
     - The feed's rule depended on the layout and the script but not on the
       pitch, so a new pitch would leave the old feed in place, and the
       committed copy would still equal the built one.
     - A stamp joins ``IR_FEED_ARGS`` to the feed's inputs.
     - ``make signoff-inputs`` remade the feed at 25 um; sign-off
       ``rebuilt`` in the release run
   * - PR-4
     - The new goal on ``ir_drop_pct`` landed alone would fail all four
       configurations with nothing on the pending list.
     - The goals and the 25 um feed landed in one commit. The study
       configuration runs power and ir alone, so no goal binds it.
     - commit e1ad767
   * - PR-5
     - The dense bound had been run only at 30 um, and the plan gave the top
       only the stream current.
     - The study ran again at 25 um, and its current is in the
       specification and the integration notes.
     - the study configuration run on the 25 um feed
       (``runs/11-release-1.3.rst``, section "After the fix")
   * - PR-6
     - The documents said the power assumes 1.0 and 1.5 mW per macro, but
       sign-off adds these to 3.14 mW from each macro's typical view, so the
       macros draw 38.8 of the 79.4 mW. Old figures (66.8 mW, 30 um, 1.85%)
       stood in several places.
     - The specification, the integration notes and the README give the
       macro power as both parts and mark power and drop as estimates.
     - the documents of release 1.3
   * - PR-7
     - The pitch table came from configurations that are not in the
       repository.
     - The run record gives each feed's arguments and the figures, and
       ``scripts/ir_feed.py`` makes every feed of the table.
     - ``runs/11-release-1.3.rst``, section "Fix"
