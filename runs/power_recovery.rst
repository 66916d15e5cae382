Standard-cell power recovery at partial load (release 1.1)
==========================================================

Release 1.0 met the specification's partial-load limit of 50% of full-load standard-cell power
with 49.13%, 0.165 mW of standard-cell power under the limit (``runs/power_ratios.rst``, release
run). Release 1.1 lowers that ratio to at most 45%, keeps the idle ratio at most 1.0's 9.77% and
full-load standard-cell power at most 1.0's 19.03 mW, and keeps every other target. This record
gives the split before and after, the changes with their savings, the attempts that were not
kept, and the routed result.

All figures are standard-cell power in mW at TT 0.7 V 25 C, with the nine SRAM macros apart,
from the power check's three bench runs (``full``, ``partial``, ``idle``) at 813.8 ps.
``make power-reports`` (``scripts/power_reports.tcl``) splits them by class of cell, by
top-level unit and, since commit f5a9f44, by clock branch: every clock-tree cell, clock gate and
register is put on the root gate (or clock port) above it, and the tree builder's delay buffers
(``delaybuf_*``) are shown apart.

Where release 1.0's power went
------------------------------

Routed and extracted, release run (commit 3138b74), from its ``reports/power/summary.rpt``::

                                        full   partial      idle  partial%     idle%
      free-running clock buffers      1.3169    1.3169    1.3169   100.00%   100.00%
      gated clock buffers             5.0139    3.5282    0.2139    70.37%     4.27%
      registers                       3.4240    1.3621    0.1895    39.78%     5.53%
      combinational                   8.9399    2.8584    0.1083    31.97%     1.21%
      standard cells                 19.0283    9.3490    1.8593    49.13%     9.77%
      join_writer                     1.7518    1.5471    0.0930    88.31%     5.31%

The clock-branch split of ``scripts/power_reports.tcl`` was read on the release run's build
folder before that machine was replaced; the folder is gone, and only these figures were kept:
the free clock's branch took 1.60 mW in every run, of which 0.867 mW in delay buffers and
0.438 mW in its other buffers; the join gate's branch 2.49, 2.36 and 0.11 mW (delay buffers 0.61,
gated buffers 1.45 and 1.40, leaf gates 0.19); the array gate's branch 4.90 and 1.97 mW at full
and partial load; the output gate's 0.26 mW in both.

The same split on the clock-tree database with placement parasitics is the base that every
change below was judged on. Release 1.0's tree stage was rebuilt from a fresh clone of 3138b74
(``make cts``, 5_cts.odb), its netlist written with ``write_verilog``, and the power check and the
report script of f5a9f44 run on it with ``DLP_SPEF=placement``::

    power full     standard cells 19.3927 mW (internal 11.4278, switching 7.6652, leakage 0.2997), macros 21.3491 mW, 99.45% of pins annotated
    power partial  standard cells 9.5498 mW (internal 5.8613, switching 3.3806, leakage 0.3080), macros 19.7075 mW, 99.45% of pins annotated
    power idle     standard cells 1.8658 mW (internal 1.1998, switching 0.3109, leakage 0.3550), macros 1.2155 mW, 99.45% of pins annotated
    PASS power_idle_ratio: 9.62%
    PASS power_partial_ratio: 49.24%

These are the figures that the same check gave on that database before the machine was
replaced, to the last digit. The causes, with their share of the 9.55 mW at partial load:

.. list-table::
   :header-rows: 1

   * - Cause
     - ``full``
     - ``partial``
     - ``idle``
     - Share of ``partial``
   * - Join gate's branch (writer and reader): the reader holds the gate open for the whole
       read-out, so the writer's ~3,000 storage flops see the clock at 95% of full load
     - 2.556
     - 2.424
     - 0.109
     - 25%
   * - Free clock's delay buffers (BUFx12 chains that balance the shallow branches)
     - 0.870
     - 0.870
     - 0.870
     - 9%
   * - Free clock's other buffers, root gates, port registers
     - 0.743
     - 0.723
     - 0.606
     - 8%
   * - Array gate's branch (buffers at 42%, registers at 33% of full load)
     - 4.985
     - 2.008
     - 0.031
     - 21%
   * - Cells named ``hold*`` in front of scan inputs: 2,066 of the tree stage's 3,818, which
       switch with the functional output of the flop before them
     - in combinational
     - in combinational
     - in combinational
     - not separated

The join gate's and the free clock's rows are the ones that do not follow the load. The array's
gated buffers fall to 42% against its registers' 33%; gating them closer to the active layers
would need leaf gates in the array (see below, not done).

Changes
-------

Each change was judged on the clock-tree database with placement parasitics. They were built
into one tree and measured together; the split by clock branch puts each saving on the rows that
the change acts on, so the per-change figures below are read from those rows, not from separate
runs.

1. **Write gate** (RTL, commit 5c06172). The join writer's open words, write buffers (data and
   address) and run-list entries, about 3,000 flops, move to a root gate of their own,
   ``write_gate`` (``clk_write``), enabled while a section is between header and append or while a
   lane holds a dirty open word whose half asks for a flush. Every valid, dirty, count, position
   and state bit stays on the join gate (design review DR25). Join and write branches together:
   full 2.556 to 1.568 mW (-0.99), partial 2.424 to 1.216 mW (-1.21), idle 0.109 to 0.107 mW.
   The write branch runs at 37% of full load in the ``partial`` run; the join branch, now the
   reader and the writer's control, stays at 94%.
2. **Delay links** (flow, ``flow/cts.tcl``, commit f54cb20). Every delay buffer that drives only
   the next link of its chain takes a BUFx4 instead of the builder's BUFx12 (90 links on this
   database). Free clock's delay buffers 0.870 to 0.370 mW in every run (-0.50); the join
   branch's delay buffers fall from 0.615 to 0.202 mW with its shallower tree and the same swap,
   counted in item 1.
3. **Scan order after the tree** (flow, commit f54cb20). The chains are ordered again after the
   tree by the net above each flop's leaf and then by the leaf, with the same flops and ends:
   3,434 scan inputs relinked, leaf changes along the chains 4,056 to 1,644. Scan links with a
   hold cell fell from 1,920 to 806 and cells serving scan inputs from 2,066 to 921 (table
   below).
4. **Wide leaves** (flow, commit f54cb20). The tree stage's wide-leaf cut no longer stops at a
   leaf that carries one of the builder's dummy loads: 27 driver copies against 5. This is the
   release 1.0 open item whose 200 um free-clock leaf was cut only by the ECO stage after routing.
   Its power effect was not separated. The free clock's buffers other than delay links rose from
   0.442 to 0.554 mW (+0.11); these copies are among them, and the rise was not traced further.
5. **SRAM clock candidates** (flow, commit f54cb20), needed by item 1: with the join gate's
   subtree reduced to about 1,100 registers, all four join macros picked the gate's own output,
   which then reached 213 ps of slew at FF. A root gate's own output is now no candidate when
   more than two macros share that root.

Result at the tree, placement parasitics, on the tree stage of commit f54cb20 (the same
database as the release 1.1 run's 5_cts.odb, MD5 2d976586c7f8652c59914416260ae548)::

    power full     standard cells 18.2205 mW (internal 10.3986, switching 7.5089, leakage 0.3129), macros 21.3491 mW, 99.45% of pins annotated
    power partial  standard cells 8.0486 mW (internal 4.6290, switching 3.0969, leakage 0.3227), macros 19.7075 mW, 99.45% of pins annotated
    power idle     standard cells 1.5036 mW (internal 0.7973, switching 0.3288, leakage 0.3775), macros 1.2155 mW, 99.45% of pins annotated
    PASS power_idle_ratio: 8.25%
    PASS power_partial_ratio: 44.17%

Split before and after at the tree (report script's rows; mW)
--------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Row
     - 1.0 full
     - 1.1 full
     - 1.0 partial
     - 1.1 partial
     - 1.0 idle
     - 1.1 idle
   * - free-running clock buffers
     - 1.3229
     - 0.9350
     - 1.3229
     - 0.9350
     - 1.3229
     - 0.9350
   * - gated clock buffers
     - 5.1679
     - 4.1603
     - 3.6346
     - 2.4513
     - 0.2142
     - 0.2101
   * - leaf clock gates
     - 0.3230
     - 0.2788
     - 0.2718
     - 0.1678
     - 0.0271
     - 0.0286
   * - registers
     - 3.4498
     - 3.4646
     - 1.3713
     - 1.3744
     - 0.1912
     - 0.1910
   * - combinational
     - 9.1073
     - 9.3574
     - 2.9274
     - 3.0971
     - 0.1060
     - 0.1335
   * - standard cells
     - 19.3947
     - 18.2217
     - 9.5513
     - 8.0502
     - 1.8658
     - 1.5036
   * - unit ``join_writer``
     - 1.8177
     - 0.9446
     - 1.6079
     - 0.5157
     - 0.0929
     - 0.0924
   * - unit ``join_reader``
     - 0.5382
     - 0.5062
     - 0.3685
     - 0.3373
     - 0.0322
     - 0.0350
   * - unit ``array``
     - 14.3992
     - 14.5859
     - 5.3950
     - 5.4472
     - 0.3120
     - 0.2860
   * - unit ``parser``
     - 0.9549
     - 0.9712
     - 0.4980
     - 0.5389
     - 0.3485
     - 0.3966
   * - unit ``error_counters``
     - 0.4071
     - 0.1717
     - 0.4071
     - 0.1713
     - 0.4076
     - 0.1719
   * - cells of several units (tree, hold and tie cells)
     - 1.2329
     - 0.9691
     - 1.2301
     - 0.9668
     - 0.6256
     - 0.4466
   * - branch ``clk`` (free clock)
     - 1.6130
     - 1.2327
     - 1.5935
     - 1.2116
     - 1.4759
     - 1.0900
   * - branch ``join_gate``
     - 2.5555
     - 1.1096
     - 2.4235
     - 1.0478
     - 0.1089
     - 0.0374
   * - branch ``write_gate``
     - -
     - 0.4586
     - -
     - 0.1681
     - -
     - 0.0691
   * - branch ``array_gate``
     - 4.9850
     - 4.9667
     - 2.0080
     - 1.9418
     - 0.0311
     - 0.0298
   * - branch ``parse_gate``
     - 0.6865
     - 0.6552
     - 0.2461
     - 0.2376
     - 0.0966
     - 0.0959
   * - branch ``output_gate``
     - 0.2664
     - 0.2612
     - 0.2725
     - 0.2672
     - 0.0072
     - 0.0071

Two rows rose. Combinational power rose by 0.25 mW at full load and 0.17 mW at partial load,
nearly all of it in the array's logic (8.82 to 9.07 mW at full load). The tree stage's timing
repair resized 155 cells against 147 and its hold repair worked on a different set of endpoints,
and the SRAM inputs took 1,003 more hold cells (below); the rise was not split further between
these. The error counters' free-running buffers fell from 0.398 to 0.162 mW: the clock paths of
their 73 flops ran through 77 BUFx12 cells, most of them delay links, and now through 35 BUFx12
and 31 BUFx4 cells (item 2).

Hold cells at the tree
----------------------

``scripts/hold_cells.tcl`` on each tree database (cells named ``hold*`` followed forward through
further hold cells, buffers and inverters; a cell serving two kinds counts in both):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (3138b74)
     - Release 1.1 (f54cb20)
   * - Cells named ``hold*``
     - 3,818
     - 3,396
   * - serving scan inputs
     - 2,066
     - 921
   * - serving SRAM inputs
     - 664
     - 1,667
   * - serving other register inputs and logic
     - 1,330
     - 1,003
   * - Scan links on one leaf (with a hold cell)
     - 9,822 (306)
     - 12,130 (419)
   * - Scan links on two leaves of one gate (with a hold cell)
     - 3,328 (1,373)
     - 1,019 (124)
   * - Scan links across clock gates (with a hold cell)
     - 626 (241)
     - 627 (263)

The scan order removed 1,145 scan hold cells. The SRAM inputs took 1,003 more: the four join
macros' write data now come from ``clk_write`` registers, and the macros, which stay on the join
gate because the reader needs them, reach only 37 to 41 ps after their 100 ps lead target
(``5_cts_sram_clocks.txt``: target 397.8 ps, arrival 434.2 to 439.2 ps), where release 1.0's tree
put them within 10 ps of theirs. The join gate's subtree is now too shallow to give its macros
the full lead below the gate. The tree stage's own lines, release 1.0 and then 1.1::

    cts slow: setup WNS 10.0 TNS 0.0, hold WNS -38.4 TNS -38.4 (ps)
    cts fast: setup WNS 176.5 TNS 0.0, hold WNS -65.0 TNS -65.0 (ps)

    cts slow: setup WNS 4.9 TNS 0.0, hold WNS -26.7 TNS -26.7 (ps)
    cts fast: setup WNS 172.4 TNS 0.0, hold WNS -42.4 TNS -42.4 (ps)

In both the one hold violation left is the port path ``m_axis_tready`` into ``departed``, which the
ECO stage moves on extracted wires, as on every pass since the port branch was balanced.

Attempts not kept
-----------------

- **Delay links as BUFx2.** Some 3 ps faster per link than the BUFx12 they replace, and the port
  registers' branch fell up to 45 ps behind the mean arrival at the tree stage. The links are
  BUFx4.
- **No dummy loads in the tree builder.** A tree built with the builder's dummy loads switched off
  was tried and not kept; its figures were lost with the machine and none is quoted.
- **All four join macros free to take the join gate's output** (first tree with the write gate).
  All four hung on the gate's output, which reached 213 ps of slew at FF; the macros arrived at
  570 ps against a target of 398 ps, and hold at FF was -18 ps on join ``wd_in``.
- **Two join macros on the gate's output**, the two that gained most, the other two below.
  The gate's output slowed the whole join branch: the macros arrived 103 to 154 ps after their
  targets (501 and 552 ps against 398 ps), and the tree stage ended with hold -38.4 ps and TNS
  -490.4 ps at FF. The rule of item 5 (no macro on the gate's output when more than two share it)
  was kept.

Not done
--------

- Leaf gates in the array that follow the active layers. The array's gated buffers fall to 41%
  in the ``partial`` run against 33% for its registers; the branch is 1.94 mW there. Gating the
  buffers of idle layers would take a clock gate per lane below the array gate, an RTL change with
  a new design review and a tree of one more level in the block's most timing-critical unit.
  It was not attempted in this release.
- The join gate's branch stays at 94% in the ``partial`` run (1.05 mW at the tree): the reader
  and the macros need it for the whole read-out.
- The SRAM hold cells that the write gate brought (above).

Routed result
-------------

The power check of the release 1.1 run (``runs/release_1_1.rst``: one ``make signoff`` from a
clean checkout at commit 0f469f0, RTL 5c06172) printed::

    power full     standard cells 17.8505 mW (internal 10.3492, switching 7.1858, leakage 0.3154), macros 21.3491 mW, 99.45% of pins annotated
    power partial  standard cells 7.8658 mW (internal 4.5922, switching 2.9481, leakage 0.3255), macros 19.7075 mW, 99.45% of pins annotated
    power idle     standard cells 1.4835 mW (internal 0.7899, switching 0.3129, leakage 0.3806), macros 1.2155 mW, 99.45% of pins annotated
    PASS power_idle_ratio: 8.31%
    PASS power_partial_ratio: 44.06%

Against release 1.0's run, from the two runs' ``reports/power/summary.rpt`` (mW):

.. list-table::
   :header-rows: 1

   * - Row
     - 1.0 full
     - 1.1 full
     - 1.0 partial
     - 1.1 partial
     - 1.0 idle
     - 1.1 idle
   * - free-running clock buffers
     - 1.3169
     - 0.9167
     - 1.3169
     - 0.9167
     - 1.3169
     - 0.9167
   * - gated clock buffers
     - 5.0139
     - 4.0688
     - 3.5282
     - 2.3887
     - 0.2139
     - 0.2111
   * - registers
     - 3.4240
     - 3.4289
     - 1.3621
     - 1.3618
     - 0.1895
     - 0.1885
   * - combinational
     - 8.9399
     - 9.1817
     - 2.8584
     - 3.0260
     - 0.1083
     - 0.1350
   * - standard cells
     - 19.0283
     - 17.8517
     - 9.3490
     - 7.8674
     - 1.8593
     - 1.4834
   * - unit ``join_writer``
     - 1.7518
     - 0.9129
     - 1.5471
     - 0.5004
     - 0.0930
     - 0.0929

Release 1.1 meets its three power targets on the routed, extracted design: partial-load ratio
44.06% (at most 45%), idle ratio 8.31% (at most 9.77%) and full-load standard-cell power
17.85 mW (at most 19.03 mW). Partial-load power fell by 1.48 mW and full-load power by 1.18 mW.
Partial-load power is now 1.06 mW of standard-cell power under the 50% limit of the
specification at partial load, where 1.0 had 0.165 mW, and 0.17 mW under release 1.1's 45%.
The routed figures follow the tree-stage estimates within 0.4 mW, and the ratios within 0.12
points. The first attempt of the run, whose database differs only in the ECO stage's port
register moves and one hold buffer, gave 44.01% and 8.22% (``runs/release_1_1.rst``).
