Crewel-DLP integration notes
============================

``dlp`` is a flat ASAP7 hard block that takes the fronthaul deframer's stream on its south edge,
expands and precodes four layers for 16 antennas, and sends the result to the IFFT on the same
edge. Its register ring and clock pins are on the north edge. The chip places four instances, two
per carrier. The function, clocks and floorplan are in the Crewel-DLP block plan, and the ports,
message formats and registers in the Crewel-DLP interface specification.

The figures below come from the release 1.2 run: one unattended ``make signoff`` from a clean
checkout at commit 5be83f4 (RTL 5c06172). Its build folder is called the release 1.2 build below,
with the views in its ``views`` folder and the sign-off report in ``build/signoff/dlp``. Each
table names the file or check that produced it.

The ``make signoff`` of that run gave ``SIGNOFF FAIL`` on ``faults`` alone, and two of the
project's own checks failed, because the view read-back refused the spare flops as unclocked
registers and the power bench could not simulate the port branch's larger clock gates or count
the spare cells' pins. The two scripts were fixed (commits 5c7f838 and 7da28ab) and run again on
the same build folder, as was ``signoff run --record``, which then gave ``SIGNOFF PASS``. Every
table below is from that build; a clean ``make signoff`` on the final commit has not been run yet.

Release 1.2 changed these things that an integrator sees, against release 1.1 (commit 0f469f0):

- The 342 stream port registers have a clock branch of their own, built by the tree stage along
  the south edge. It has 39 cells and 23 leaves: a root buffer (``port_clock_root``), 15 trunk
  buffers (``port_clock_buffer_*``), nine leaf buffers (``port_clock_leaf_*`` and
  ``port_clock_inner_*``), and the two gates that clock only port registers (``_102374_`` and
  ``_101841_``) with 12 copies of them in the segments (``port_clock_gate_*``). Every port
  register is within 13.6 ps of the mean clock arrival at SS, against 39.1 ps in release 1.1.
- The output window's two macros and the four join macros take a copy of their unit's root gate
  (``sram_gate_0`` and ``sram_gate_1``). On the tree stage's estimate
  (``reports/5_cts_sram_clocks.txt``) their clock arrives within 12 ps of its target at SS, 100 ps
  ahead of their unit's registers. In release 1.1 it was 36 to 131 ps late.
- Clock pin slew is mended by the tree stage, before routing, and no clock net changes after
  routing. The ECO stage found its 3,247 clock nets unchanged, and the worst clock pin slew at
  sign-off is 46.0 ps at TT, against 47.0 ps in release 1.1.
- The block holds 519 spare cells in 40 clusters for metal-only changes, 59.41 um2 in all, and no
  row site is more than 28.1 um (Manhattan) from a spare flop. Their list is a new hand-off view,
  ``views/dlp_spares.txt``. The spare gates, the tie cells and the tie nets are ``dont_touch``,
  and a metal-only change must clear that on the spares that it uses. The spare flops are off the
  scan chains, with SE and SI tied low. The mix is under Spare cells and decap.
- Decap cells fill 11.95% of the core area. The kit's Liberty has no decap cell, so no power,
  leakage or capacitance figure counts them.
- The clock insertion delays changed, and the ``clk`` pin load fell from 15.49 to 14.22 fF at SS.
- The order inside scan chain 4 changed. The other chains are as in release 1.1.
- Sign-off's total power for the ``full`` run fell from 66.28 to 66.13 mW. The IR drop did not
  change.

The outline, the pins, the supply straps and the chains' ports, lengths, flops and ends did not
change.

Outline and pins
----------------

The outline was fixed at RTL freeze. All signal pins are 0.024 by 0.240 um rectangles on M5 at
the die edge, in the order of the committed pin files read from west to east
(``flow/pins_south.txt`` and ``flow/pins_north.txt``). The die and pins below are read from the
release 1.2 build's abstract (``views/dlp.lef``), positions as pin centres, and the core from the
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
the block's supply pins in the abstract (``views/dlp.lef`` of the release 1.2 build). The top-level
M9 or bump grid must land on every strap.

The drop is from sign-off's ``ir`` check in the release 1.2 run's sign-off
(``build/signoff/dlp/report.json``):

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
     - 0.647% (4.53 mV)
     - 32%

The analysis is static, with ideal supplies at the straps, at the bench's full-load power
(66.13 mW at TT, of which 48.4 mW are SRAM macros counted at 3 mW each on top of their Liberty
power). The worst point on both rails is the section table's macro. Because the drops of the
levels add, the chip's grid down to the M9 straps may take at most 1.21% on VDD and 1.35% on
VSS. The figure rests on the assumed macro power and is an estimate.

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
``s_axis_tready`` low until it holds a configuration set from the ring. The configuration crosses
between the clocks inside the block through a four-phase handshake, so the top level needs no
constraint between ``clk`` and ``ring_clk`` beyond declaring them asynchronous.

The block's clock trees are built. The timing models give the insertion delay from each clock pin
to the registers, which the top-level tree should balance against. The table reads the rising
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs and the ``clk`` pin capacitance of
``dlp_slow.lib``, ``dlp_typical.lib`` and ``dlp_fast.lib`` of the release 1.2 build.

.. list-table:: Clock insertion delay in the release 1.2 build's timing models, rise (ps)
   :header-rows: 1

   * - Corner
     - ``clk`` min
     - ``clk`` max
     - ``ring_clk`` min
     - ``ring_clk`` max
     - ``clk`` pin load (fF)
   * - SS 0.63 V 100 C
     - 89.4
     - 458.6
     - 165.4
     - 193.6
     - 14.22
   * - TT 0.7 V 25 C
     - 73.5
     - 356.3
     - 131.5
     - 153.9
     - 14.35
   * - FF 0.77 V 0 C
     - 64.6
     - 298.9
     - 111.3
     - 131.5
     - 14.55

The stream port registers sit on a branch of their own, balanced to the mean arrival of all
registers. Sign-off's ``clocks`` check in the release 1.2 run puts every one of them within
13.6 ps of that mean at SS, 11.5 ps at TT and 10.6 ps at FF. The port budgets below count from
that mean, not from the pin.

Port budgets
------------

The specification gives the budget outside the block. The slack left is the worst of each
interface in the functional mode at SS with 5% OCV, from the netlist and SPEF views, read back by
``scripts/check_views.sh`` in ``make signoff``. Hold at FF is not in this table.

.. list-table:: Port budgets, view read-back on the release 1.2 build
   :header-rows: 1

   * - Interface
     - Budget outside (ps)
     - Setup slack left (ps)
     - Hold slack (ps)
   * - ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tvalid`` (in)
     - 330
     - 55.1
     - 50.4
   * - ``s_axis_tready`` (out)
     - 330
     - 193.9
     - 211.4
   * - ``m_axis_tdata``, ``tuser``, ``tlast``, ``tvalid`` (out)
     - 410
     - 99.9
     - 111.2
   * - ``m_axis_tready`` (in)
     - 410
     - 40.5
     - 47.6
   * - ``ring_in_data``, ``ring_in_valid``
     - 9,000
     - 10,814
     - 15.6
   * - ``ring_out_data``, ``ring_out_valid``
     - 9,000
     - 10,672
     - 184.8
   * - ``scan_in`` (functional mode)
     - 330
     - 190.6
     - 38.5
   * - ``scan_out`` (functional mode)
     - 330
     - 105.9
     - 191.7

Sign-off's ``slack`` check, which times the routed database rather than the views, gives every
output of the release 1.2 run at least 99.9 ps of setup slack (``m_axis_tvalid``) and 111.2 ps of
hold slack (``m_axis_tuser[1]``) at SS, both on the IFFT stream, against 66.6 and 136.4 ps in the
release 1.1 run. It finds no hold miss at any corner. The worst endpoints in the functional mode
have 15.2 ps at SS, 9.7 ps at TT and 5.5 ps at FF, and none of them is at a port, so every input
port has at least these margins. At SS the worst path runs from the output window's macro into a
register of the egress, so that figure is an estimate. At TT and FF it is a scan link inside the
parser's slot configuration. ``m_axis_tuser[5:4]`` are constant zero, because ``symbolId`` never
exceeds 13. In scan shift every port has a quarter of the 8 ns period outside the block.

Scan
----

Every functional flop is on a chain except the seven reset synchronizer flops, as
``make check-floorplan`` counts them in the release 1.2 run. The 43 spare flops are off the chains
too, as the scan flush of the final netlist counts them, and their SE and SI are tied low. Clock
gates take ``scan_en`` on their test enable, so all gates are open in shift. ``scan_en`` must be
held low in the functional mode. No chain mixes clocks, so there are no lockup latches, and both
clocks run at 125 MHz in shift.

.. list-table:: Chains of the release 1.2 build (``reports/scan_chains.txt``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Ports
   * - 0 to 14
     - ``clk``
     - 873 on the odd chains and chain 14, 872 on the others
     - ``scan_in[n]`` to ``scan_out[n]``
   * - 15
     - ``ring_clk``
     - 704
     - ``scan_in[15]`` to ``scan_out[15]``

The chains hold 13,792 flops. Their ports, lengths, flops and first and last flops are those of
release 1.1. The tree stage orders each chain again by clock leaf after the tree is built, and
the order inside chain 4 changed in 313 of its 872 places. The other fifteen chains keep release
1.1's order. Because the scan ports carry the deframer's budget in the functional mode, the first
and last flop of each chain count as port registers there. Capture at speed and the test patterns
are outside this block's deliverables.

Spare cells and decap
---------------------

The base layers of release 1.2 are kept for later changes, which are made in metal only, from
spare cells. Of the 40 clusters, 37 stand on a grid over the standard-cell area, and three larger
ones stand at the middle of the parser, the ring and the egress. Every cluster holds a spare flop.
The spares take 0.14% of the core. The counts, area and distance are from ``make check-spares``
in the release 1.2 run, and the mix from the release 1.2 build's ``views/dlp_spares.txt``.

.. list-table:: Spare cells of the release 1.2 build
   :header-rows: 1

   * - Cell
     - Each grid cluster
     - Each larger cluster
     - Total
   * - ``SDFHx1_ASAP7_75t_L``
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
spare flop.

Every spare input is tied low through its cluster's tie cell, and every output but the tie cell's
is open. The tie nets are named ``spare_*_tie_lo_*``. The spare flops are not ``dont_touch``,
because the tree builder stops on a ``dont_touch`` flop, and their clock is tied low instead. A
metal-only change must clear ``dont_touch`` on the spare cells and the tie nets that it uses. A
spare flop that a change puts into use must join a scan chain in the same change.

Decap goes in with the route stage, after its repair and before global routing. The route stage's
log (``logs/6_0_global_route.log`` of the release 1.2 build) gives 31,002 cells and 4,924.0 um2,
11.95% of the core area of 41,204.3 um2, with 13,135 of them within 1 um and one row of a clock
driver or a multiply-accumulate cell. The netlist view lists them (``decap_*``) without
connections.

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

Power is computed at TT 0.7 V 25 C on the routed netlist with the flow's extraction, from the
bench's ``full``, ``partial`` and ``idle`` runs at 813.8 ps. Standard-cell figures exclude the SRAM
macros, whose Liberty power is typical only. The figures are from the power check's script
(``scripts/power_ratios.sh``, the script of ``make check-power``) in ``make signoff``, and the
full reports from ``make power-reports`` in the build's ``reports/power``.

Release 1.2's port branch adds a trunk on the free clock, which runs in every workload, and the
spare cells add their leakage. The spare cells' pins are counted as held at 0, since their inputs
are tied low and their outputs open.

.. list-table:: Power of the bench runs, release 1.2 build
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - Of full load
     - Limit
     - SRAM macros, Liberty (mW)
   * - ``full`` (four layers, all 137 PRBs)
     - 17.69
     - 100%
     -
     - 21.35
   * - ``partial`` (two layers on 69 of 137 PRBs)
     - 7.74
     - 43.73%
     - 50%
     - 19.71
   * - ``idle`` (configured, no traffic)
     - 1.43
     - 8.08%
     - 15%
     - 1.22

In the ``partial`` run the array falls to 37% of its full-load power, and the registers below the
array root gate to 33%, because the operand registers of the multiply-accumulate lanes load only
for an active layer on an enabled antenna. The clock tree does not fall as far. Its free-running
buffers, the port branch's trunk among them, take 0.86 mW in every run, and the branches below the
join and output root gates keep 94% and 102% of their full-load power. The clock network (buffers
and gates) takes 3.40 mW, 44% of the partial-load power. These shares are from
``reports/power/summary.rpt`` of the release 1.2 build.

The specification's limit for the ``partial`` run is 50% of full load, 8.84 mW in the release 1.2
build, which leaves a margin of 1.11 mW. Releases 1.1 and 1.2 hold a target of at most 45%
(7.96 mW), and the margin under it is 0.224 mW. Clock power added in a later change raises both
runs, so about 2.2 mW of it would reach the limit and about 0.41 mW would reach the 45% target.

The sign-off command's own total for the ``full`` run, which its ``power`` check computes from its
own bench run, was read again. It is 66.13 mW in the release 1.2 run, against 66.28 mW in release
1.1, with the macros at 3 mW each on top of their Liberty power.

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
     - Abstract, pins and obstructions as drawn (2.6 million shapes), VDD and VSS straps on M9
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

On the release 1.2 build every view passes its read-back. Loaded with the netlist,
``dlp_func.sdc`` leaves 43 register clock pins unclocked, those of the spare flops, whose clock is
tied low; the read-back accepts unclocked pins only where every one is a spare flop's ``CLK``. The
netlist and SPEF give 12.83 ps of setup slack at SS in the functional mode, against the flow's
+12.8 ps in ``logs/6_final.log``, and 5,576.37 ps of setup slack and 16.66 ps of hold slack at SS in
the shift mode. A top-level run that loads the netlist with ``dlp_func.sdc`` will report the same
43 pins, and they need no clock.

The port budgets in the SDC views refer to the register nearest the mean clock arrival by
``-reference_pin``, so they stay valid only with this netlist.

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

The release 1.2 build's sign-off, run again after the fix of two of the project's own checks,
gives ``SIGNOFF PASS``. Its route has no violation, DRC (the deck on 88 of the die's 437 windows)
and LVS pass, and slew and capacitance are within the library's limits at every corner. Every port
register is within 13.6 ps of the mean clock arrival at SS against 40.7 ps, and the worst clock pin
slew is 46.0 ps at TT against 60 ps. Setup at SS has 12.8 ps of margin and hold at FF 5.5 ps.
A ``make signoff`` from a clean checkout of the final commit is still to be run.
