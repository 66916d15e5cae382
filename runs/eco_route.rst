The ECO stage's detailed route
==============================

On the eighth pass the ECO stage (``flow/eco.tcl``) repaired, placed and routed globally as
intended, but its detailed route counted 739,525 violations after 30% of its first pass and
1,201,045 after 60%, at 37 GB, where the main route had counted 3,970 and 7,837 at the same
points. It was stopped and the stage left the chain to GDS.

Null ECO
--------

The stage gained a null mode (``DLP_ECO_NULL=1``): it reads the routed database, extracts, runs
the incremental global route, legalizes and routes, but edits nothing. On the eighth pass's
routed database (``build/nulleco``) it printed::

    eco: 0 nets changed
        Completing 30% with 743828 violations.
        elapsed time = 00:10:24, memory = 35036.38 (MB).

so the fault lay in the stage's own steps, not in the repairs. A plain ``detailed_route`` on the
same database in a fresh session (``build/drtest``, seven threads) counted 1,949 at 30%, below the
2,692 that the database held. That left the steps between reading the database and routing.
Fingerprints of every net's guides and wire, taken around each step (``build/ecodiag``), showed
that the incremental global route changed neither, and that extraction rewrote the wire of every
one of the 70,268 signal nets::

    DIAG extract _000000_ 37 -> 17
    DIAG extract _000001_ 87 -> 45
    DIAG extract: 70268 nets' wires changed

OpenRCX puts each wire in order before it extracts it, and drops the router's patches on the
way, which is why the finishing stage already writes its database and DEF before it extracts.
The router then met every net without its patches and counted the gaps as violations.

Fix
---

Before routing, the ECO stage reads the routed database a second time and gives every net that
it did not change its wire back from there (``dbWire::append``). Read back the same way in
``build/ecodiag``, all 70,268 wires were equal, opcode for opcode, to those of the routed
database. The wires of changed nets are removed and routed again, as before. Fill and GDS read
the ECO stage's database again.

The ninth pass's ECO stage
--------------------------

With the wires restored (the stage as committed in e8c4cd8, started by hand with
``DLP_ECO_ROUTE_ITERATIONS=1``), the stage ran on the ninth pass's detailed route
(``build/pass9``, 1,226 router violations). Its own lines::

    extracted slow: setup WNS -16.8 TNS -69.6, hold WNS 7.0 TNS 0.0 (ps)
    extracted fast: setup WNS 195.6 TNS 0.0, hold WNS -7.2 TNS -9.3 (ps)
    eco: round 0, 69 clock pins over 58 ps at SS on 8 drivers, worst 127.4 ps at parser.weight_loader.expand_q_reg/CLK
    eco: round 3, 0 clock pins over 58 ps at SS on 0 drivers
    [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 63 nets changed, 67817 wires restored from the routed database

Its route then counted 1,759 violations at 30% of the first pass, 4,324 after it (23 min 39 s) and
3,852 after the second (23 min 10 s), where the detailed route had left 1,226. Of those, 1,752 on
M2 and 1,167 on M1 were spacing between VDD and 1,150 of the tree's nets, which carry the clock
tree's double-spacing rule and which the stage had not changed. Their wires show why: where the
detailed route had written the segments at the pins with the default width (opcodes 68 and 69 in
``dbWire``), the ECO route wrote them with the rule (opcode 131), so the router's first pass had
routed those nets again without tapering them to the default at the pins. After the route the
stage read::

    eco slow: setup WNS -18.1 TNS -46.1, hold WNS 14.1 TNS 0.0 (ps)
    eco fast: setup WNS 181.6 TNS 0.0, hold WNS -21.8 TNS -48.9 (ps)
    port arrival slow: 372 registers, mean 447.6 ps, worst +85.5 ps at array.u_egress.departed_reg

The same report on the placement estimate at the start of the stage read +45.2 ps for
``departed``. The stage's own extraction at its start read +56.7 ps, so the estimate was 11.5 ps
short; the rest of the +85.5 ps came from the clock pin slew repair, which copied the BUFx12f in
front of the three east-end port registers (``clock_split_0_0``) to the middle of their pins, at
the far end of its input wire.

The ninth pass was therefore finished from its detailed route, not from this stage: fill,
extraction and GDS ran on ``6_1_route.odb`` (timing read on the stage's first extraction,
``6_2_eco_before.spef``), by hand in ``build/pass9r`` with the flow's finishing script of 8b14b0b
pointed at those two files. A first finish of it also made 14 threshold-voltage swaps for setup
(-16.8 to +8.2 ps at SS in the flow's figure); sign-off then found 36 nets open in the GDS, every
one at a swapped cell, so the swaps were taken out of finishing and that finish was set aside
(``build/pass9r/swapped_attempt``). The stage stays in the chain with two changes made after this run, and not
yet run in full: the ECO route uses the default rule on every net, and the port balancing is
still to be moved onto extracted parasitics and after the clock edits.

A null ECO with that change, on the ninth pass's detailed route at six threads
(``build/nulleco3``), counted 219 violations at 30% of its route's first pass, 349 at 60% and
457 at 90%, against 1,226 in the database it started from, when the machine ran out of memory
and the session was stopped by the kernel (sign-off was running beside it). The route no longer
adds violations of its own, but its first pass still works over every net, 13 minutes to 90% on
six threads at 29 GB. So a null ECO does not leave the count exactly as it was; it lowers it.

Tenth pass
----------

The tenth pass (``build/pass10``, flow of 67b4822 from the clock tree on, chained by ``make
signoff``) ran the stage in full for the first time with the wire restore and the default rule.
Its repairs are described in ``clocks_and_slew.rst``. It changed 65 nets, restored 67,813 wires
and routed 1,276 tree nets with the default rule. The route started from the 1,226 violations of
the detailed route, which repeated the ninth pass's exactly (14,750 after the router's first
pass, 1,226 after its second)::

    [INFO DRT-0199]   Number of violations = 967.
    [INFO DRT-0267] cpu time = 01:30:14, elapsed time = 00:07:52, memory = 28539.36 (MB), peak = 31639.44 (MB)
    [INFO DRT-0199]   Number of violations = 539.
    [INFO DRT-0199]   Number of violations = 533.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 1.

The first two passes took 7.9 and 7.4 minutes on fourteen threads, against 25 and 36 minutes for
the same passes of the main route, and the third and fourth about a minute each. The last marker
stayed through pass 29::

    violation type: Metal Spacing
    	srcs: net:jb_rd_data\[0\] inst:parser.section_table.macro
    	bbox = (17.7760, 99.0240) - (17.8000, 99.0720) on Layer M4

It is not a routing fault. The floorplan put the section table flush under the join-buffer row,
and the join buffer's lowest pin (``rd_out[0]``, an M4 rectangle 48 nm above the macro's bottom
edge) lies 48 nm from the table's M4 obstruction, closer than M4 spacing allows whatever the
wire does. The floorplan now leaves 0.96 um between the two (``flow/floorplan.tcl``), which
takes a new pass from the floorplan on.

Sign-off's full run on the tenth pass (``build/signoff/pass10_run``) passed ``slack`` (setup
+9.5 ps at SS, hold +2.6 ps at FF), ``clocks`` (port registers within 22.0 ps of the mean, clock
pins at most 52 ps at TT), ``electrical``, ``drc`` (no rule beyond a stock block's) and ``lvs``
(no short and no open), and ``routing`` failed only on the marker above. It also failed
``equiv``, ``rtl`` and ``gatesim`` on the final netlist, and with them ``power`` and ``ir``,
whose workload is the netlist bench::

    fail registers: 3 of 13802 registers' next states differ from the synthesised netlist: array.u_egress.departed_reg, array.u_egress.m_axis_tvalid_reg, array.u_egress.spare_valid_reg

The stage had hung these three free-running registers on the clock nets of ``m_axis_tdata``
registers, which sit behind the output stream's clock gate, so they stopped whenever that gate
closed. A register now joins only a clock net behind its own gate (``clock_source_of`` in
``flow/eco.tcl``). No port register of the free clock lies within 40 um of these three, so they
are now moved as a group: the BUFx12f that serves them alone is hung one net higher up its own
path, which on the ninth pass's route brought them from 53.8 to 30.7 ps off the mean on the
corrected estimate.

.. list-table::
   :header-rows: 1

   * - ECO route
     - Start
     - Pass 0
     - Pass 1
     - End
     - Time
   * - ninth pass, tree nets with their rule
     - 1,226
     - 4,324
     - 3,852
     - 3,852 (stopped)
     - 47 min
   * - tenth pass, default rule, wires restored
     - 1,226
     - 967
     - 539
     - 1 (pass 29)
     - 19 min
   * - twelfth pass, port branch moved first
     - 1,348
     - 786
     - 546
     - 0 (pass 6)
     - 34 min
   * - twelfth pass, ECO stage again with the wide leaf cut (``build/pass12b``)
     - 1,348
     - 806
     - 554
     - 0 (pass 6)
     - about 30 min
   * - thirteenth pass, one join, registers free for hold repair
     - 1,348
     - 818
     - 549
     - 0 (pass 6)
     - 33 min
   * - thirteenth pass, post-route hold stage (38 buffers, 76 nets)
     - 0
     - 1
     - 0
     - 0 (pass 1)
     - 31 min

On the twelfth pass (``build/pass12``, ECO stage of c7d3f3e) the detailed route that the stage
starts from had 1,348 violations after the router's second pass, and the ECO route reached zero
in its seventh pass, 34 minutes on fourteen threads (``reports/6_2_eco_drc.rpt`` is empty)::

    [INFO DRT-0199]   Number of violations = 786.
    [INFO DRT-0199]   Number of violations = 546.
    [INFO DRT-0199]   Number of violations = 545.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The section table's gap below the join-buffer row removed the tenth pass's last marker.

Post-route hold stage
---------------------

The thirteenth pass (``make signoff`` from a clean build folder at 7e13cae, ``build/dlp`` of a
fresh clone) repeated the twelfth exactly up to the detailed route (15,102 violations after the
router's first pass, 1,348 after its second). Its ECO stage freed the registers on edited clock
nets for hold repair, which inserted 25 hold buffers and ended at +5 ps on the stage's estimate.
Once routed, the stage's own extraction read 18 deframer inputs short of hold at FF::

    eco slow: setup WNS 0.4 TNS 0.0, hold WNS 22.9 TNS 0.0 (ps)
    eco fast: setup WNS 180.8 TNS 0.0, hold WNS -4.8 TNS -35.8 (ps)
    parser.port_data[46]_reg/D (SDFHx1_ASAP7_75t_L)  342.10  337.29   -4.81 (VIOLATED)

The repair before the ECO route judges hold on wires that the moved clock pins and the new
buffers do not have yet, so the route itself moves these paths by a few ps. A stage of its own
(``flow/eco_hold.tcl``, 5542730) now follows the ECO stage. It reads the ECO route's extraction,
repairs hold in both modes with a 5 ps margin, places only the new cells and routes only the nets
that they touch. On the thirteenth pass's ECO database (``build/pass13``, a copy of the clean
run's folder up to the ECO stage)::

    [INFO RSZ-0032] Inserted 38 hold buffers.
    eco_hold: 38 cells added, 76 nets routed again
    eco_hold slow: setup WNS 0.4 TNS 0.0, hold WNS 22.9 TNS 0.0 (ps)
    eco_hold fast: setup WNS 180.8 TNS 0.0, hold WNS 5.0 TNS 0.0 (ps)

The router's first pass still walks the whole die, so the stage took 31 minutes for 76 nets.

The clean run had gone on to finishing, the views and sign-off with the -4.8 ps. Its sign-off was
stopped once ``lock``, ``size``, ``design``, ``structure``, ``bench``, ``crossings``,
``coverage``, ``equiv``, ``mutants`` and ``placement`` had passed, to leave the hold stage's
router the memory (some 29 GB of the machine's 47). ``make signoff`` then ran in ``build/pass13``
at 5542730 and rebuilt only the hold stage's successors: finishing, the views, sign-off and the
project's own checks.

