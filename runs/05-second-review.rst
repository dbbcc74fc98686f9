Second review: staging word, reset assertion and the top's port reference
=========================================================================

A second review of the plan gave five cases. Each got a directed test or a
check, which was first run on the design as it stood (RTL of commit 7b10d38,
layout of commit 050f0c5), and the design was then fixed where the case
held. The layout was rebuilt from synthesis on commit e9a3c56, and again on
commit 510e3bf after a fix that the gate-level runs asked for.

Cases on the old design
-----------------------

The bench was first extended with the new directed tests while keeping the
old reset cycles, and run on the old RTL (Verilator)::

  BENCH FAIL reset_core: entry 232 committed as b0000000a0000000 across rst_n
    reads back lane 0 half 0 00000000 lane 1 half 0 00000000 lane 2 half 0 00000000
  BENCH FAIL reset_core: core reset changed to 0 at 8478.142 ns, off the clk
    edge at 8477.695 ns

Seven of the twelve commits cut by ``rst_n`` came back with a zero low half
in every lane, because the core reset had cleared the staging word before
the repeated commit. An assertion on the synchronised resets showed them
changing between clock edges. The request held high across ``reg_rst_n`` was
acknowledged (the port already took requests by level), and the stray
``tower_first`` in cycle 150 voided event A while event B was accepted, as
the specification now states. That assertion looked inside the design, which
the sign-off bench may not do, so it was used for this run only. The
committed bench checks the new reset cycles at the ports, and the constraints
check (below) holds the structure.

The new port constraints were then read on the old layout at SS, with its
own extracted parasitics::

  reg_ack (output)     required 357.16  actual 255.65  slack -101.51 (VIOLATED)
  tau_data[43] hold    slack 55.0 ps, was 79.3 ps against the mean alone
  tower_data[336] setup  slack 231.5 ps, was 255.8 ps against the mean alone

The ``reg_clk`` tree had a mean of 96.6 ps, so ``reg_ack`` changed about
100 ps before the top's hold edge at 350 ps.

Fixes
-----

* The LUT staging word is no longer reset by ``rst_n``.
* Each reset synchroniser is followed by a two-flop synchroniser, so the
  control flops take both edges on a clock edge. The core takes a reset at the
  third edge after the pin falls. ``tower_first`` is accepted from edge 5
  after the release, and ``reg_req`` is sampled from edge 8.
* At SS the constraints widen each port budget by the gap between the mean
  arrival and 350 ps. The ``reg_clk`` tree is lifted by eleven root buffers to
  the core tree's mean.
* The constraints check now fails when a reset pin reaches a data pin past its
  synchroniser in function mode. It rejects a planted copy whose core reset
  skips the new flops, and the clock check rejects a copy whose ``reg_clk``
  tree bypasses its root chain.

The first rebuild read the constraints before any wire parasitics, so the
gap came from arrivals without wires, about 100 ps instead of 23. The flow's
two-corner sessions carry the slow gap at FF too, so the clock tree step
asked for about 58 ps more hold on every ``tau_data`` output, and the routed
block had 65,829 cells. Every session after the clock tree now reads the
constraints after the wires are estimated or extracted, and reads the wires
again after them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 050f0c5
     - layout of e9a3c56
     - layout of 510e3bf
   * - standard cells, routed (taps and fill left out)
     - 64,604
     - 64,814
     - 64,136
   * - standard-cell area
     - 10,620 um2
     - 10,642 um2
     - 10,570 um2
   * - setup, SS, flow's own timing
     - +21.8 ps
     - +21.4 ps
     - +19.2 ps
   * - hold, FF, flow's own timing
     - +11.6 ps
     - +4.5 ps
     - +5.9 ps
   * - ``clk`` mean, SS and FF
     - 325.7 and 187.9 ps
     - 326.9 and 189.5 ps
     - 327.3 and 189.9 ps
   * - ``clk`` insertion and skew, SS
     - 339.3 and 37.9 ps
     - 346.8 and 44.7 ps
     - 337.0 and 35.8 ps
   * - ``reg_clk`` mean, SS
     - 96.6 ps
     - 336.3 ps
     - 336.9 ps

The flow's own hold figure at FF is the ``tau_data`` outputs, which carry the
slow corner's gap in the flow's two-corner sessions and none at sign-off.

The whole sign-off run on the layout of e9a3c56 (``build/signoff/full4``)
passed every check but one::

  FAIL  gatesim      12 of 24 items passed
    fail synth/test=workload: fails from seed2: BENCH FAIL [3.125 ns, clk edge 4]
    workload: no output due, but valid 0 first 0 error 0 data b036f7f3 00000000 ...

From a random start the output bank is clocked at the edge at which the core
takes the reset, and it loaded the word that the state before the reset had
computed. With the reset acting two edges later than before, that word
reached the first judged edge. The same stale word could follow any reset
that met an output word. The bank now loads zero in reset (commit c1ffa50),
and ``tau_data`` is zero whenever ``tau_valid`` is low. The same run passed
``sdc``, ``clocks``, ``slack`` and ``crossings`` with the widened budgets.

The rebuild after that fix ended global routing with one M5 gcell edge a
track over its kept-back share, in the window engine, and the flow stops
before detailed routing on any overflow. M5 carries the least demand of the
open vertical layers (15%), so its kept-back share went from 20% to 15%
(commit 510e3bf), and the second rebuild routed with no overflow and no
violations.

The bench passes all twelve runs on the new RTL (``FIGURE event_cycles
156``, ``FIGURE latency_cycles 27``). On the layout of 510e3bf, scan shift
passes through all twelve chains (1,265 or 1,264 flops, 94 register-domain
flops ahead of the lockup latch), and the four-state run passes on both
netlists with ``tau_data`` now known from the edge at which the reset acts.

The whole sign-off run on the layout of 510e3bf (``signoff run
signoff/tau.toml --record``, ``build/signoff/full5``, 47 minutes) gave
SIGNOFF PASS with every mode at SS, TT and FF::

  PASS  gatesim      24 of 24 items passed
  PASS  slack        63 of 63 items passed
  PASS  clocks       24 of 24 items passed
  PASS  sdc          30 of 30 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS tau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  setup/func/SS        +25.4 ps  u_engine.cluster_delay_q[5][286] to u_engine.position[20].u_position.iso[14]
  hold/func/FF          +7.2 ps  reg_wdata[30] to u_port.held_wdata_q[30]
  output_hold/func/SS  +75.0 ps  u_sorter.tau_data_q[60] to tau_data[60], with the 23 ps gap
  ir drop/VDD 0.74 %, VSS 0.73 % (estimate), power 66.8 mW (estimate)
  coverage 100% lines, 99.4% branches; mutants 30 of 30 and 17 of 20

One control mutant of that run survived that a port can show: the core's
busy level inverted, which makes it flicker. With the port's reset now
three edges long and its first request at edge 8, the port-reset run cut
the port so late that it came back only as the waiting commit finished.
The run now cuts the port one edge after the request and fails if the
following read is raised too late to meet the commit (commit a928826). The
mutant then fails ``reset_port`` on the readback of the cut commit. The
function checks were run again on that bench (``signoff run signoff/tau.toml
--only bench,coverage,mutants,gatesim``, ``build/signoff/fn6``)::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 93 (control): rtl/calib_lane.sv:79: ... rst_n stuck at 1 ... g_lane[2].u_lane.ce_q
        note: survivor 108 (control): rtl/ring_buffer.sv:20: u_ring.in_event stuck at 1 ...
  PASS  gatesim      24 of 24 items passed

The control draw is now 18 of 20. The two survivors are those of earlier
runs that no port can show (a lane's chip-enable reset, ring writes outside
events).

Not covered
-----------

* No bench run drives a reset pulse shorter than a clock period, although the
  specification says the synchroniser catches one.
* No run times a threshold write acknowledged in the two edges before the
  core takes a reset, which the reset then undoes.
* Metastability itself is not simulated. The two flops are shown by the
  constraints check and the bench's reset cycles, not by a run.
