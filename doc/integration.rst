Crewel-DLP integration notes
============================

``dlp`` is a flat ASAP7 hard block that takes the fronthaul deframer's stream on its south edge,
expands and precodes four layers for 16 antennas, and sends the result to the IFFT on the same
edge. Its register ring and clock pins are on the north edge. The chip places four instances, two
per carrier. The function, clocks and floorplan are in the Crewel-DLP block plan, and the ports,
message formats and registers in the Crewel-DLP interface specification.

The figures below come from the release 1.4 run, ``make signoff-eco`` at commit 5f66387 on a copy
of the release 1.3 run's build folder. Release 1.4 is a metal-only ECO on release 1.3's final
database (commit d53a537, RTL 3ac3c05 with ``eco/acknowledge_rtl.patch``). The ECO's build folder,
``build/dlp_eco``, is called the release 1.4 build below, with the views in its ``views`` folder and
the sign-off report in ``build/signoff/dlp_eco``. Figures of the stages before the ECO, from
placement to the post-route hold stage, come from the release 1.3 build (``build/dlp``), whose
database the ECO kept but for its wires. Each table names the file or check that produced it. The
run's ``signoff run --record`` gave ``SIGNOFF PASS`` and ``signoff run --release`` passed on its
build folder. Of the project's own checks, every one passes except the idle power ratio at SS,
15.59% against 15%.

Release 1.4 changed these things that an integrator sees, against release 1.3:

- The configuration crossing answers every request of the ring once, also across a core reset,
  which no longer clears the acknowledge. When a core reset ends while the request that the core
  answered is still up, the core keeps the set that it took. The counter hold is stable in every
  ring cycle in which the ring may copy it, and the handshake keeps its round of six ring cycles.
  This is an RTL change (``eco/acknowledge_rtl.patch``), described in the Crewel-DLP interface
  specification. No port or register was added.
- At power-up ``rst_n`` must stay low until ``ring_clk`` has had one rising edge in reset and
  ``clk`` three more, as given under Clocks and resets.
- The layout changed in metal only. Eight nets were routed again, and one spare NAND2
  (``spare_c15_nand2_1``) was taken, which the spare list marks as taken. No cell was added,
  removed, moved or resized, and the clock tree, the pins and the outline are release 1.3's.
- The views were written again from the ECO's database. The timing models' clock insertion delays,
  the pins and the supply straps are those of release 1.3. The SDC views reference another register
  for the port budgets (under Views), which moved the port slacks in the view read-back by 2.2 ps.
  Sign-off's hold at FF is 7.3 ps, on a deframer input, against 7.9 ps.

Release 1.3 changed these things, against release 1.2 (commit 5be83f4):

- A symbol half whose reception time-out expires while messages are in reception closes once those
  messages are done, and no later message holds it open. This is an RTL change (3ac3c05),
  described in the Crewel-DLP interface specification. No port or register was added.
- The RTL change adds 15 flops, so the chains hold 13,807 flops, 873 or 874 on the ``clk`` chains
  (release 1.2 13,792 flops, 872 or 873).
- The leaf buffers of the clock tree, those that drive only registers, macros and leaf gates, are
  LVT (1,279 cells). The levels above them, the clock gates and the port branch stay SLVT, as the
  whole tree was in release 1.2.
- After the tree's timing repair a leakage stage moves cells with setup slack above 65 ps one
  threshold voltage up (SLVT to LVT, LVT to RVT), and takes a move back where a path drops below
  30 ps. Clock cells and port registers keep theirs. In this build it took the standard-cell leakage
  at SS from 1.49 to 1.05 mW on the tree stage's estimate (``logs/5_cts.log``), and left 4,658 of
  the 72,238 standard cells SLVT, 10,098 LVT and 57,482 RVT there.
- Power is quoted at SS 0.63 V 100 C, the corner of the specification's targets, because the power
  check and the power reports read the SS libraries. Release 1.2 quoted TT 0.7 V 25 C (full load
  17.69 mW, partial 43.73%, idle 8.08%), so its figures do not compare with those under Power.
- The clock insertion delays changed. At SS the ``clk`` arcs went from 89.4 and 458.6 ps to 95.6 and
  435.0 ps, and the ``clk`` pin load from 14.22 to 14.69 fF.
- Sign-off's total power for the ``full`` run fell from 66.13 to 66.06 mW at TT. The IR drop did not
  change.
- The spare cells were placed again with the new placement, the same 519 cells in 40 clusters
  (59.41 um2), and no row site is more than 29.4 um (Manhattan) from a spare flop, against 28.1 um
  in release 1.2. The leakage stage moved the 43 spare flops from LVT to RVT
  (``SDFHx1_ASAP7_75t_R``), as it does any cell with setup slack to spare that is not
  ``dont_touch``, so a metal-only change that uses one gets an RVT flop.

The outline, the pins, the supply straps, the chains' ports and the spare cells' count and mix of
functions did not change.

Outline and pins
----------------

The outline was fixed at RTL freeze. All signal pins are 0.024 by 0.240 um rectangles on M5 at
the die edge, in the order of the committed pin files read from west to east
(``flow/pins_south.txt`` and ``flow/pins_north.txt``). The die and pins below are read from the
release 1.4 build's abstract (``views/dlp.lef``), positions as pin centres, and the core from the
rows of its ``6_final.def``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 228.582 by 184.140 um (42,091 um2)
   * - Core
     - 226.422 by 181.980 um, inset 1.08 um on every side
   * - Aspect ratio of the core
     - 1.244
   * - Signal pins
     - 397 on M5, 342 south and 55 north
   * - Routing inside the block
     - M1 to M7 for signals, M8 and M9 for the power grid

.. list-table:: South edge, west to east (y = 0), from ``dlp.lef``
   :header-rows: 1

   * - Pins
     - Count
     - x range (um)
   * - ``s_axis_tdata[0]`` to ``[63]``
     - 64
     - 1.404 to 43.116
   * - ``s_axis_tkeep[0]`` to ``[7]``
     - 8
     - 43.788 to 48.396
   * - ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 3
     - 49.068 to 50.412
   * - ``m_axis_tdata[0]`` to ``[255]``
     - 256
     - 51.084 to 219.900
   * - ``m_axis_tuser[0]`` to ``[7]``
     - 8
     - 220.572 to 225.180
   * - ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - 3
     - 225.852 to 227.148

.. list-table:: North edge, west to east (y = 184.14), from ``dlp.lef``
   :header-rows: 1

   * - Pins
     - Count
     - x range (um)
   * - ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``
     - 3
     - 110.220 to 111.132
   * - ``ring_in_data[0]`` to ``[7]``
     - 8
     - 111.564 to 114.732
   * - ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``
     - 9
     - 115.212 to 118.860
   * - ``rst_n``, ``clk``, ``scan_en``
     - 3
     - 119.292 to 120.204
   * - ``scan_in[0]`` to ``[15]``
     - 16
     - 120.684 to 127.500
   * - ``scan_out[0]`` to ``[15]``
     - 16
     - 127.932 to 134.748

The output stream follows the IFFT's antenna and bit order, so the top level should route both
streams straight south without crossing. The block's M1 to M7 are fully used, and M8 and M9 hold
its grid, so no top-level signal should be routed over it.

Supplies and IR drop
--------------------

The grid ends in 21 M9 straps per rail, 1.6 um wide, running the height of the core
(y = 1.071 to 183.069 um) at a 10.8 um pitch, VSS 2 um west of each VDD strap. These straps are
the block's supply pins in the abstract (``views/dlp.lef`` of the release 1.4 build). The top-level
M9 or bump grid must land on every strap.

The drop is from sign-off's ``ir`` check in the release 1.4 run's sign-off
(``build/signoff/dlp_eco/report.json``):

.. list-table::
   :header-rows: 1

   * - Rail
     - Pin shapes
     - Static drop at full load
     - Share of the 2% limit
   * - VDD
     - 21 on M9
     - 0.787% (5.51 mV)
     - 39%
   * - VSS
     - 21 on M9
     - 0.646% (4.53 mV)
     - 32%

The analysis is static, with ideal supplies at the straps, at the bench's full-load power (66.06 mW
at TT, of which 48.4 mW are SRAM macros counted at 3 mW each on top of their Liberty power). The
worst point on both rails is the section table's macro. Because the drops of the levels add, the
chip's grid down to the M9 straps may take at most 1.21% on VDD and 1.35% on VSS. The figure rests
on the assumed macro power and is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
     - Relation
   * - ``clk``
     - 1,228.8 MHz (813.8 ps)
     - 125 MHz
     - Ten times the 122.88 MHz sample clock
   * - ``ring_clk``
     - 50 MHz (20 ns)
     - 125 MHz
     - Asynchronous to ``clk``, no phase relation needed
   * - ``rst_n``
     - asynchronous assertion, released through two ``clk`` flops
     - held inactive
     - Bounded by one ``clk`` period from the pin
   * - ``ring_rst_n``
     - asynchronous assertion, released through two ``ring_clk`` flops
     - held inactive
     - Bounded by one ``ring_clk`` period from the pin

Either reset may be asserted alone and in any order. While a domain is in reset its ports accept
nothing (``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid`` are low), and the core keeps
``s_axis_tready`` low until it holds a configuration set from the ring. At power-up both resets
must be asserted with both clocks running, and ``rst_n`` must stay low until ``ring_clk`` has had
one rising edge in reset and ``clk`` three after it, because the crossing's acknowledge has no core
reset and follows the ring's request. The configuration crosses
between the clocks inside the block through a four-phase handshake, so the top level needs no
constraint between ``clk`` and ``ring_clk`` beyond declaring them asynchronous.

The block's clock trees are built. The timing models give the insertion delay from each clock pin
to the registers, which the top-level tree should balance against. The table reads the rising
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs and the ``clk`` pin capacitance of
``dlp_slow.lib``, ``dlp_typical.lib`` and ``dlp_fast.lib`` of the release 1.4 build.

.. list-table:: Clock insertion delay in the release 1.4 build's timing models, rise (ps)
   :header-rows: 1

   * - Corner
     - ``clk`` min
     - ``clk`` max
     - ``ring_clk`` min
     - ``ring_clk`` max
     - ``clk`` pin load (fF)
   * - SS 0.63 V 100 C
     - 95.6
     - 435.0
     - 149.8
     - 192.3
     - 14.69
   * - TT 0.7 V 25 C
     - 79.0
     - 338.5
     - 120.0
     - 154.1
     - 14.82
   * - FF 0.77 V 0 C
     - 69.7
     - 284.4
     - 103.2
     - 133.0
     - 15.02

The stream port registers sit on a branch of their own along the south edge (39 cells, 23 leaves),
balanced to the mean arrival of all registers. Sign-off's ``clocks`` check puts every one of them
within 11.3 ps of that mean at SS, 7.6 ps at TT and 6.2 ps at FF, against a budget of 40.7 ps. The
port budgets below count from that mean, not from the pin.

Every SRAM macro takes its clock from a buffer of its own, hung on the tree net that brings its
clock about 100 ps ahead of the mean arrival of its unit's registers at SS. Where the unit's root
gate comes too late for that, the macros take a copy of the gate (``sram_gate_0`` to ``sram_gate_2``
in this build). On the tree stage's estimate (``reports/5_cts_sram_clocks.txt``) every macro's clock
arrives within 10.7 ps of its target at SS. Clock pin slew is mended by the tree stage, before
routing, and no clock net changes after routing. The ECO stage found its 3,235 clock nets unchanged
(``logs/6_2_eco.log``).

Port budgets
------------

The specification gives the budget outside the block. The slack left is the worst of each
interface in the functional mode at SS with 5% OCV, from the netlist and SPEF views, read back by
``scripts/check_views.sh`` in ``make signoff``. Hold at FF is not in this table.

.. list-table:: Port budgets, view read-back on the release 1.4 build
   :header-rows: 1

   * - Interface
     - Budget outside (ps)
     - Setup slack left (ps)
     - Hold slack (ps)
   * - ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tvalid`` (in)
     - 330
     - 52.5
     - 50.5
   * - ``s_axis_tready`` (out)
     - 330
     - 125.6
     - 228.3
   * - ``m_axis_tdata``, ``tuser``, ``tlast``, ``tvalid`` (out)
     - 410
     - 80.1
     - 131.1
   * - ``m_axis_tready`` (in)
     - 410
     - 61.5
     - 41.1
   * - ``ring_in_data``, ``ring_in_valid``
     - 9,000
     - 10,778
     - 31.9
   * - ``ring_out_data``, ``ring_out_valid``
     - 9,000
     - 10,551
     - 216.1
   * - ``scan_in`` (functional mode)
     - 330
     - 175.4
     - 52.2
   * - ``scan_out`` (functional mode)
     - 330
     - 74.2
     - 219.2

Sign-off's ``slack`` check, which times the routed database with its own extraction, gives 9.7 ps of
setup slack at SS and hold slack of 15.6, 15.9 and 7.3 ps at SS, TT and FF in both modes. The worst
hold at FF is a deframer input into its port register. The ECO's own timing of the final database
(``logs/6_final.log``) gives the same setup figure and 8.0 ps of hold at FF.
``m_axis_tuser[5:4]`` are constant zero, because ``symbolId`` never exceeds 13. In scan shift every
port has a quarter of the 8 ns period outside the block.

Scan
----

Every functional flop is on a chain except the reset synchronizer flops (``logs/4_2_scan.log`` puts
all 13,807 scan flops on exactly one chain; ``make check-floorplan`` counts 7 reset synchronizer
flops). The 43 spare flops are off the chains too, and their SE and SI are tied low. Clock gates
take ``scan_en`` on their test enable, so all gates are open in shift. ``scan_en`` must be held low
in the functional mode. No chain mixes clocks, so there are no lockup latches, and both clocks run
at 125 MHz in shift.

.. list-table:: Chains of the release 1.3 build (``reports/scan_chains.txt``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Ports
   * - 0 to 14
     - ``clk``
     - 874 on the odd chains and chain 14, 873 on the others
     - ``scan_in[n]`` to ``scan_out[n]``
   * - 15
     - ``ring_clk``
     - 704
     - ``scan_in[15]`` to ``scan_out[15]``

The chains hold 13,807 flops. Their ports are those of release 1.2, and the ``clk`` chains are one
flop longer each, because the RTL added 15 flops on the ``clk`` domain. The tree stage orders each
chain again by clock leaf after the tree is built. The order inside the chains is not compared with
release 1.2's. Because the scan ports carry the deframer's budget in the functional mode, the first
and last flop of each chain count as port registers there. Capture at speed and the test patterns
are outside this block's deliverables.

Spare cells and decap
---------------------

The block's base layers are kept for later changes, which are made in metal only, from spare cells.
Of the 40 clusters, 37 hold 12 cells and stand on a grid over the standard-cell area, one of them
added where a row site was farthest from a spare flop, and three larger ones of 25 cells stand at
the middle of the parser, the ring and the egress. Every cluster holds a spare flop. The spares take
0.14% of the core. The counts, area and distance are from ``make check-spares`` on the release 1.4
build, and the mix is from its ``views/dlp_spares.txt``. The ECO took one NAND2
(``spare_c15_nand2_1``), which the list marks as taken; the table counts it.

.. list-table:: Spare cells of the release 1.4 build
   :header-rows: 1

   * - Cell
     - Each grid cluster
     - Each larger cluster
     - Total
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 2
     - 43
   * - ``NAND2x1_ASAP7_75t_R``
     - 1
     - 2
     - 43
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     - 2
     - 43
   * - ``AND2x2_ASAP7_75t_R``
     - 1
     - 2
     - 43
   * - ``OR2x2_ASAP7_75t_R``
     - 1
     - 2
     - 43
   * - ``XNOR2x2_ASAP7_75t_R``
     - 1
     - 2
     - 43
   * - ``XOR2x2_ASAP7_75t_R``
     - 0
     - 1
     - 3
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 2
     - 43
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 2
     - 43
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 2
     - 43
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 4
     - 86
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 2
     - 43

``dlp_spares.txt`` is a hand-off view. It lists every spare by cluster, with its cell, the lower
left corner of its place in um and its orientation. It is written from the final database by the
same script as ``make check-spares``, which fails when a spare drives a net or is not fixed, when a
spare lies more than 10 um from its cluster's centre, or when a row site is more than 40 um from a
spare flop. A metal-only change lists the spares that it takes in its build's
``reports/spares_taken.txt``; the check then requires each of them to drive a cell and to have no
input left tied, and counts only free spare flops for the distance.

Every spare input is tied low through its cluster's tie cell, and every output but the tie cell's
is open. The tie nets are named ``spare_*_tie_lo_*``. The spare flops are not ``dont_touch``,
because the tree builder stops on a ``dont_touch`` flop, and their clock is tied low instead. A
metal-only change must clear ``dont_touch`` on the spare cells and the tie nets that it uses, as
``eco/acknowledge.tcl`` does. A spare flop that a change puts into use must join a scan chain in the
same change.

Decap goes in with the route stage, after its repair and before global routing. The route stage's
log (``logs/6_0_global_route.log`` of the release 1.3 build) gives 30,716 cells and 4,851.9 um2,
11.78% of the core area of 41,204.3 um2, with 13,180 of them within 1 um and one row of a clock
driver or a multiply-accumulate cell. The netlist view lists them (``decap_*``) without connections.

Register ring
-------------

The chip's ring runs through the nodes in the order in which their ``ring_out`` ports are wired to
the next node's ``ring_in``. A request is executed by the node that it reaches with ``hop`` 0,
so the controller addresses the ``n``-th node after it with ``hop = n``. The packet format and the
register map are in the Crewel-DLP interface specification, section "Register ring".

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Note
   * - Find the order
     - Read ``ID`` (0x00) with ``hop`` 0, 1, 2 and so on
     - Every ``dlp`` node answers 0x444C5001
   * - Write the set
     - Write 0x10 to 0x18 of one node
     - Goes to the staging set, no effect on traffic
   * - Commit
     - Write 1 to ``COMMIT`` (0x01)
     - The whole set moves at once
   * - Confirm
     - Poll ``STATUS`` (0x02) bit 0
     - Set once the core has taken the set; it applies from the next slot's first C-plane message
   * - Monitor
     - Read ``ERRORS_0`` and ``ERRORS_1`` (0x20, 0x21)
     - Copies refreshed by every handshake

Each byte leaves a node two ``ring_clk`` cycles after it arrived, so a packet through ``k`` nodes is
delayed by ``2k`` cycles. A ring reset returns one node's registers to their reset values, which
reach its core with the next handshake.

Power
-----

Power is computed at SS 0.63 V 100 C on the routed netlist with the flow's extraction, from the
bench's ``full``, ``partial`` and ``idle`` runs at 813.8 ps. At this corner leakage is at its
highest. Standard-cell figures exclude the SRAM macros, whose Liberty power is typical only. The figures are from the power check's script
(``scripts/power_ratios.sh``, the script of ``make check-power``) in ``make signoff``, and the
full reports from ``make power-reports`` in the build's ``reports/power``. The spare cells' pins
are counted as held at 0, since their inputs are tied low and their outputs open.

.. list-table:: Power of the bench runs at SS, release 1.4 build
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - Of which leakage (mW)
     - Of full load
     - Limit
     - SRAM macros, Liberty (mW)
   * - ``full`` (four layers, all 137 PRBs)
     - 15.50
     - 1.17
     - 100%
     -
     - 21.35
   * - ``partial`` (two layers on 69 of 137 PRBs)
     - 7.48
     - 1.21
     - 48.28%
     - 50%
     - 19.71
   * - ``idle`` (configured, no traffic)
     - 2.42
     - 1.42
     - 15.59%
     - 15%
     - 1.22

The split by unit, class and clock branch is in ``reports/power/summary.rpt`` of the build.

The specification's limits are 50% of full load for the ``partial`` run and 15% for the ``idle``
run. The ``idle`` run is 0.59 points over its limit, and leakage is 59% of it. An integrator that
budgets the block's idle power at SS must take the 2.42 mW above, not 15% of full load. The 45% target for the ``partial`` run that releases 1.1 and 1.2 held was set at TT and does
not apply to figures at SS.

The sign-off command's own total for the ``full`` run, which its ``power`` check computes from its
own bench run at TT with the macros at 3 mW each on top of their Liberty power, is 66.06 mW, of
which 48.42 mW are macros.

Views
-----

``make views`` writes the hand-off views into ``build/dlp/views`` from the final routed database,
one corner per OpenROAD session. ``make check-views`` loads each one with a tool that uses it and
fails when a view does not load or disagrees with the others.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
     - Read back by
   * - ``dlp.gds``
     - Layout streamed from the DEF with the kit's cell layouts
     - all
     - KLayout: top cell ``dlp``, shapes on M1 to M7, a label for every port, VDD and VSS on M9
   * - ``dlp.lef``
     - Abstract, pins and obstructions as drawn (2.5 million shapes), VDD and VSS straps on M9
     - all
     - OpenROAD with the kit's technology and cell LEFs
   * - ``dlp_slow.lib``, ``dlp_typical.lib``, ``dlp_fast.lib``
     - Timing model of the functional mode, with arcs from the port registers
     - SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C
     - OpenROAD beside the kit's library of the same corner, pins checked against the LEF
   * - ``dlp.v``
     - Routed netlist without supply connections
     - all
     - OpenSTA in OpenROAD, linked against the kit
   * - ``dlp.spef``
     - Parasitics of the flow's extraction
     - one extraction for all corners
     - OpenSTA, with the netlist
   * - ``dlp_func.sdc``, ``dlp_shift.sdc``
     - Constraints of each mode, standing alone, in ps and fF
     - all
     - OpenSTA, with the netlist and SPEF
   * - ``dlp_spares.txt``
     - Spare cells by cluster, with cell, place and orientation
     - all
     - None, it is written by the script of ``make check-spares``

``make check-views`` loaded every view on the release 1.4 build and passed: the netlist with the
SPEF gives 9.66 ps of setup slack at SS in the functional mode, 0.04 ps from the flow's 9.7 ps, and
the Liberty views give a ``clk`` latency of 435.0, 338.5 and 284.4 ps at slow, typical and fast. The
abstract holds 2.53 million obstruction shapes (``views/dlp.lef``). The 43 spare flops have their
clock tied low, so a top-level run that loads the netlist with ``dlp_func.sdc`` will report their
clock pins as unclocked, and they need no clock.

The port budgets in the SDC views refer to the register nearest the mean clock arrival by
``-reference_pin``, so they stay valid only with this netlist. In the release 1.4 build that is
``array.u_egress.m_axis_tdata[213]_reg/CLK``. The ECO's new wires moved the mean by 0.007 ps, and
the nearest pin with it from one 2.2 ps away, so every port slack in the table above moved by
2.2 ps against release 1.3.

The timing models are written from the functional constraints without driving cells, because a
driving cell on the clock pin would be counted into every arc and the top level adds its own
drivers. They carry no OCV derate and no load on the outputs, and the top level applies its own.
Setup and hold arcs are single values, so they do not follow the input slew.

Estimates and open points
-------------------------

The SRAM macros have typical Liberty views only. These figures therefore rest on them and are
estimates:

- Every timing figure at SS and FF on a path through a macro. The constraints derate the macros
  by 10% for this.
- The macro power in the power table and in the sign-off total.
- The IR drop and its share of the limit, which take 3 mW per macro as the specification assumes.

The kit has no layout for the SRAM macros, so ``dlp.gds`` holds them as empty cells, and the
macro layouts must be merged before chip DRC and LVS.

The release 1.4 run's ``signoff run signoff/dlp_eco.toml --record`` gave ``SIGNOFF PASS`` (28 passed,
6 not applicable, the lock among them because the ECO's sign-off runs in the patched copy), and
``--release`` passed with 29. Setup has 9.7 ps of margin at SS and hold 7.3 ps at FF, the worst
clock pin slew is 46.6 ps at TT against 60 ps, the ECO's route ended at 0 violations, and its
``frozen`` check found the ports, clock tree, placement, base layers, pins and outline of release
1.3 unchanged.
