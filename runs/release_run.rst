The release run
===============

Release 1.0 is signed off on one unattended ``make signoff`` from a clean checkout: a fresh
clone of commit 3138b74 (RTL 400da6e; the flow and constraints have not changed since 5542730),
with ``build/`` linked to an empty folder, started on 2026-12-22 at 12:49:48 UTC and ended at
14:58:15 UTC, 2 h 08 min later. It ran every stage to GDS with the ECO stage and the
post-route hold stage in the chain, wrote the hand-off views, ran ``signoff run
signoff/dlp.toml --record`` and then the project's own checks, in one make call that nothing else
touched, and the call ended without an error. ``runs/signoff.csv`` is
the file that this run's ``--record`` wrote; it is byte for byte the file that the thirteenth
pass's sign-off had written. Beside the run's first 7 minutes, ``bash .ci/run`` ran once at the
lowest priority in another clone of the same commit (7 passed, 0 failed, 445 s); its
``1_synth.v`` and ``4_place.odb`` have the same MD5 as the release run's.

Stages
------

The times are the stage logs' and databases' modification times in the build folder. OpenROAD
ran on eight threads, the detailed route and the two ECO stages on fourteen.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Took
     - What the log says
   * - synthesis
     - 12:51:34
     - 2 min
     - 60,231 cells in Yosys's statistics
   * - floorplan, grid, placement, scan stitching
     - 12:56:39
     - 5 min
     - ``scan: all 13792 scan flops are on exactly one chain``
   * - clock tree
     - 13:01:32
     - 5 min
     - ``cts: 5 driver copies for wide leaves``
   * - global route
     - 13:05:31
     - 4 min
     - ``route: global route without overflow``
   * - detailed route (passes 0 and 1)
     - 13:39:09
     - 34 min
     - ``Number of violations = 15102`` (pass 0, 13.5 min), then ``1348``
   * - ECO stage
     - 13:57:07
     - 18 min
     - 25 hold buffers, 90 nets changed; route ``818``, ``549``, ``549``, ``12``, ``3``, ``3``,
       ``0``; ``eco fast: setup WNS 180.8 TNS 0.0, hold WNS -4.8 TNS -35.8 (ps)``
   * - post-route hold stage
     - 14:09:04
     - 12 min
     - ``eco_hold: 38 cells added, 76 nets routed again``; route ``1``, ``0``;
       ``eco_hold fast: setup WNS 180.8 TNS 0.0, hold WNS 5.0 TNS 0.0 (ps)``
   * - fill, extraction, GDS
     - 14:12:38
     - 4 min
     - ``final slow: setup WNS 0.4 TNS 0.0, hold WNS 22.9 TNS 0.0 (ps)``;
       ``final: 72397 standard cells``
   * - views
     - 14:15:11
     - 3 min
     - five sessions, one a corner or mode
   * - sign-off
     - 14:38:35
     - 23 min
     - ``SIGNOFF PASS dlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
   * - own checks
     - 14:58:15
     - 20 min
     - every own check prints ``PASS``; ``power_idle_ratio: 9.77%``, ``power_partial_ratio: 49.13%``

Same database as the thirteenth pass
------------------------------------

The release run rebuilt the thirteenth pass's database in one piece. The thirteenth pass had been
built in two parts (``runs/eco_route.rst``, "Post-route hold stage"): a clean run at 7e13cae up
to the ECO stage, then the hold stage and everything after it at 5542730 in a copy of that
folder. Every stage input is the same at 7e13cae, 5542730 and 3138b74 except the hold stage,
which 7e13cae did not have. The two agree wherever a record of the thirteenth pass can be
compared:

- the router's counts (15,102 and 1,348), the ECO route (818 to 0 in seven passes, 25 hold
  buffers), the hold stage (38 buffers, 76 nets, route 1 then 0) and the flow's
  slack lines, as quoted in ``runs/eco_route.rst``;
- ``runs/signoff.csv``, which this run's ``--record`` rewrote with the same bytes (setup
  0.000414 ns, hold 0.005012 ns, power 67.468 mW, 60,222 cells at synthesis, 462,679 um of wire,
  10,978 um2 of cells);
- every figure of sign-off's report that the README quotes: hold +21.9, +14.5 and +5.0 ps at SS,
  TT and FF on the endpoints that the integration notes name, port registers within 31.6 ps of
  the mean at FF (``parser.port_data[3]``), clock pin slew 52.6 ps of 13,799 pins, worst slew 257 ps at SS,
  56,360 and 67,336 cells, IR drop 0.787% and 0.697%, mutants 30 of 30 and 19 of 20;
- the power check's three lines and ``reports/power/summary.rpt``, as quoted in
  ``runs/power_ratios.rst``;
- the view read-back's port budgets and setup slack (0.41 ps), as in the integration notes;
- the layout picture that ``flow/finish.tcl`` wrote (``reports/final.png``), which has the same
  MD5 as ``runs/routed.png``, committed from the thirteenth pass.

The run took 2 h 08 min where the earlier attempts below, on a machine with the same number of
cores and the same memory, took two and a half to three times as long per stage (the main router
1 h 33 min against 34 min here). The flow's thread counts are fixed, and the files that both
machines wrote (``1_synth.v``, ``4_place.odb``) have the same MD5.

Sign-off
--------

The make call's own sign-off run (``signoff run signoff/dlp.toml -D build=build/dlp --out
build/signoff/dlp --record``) ended with::

    SIGNOFF PASS dlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` is not applicable there because that run writes ``runs/signoff.csv`` rather than
comparing it. ``signoff/pending`` is empty. After the make call had ended, the release check ran
on the same build folder in a folder of its own (``signoff run signoff/dlp.toml -D
build=<build>/dlp --release --out <build>/signoff/release -j 8``) from 14:48 to 15:16 UTC, beside
the project's own checks for its first ten minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dlp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Sign-off's figures, from the make call's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, ``func`` at SS
     - +0.414 ps, ``parser.section_rows.found_reg/QN`` to a clock gate enable
   * - hold, ``func`` and ``shift``
     - +21.9 ps at SS (``ring_in_data[6]``), +14.5 ps at TT and +5.0 ps at FF, both on scan inputs
   * - port registers, worst from the mean arrival
     - 31.6 ps at FF (``parser.port_data[3]``), 0 of 342 over 40.69 ps
   * - clock pin slew at TT
     - 52.6 ps, 0 of 13,799 pins over 60 ps
   * - slew and capacitance
     - 0 pins over in every corner and mode; worst slew 257 ps at SS
   * - routing, DRC, LVS
     - 0 router violations; DRC passes on 88 of 437 windows; LVS passes
   * - static IR drop
     - 0.787% (5.51 mV) on VDD, 0.697% (4.88 mV) on VSS, at 67.47 mW
   * - cells
     - 60,222 at synthesis, 56,360 without buffers and ties, 67,336 placed standard cells
   * - mutants, coverage
     - 30 of 30 and 19 of 20; 99.6% of lines and 99.4% of branches

Earlier attempts that did not finish
------------------------------------

The same unattended ``make signoff`` had been started twice before on other machines of the same
kind, and each time the machine was replaced before the run ended and its build folder was lost.
No figure of this project comes from either attempt; they are listed because they were run.

- From a fresh clone of 3d96c57 (the same flow, constraints and RTL), started on 2026-12-22 at
  00:29 UTC. It reached the views at 04:22 UTC with the same stage figures (15,102 and 1,348
  router violations, ECO route 818 to 0, 38 hold buffers, setup +0.4 ps at SS and hold +5.0 ps at
  FF in the flow's final report), and its files matched those of the thirteenth pass by MD5
  except for dates. Its sign-off run had passed ``lock``, ``design``, ``bench``, ``crossings``,
  ``equiv``, ``coverage`` and ``mutants`` when the machine was replaced.
- From a fresh clone of 3138b74, started on 2026-12-22 at 04:43 UTC. Synthesis and placement
  (``1_synth.v`` and ``4_place.odb`` with the same MD5 as the release run's), the tree, global route,
  detailed route (15,102 then 1,348 violations, 1 h 33 min) and the ECO stage (route 818 to 0
  violations, setup +0.4 ps at SS and hold -4.8 ps at FF on the flow's extraction, as in the
  thirteenth pass) ended by 07:43 UTC. The post-route hold stage had started at 07:48 UTC; the
  machine was replaced after that, and no later stage of this attempt was seen.
