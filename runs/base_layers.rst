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

On the release 1.2 run's detailed route, before the ECO stage, with the ECO stage's own
extraction (``6_2_eco_before.spef``) and one corner loaded at a time (``scripts/port_arrivals.tcl``),
against release 1.1's run at the same point:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.1, 342 port registers (ps from the mean)
     - Release 1.2
   * - SS
     - -11.9 to +64.3 (``departed``)
     - -16.8 to +3.9 (``parser.port_data[0]``)
   * - TT
     - -11.9 to +54.8 (``departed``)
     - -13.3 to +2.4 (``parser.port_data[0]``)
   * - FF
     - -12.3 to +49.1 (``departed``)
     - -11.0 to +1.8 (``parser.port_data[0]``)

::

    port arrivals SS: 342 registers, mean of all registers 406.7 ps, from -16.8 to +3.9 ps, worst -16.8 ps at parser.port_data\[0\]_reg
    port arrivals TT: 342 registers, mean of all registers 310.1 ps, from -13.3 to +2.4 ps, worst -13.3 ps at parser.port_data\[0\]_reg
    port arrivals FF: 342 registers, mean of all registers 257.2 ps, from -11.0 to +1.8 ps, worst -11.0 ps at parser.port_data\[0\]_reg

The routed wires made the branch some 8 ps earlier against the mean than the tree stage's
estimate, which is within the budget, so nothing after routing touches it.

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
   * - trial with every change, on the spare stage's database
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
