First whole sign-off run
========================

``signoff run signoff/tau.toml --record`` on the layout of commit 050f0c5
(RTL of commit 7b10d38), 12 cores, 45 minutes. Verdict: SIGNOFF PASS, with
every mode (func, shift, capture) at SS, TT and FF. The block is flat, so the
run's own timing is the flat timing. A hierarchy would need a flat run across
its levels on top of it.

An earlier start of the same run was stopped at 8 minutes by another
process and left no verdict. A still earlier one was stopped by hand because
the layout was rebuilt under it.

Verdicts, as printed::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 61 s
  PASS  size         2 of 2 items passed, 70 s
  PASS  structure    7 of 7 items passed, 94 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 203 s
  PASS  coverage     3 of 3 items passed, 238 s
  PASS  crossings    9 of 9 items passed, 265 s
  PASS  placement    4 of 4 items passed, 360 s
  PASS  equiv        6 of 6 items passed, 498 s
  PASS  lvs          7 of 7 items passed, 606 s
  PASS  grid         7 of 7 items passed, 882 s
  PASS  rtl          7 of 7 items passed, 1108 s
  PASS  gatesim      24 of 24 items passed, 1183 s
  PASS  electrical   19 of 19 items passed, 1196 s
  PASS  parasitics   3 of 3 items passed, 1199 s
  PASS  corners      14 of 14 items passed, 1205 s
  PASS  slack        63 of 63 items passed, 1206 s
  PASS  macros       11 of 11 items passed, 1226 s
  PASS  power        4 of 4 items passed, 1387 s
  PASS  drc          3 of 3 items passed, 1516 s
  PASS  routing      5 of 5 items passed, 1637 s
  PASS  mutants      2 of 2 items passed, 1721 s
  PASS  ir           2 of 2 items passed, 1723 s
  PASS  exceptions   3 of 3 items passed, 2707 s
  PASS  constrained  26 of 26 items passed, 2707 s
  PASS  clocks       24 of 24 items passed, 2708 s
  PASS  sdc          30 of 30 items passed, 2710 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures::

  setup_slack_ns=0.030969  hold_slack_ns=0.007734  period_ns=0.893
  power_mw=66.801  die_area_um2=29561  core_area_um2=28808  cell_area_um2=10620
  synth_cells=57731  wire_length_um=4.3232e+05  exceptions=25  excepted_endpoints=844
  IR drop (static, per rail): VDD 0.55 %, VSS 0.54 %

Notes the run printed that bound these results:

* Paths that touch the SRAM macros, and the macros' power in the IR drop,
  rest on their typical-only views and the stated macro power, so they are
  estimates.
* The rtl check proved all but 86 of 46,358 compare points. The rest (the
  lanes' split multiplier products) rest on 20,000 random cycles.
* ASAP7 has no LVS deck here: the GDS's metal and vias were traced to the
  cells' pins, and the macros are taken as their LEF pins.
* The DRC deck ran on 63 of the die's 315 windows, and markers of 14 rules
  that stock blocks also break are not judged.
* The drop was judged with the grid fed over all its M7 pins, not only where
  the chip's M8 straps would cross them (listed in ``signoff/pending``).
* The project's own checks of the targets the command does not measure
  (``make check-targets scan-sim xcheck``) passed on the same layout.

Not part of this run: the late I/O change, which has no configuration yet.
