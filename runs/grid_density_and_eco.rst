Power grid density, scan port budgets and the ECO stage
=======================================================

The eighth pass, in the build folder ``build/pass8``, took the frozen RTL (91269bc) from the
power grid to GDS with the flow of commits bfea400 to 4c5d32f. Figures are from the stages' logs
at SS (setup) and at SS and FF (hold) in ``func``, unless a line says otherwise.

What the seventh pass left
--------------------------

The seventh pass's detailed route was stopped after two of the router's passes with 4,188
violations. Sorting its marker report by net showed where they were::

    ('Metal Spacing', 'M3', with VDD or VSS)   1344
    ('Recheck', 'M2', signal only)              492
    ('Lef58EolKeepOut', 'M2', signal only)      477

1,344 of the 1,431 M3 spacing violations were between a signal wire and a supply shape. Reading
the supply wires of the database around one of them (179.57, 1.10) showed the cause: each M5
strap meets each M2 rail through a stack whose M3 landing pad is 90 nm wide (``VIA23_1_3_36_36``,
three cuts), on a layer whose tracks stand 36 nm apart. With M5 at 1.35 um there is such a pad
under every strap at every rail.

The rest of sign-off on that database (``--only clocks,sdc,constrained,exceptions,ir`` and
``--only electrical``) read:

- ``ir`` and ``exceptions`` pass; the worst drop is 0.18% on VDD and VSS (``power_grid.rst``).
- ``sdc`` and ``constrained``: the scan ports had no budget in ``func``, neither in the SDC nor
  in the configuration (``scan_in[0]`` and 15 more without ``set_input_delay``).
- ``clocks``: ``departed`` 49.5 ps from the mean arrival at SS (limit 40.69 ps), and 22 clock
  pins over 60 ps at TT, worst ``m_axis_tdata[0]_reg/CLK`` at 93.95 ps.
- ``electrical``: 313 pins over the library's 320 ps at SS, worst ``_061625_/A1`` at 368 ps.

Changes
-------

- Power grid (``flow/pdn.tcl``, bfea400): M5 and M6 back to a 2.7 um pitch, which halves the
  stacks. The flow's estimate ranks that grid at 1.8 times the drop of the denser one, some
  0.33% at sign-off's activity against the limit of 2%.
- Port registers (``flow/cts.tcl``, ``flow/stage.tcl``): a register still more than 30 ps off the
  mean arrival after its branch moved is hung higher up its own clock path in the clock tree
  stage, as the ECO stage's dry run did.
- Scan ports in ``func`` (``flow/dlp_func.sdc``, ``signoff/dlp.toml``, 32a124d): the deframer's
  budget of 330 ps from the mean arrival of the chain's clock, with the ports' driver and load in
  a ``[[timing.port]]`` entry of the configuration. Re-run on the seventh pass's database,
  ``sdc`` and ``constrained`` passed. The chain ends then count as port registers: ``clocks``
  found 372 of them, three over the limit, among them
  ``join_writer.g_lane[0].u_lane.buffer_data_q[111]_reg`` 58.9 ps early.
- ECO stage (``flow/eco.tcl``, eba980a and 4c5d32f), now in the chain to GDS: port registers
  late by more than 30 ps are hung higher up, early ones take a clock buffer in front of their
  clock pin; on extracted parasitics, the driver of each clock pin over 58 ps at SS is upsized up
  to BUFx16f and then copied next to the pins that are over; slew, setup and hold are repaired;
  only new and resized cells move; every net of a changed cell is routed again.

A dry run of the ECO stage on the seventh pass's routed database, stopped before its detailed
route, showed its steps::

    port register array.u_egress.departed_reg: from 63.2 to 28.6 ps off the mean, wire3126 hung on clknet_2_2_0_clk_regs
    port register join_writer.g_lane\[0\].u_lane.buffer_data_q\[111\]_reg: from 44.4 to 29.7 ps off the mean with a clock buffer
    eco: round 0, 54 clock pins over 58 ps at SS on 6 drivers, worst 105.0 ps at array.u_egress.m_axis_tdata[0]_reg/CLK
    eco: round 2, 10 clock pins over 58 ps at SS on 1 drivers, worst 88.2 ps at array.u_egress.m_axis_tdata[0]_reg/CLK
    eco: clock driver clkbuf_leaf_1__055655_ (BUFx16f_ASAP7_75t_SL) copied as clock_split_2_0 for 10 pins
    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0032] Inserted 56 hold buffers.
    eco: 276 nets changed

A first version locked resized cells in place with the rest, and ``detailed_placement`` then
failed its own check on three overlaps (``DPL-0033``); a second stopped in ``repair_design``
with ``EST-0104`` (inconsistent parasitics state) after the clock drivers were swapped. The
stage now tells resized cells by their master, and estimates and extracts the parasitics again
after the clock edits.

Clock tree and global route
---------------------------

::

    port register array.u_egress.departed_reg: from 65.9 to 29.5 ps off the mean, wire3126 hung on clknet_2_2_0_clk_regs
    [INFO RSZ-0032] Inserted 4154 hold buffers.
    cts slow: setup WNS 10.2 TNS 0.0, hold WNS 25.4 TNS 0.0 (ps)
    cts fast: setup WNS 159.4 TNS 0.0, hold WNS 11.2 TNS 0.0 (ps)
    route: global route without overflow
    repaired slow: setup WNS 4.8 TNS 0.0, hold WNS 16.5 TNS 0.0 (ps)
    repaired fast: setup WNS 151.0 TNS 0.0, hold WNS 7.5 TNS 0.0 (ps)

The tree stage took 8 minutes and global route with repair 12. Global route's usage was 34% on
M2, 32% on M3, 21% on M4 and 8% or less above.

Detailed route
--------------

The first run of the router (all passes allowed, 14 threads)::

    [INFO DRT-0199]   Number of violations = 20355.      (pass 0, 27 min; seventh pass 25,431 in 33 min)
    [INFO DRT-0199]   Number of violations = 2692.       (pass 1, 43 min; seventh pass 4,330 in 53 min)
    Metal Spacing M3 653, eolKeepOut M2 429, Recheck M2 436, Short M3 101

The M3 spacing violations fell to less than half, but each pass still took 30 to 45 minutes at
some 30 GB, and the database is written only at the end. The run was stopped in its third pass,
and the router was run again from the global-route database with two passes
(``DLP_ROUTE_ITERATIONS=1``), so that the ECO stage, fill, GDS and sign-off could follow within
the working day.

The second run repeated the first bit for bit, as a run at a fixed thread count should: 20,355
violations after pass 0 (31 min) and 2,692 after pass 1, written at 22:04 after 72 minutes.
Of those 2,692, 611 are M3 spacing against VDD or VSS (1,344 on the seventh pass), 436 M2
``Recheck`` and 429 M2 ``eolKeepOut`` between signal wires.

ECO stage
---------

The ECO stage ran on that database with its router limited to one pass
(``DLP_ECO_ROUTE_ITERATIONS=0``)::

    port register join_writer.g_lane\[0\].u_lane.buffer_data_q\[111\]_reg: from 60.9 to 44.7 ps off the mean with a clock buffer
    port register join_writer.g_lane\[0\].u_lane.buffer_data_q\[111\]_reg: from 30.1 to 15.5 ps off the mean with a clock buffer
    port arrival slow: 372 registers, mean 463.5 ps, worst +35.7 ps at array.u_egress.m_axis_tdata\[0\]_reg
    extracted slow: setup WNS -0.3 TNS -0.3, hold WNS -14.9 TNS -48.7 (ps)
    extracted fast: setup WNS 174.9 TNS 0.0, hold WNS -9.4 TNS -123.5 (ps)
    eco: round 0, 37 clock pins over 58 ps at SS on 4 drivers, worst 98.4 ps at array.u_egress.m_axis_tdata[0]_reg/CLK
    eco: round 2, 6 clock pins over 58 ps at SS on 1 drivers, worst 82.1 ps at array.u_egress.m_axis_tdata[0]_reg/CLK
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 76 hold buffers.
    eco: 214 nets changed
        Completing 30% with 739525 violations.
        Completing 60% with 1201045 violations.

Legalization moved 112 cells by 18.8 um at most, incremental global route reported nothing, and
the router read 693,685 guides and the same fixed shapes as the detailed routing stage. Its
first pass then counted 739,525 violations after 30% of its workers and 1,201,045 after 60%, at
37 GB, against 3,970 and 7,837 at the same points of the detailed routing stage's first pass.
The run was stopped after 20 minutes. The cause was not found: the step list is the one that
served other blocks (incremental global route, wires taken out of the changed nets, detailed
route), and this database is the first that entered it with violations left. The stage went
out of the chain again (5c96d3c), and fill and GDS were made from the detailed route.

Finish
------

``flow/finish.tcl`` on the detailed route, extracted by the flow::

    final slow: setup WNS -0.3 TNS -0.3, hold WNS -14.9 TNS -34.9 (ps)
    final fast: setup WNS 174.9 TNS 0.0, hold WNS -6.8 TNS -112.8 (ps)
    final: 74735 standard cells
    Design area 23166 um^2 56% utilization.

Setup is 28 ps better than on the seventh pass (-28.6 ps). The worst hold paths at FF in
``reports/6_final_hold.rpt`` run from ``join_writer.g_lane[1].u_lane.buffer_data_q`` into that
lane's SRAM (-6.77 ps) and from ``scan_in[11]`` into a register of
``parser.section_rows``. The ECO stage's hold repair had covered them (76 buffers) but did not
get through its routing.

How this pass was run
---------------------

The stages from global placement to global route ran before commit 32a124d changed the
functional SDC, and their content stamps hold the older file; the flow's repair replaces the
scan ports' budgets with its own (``scan_repair_constraints``), so they saw the same constraints
for repair. The router, the ECO stage and finishing were then started by hand with the flow's
own command lines, so that ``make`` would not rebuild the earlier stages for that change.

Sign-off
--------

``signoff run signoff/dlp.toml --record`` on the eighth pass (``build/dlp`` pointing at its
folder), every check, both modes, SS, TT and FF, wrote ``runs/signoff.csv``::

    figures: bench_cycles_per_re=16 synth_cells=60291 die_area_um2=42091 core_area_um2=41204 cell_area_um2=11118 wire_length_um=3.9719e+05 power_mw=66.953 period_ns=0.8138 setup_slack_ns=-0.000342 hold_slack_ns=-0.006775 timed_endpoints=59472 exceptions=18 excepted_endpoints=1016 max_delays_ns=28.814
    SIGNOFF FAIL dlp (not signed off): 19 passed; failed: ir, sdc, constrained, exceptions, record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels

``ir``, ``sdc``, ``constrained``, ``exceptions`` and ``record`` failed only on their pending
rows, which named misses of the seventh pass that are gone; the rows were removed. What stays
open, each with its figures in ``signoff/pending``:

- ``routing``: 2,692 router violations in 21 rule items, no open net; ``drc``: 9 of 12 rule
  items on the 88 windows drawn; ``lvs``: 53 shorts.
- ``slack``: setup -0.34 ps on one endpoint; hold -0.48 ps at SS on one scan input path and
  -6.8 ps at FF on 39 endpoints, the join buffer registers of lane 1 into their SRAM.
- ``clocks``: four chain-end registers, port registers now that the scan ports have budgets in
  ``func``, over 40.69 ps from the mean arrival (62.0 ps at worst), and ten clock pins over 60 ps
  at TT, all on the long leaf net of the IFFT port registers (87.6 ps at worst).
- ``electrical``: 170 pins over 320 ps at SS.

The ECO stage is written for the timing and clock items, but they stay open until its routing
works. In its log the chain-end registers came within 30 ps of the mean, the drivers of the
clock pins over 58 ps at SS were upsized or copied (its last count leaves out the copied nets,
which had no wires yet), its setup repair found no violation, and hold took 76 buffers; none of
this was measured on a routed result. The project's own checks
on the same database all pass: floorplan and pins, SLVT share 13.61%, gating share 99.22%,
four-state reset, scan flush through 16 chains and 13,792 scan flops, and the power ratios
(idle 9.91%, partial 49.28%; ``power_ratios.rst``).

