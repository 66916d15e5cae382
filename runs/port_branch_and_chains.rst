Port registers, scan order and the clock tree
=============================================

Three passes took the frozen floorplan through scan stitching and the clock tree
(``flow/scan.tcl``, ``flow/cts.tcl``), each in a build folder of its own. Figures are from the
stages' logs at the slow corner SS (setup) and at SS and FF (hold) in ``func``.

First pass
----------

Commit 9027639, RTL of c57083a. The chains were ordered by root gate and then by place. The tree
put the free-running flops behind up to 19 delay buffers, to meet the gated branches at about
550 ps, and the stream port registers ended up on three different structures: the deframer's
behind a leaf gate on the free clock, the IFFT stream's behind the output root gate and a leaf
gate. Their arrivals differed by some 60 ps, early at SS and late at FF::

    tree slow: setup WNS -220.9 TNS -5115.6, hold WNS -111.4 TNS -23722.8 (ps)
    [INFO RSZ-0046] Found 10304 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10894 hold buffers.
    cts slow: setup WNS 2.7 TNS 0.0, hold WNS -64.0 TNS -5452.0 (ps)
    cts fast: setup WNS 148.8 TNS 0.0, hold WNS -64.4 TNS -9909.0 (ps)

The worst hold paths left were ``s_axis_tdata`` into ``parser.port_data`` (-44 ps at FF), timed
from the mean arrival of all port registers. Nearly all of the 10,304 hold endpoints were shift
paths between neighbouring chain flops behind different leaf gates. Global route had no overflow
(setup -17.3 ps, hold -24.3 ps at SS and -41.6 ps at FF after repair, 798 more hold buffers before
``RSZ-0060``). The detailed router's first pass left 22,144 violations, mostly ``eolKeepOut``,
``Recheck`` and ``Short`` on M2 and M3, and the run was stopped there. The flush simulation also
found every ``scan_out`` driven twice (see below).

Second and third passes
-----------------------

Fixes, commits acce019 to b722e68:

- The IFFT stream's registers left the output root gate for the free clock, and the deframer's
  port registers lost their leaf gate (their enable went into the data path).
- Global placement places every stream port register over its pin in the south band and holds it
  there (337 registers, four rows).
- Chains are ordered by root gate, then by leaf gate, then by place, so that consecutive flops
  share a subtree.
- The tied buffers that synthesis had put on each ``scan_out`` are removed, and the chain check
  now demands one driver on each scan output.

The second pass also took the IFFT stream's registers off their leaf gate. Its port registers
then sat on ten leaf nets within 15.7 ps of each other, but ``m_axis_tready`` reached all 264
register enables late in the cycle (-98.9 ps placed, -37.4 ps after repair). The third pass kept
those registers gated::

    place: slow corner setup WNS 7.56 ps, TNS 0.00 ps
    cts: port branch round 0, 11 port register groups from 582.1 to 604.7 ps at the slow corner
    [INFO RSZ-0046] Found 4080 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 255 hold buffers.
    cts slow: setup WNS -98.9 TNS -218.3, hold WNS 16.1 TNS 0.0 (ps)
    cts fast: setup WNS 82.5 TNS 0.0, hold WNS -5.7 TNS -5.7 (ps)

.. list-table::
   :header-rows: 1

   * - Pass
     - Hold buffers at the tree
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Port register spread (ps)
   * - first
     - 10,894
     - +2.7
     - -64.0 / -64.4
     - about 60, sign changes with the corner
   * - second
     - 9,843
     - -37.4
     - -80.4 / -87.0
     - 15.7
   * - third
     - 255
     - -98.9
     - +16.1 / -5.7
     - 22.6 before trim, 25.8 after

The trim step of commit b722e68 moved early port register groups behind buffer chains, but one
BUFx2 in front of a whole leaf net added some 50 ps in place of the 20 ps assumed, and three
rounds added 38 buffers for a wider spread. Commit 1dac993 replaced it by a report.

The third pass's setup misses are three clock-gate enables that see the clock at the top of
their branch, about 230 ps before the mean of the port registers from which the input budget
counts:

- ``m_axis_tready`` to the leaf gate of the output queue's spare entry, under the output root
  gate: -98.9 ps.
- ``core_reset_sync.rst`` to the enables of ``output_gate`` (-87.8 ps) and ``join_gate``
  (-29.4 ps). The reset flop is a free-running register, delayed some 400 ps by the tree.

Fourth pass
-----------

Fixes, commits 0a83038 and 1dac993 (RTL freeze):

- A third reset flop, ``gates_open``, holds the root gates open from reset assertion until one
  edge after ``rst`` is released. The clock tree stage moves it beside the nearest root gate and
  clocks it from that gate's net.
- The output queue's spare entry joined the stream registers on the free clock, so that
  ``m_axis_tready`` meets only gates that see the clock with the port registers.

::

    place: slow corner setup WNS 16.54 ps, TNS 0.00 ps
    cts: core_reset_sync.gates_open_reg clocked beside parse_gate.gate
    cts: 11 port register groups from 594.9 to 617.0 ps at the slow corner
    [INFO RSZ-0046] Found 4361 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1046 hold buffers.
    cts slow: setup WNS -28.3 TNS -96.0, hold WNS 25.7 TNS 0.0 (ps)
    cts fast: setup WNS 139.9 TNS 0.0, hold WNS -16.2 TNS -44.8 (ps)

The spare entry's and the root gates' misses are gone. What is left after the tree:

- ``core_reset_sync.rst`` to ``parse_gate`` (-28.3 ps), because the parser's own clock request
  still holds ``rst`` (commit 3a8378b).
- ``s_axis_tvalid`` to the 73 ungated deframer port registers (-17.3 ps), whose enable now fans
  out in the data path.
- Hold from ``s_axis_tdata`` into ``parser.port_data`` at FF (-16.2 ps), counted from the mean
  arrival at the port registers.

The fourth pass went on to routing, and the third pass's detailed routing was stopped for it::

    route: global route without overflow
    global_route slow: setup WNS -54.3 TNS -7221.8, hold WNS 8.1 TNS 0.0 (ps)
    global_route fast: setup WNS 135.1 TNS 0.0, hold WNS -21.0 TNS -50.4 (ps)
    [INFO RSZ-0032] Inserted 36 hold buffers.
    repaired slow: setup WNS -4.9 TNS -4.9, hold WNS 12.7 TNS 0.0 (ps)
    repaired fast: setup WNS 136.2 TNS 0.0, hold WNS 10.2 TNS 0.0 (ps)
    [INFO DRT-0199]   Number of violations = 26268.

Global route used 36% of the derated M2, 35% of M3, 21% of M4 and under 12% above. The detailed
router's first pass took 48 minutes on eight threads and left 26,268 violations, nearly all on M2
to M4 (``Recheck``, ``eolKeepOut``, ``Short`` and ``Metal Spacing``). Its second pass was down to
19,903 at half way when the run was stopped, 1 h 40 min in, because it could not end within the
working day. That pass left no routed database.

Sign-off, run on the fourth pass's clock-tree database (``--only`` with ``-D stage=5_cts``, so
without extracted parasitics), found:

- ``crossings``: ``gates_open`` loaded from the core synchronizer's first stage, which must feed
  its second stage alone, and the crossing entries named by signal rather than register.
- ``rtl``: 101 of 13,840 registers' next states differ from the RTL, all in the parser's beam and
  section row tables. Eight RTL registers are unmatched, and 93 netlist registers have no partner.
  The netlist names the 64 rows of ``row_beam`` (15 bits each) as one flat vector,
  ``row_beam[0][0]`` to ``row_beam[0][959]``, so that rows 1 and up find no register of their name.
  ``equiv`` and ``gatesim`` passed on the same netlist. The same check failed alike on the
  synthesized netlist of 2d63255 and passed on that of commit 91269bc, where the four row tables
  are packed arrays.
- ``structure``: the two constant ``tuser`` bits, now listed with their reason.

Fifth pass
----------

Fixes, commits 445614c and 2d63255: ``gates_open`` got a two-flop synchronizer of its own, stored
inverted so that synthesis keeps it apart from the first, and ``departed`` and ``spare_valid``,
which sample ``m_axis_tready``, moved to the free clock. ``crossings`` and ``structure`` then pass
on the clock-tree netlist::

    place: slow corner setup WNS 4.02 ps, TNS 0.00 ps
    cts: core_reset_sync.gates_closed_n_reg clocked beside expand_gate.gate
    cts: 11 port register groups from 598.9 to 621.5 ps at the slow corner
    [INFO RSZ-0032] Inserted 590 hold buffers.
    cts slow: setup WNS 6.8 TNS 0.0, hold WNS -81.5 TNS -81.5 (ps)
    cts fast: setup WNS 143.5 TNS 0.0, hold WNS -87.9 TNS -329.4 (ps)

Setup is met after the tree. The hold miss is ``m_axis_tready`` into ``departed``, which is not
placed in the south band and sees the clock some 90 ps after the port registers' mean; the
placement of port registers reaches only registers one cell from their pin, and ``departed`` is
two cells away behind the input's synthesis buffer.

The fifth pass's route stage stopped after global route, on the script's own check::

    violation type: Horizontal congestion
        srcs: net:delaynet_72_clk
        comment: capacity:3 usage:200 overflow:197
        bbox = (70.6800, 102.6000) - (71.2500, 103.1700) on Layer -
    route: global route left 1 overflow markers

The layer table of the same run shows no overflow on M2 to M7, and the marker names a clock
delay net in a single tile with no layer. It has not been looked into yet.

Sixth pass
----------

Flow commit 7e16f32 on the frozen RTL (91269bc), clock tree and global route on eight threads,
routing on twelve.

The fifth pass's hold miss into ``departed`` came from the clock gates. Synthesis and the RTL's
root gates use RVT clock gates, which slow down far more from FF to SS than the SLVT tree
buffers. A branch balanced at SS through SLVT delay buffers alone therefore arrives late at FF
against the gated majority. Every clock gate now takes its SLVT twin before the tree is built::

    cts: 599 clock gates swapped to ICGx1_ASAP7_75t_SL
    [INFO RSZ-0032] Inserted 135 hold buffers.
    cts slow: setup WNS 10.2 TNS 0.0, hold WNS 15.2 TNS 0.0 (ps)
    cts fast: setup WNS 177.5 TNS 0.0, hold WNS -42.3 TNS -42.3 (ps)

The mean arrival at SS fell from 551 to 464 ps, and hold repair needed 135 buffers instead of 590.

The stage now also reports every register on a port path (342 of them, found by tracing the
stream ports through the timing graph) against the mean arrival at each corner, as sign-off
measures it. All of them stood late, by 50 to 120 ps at SS. The first attempt at a fix hung
single registers and clock cells on nets of their own path and made the spread worse::

    port arrival slow: 342 registers, mean 462.4 ps, worst +121.5 ps at array.u_egress.departed_reg
    cts: port round 1: 18 clock pins hung again, 28 put back
    port arrival slow: 342 registers, mean 464.3 ps, worst +154.5 ps at array.u_egress.departed_reg

The port registers sit on three branches, each below a chain of delay buffers that the tree
builder added to match the slowest sinks. Hanging each branch higher up its own chain, tried on
this pass's tree database, brought the three branch means within 13 ps of the mean at both
corners::

    port branch clkbuf_leaf_4_clk: 256 port registers from 49.1 to 8.9 ps off the mean, hung on delaynet_142_clk
    port branch _101823_: 7 port registers from 30.5 to 13.1 ps off the mean, hung on delaynet_29_clk
    port branch clkbuf_regs_0_clk: 79 port registers from 66.3 to 9.4 ps off the mean, hung on delaynet_160_clk

Single registers moved by the first attempt still stood up to 84 ps off on that database, so the
branch move replaces the first attempt in the flow. It has not yet run inside a whole pass.

Global route of this pass had no overflow. Hold repair on the global routes then stopped at its
first buffer, inside incremental global routing::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (143, 272) usage=65507 limit=3300

A usage of 65507 is a count that went below zero. Repair now runs without incremental routing,
and global route is made again from scratch afterwards.

Seventh pass
------------

Flow commit 206cf8b on the frozen RTL, from the sixth pass's scan database. The branch move ran
inside the tree stage::

    port branch clkbuf_leaf_4_clk: 256 port registers from 51.0 to 10.2 ps off the mean, hung on delaynet_142_clk
    port branch _101823_: 7 port registers from 45.6 to 8.6 ps off the mean, hung on delaynet_34_clk
    port branch clkbuf_regs_0_clk: 79 port registers from 55.1 to 7.9 ps off the mean, hung on delaynet_161_clk
    port arrival slow: 342 registers, mean 461.3 ps, worst +65.9 ps at array.u_egress.departed_reg
    port arrival fast: 342 registers, mean 291.8 ps, worst +63.7 ps at array.u_egress.departed_reg

Only ``departed`` was left outside 40 ps. It stands at the east end of the south band, at the
end of a long clock wire of its own, and is left to the ECO stage. With the port branches
earlier, paths that leave them needed more hold delay: 4,142 hold buffers at the tree, against
135 in the sixth pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, SS
     - Hold WNS, FF
     - Cells
   * - tree, before repair
     - -72.9
     - -70.4
     - -82.2
     - 67,803
   * - tree, repaired
     - +10.2
     - +25.4
     - +11.2
     - 74,691
   * - global route
     - -74.5
     - +15.7
     - -7.2
     - 74,691
   * - global route, repaired
     - -0.3
     - +15.7
     - -4.7
     - 74,776

Global route ran without overflow before and after repair, with no congestion marker.

The seventh pass's detailed route ran twelve threads (flow commit 206cf8b, ``route.tcl`` of
babbdd4). Its passes, from the router's log:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 0
     - 25,425
     - 34
   * - 1
     - 4,330
     - 53
   * - 2
     - 3,100
     - 37
   * - 3
     - stopped half way, 2,376 so far
     - 15

After the third pass, 1,106 of the 3,100 violations were metal spacing on M3 and 393 end-of-line
keep-outs on M2, with 308 shorts in all::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing        5     44      0   1106      0     75      0     19      0      1      0
    Short                0     57      3    169      0     75      1      3      0      0      0
    eolKeepOut           0    393      0    141      0    173      0      9      0      0      0

At some 30 minutes a pass the router could not reach its limit of 30 passes, or convergence,
within the working day, and the database is written only at the end. The run was stopped, and
detailed routing became a stage of its own that starts from the saved global-route database
with a settable last pass. The seventh pass was then routed again from its global-route database
with ``make route DLP_ROUTE_ITERATIONS=1``. Passes count from 0, so this runs two passes, which
the first run had taken to 4,330 violations.

On fourteen threads with the machine to itself, the second run's pass 0 left 25,431 violations
and pass 1 left 4,188 after 45 minutes, 1,431 of them metal spacing on M3 and 355 shorts::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing        4     62   1431      0    115      0     23      0      1      0
    Short                0     54    204      2     94      0      0      0      1      0
    eolKeepOut           0    477    194      0    257      0      9      0      0      0
    route: 4188 violations after 1 detailed routing passes

The database of this run is the seventh pass's routed database.

