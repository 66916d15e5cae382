Release 1.2: base layers
========================

Release 1.2 fixes the base layers for later metal-only changes. Four things changed in the flow:
the stream port registers' clock branch is designed and built by the tree stage, the SRAM macros
of a shallow unit take a copy of its root gate, spare cells and decap are placed before routing,
and no clock net changes after routing. The RTL stays at 5c06172.

The trials below ran the tree stage on copies of the release 1.1 run's placed and scan-stitched
database (``4_2_scan.odb``, RTL 5c06172), or on the spare stage's output from it, with eight
threads. Figures are the flow's own placement estimates, at SS and FF, against the mean clock
arrival at all registers.

Port branch
-----------

Release 1.1 left the port registers to the tree builder and mended them after routing. Its tree
stage ended with ``departed`` 67.1 ps after the mean at SS, and the ECO stage read 64.3 ps on the
detailed route's extraction before it moved clock pins between nets and added clock buffers, which
left ``departed`` 39.1 ps off the mean at sign-off against a budget of 40.7 ps.

The 342 registers on stream port paths now leave the clock nets before the tree builder runs,
with the two gates that clock only them (``_102374_`` for the 256 ``m_axis_tdata`` registers and
``_101841_`` for ``tuser`` and ``tlast``, both on the clock port's net). Once the tree stands,
the tree stage builds their branch from their placed positions: a root BUFx12 at the middle of the
south edge, a trunk of 15 buffers in four levels at the middles of equal parts of the edge, and in
each of the sixteen 14 um segments one leaf cell per clock source, a buffer or a copy of the gate.
Three registers far from the edge (``port_rst``, ``port_last``, ``s_axis_tready``) take a leaf
buffer beside them. The branch has 39 cells and 23 leaves over 224.6 um of edge.

First trial, every leaf a BUFx4 or an ICGx1 (``5_cts_port_branch.txt``, offsets from the mean at
SS, each leaf's registers within 1 ps of each other):

.. list-table::
   :header-rows: 1

   * - Leaf
     - Registers
     - At SS (ps)
   * - ``port_clock_leaf_0_0`` (BUFx4)
     - 23
     - -15.0
   * - ``port_clock_gate_4_5`` (ICGx1)
     - 22
     - +14.4
   * - ``port_clock_leaf_13_15`` (BUFx4)
     - 2
     - -24.5
   * - ``_101841_`` (ICGx1)
     - 7
     - -17.8

The spread came from the leaves' cells and loads, not from the trunk::

    port branch round 0: hung on clknet_leaf_0_clk, slow -4.4 -34.7 12.8, fast -3.9 -19.8 5.7 (mean, earliest, latest in ps)

Each leaf now takes the size, from BUFx2 to BUFx6f or ICGx1 to ICGx4, whose measured delay from the
root comes nearest one common delay, leaving out sizes whose clock pins would pass 52 ps at SS::

    cts: port leaves sized to 188.6 ps from the branch root at SS, largest miss 4.9 ps
    port branch round 0: hung on delaynet_128_clk, slow 0.9 -8.4 10.3, fast -0.3 -5.8 6.1 (mean, earliest, latest in ps)
    port arrival slow: 342 registers, mean 456.2 ps, worst +8.8 ps at array.u_egress.m_axis_tdata\[75\]_reg
    port arrival fast: 342 registers, mean 284.3 ps, worst +6.0 ps at parser.s_axis_tready_reg

On the release 1.2 run's detailed route (commit 5be83f4), before the ECO stage, with the ECO
stage's own extraction (``6_2_eco_before.spef``) and one corner loaded at a time
(``scripts/port_arrivals.tcl``), against release 1.1's run at the same point:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.1, 342 port registers (ps from the mean)
     - Release 1.2
   * - SS
     - -11.9 to +64.3 (``departed``)
     - -13.6 to +4.0 (``parser.port_data[11]``)
   * - TT
     - -11.9 to +54.8 (``departed``)
     - -11.4 to +2.5 (``m_axis_tuser[0]``)
   * - FF
     - -12.3 to +49.1 (``departed``)
     - -10.5 to +1.9 (``m_axis_tuser[0]``)

::

    port arrivals SS: 342 registers, mean of all registers 406.8 ps, from -13.6 to +4.0 ps, worst -13.6 ps at parser.port_data\[11\]_reg
    port arrivals TT: 342 registers, mean of all registers 310.1 ps, from -11.4 to +2.5 ps, worst -11.4 ps at array.u_egress.m_axis_tuser\[0\]_reg
    port arrivals FF: 342 registers, mean of all registers 257.2 ps, from -10.5 to +1.9 ps, worst -10.5 ps at array.u_egress.m_axis_tuser\[0\]_reg

The routed wires made the branch a few ps earlier against the mean than the tree stage's
estimate, well within the budget, so nothing after routing touches it.

The gate copies' enable comes from ``m_axis_tready`` without a register (design review DR33). After
the tree stage's repair the farthest copy, ``port_clock_gate_4_5`` at x = 64.5 um, had 26.1 ps of
setup slack at SS into its enable, with the SDC's 5% derates.

SRAM lead
---------

The tree stage hangs each macro's clock buffer on the net below its unit's root gate that brings
it 100 ps before the unit's registers at SS. On release 1.1's tree the join macros landed 37 to 41
ps after that target and the output window's 128 ps after, because the wire from the root gate to
those macros is long and the gated subtree gives no earlier net. The output window was as late on
1.0's tree. Such a unit's macros now take a copy of the root gate, with the same enable and test
pins, at the middle of their buffers, hung on the free clock's net that brings them to the target::

    sram gate sram_gate_0: hung on delaynet_32_clk, macros at 407.1 ps against 406.9 ps
    sram gate sram_gate_1: hung on delaynet_155_clk, macros at 404.4 ps against 395.6 ps

Hold cells in front of SRAM inputs after the tree stage's repair (``scripts/hold_cells.tcl``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold cells
     - Serving SRAM inputs
     - Serving scan links
     - Serving other logic
   * - release 1.0
     - -
     - 664
     - -
     - -
   * - release 1.1 (``dlp-release11b``)
     - 3,396
     - 1,667
     - 921
     - 1,003
   * - release 1.2 run (5be83f4), the same on the trial of 68b9b6d
     - 1,923
     - 152
     - 845
     - 951

Clock pin slew
--------------

Release 1.1's ECO stage found 92 clock pins over 58 ps at SS on the extracted route, on leaves of
the write gate's subtree and a few upper nets, and upsized or copied their drivers after routing.
The tree stage's placement estimate of the same database named nearly the same drivers, so the
mending moved to the tree stage, at 52 ps::

    cts: slew pass 0 round 0, 426 clock pins over 52 ps at SS on 29 drivers, worst 143.8 ps at array.u_egress.m_axis_tdata[11]_reg/CLK
    cts: slew pass 0 round 3, 0 clock pins over 52 ps at SS on 0 drivers

The first pass counts the port branch's leaves before they are sized. A second pass runs after the
port root's and the SRAM gates' taps.

Spare cells and decap
---------------------

The spare stage (``flow/spares.tcl``) runs after scan stitching and before the tree, and the
decap goes in with the route stage, after its repair and before global routing. On the release
1.2 attempts both gave the same figures as on the trials::

    spares: 40 clusters, 519 cells, 59.41 um2 (0.14% of the core)
    spares: worst distance from a row site to a spare flop 28.1 um, at 208.7 97.1
    decap: 31002 cells, 4924.0 um2, 11.95% of the core area (41204.3 um2); 13135 of them within 1.0 um and 1 row of a clock driver or MAC cell
    route: global route without overflow

Global routing with and without decap, on release 1.1's tree, gave the same overflow (0), wire
length (605,643 um) and layer usage, since the decap cells have no pins. The first pass of the
detailed router left 1,358 violations on the first release 1.2 attempt, against 1,348 on release
1.0's run, and the ECO stage's route ended at zero. The kit's Liberty has no decap cell, so
their power, leakage and capacitance count nowhere.

The own check ``check-spares`` lists the spares by cluster and fails when any spare is used,
moved, or more than 40 um from a row site. Its planted fault (a spare NAND2 driving a new net)
gave ``FAIL spares ... 1 problems`` on the spare stage's database.

Failures on the way
-------------------

- On two trials, ``repair_design`` in the tree stage's session stopped with a segmentation fault
  (``sta::dbNetwork::net(sta::Term const*)`` under ``rsz::RepairDesign::repairDriver``). The tree
  is now written as ``5_1_tree.odb`` and its timing repaired in a session of its own
  (``flow/cts_repair.tcl``), which ran clean on the same netlist.
- The first trial of that split stopped on ``DPL-0011`` (padding) at ``_102374_``: the leaves had
  been fixed in place before they were sized. They are legalized again after sizing.

Mutant survivor 22
------------------

Survivor 22 of sign-off's overall mutant draw feeds the inverted clock into ``write_gate``. The
gate's latch then holds its enable through the high phase, and the gated clock rises at the falling
edge. The storage's enable and data come only from registers on ``clk``, and the bench drives its
inputs a quarter period after the rising edge, so they hold the same values at the falling edge as
before the next rising one, and the storage stores the same values in the same cycles. Only the
moment its outputs change moves. That would show only if something read the storage on the rising
edge right after writing it, and nothing does:

- the write buffer (``buffer_data_q``, ``buffer_address_q``) loads only while ``buffer_valid_q`` is
  low, so the join macro never writes in the cycle that the buffer loads, and the pending flag and
  the macro address use the buffer's address only while it is valid;
- the open words are read only by the buffer load, on the same gated clock;
- run-list entries are written only into a filling half, and the reader walks only a ready half.

The README's earlier reason, a store and the macro write of the previous word in one cycle, was
wrong: that meeting happens at almost every word boundary, 235 to 306 times per lane in ``full``
alone, and the mutant survives it.

A trial case ``stores`` was generated from the reference model in a scratch copy of the repository
(seed 1014, 1,367 stimulus words, 4,608 output beats): eight runs per layer with mixed widths and
skipped PRBs over 24 PRBs, symbols back to back so that one half fills while the other is read,
layers in reverse order with layer 3 a symbol ahead, every layer split into two interleaved
messages, and a symbol that stops after six runs, so that the time-out flushes its open word. The
twelve existing cases came out byte-identical from the extended generator.

.. list-table::
   :header-rows: 1

   * - Run (scratch copy with ``stores`` as a thirteenth bench run)
     - Result
   * - ``signoff run signoff/dlp.toml --only bench``
     - ``PASS bench 17 of 17 items passed``
   * - ``signoff run signoff/dlp.toml --only bench,mutants``, same draw
     - overall 29 of 30 caught, control 19 of 20, survivors 22 and 101
   * - mutant 22 on ``+test=stores``
     - ``BENCH PASS``, 4,608 beats, none mismatched
   * - mutant 22 applied by hand, ``--only bench``
     - 17 of 17 items passed
   * - traces of every join-macro access and run-list read, unmutated against mutant, all 13 runs
     - identical cycle for cycle

The case was not kept. Sign-off's ``design`` check refuses a thirteenth bench run
(``fail bench/runs: 13 runs (at most 12)``), and the twelve cases are locked. Survivor 22 stays
listed, with these runs as its reason.

Release 1.2 runs
----------------

First attempt: commit 68b9b6d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One unattended ``make signoff`` from a fresh clone of 68b9b6d, with ``build/`` linked to an empty
folder, ran every stage. Its tree stage gave the trial's figures to the digit. The ECO stage
changed no clock net and added no hold cell after routing::

    eco: 3247 clock nets, none changed
    eco slow: setup WNS 12.8 TNS 0.0, hold WNS 15.2 TNS 0.0 (ps)
    eco fast: setup WNS 169.2 TNS 0.0, hold WNS 5.5 TNS 0.0 (ps)
    eco_hold: 0 cells added, 0 nets routed again

Sign-off failed::

    FAIL  parasitics   0 of 3 items passed, 311 s
            fail SS: 10 of 66062 loaded nets have no or partial parasitics (unrouted or open?): port_clock_root, port_clock_leaf_0_0, port_clock_leaf_1_1, port_clock_leaf_2_2, port_clock_leaf_3_4 and 5 more
    ERROR structure    0 of 1 items passed, 15 s
            error run: yosys exited with 1: .../layout/final.v:297808: ERROR: Cannot add cell `\port_clock_inner_20' because a signal with the same name was already created at ...
    SIGNOFF FAIL dlp (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, faults; not applicable: frozen, antenna, rebuilt, levels, record

The ten nets of the port branch's root, free-clock leaves and inner leaves had the names of the
cells that drive them. A Verilog netlist cannot declare both, and the parasitics reader took each
node ``NET:N`` of such a net for pin ``N`` of the cell (``STA-1652``) and dropped the wire. The
``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power`` and ``ir`` checks, the
views' read-back (so the planted fault ``truncated_lef``) and the own scan flush and power checks
all stopped on the netlist. ``clocks``, ``slack``, ``electrical``, ``drc``, ``lvs``, ``routing``,
``placement`` and ``grid`` passed, as did the own floorplan, SLVT, gating, spare and four-state
checks. The nets now end in ``_net_`` (commit 5be83f4), and a comment in the tree stage says why.

Release run: commit 5be83f4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One unattended ``make signoff`` from a fresh clone of 5be83f4, with ``build/`` linked to an empty
folder, ran from 05:26 to 07:22 UTC (1 h 56 min; the hold stage had nothing to repair). Up to the
detailed route its figures matched the first attempt to the digit, the tree and global route
stages in every line and the router's first passes at 1,358 violations. No parasitics warning
was left. The ECO stage again changed no clock net::

    eco: 3247 clock nets, none changed
    eco slow: setup WNS 12.8 TNS 0.0, hold WNS 15.2 TNS 0.0 (ps)
    eco fast: setup WNS 169.3 TNS 0.0, hold WNS 5.5 TNS 0.0 (ps)
    eco_hold: 0 cells added, 0 nets routed again

Sign-off passed every check but ``faults``, and two of the project's own checks failed::

    ERROR faults       3 of 4 items passed, 331 s
            error truncated_lef: the command fails without the fault: ...
    SIGNOFF FAIL dlp (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
    FAIL views_func_sdc: unconstrained endpoints, unclocked registers or loops (Warning: There are 43 unclocked register/latch pins.)
    FAIL power_idle_ratio: /work/rel12b/build/dlp/6_final.v does not compile, see /work/rel12b/build/dlp/checks/power/compile.log

- The view read-back (``scripts/check_views_timing.tcl``) failed any unclocked register, and the
  43 spare flops have their clock tied low. Sign-off's planted fault ``truncated_lef`` runs the
  same script and first checks that it passes without the fault, so ``faults`` failed with it.
  The check now passes only when every unclocked register pin is a spare flop's ``CLK``; with one
  spare flop renamed ``parser_extra_state_reg`` in a copy of the netlist view it fails::

      FAIL views_func_sdc: unclocked registers other than spare flops (Warning: There are 43 unclocked register/latch pins. parser_extra_state_reg/CLK)

- The power bench (``scripts/power_ratios.sh``) simulates the netlist with the project's ICGx1
  model, since the kit's clock gate models are tables that Verilator does not read. The port
  branch's leaves took ICGx2 to ICGx4, which had no model. The simulated copy now names them
  ICGx1, which has the same function and pins; power is still computed on the database's own
  cells.

Both scripts are the project's checks, not inputs of the flow, so the build folder of this run
stands as it is. They were fixed in commit 5c7f838 and run again on it, with
``signoff run --record`` and ``signoff run --release`` (below). One ``make signoff`` from a clean
checkout of the final commit has not been run.

On the same build folder, with the fixed scripts (commit 7da28ab in the clone):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-views``
     - every view passes; ``PASS views_func_sdc: loads alone, clk 813.8 ps, ring_clk 20000.0 ps, scan_en at 0, 43 spare flops unclocked``; ``PASS views_netlist: setup WNS 12.83 ps at SS from the netlist and SPEF, the flow's 12.8 ps``
   * - ``make check-power``
     - ``PASS power_idle_ratio: 8.08%``, ``PASS power_partial_ratio: 43.73%``, 99.45% of pins annotated (98.80% before the spare cells' pins were counted as held at 0)
   * - ``make power-reports``
     - idle 8.08% and partial 43.74% of full-load standard-cell power
   * - ``signoff run signoff/dlp.toml --record``
     - ``SIGNOFF PASS dlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``; ``faults`` 4 of 4
   * - ``signoff run signoff/dlp.toml --release``
     - ``SIGNOFF PASS dlp: 30 passed; not applicable: frozen, antenna, rebuilt, levels``; ``record`` 16 of 16

Power of the bench runs at TT on the routed, extracted netlist, against release 1.1::

    power full     standard cells 17.6881 mW (internal 10.2569, switching 7.1165, leakage 0.3147), macros 21.3491 mW, 99.45% of pins annotated
    power partial  standard cells 7.7357 mW (internal 4.5242, switching 2.8869, leakage 0.3247), macros 19.7075 mW, 99.45% of pins annotated
    power idle     standard cells 1.4292 mW (internal 0.7707, switching 0.2793, leakage 0.3793), macros 1.2155 mW, 99.45% of pins annotated

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Full-load standard-cell power
     - 17.85 mW
     - 17.69 mW
   * - Partial-load ratio
     - 44.06%
     - 43.73%
   * - Idle ratio
     - 8.31%
     - 8.08%
   * - Free-running clock buffers, every run
     - 0.92 mW
     - 0.86 mW, the port branch's trunk among them
   * - Setup at SS, hold at FF
     - +17.8 ps, +4.9 ps
     - +12.8 ps, +5.5 ps
   * - Worst port register from the mean at SS, TT and FF
     - 39.1, 31.5 and 26.7 ps
     - 13.6, 11.5 and 10.6 ps
   * - Clock pin slew at TT
     - 47.0 ps
     - 46.0 ps

What was not run: a ``make signoff`` from a clean checkout of the final commit, which would
rebuild the same database and repeat these checks in one call.
