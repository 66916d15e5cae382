Idle and partial-load power ratios
==================================

The specification limits standard-cell power with no traffic to 15% of full load, and with two layers
on half the PRBs to 50% of full load, on the routed and extracted design. ``make check-power``
(``scripts/power_ratios.sh``) measures both from the bench's ``full``, ``partial`` and ``idle`` runs.

How the figures are made
------------------------

- The netlist is simulated in Verilator with the bench, the kit's combinational cell models, the
  flop models in ``tb/cells`` and the SRAM and clock gate models in ``tb/models``. The clock runs at
  813.8 ps, and every run must end in ``BENCH PASS``.
- Each run writes a SAIF file with the toggles of every cell pin, clock pins included, over the whole
  run. OpenROAD reads it onto the database with the typical libraries (TT, 0.7 V, 25 C) and the
  extracted parasitics, and ``report_power`` gives the totals.
- Standard-cell power is the total less the rows of the nine SRAM macros. The ratios divide the
  ``idle`` and ``partial`` figures by the ``full`` figure.
- A run whose annotation covers less than 99% of the pins fails the check.

The clock tree's dummy loads drive nothing, and Verilator 5.046 stops with an internal error in
V3Localize when such a cell is traced, so they are left out of the simulated copy
(``scripts/power_netlist.tcl``). Their 1,344 pins take the activity that OpenSTA propagates from
their drivers, which gives them 0.16 mW at full load on the database below.

First figures, before routing
-----------------------------

No routed database of the current RTL existed yet, so the check was developed on clock-tree
databases with parasitics estimated from placement (``DLP_SPEF=placement``). These figures are
estimates and are not the sign-off figures.

Command, from a clean clone of commit e3661b7::

    make check-power DLP_DB=5_cts.odb DLP_NETLIST=5_cts.v DLP_SPEF=placement

``5_cts.v`` is written from the database by ``write_verilog``. The database is the clock tree of the
RTL at commit c57083a, scanned and clocked with the scripts of commit 9027639::

    power_netlist: 672 cells drive nothing, 672 of them left out of the simulated copy
    power: bench compiled in 306 s
    power: three runs simulated in 496 s
    power full     standard cells 19.0008 mW (internal 11.4263, switching 7.2617, leakage 0.3127), macros 21.3491 mW, 99.47% of pins annotated
    power partial  standard cells 9.2862 mW (internal 5.8162, switching 3.1464, leakage 0.3236), macros 19.7075 mW, 99.47% of pins annotated
    power idle     standard cells 1.6293 mW (internal 1.0503, switching 0.1875, leakage 0.3915), macros 1.2155 mW, 99.47% of pins annotated
    PASS power_idle_ratio: 8.58%
    PASS power_partial_ratio: 48.87%

The ``idle`` run took 15 s, ``partial`` 191 s and ``full`` 496 s, one core each, and the power step
about 100 s. The groups of ``report_power`` (W):

.. list-table::
   :header-rows: 1

   * - Group
     - ``full``
     - ``partial``
     - ``idle``
   * - Sequential
     - 3.35e-03
     - 1.26e-03
     - 6.43e-05
   * - Combinational
     - 9.08e-03
     - 2.97e-03
     - 1.61e-04
   * - Clock
     - 6.57e-03
     - 5.06e-03
     - 1.40e-03
   * - Macro
     - 2.13e-02
     - 1.97e-02
     - 1.22e-03

The clock network is a third of full-load standard-cell power and falls by only a quarter in the
``partial`` run, because the root gates stay open for the whole read-out and every leaf gate below
them sees the clock. The datapath falls to a third, so the partial ratio lands within about one
percentage point of its limit.

In the ``idle`` run, 1.01 mW of the 1.63 mW is spent in the delay buffers that the tree builder put
into the clock paths (229 BUFx12 cells named ``delaybuf_*``, of which those above the root gates and
on the free branches keep switching), and 0.34 mW in the other tree buffers. The remaining 0.27 mW
is mostly leakage. Smaller delay cells there would lower the idle figure directly.

We repeated the run on the clock tree of the RTL at commit acce019, which moves the IFFT stream's
port registers from the output gate to the free clock, with the scripts of commit b722e68. That tree's
port-branch buffers share their names with their output nets, which is not legal Verilog, and
Verilator refused the netlist, so the check failed. The buffers were renamed in a private copy
of the database and its netlist for this run only. Commit 1dac993 removes those buffers.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``full`` (mW)
     - ``partial`` (mW)
     - ``idle`` (mW)
     - Idle ratio
     - Partial ratio
   * - c57083a
     - 19.001
     - 9.286
     - 1.629
     - 8.58%
     - 48.87%
   * - acce019
     - 19.122
     - 9.378
     - 1.800
     - 9.41%
     - 49.04%

The IFFT port registers on the free clock add about 0.17 mW in idle, and the partial ratio keeps about
one percentage point of margin.

Planted fault
-------------

``tests/faults/root_gates_open.tcl`` ties the enables of the five root clock gates high in a copy of
the netlist. The bench still passes all three runs on that copy, and the check fails:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Idle ratio
     - Partial ratio
     - Idle clock group (mW)
   * - as built
     - 8.58%
     - 48.87%
     - 1.40
   * - root gates forced open
     - 34.82%
     - 55.86%
     - 6.60

To repeat it::

    DLP_NETLIST=5_cts.v DLP_FAULT_NETLIST=root_open.v tclsh tests/faults/root_gates_open.tcl
    make check-power DLP_DB=5_cts.odb DLP_NETLIST=root_open.v DLP_SPEF=placement

What the figures leave out
--------------------------

- Each ratio is a ratio of averages over whole runs. About 12% of the ``full`` and ``partial`` runs
  is configuration and C-plane traffic before the first output RE, which pulls both averages towards
  idle, so the ratios are slightly pessimistic.
- The simulation has zero delay, so glitches are not counted. They are mostly in the datapath at
  full load, which again makes the ratios pessimistic.
- The flop models are two-state and have no timing checks. The SRAM views are typical only, which
  matters here only through the activity of the read data.

Routed and extracted: the seventh pass
--------------------------------------

``make check-power`` on the seventh pass's routed database (flow commit ac1dd66, RTL 91269bc),
with its netlist ``6_final.v`` and the flow's extraction ``6_final.spef``::

    power_netlist: 688 cells drive nothing, 688 of them left out of the simulated copy
    power: bench compiled in 380 s
    power: three runs simulated in 514 s
    power full     standard cells 18.6401 mW (internal 11.1011, switching 7.2311, leakage 0.3078), macros 21.3491 mW, 99.44% of pins annotated
    power partial  standard cells 9.1969 mW (internal 5.6272, switching 3.2530, leakage 0.3167), macros 19.7075 mW, 99.44% of pins annotated
    power idle     standard cells 1.8518 mW (internal 1.1399, switching 0.3431, leakage 0.3689), macros 1.2155 mW, 99.44% of pins annotated
    PASS power_idle_ratio: 9.93%
    PASS power_partial_ratio: 49.34%

The groups of ``report_power`` in the ``full`` run (W)::

    Sequential             2.68e-03   7.12e-04   3.99e-05   3.43e-03   8.6%
    Combinational          4.36e-03   4.36e-03   7.14e-05   8.79e-03  22.0%
    Clock                  4.07e-03   2.16e-03   1.97e-04   6.42e-03  16.1%
    Macro                  2.02e-02   0.00e+00   1.16e-03   2.13e-02  53.4%

Both ratios pass. The partial ratio stands 0.66 points under its limit of 50%, a little closer
than on the clock-tree estimate above: against it, idle standard-cell power rose from 1.63 to
1.85 mW, partial load fell from 9.29 to 9.20 mW and full load from 19.00 to 18.64 mW. The two
databases differ in RTL and tree as well as in their wires, so the change is not put down to
routing alone. That database's detailed route was
stopped with 4,188 violations left, so its wires are close to, but not, a clean route.

Routed and extracted: the eighth pass
-------------------------------------

The same command on the eighth pass's routed database (flow commit 5c96d3c, RTL 91269bc)::

    power_netlist: 688 cells drive nothing, 688 of them left out of the simulated copy
    power: bench compiled in 540 s
    power: three runs simulated in 470 s
    power full     standard cells 18.5266 mW (internal 11.0979, switching 7.1208, leakage 0.3079), macros 21.3491 mW, 99.44% of pins annotated
    power partial  standard cells 9.1300 mW (internal 5.6271, switching 3.1862, leakage 0.3167), macros 19.7075 mW, 99.44% of pins annotated
    power idle     standard cells 1.8363 mW (internal 1.1407, switching 0.3268, leakage 0.3689), macros 1.2155 mW, 99.44% of pins annotated
    PASS power_idle_ratio: 9.91%
    PASS power_partial_ratio: 49.28%

Its groups in the ``full`` run (W)::

    Sequential             2.67e-03   7.04e-04   3.98e-05   3.42e-03   8.6%
    Combinational          4.35e-03   4.30e-03   7.15e-05   8.73e-03  21.9%
    Clock                  4.07e-03   2.12e-03   1.97e-04   6.38e-03  16.0%
    Macro                  2.02e-02   0.00e+00   1.16e-03   2.13e-02  53.5%

Both ratios pass; the partial ratio stands 0.72 points under its limit. This database's detailed
route was also finished with violations left (2,692).


What holds the partial-load power
---------------------------------

``make power-reports`` (``scripts/power_reports.tcl``) splits the same runs on the eighth pass by
class and by unit, in mW at TT 0.7 V 25 C::

                                        full   partial      idle  partial%     idle%
      free-running clock buffers      1.2850    1.2850    1.2850   100.00%   100.00%
      gated clock buffers             4.7703    3.3612    0.2099    70.46%     4.40%
      leaf clock gates                0.3139    0.2647    0.0270    84.32%     8.62%
      registers                       3.4187    1.3555    0.1881    39.65%     5.50%
      combinational                   8.7276    2.8525    0.1227    32.68%     1.41%
      standard cells                 18.5296    9.1319    1.8365    49.28%     9.91%
      array                          13.9116    5.2756    0.3315    37.92%     2.38%
      join_writer                     1.6333    1.4348    0.0923    87.85%     5.65%

The logic scales with the load. The MAC operand registers load only for an active layer on an
enabled antenna, so with two of four layers on half of the PRBs the array's combinational and
register power falls to about a third. The clock does not: in the partial run the clock network
is 54% of standard-cell power. The join writer's branch stays at 88%, because its root gate is
shared with the join reader and stays open for the whole read-out, and the array's gated
buffers fall only to 56%.

The margin is therefore thin and not robust. 0.13 mW separates the ratio from its limit, and
0.27 mW of clock power added to both runs, such as larger clock drivers, would use it up. Note
that the bench's partial run keeps all 16 antennas enabled, so antenna gating is not exercised.
A root gate of its own for the join writer would save about 1.1 mW of partial-load power by the
report's figures. That is an RTL change and is not made here.

Routed and extracted: the ninth pass
------------------------------------

The power check on the ninth pass's routed database (``build/pass9r``, finished at 8b14b0b from
the detailed route, RTL 400da6e)::

    power full     standard cells 18.8795 mW (internal 11.2290, switching 7.3481, leakage 0.3024), macros 21.3491 mW, 99.44% of pins annotated
    power partial  standard cells 9.1844 mW (internal 5.6478, switching 3.2258, leakage 0.3108), macros 19.7075 mW, 99.44% of pins annotated
    power idle     standard cells 1.7073 mW (internal 1.0615, switching 0.2874, leakage 0.3584), macros 1.2155 mW, 99.44% of pins annotated
    PASS power_idle_ratio: 9.04%
    PASS power_partial_ratio: 48.65%

The partial ratio is 0.6 points lower than on the eighth pass. The two passes differ in grid,
placement, tree and hold buffers, and the runs do not separate the causes. The margin, 0.25 mW,
still rests on the clock network as described above.

Routed and extracted: the twelfth pass
--------------------------------------

The power check's script on the twelfth pass's final database (``build/pass12``, RTL 400da6e), run
directly because the make target would have rebuilt that database's ECO stage from a later
commit::

    power full     standard cells 19.0112 mW (internal 11.3687, switching 7.3401, leakage 0.3024), macros 21.3491 mW, 99.45% of pins annotated
    power partial  standard cells 9.3327 mW (internal 5.7972, switching 3.2247, leakage 0.3108), macros 19.7075 mW, 99.45% of pins annotated
    power idle     standard cells 1.8445 mW (internal 1.1917, switching 0.2942, leakage 0.3586), macros 1.2155 mW, 99.45% of pins annotated
    PASS power_idle_ratio: 9.70%
    PASS power_partial_ratio: 49.09%

The partial ratio keeps 0.17 mW under its limit. Clock power added to both runs would use that up
at about 0.35 mW. The report script of ``make power-reports``, run directly on the same database
(``reports/power/summary.rpt``), shows the same split as before, in mW at TT 0.7 V 25 C::

                                        full   partial      idle  partial%     idle%
      free-running clock buffers      1.2997    1.2997    1.2997   100.00%   100.00%
      gated clock buffers             5.0139    3.5282    0.2139    70.37%     4.27%
      registers                       3.4265    1.3646    0.1920    39.82%     5.60%
      combinational                   8.9395    2.8582    0.1082    31.97%     1.21%
      standard cells                 19.0132    9.3341    1.8445    49.09%     9.70%
      array                          14.1398    5.2770    0.3132    37.32%     2.22%
      join_writer                     1.7518    1.5471    0.0930    88.31%     5.31%

The clock network is still more than half of the partial-load power, and the join writer, whose
root gate is shared with the reader, still stays at 88%. The margin is thin for the reason given
above, and a root gate of its own for the join writer remains the fix in the design.

Routed and extracted: the thirteenth pass
-----------------------------------------

The power check of ``make signoff`` on the thirteenth pass's final database (``build/pass13``,
flow commit 5542730, RTL 400da6e)::

    power full     standard cells 19.0264 mW (internal 11.3838, switching 7.3401, leakage 0.3025), macros 21.3491 mW, 99.45% of pins annotated
    power partial  standard cells 9.3476 mW (internal 5.8121, switching 3.2246, leakage 0.3109), macros 19.7075 mW, 99.45% of pins annotated
    power idle     standard cells 1.8592 mW (internal 1.2064, switching 0.2941, leakage 0.3587), macros 1.2155 mW, 99.45% of pins annotated
    PASS power_idle_ratio: 9.77%
    PASS power_partial_ratio: 49.13%

The report of ``make power-reports`` in the same run (``reports/power/summary.rpt``), in mW at TT
0.7 V 25 C::

                                        full   partial      idle  partial%     idle%
      free-running clock buffers      1.3169    1.3169    1.3169   100.00%   100.00%
      gated clock buffers             5.0139    3.5282    0.2139    70.37%     4.27%
      registers                       3.4240    1.3621    0.1895    39.78%     5.53%
      combinational                   8.9399    2.8584    0.1083    31.97%     1.21%
      standard cells                 19.0283    9.3490    1.8593    49.13%     9.77%
      join_writer                     1.7518    1.5471    0.0930    88.31%     5.31%

The ECO stages' few clock buffer copies and 63 hold buffers raised the free-running clock power by
0.017 mW against the twelfth pass, and the partial ratio moved from 49.09% to 49.13%. The margin
under the limit is now 0.165 mW of standard-cell power at partial load. It rests on the clock
network as described above, and the join writer's shared root gate remains the fix in the design.

Routed and extracted: the release run
-------------------------------------

The power check of the release run (``runs/release_run.rst``: one ``make signoff`` from a clean
checkout at commit 3138b74, RTL 400da6e, which rebuilt the thirteenth pass's database) printed::

    power full     standard cells 19.0264 mW (internal 11.3838, switching 7.3401, leakage 0.3025), macros 21.3491 mW, 99.45% of pins annotated
    power partial  standard cells 9.3476 mW (internal 5.8121, switching 3.2246, leakage 0.3109), macros 19.7075 mW, 99.45% of pins annotated
    power idle     standard cells 1.8592 mW (internal 1.2064, switching 0.2941, leakage 0.3587), macros 1.2155 mW, 99.45% of pins annotated
    PASS power_idle_ratio: 9.77%
    PASS power_partial_ratio: 49.13%

These are the thirteenth pass's lines, and the run's ``reports/power/summary.rpt`` has the same
rows as the table quoted above for the thirteenth pass (for example standard cells 19.0283,
9.3490 and 1.8593 mW, join writer 1.7518, 1.5471 and 0.0930 mW). The margin under the partial-load
limit stays 0.165 mW.
