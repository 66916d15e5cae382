Release 1.1 runs
================

Release 1.1 is built like 1.0: one unattended ``make signoff`` from a fresh clone, with
``build/`` linked to an empty folder under ``/var/cache``. The machine has 15 cores and 47 GB.

First attempt: commit 365740b
-----------------------------

The flow and RTL of commit 365740b (RTL 5c06172, clock tree of f54cb20) ran from 21:41 to 23:40
UTC (1 h 59 min) without error, and its sign-off failed on two items::

    FAIL  structure    6 of 7 items passed, 24 s
            fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": hold4016.A
    FAIL  clocks       14 of 16 items passed, 514 s
            fail slew/func/TT: 102.81 ps (at most 60), array.u_egress.departed_reg/CLK; 3 of 13799 pins over
            fail slew/shift/TT: 102.81 ps (at most 60), array.u_egress.departed_reg/CLK; 3 of 13799 pins over
    SIGNOFF FAIL dlp (not signed off): 27 passed; failed: structure, clocks; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, with setup +17.75 ps at SS and hold +5.69 ps, port registers within
31.6 ps of the mean at SS, and the project's own checks all passing, the power check among them::

    power full     standard cells 17.8326 mW (internal 10.3360, switching 7.1812, leakage 0.3154), macros 21.3491 mW, 99.44% of pins annotated
    power partial  standard cells 7.8480 mW (internal 4.5790, switching 2.9435, leakage 0.3255), macros 19.7075 mW, 99.44% of pins annotated
    power idle     standard cells 1.4656 mW (internal 0.7767, switching 0.3083, leakage 0.3806), macros 1.2155 mW, 99.44% of pins annotated
    PASS power_idle_ratio: 8.22%
    PASS power_partial_ratio: 44.01%

Both failures come from the ECO stage:

- ``hold4016`` was a hold buffer of the tree stage. The ECO stage's first setup repair worked
  on ``m_axis_tvalid`` (-30.3 ps on the extracted wires), removed that buffer from its nets and
  then stopped with ``GRT-0703`` (no routing segment at a pin position), and the buffer stayed
  in the block with no pin connected. The stage carries on after a stopped repair by design,
  because later repairs finish the work, so nothing stopped the run.
- ``departed`` stood 64.3 ps late after routing, at the east end of a free-clock leaf that
  spanned 184 um. It joined the clock net of ``spare_valid``, 35 um away and on the mean, as in
  earlier passes, and ``m_axis_tvalid`` followed. That net's driver is a max-length buffer of the
  tree 117 um to the west, so the three clock pins hung at the end of one long wire. The ECO
  stage's clock pin slew rounds read the extracted wires of the routed database, which do not
  yet include the moved pins, so they saw nothing over 58 ps.

Fixes
-----

Each fix was tried on a copy of this run's build folder with ``make eco`` before the next clean
run, from the same routed database:

- Cells that a stopped repair leaves without any signal connection are removed after the
  repairs, and nets left without pins with them (commit 39b2598 and later).
- A first fix let the ECO stage split a port leaf that carries a tree buffer, and let a register
  join only a net whose driver is within 60 um. On the test, the leaf of ``departed`` was split
  and its east part put on a copy of the leaf driver at x = 211 um, but ``departed`` and
  ``m_axis_tvalid`` then stood 63 ps late with no net near them on the mean, which sign-off's
  port budget of 40.7 ps would fail. It was reverted.
- A second fix moved such a driver to the middle of its loads when it is alone on its input
  net. ``max_length3865`` shares its input with two buffers of the port branch, so nothing moved.
- The kept fix (commit 0f469f0): the loads of a port register clock net more than 80 um from
  the net's driver move to a BUFx12 placed at their middle.

On the test of the kept fix, the stage printed::

    port register array.u_egress.departed_reg: from 64.3 to 5.8 ps off the mean on the clock net of array.u_egress.spare_valid_reg, 35.0 um away
    port register array.u_egress.m_axis_tvalid_reg: from 42.0 to 4.1 ps off the mean on the clock net of array.u_egress.spare_valid_reg, 1.1 um away
    eco: 3 loads of net3864, 110 um from its driver, moved to a buffer at their middle
    port arrival slow: 372 registers, mean 467.6 ps, worst +29.0 ps at parser.port_data\[0\]_reg

Each test was stopped before the ECO stage's route, because that router and the clean run's
detailed route each take about 31 GB of the machine's 47 GB. The clock pin slew of the kept fix
was therefore first measured by the clean run's sign-off.

The release run: commit 0f469f0
-------------------------------

One unattended ``make signoff`` from a fresh clone of commit 0f469f0 (RTL 5c06172), with
``build/`` linked to an empty folder, started at 23:55:03 UTC on 2026-12-22. Up to the detailed
route it produced the same databases as the first attempt (``5_cts.odb`` MD5
2d976586c7f8652c59914416260ae548, the same violation counts). OpenROAD ran on eight threads,
the detailed route and the two ECO stages on fourteen.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Took
     - What the log says
   * - synthesis
     - 23:56:42
     - 2 min
     - 60,312 cells in Yosys's statistics
   * - floorplan, grid, placement, scan stitching
     - 00:01:05
     - 4 min
     - ``scan: all 13792 scan flops are on exactly one chain``
   * - clock tree
     - 00:07:01
     - 6 min
     - ``cts: 3434 scan inputs relinked, leaf changes along the chains 4056 -> 1644``
   * - global route
     - 00:10:12
     - 3 min
     - ``route: global route without overflow``
   * - detailed route (passes 0 and 1)
     - 00:44:13
     - 34 min
     - ``Number of violations = 15231``, then ``1326``
   * - ECO stage
     - 01:02:26
     - 18 min
     - ``eco: 3 loads of net3864, 110 um from its driver, moved to a buffer at their middle``;
       route 874 to 0; ``eco slow: setup WNS 17.8``, ``eco fast: ... hold WNS -2.0``
   * - hold stage
     - 01:14:04
     - 12 min
     - ``eco_hold: 8 cells added, 16 nets routed again``; ``hold WNS 5.7`` at FF
   * - fill, extraction, GDS, views
     - 01:19:12
     - 5 min
     -
   * - sign-off (``--record``)
     - 01:40:49
     - 22 min
     - ``SIGNOFF PASS dlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
   * - own checks
     - 01:57:02
     - 16 min
     - every check passes

Sign-off's figures, from the run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Setup at SS, ``func``
     - +0.4 ps
     - +17.8 ps (``array.g_lane[1].u_mac.symbol_q[2]`` to ``imag_sum[11]``)
   * - Hold at FF
     - +5.0 ps
     - +4.9 ps (``scan_in[7]`` to ``m_axis_tdata[122]`` ``SI``)
   * - Hold at SS and TT
     - +21.9 and +14.5 ps
     - +14.9 and +11.5 ps
   * - Port registers, worst off the mean (limit 40.7 ps)
     - 31.6 ps
     - 39.1 ps at SS (``departed``), 31.5 ps at TT, 26.7 ps at FF
   * - Clock pin slew at TT (limit 60 ps)
     - 52.6 ps
     - 47.0 ps (``parser.section_rows.row_valid[2]``)
   * - Power of the ``full`` run at TT
     - 67.47 mW
     - 66.28 mW
   * - Cells, buffers and ties aside
     - 56,360
     - 56,496
   * - Mutants, overall and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - IR drop, VDD and VSS
     - 0.79% and 0.70%
     - 0.79% and 0.65%

Setup and clock pin slew have more margin than on release 1.0. Hold at FF has 0.1 ps less, and
the port registers have 1.6 ps of their 40.7 ps budget left where 1.0 had 9.1 ps: ``departed``,
the east-most free-clock register, now sits behind the ECO stage's new buffer. A change that
gives it back its margin would need another full run and was not made in this release.

The whole call took 2 h 02 min and ended at 01:57:02 UTC with ``make exit 0``. The project's own
checks all passed: floorplan and pins, SLVT share 14.94%, gating share 99.22% (synthesized and
routed), four-state reset, scan flush (16 chains, 13,792 flops), power (idle 8.31%, partial
44.06%), power reports and view read-back (netlist setup 17.77 ps against the flow's 17.8 ps).
``runs/signoff.csv`` is the file that this run's ``--record`` wrote.

After the make call had ended, the release check ran on the same build folder in a folder of its
own (``signoff run signoff/dlp.toml -D build=<build>/dlp --release --out <build>/signoff/release
-j 8``), from 01:44 to 02:09 UTC, beside the project's own checks for their first 13 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dlp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
