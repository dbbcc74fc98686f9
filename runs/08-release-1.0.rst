Release 1.0
===========

Release 1.0 hands both revisions of the block to chip integration: the base
layout and the late change that moves the tau bus to the north edge. It was
judged under the release bars, under which nothing may stay open, by one
command from a clean clone with an empty HOME.

Run
---

The clean clone of commit 6bae0f8 stood beside the lock folder, so the lock
check compared the locked limits. The command ran with HOME set to an empty
folder::

  env HOME=<empty folder> make signoff RELEASE=1

It started at 13:27:46 and ended at 15:23:01 UTC on 20 December 2026 with exit
code 0, a wall time of 6,915 s (115 minutes) on 15 cores. The build from
synthesis to both GDS files and all hand-off views took 17 minutes (clock tree
and repair 352 s, synthesis 127 s), the base sign-off 46 minutes, the late
change's sign-off 41 minutes and the own checks 11 minutes. For its first
hour the run shared the machine with the late change's recorded sign-off and
a budget check of the closure review, so its build and the base sign-off ran
slower than alone.

Verdicts
--------

Both runs passed under the release bars, with the lock check comparing the
locked limits and the record check within 2% of ``runs/signoff.csv``::

  SIGNOFF PASS tau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tau-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - late change
   * - setup slack, worst, SS
     - +25.4 ps
     - +25.4 ps
   * - hold slack, worst, FF
     - +7.2 ps
     - +7.2 ps
   * - IR drop, VDD, fed at 30 um M8 crossings
     - 1.86%
     - 1.86%
   * - standard cells, area, utilisation
     - 64,136, 10,570 um2, 51.9%
     - 64,242, 10,578 um2, 51.9%

The project's own checks passed in the same command::

  check_clock final: pass, insertion 337.0, skew 35.8, mean SS 327.3 FF 189.9, port registers 7.0, 0 faults
  check_vt: pass, 0 SLVT of 64136 standard cells, share 0.000, limit 0.25
  check_m7: pass, 1024 of 3168 tracks used (0.323, limit 0.667), 1056 reserved, 7639 shapes, 0 faults
  check_floorplan: pass, utilisation 0.519, aspect 1.396, M7 reserved 0.333, chains 1265 ... 1264 (spread 0.001), 0 faults
  5086 shift cycles, 12 of 12 chains pass
  XCHECK PASS
  check_floorplan rejects the base layout's tau bus as the late change's, as it must
  Verdict: EQUIVALENT (exit 0)

Each own check also rejected its planted case, as the lines ending in "as it
must" in the log show.

Rebuilt databases
-----------------

The clone's synthesis netlist, both DEF files and netlists, the SPEF, and the
LEF, Liberty and SDC views of both revisions are byte for byte equal to those
of the build that the closure review signed off. The two GDS files differ
only in their timestamps: KLayout's layout comparison finds their geometry
equal.

A tag ``v1.0`` was set on the commit that records this release, c667ab7; tags
do not travel with the repository as handed on, so the README's releases
table names both commits instead. Commit c667ab7 differs from
commit 6bae0f8, on which the clean clone ran, only in documents (the README,
the run records and the integration notes).

What stays open
---------------

``signoff/pending`` is empty. The weaknesses listed in the README stay open:
two control mutants that no port shows, no metastability simulation, a
threshold write performed at edge 1 or 2 of a core reset that looks the same
at the ports as one that the reset cut, estimates that rest on the SRAM
macros' typical-only views, and an input hold margin of +7.2 ps at FF.
