Crewel-DLP integration notes
============================

``dlp`` is a flat ASAP7 hard block that takes the fronthaul deframer's stream on its south edge,
expands and precodes four layers for 16 antennas, and sends the result to the IFFT on the same
edge. Its register ring and clock pins are on the north edge. The chip places four instances, two
per carrier. The function, clocks and floorplan are in the Crewel-DLP block plan, and the ports,
message formats and registers in the Crewel-DLP interface specification.

The block is signed off. Every figure below comes from the release 1.1 run: one unattended
``make signoff`` from a clean checkout at commit 0f469f0 (RTL 5c06172), which gave
``SIGNOFF PASS``, and in which every check of the project's own scripts passed. Its build folder
is called the release 1.1 build below, with the views in its ``views`` folder and the sign-off
report in ``build/signoff/dlp``. Each table names the file or check that produced it.

Release 1.1 changed these things that an integrator sees, against release 1.0 (commit 3138b74):

- The join writer's storage has its own root clock gate (``write_gate``, clock ``clk_write``), so
  there are six root gates.
- Every scan chain keeps its flops, its first and last flop and its length, but the order of the
  flops inside each chain changed. The chains are ordered again by clock leaf after the tree is
  built, which relinked 3,434 scan inputs in the release 1.1 run.
- The clock insertion delays changed, and the ``clk`` pin load rose from 11.15 to 15.49 fF at SS.
- The power figures changed. The partial-load ratio fell from 49.13% to 44.06%.

The outline, the pins, the supply straps and the chains' ports and lengths did not change.

Outline and pins
----------------

The outline was fixed at RTL freeze. All signal pins are 0.024 by 0.240 um rectangles on M5 at
the die edge, in the order of the committed pin files read from west to east
(``flow/pins_south.txt`` and ``flow/pins_north.txt``). The die and pins below are read from the
release 1.1 build's abstract (``views/dlp.lef``), positions as pin centres, and the core from the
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
the block's supply pins in the abstract (``views/dlp.lef`` of the release 1.1 build). The top-level
M9 or bump grid must land on every strap.

The drop is from sign-off's ``ir`` check in the release 1.1 run's sign-off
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
(66.28 mW at TT, of which 48.4 mW are SRAM macros counted at 3 mW each on top of their Liberty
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
``dlp_slow.lib``, ``dlp_typical.lib`` and ``dlp_fast.lib`` of the release 1.1 build.

.. list-table:: Clock insertion delay in the release 1.1 build's timing models, rise (ps)
   :header-rows: 1

   * - Corner
     - ``clk`` min
     - ``clk`` max
     - ``ring_clk`` min
     - ``ring_clk`` max
     - ``clk`` pin load (fF)
   * - SS 0.63 V 100 C
     - 96.8
     - 452.8
     - 163.0
     - 192.6
     - 15.49
   * - TT 0.7 V 25 C
     - 80.5
     - 347.9
     - 130.1
     - 153.0
     - 15.62
   * - FF 0.77 V 0 C
     - 71.5
     - 293.3
     - 111.5
     - 130.7
     - 15.82

The stream port registers sit on one balanced branch near the mean arrival, and the port budgets
below count from that mean, not from the pin.

Port budgets
------------

The specification gives the budget outside the block. The slack left is the worst of each
interface in the functional mode at SS with 5% OCV, from the netlist and SPEF views of the
release 1.1 build, read back by ``scripts/check_views.sh`` in its ``make signoff``. Hold at FF is
not in this table.

.. list-table:: Port budgets, view read-back in the release 1.1 run
   :header-rows: 1

   * - Interface
     - Budget outside (ps)
     - Setup slack left (ps)
     - Hold slack (ps)
   * - ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tvalid`` (in)
     - 330
     - 47.1
     - 52.6
   * - ``s_axis_tready`` (out)
     - 330
     - 175.2
     - 210.7
   * - ``m_axis_tdata``, ``tuser``, ``tlast``, ``tvalid`` (out)
     - 410
     - 66.6
     - 136.4
   * - ``m_axis_tready`` (in)
     - 410
     - 46.4
     - 72.7
   * - ``ring_in_data``, ``ring_in_valid``
     - 9,000
     - 10,817
     - 14.9
   * - ``ring_out_data``, ``ring_out_valid``
     - 9,000
     - 10,667
     - 180.0
   * - ``scan_in`` (functional mode)
     - 330
     - 199.7
     - 15.9
   * - ``scan_out`` (functional mode)
     - 330
     - 75.2
     - 193.5

Sign-off's ``slack`` check in the release 1.1 run finds no hold miss at any corner. The worst
endpoints in the functional mode have 14.9 ps at SS (``ring_in_data[5]``), 11.5 ps at TT and
4.9 ps at FF. At TT and FF the worst path runs from ``scan_in[7]`` into the scan input of the
``m_axis_tdata[122]`` port register. ``m_axis_tuser[5:4]`` are constant zero, because
``symbolId`` never exceeds 13.
In scan shift every port has a quarter of the 8 ns period outside the block.

Scan
----

Every functional flop is on a chain except the seven reset synchronizer flops, as
``make check-floorplan`` counts them in the release 1.1 run. Clock gates take ``scan_en`` on their
test enable, so all gates are open in shift. ``scan_en`` must be held low in the functional mode.
No chain mixes clocks, so there are no lockup latches, and both clocks run at 125 MHz in shift.

.. list-table:: Chains of the release 1.1 build (``reports/scan_chains.txt``)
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

The chains hold 13,792 flops. Their ports, lengths and first and last flops are those of release
1.0, and only the order inside each chain differs. Because the scan ports carry the deframer's
budget in the functional mode, the first and last flop of each chain count as port registers
there. Capture at speed and the test patterns are outside this block's deliverables.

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
(``scripts/power_ratios.sh``, the script of ``make check-power``) in the release 1.1 run's ``make
signoff``, and the full reports from ``make power-reports`` in the release 1.1 build's
``reports/power``.

.. list-table:: Power of the bench runs, release 1.1 run
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - Of full load
     - Limit
     - SRAM macros, Liberty (mW)
   * - ``full`` (four layers, all 137 PRBs)
     - 17.85
     - 100%
     -
     - 21.35
   * - ``partial`` (two layers on 69 of 137 PRBs)
     - 7.87
     - 44.06%
     - 50%
     - 19.71
   * - ``idle`` (configured, no traffic)
     - 1.48
     - 8.31%
     - 15%
     - 1.22

In the ``partial`` run the array falls to 37% of its full-load power, and the registers below the
array root gate to 33%, because the operand registers of the multiply-accumulate lanes load only
for an active layer on an enabled antenna. The clock tree does not fall as far. Its free-running
buffers take 0.92 mW in every run, and the branches below the join and output root gates keep 94%
and 102% of their full-load power. The clock network (buffers and gates) takes 3.48 mW, 44% of the
partial-load power. These shares are from ``reports/power/summary.rpt`` of the release 1.1 build.

The specification's limit for the ``partial`` run is 50% of full load, 8.93 mW in the release 1.1
run, which leaves a margin of 1.06 mW. Release 1.1 has its own target of at most 45% (8.03 mW),
and the margin under it is 0.167 mW. Clock power added in a later change raises both runs, so
about 2.1 mW of it would reach the limit and about 0.30 mW would reach the 45% target. The
sign-off command's own total for the ``full`` run in the release 1.1 run is 66.28 mW (its
``power`` check), with the macros at 3 mW each on top of their Liberty power.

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
     - Abstract, pins and obstructions as drawn (2.4 million shapes), VDD and VSS straps on M9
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

In the release 1.1 run the netlist and SPEF, timed with ``dlp_func.sdc`` at SS by the view
read-back, give a setup slack of +17.77 ps, against the flow's +17.8 ps in ``logs/6_final.log``.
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

The release 1.1 run's sign-off gives ``SIGNOFF PASS``. Its route has no violation, DRC (the deck on
88 of the die's 437 windows) and LVS pass, and slew and capacitance are within the library's limits
at every corner. Every port register is within 39.1 ps of the mean clock arrival at SS against
40.7 ps, and the worst clock pin slew is 47.0 ps at TT against 60 ps. Setup at SS has 17.8 ps of
margin.
