Crewel-DLP block plan
=====================

Crewel-DLP is the downlink U-plane expander and precoder of a 16-antenna O-RAN radio unit. It sits
between the fronthaul deframer and the IFFT. It takes C-plane and U-plane eCPRI messages on a 64-bit
AXI4-Stream, stores the section parameters and beam weights of each slot, joins the four layers of every
resource element (RE), expands the modulation-compressed constellation points, multiplies them by the
section's beam weights and sends 16 antennas of 16-bit I/Q to the IFFT on a 256-bit AXI4-Stream. The
chip has four instances, two per 100 MHz carrier, each serving half of the PRBs.

The block is hardened flat in ASAP7 as the level ``dlp`` with a 1,228.8 MHz core clock. The formats of
the messages, the ports and the ring registers are given in the interface specification
(``doc/interface.rst``). This note covers the function, the schedule, the memories, the clocks and
resets, and the floorplan, and derives the main sizes.

Function
--------

We handle the subset of the O-RAN control, user and synchronization plane specification that a
beamforming radio unit with modulation compression needs:

- C-plane section type 1, with extension 1 (beamforming weights, block floating point, 8-bit
  mantissas and one 4-bit exponent per beam) and extension 4 (modulation compression parameters).
  Other extensions are skipped by their length.
- U-plane messages whose sections carry modulation-compressed REs of ``udIqWidth`` 1 to 4 bits per
  component (QPSK to 256QAM), with the width taken from the C-plane message.
- 30 kHz subcarrier spacing, so a slot holds 14 symbols and ``slotId`` is 0 or 1.

Each eAxC is mapped to one of four layers by the configuration. For every RE of a symbol and every
antenna ``a``, the block computes

.. math::

   y_a = \mathrm{sat}_{16}\Big(\mathrm{rnd}\big(\sum_{l \in \mathrm{active}} s_l \, w_{a,l},\; k_a\big)\Big)

where ``s_l`` is the expanded symbol of layer ``l``, ``w_{a,l}`` the 12-bit complex weight of the
layer's beam for antenna ``a`` and ``k_a`` the antenna's gain shift. ``rnd(x, k)`` divides by
``2^k`` and rounds to nearest with ties away from zero; ``sat_n`` clamps to the signed ``n``-bit range.
The real and the imaginary part are rounded and saturated separately. Every rounding in the block
uses this rule, and the reference model in ``model/dlp_model.py`` matches the RTL bit for bit.

Weight expansion
   A weight component is ``sat12(rnd(M * 2^e, 4))`` for an 8-bit mantissa ``M`` and exponent ``e``.

Symbol expansion
   A code ``c`` of ``n`` bits becomes ``x = 2c + csf``, which puts the points on odd values when the
   constellation shift flag is set. With the scaler's 11-bit mantissa ``m`` and 4-bit exponent ``e``,
   the component is ``sat12(rnd(x * m, n + e))``.

A layer is active for an RE when a received U-plane run of that layer covers the RE's PRB, the run's
section has weights and the layer is mapped. Inactive layers contribute nothing. An RE with no active
layer, and every disabled antenna, is sent as zero.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Section parser
     - Registers the deframer stream at the pins, checks the headers, maps the eAxC to a layer and
       splits C-plane from U-plane. Allocates section and beam rows, writes the section table, passes
       extension 1 to the weight loader and U-plane sections to the join writer. It keeps the slot
       configuration copies.
   * - Weight loader
     - Expands one beam of 16 antennas to 12-bit I/Q and writes it to both weight-table macros.
   * - Join writer
     - Unpacks U-plane REs into 8-bit slots, merges them into one open word per layer and symbol half,
       and keeps a run list per layer and half. Closes a half when every mapped layer is complete or
       the reception time-out has expired.
   * - Join reader
     - Walks the closed halves in the order they were opened, reads one join-buffer word per RE,
       fetches section parameters one RE ahead and reloads a layer's weight slice at every section
       change and at the start of a symbol.
   * - Expanders (4)
     - One per layer. Apply the constellation shift and the section's scaler.
   * - Active-weight register
     - 1,536 flops (16 antennas, 4 layers, 24 bits), one slice next to each MAC.
   * - Precoding array
     - ``NUM_MAC`` complex multiply-accumulates. Each sums the four layers of one antenna serially,
       then shifts, rounds and saturates.
   * - Output window
     - 128 REs of all 16 antennas, read two beats per RE onto the IFFT stream.
   * - Ring node
     - ``ring_clk`` domain. Forwards ring packets, serves register accesses, holds the configuration
       and the error counters, and moves the committed set to the core.

Schedule and sizing
-------------------

Each RE takes ``64 / NUM_MAC`` cycles. We build ``NUM_MAC = 4``, which gives 16 cycles per RE. In
group ``g`` of four cycles the array computes antennas ``4g`` to ``4g + 3`` and steps through layers 0
to 3, so one expanded symbol is broadcast to all MACs in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Core clock period
     - 813.8 ps
   * - REs of one half carrier (137 PRBs)
     - 1,644
   * - Symbol period at 30 kHz
     - 35.71 us, 43,886 cycles
   * - Read-out of one symbol at 16 cycles per RE
     - 26,304 cycles (60% of the symbol period)
   * - Throughput
     - 76.8 M RE/s, 1.67 times the 46.0 M RE/s of half a carrier
   * - Input at full load (four layers, 256QAM)
     - 6,576 bytes per symbol, 1.9% of the stream's capacity
   * - Unpacking at one RE per cycle plus one cycle per payload beat (eight REs in nine cycles at
       256QAM), with eight cycles per section for the header checks and the run append
     - 2,295 cycles for a section of 170 PRBs (2,040 REs in 255 beats). 7,530 to 7,600 cycles for a
       symbol at full load in 16 to 24 sections, 17% of the symbol period

``NUM_MAC`` accepts 4 and 8 only, and elaboration fails for other values. With five to seven MACs a
group's results straddle the output window's four-antenna words, which the macros cannot merge because
they have no write mask, and five and seven buy no throughput over four and six.

The weights of layer ``l`` are last used at cycle ``4(G - 1) + l`` of an RE (``G = 16 / NUM_MAC``
groups) and first used at cycle ``l`` of the next, so layer ``l``'s slice is rewritten in that
three-cycle gap from one weight-table read. The register is selected by multiplexers and never
rotated, so it toggles only on reloads.

Reader time slots
~~~~~~~~~~~~~~~~~

Phase 0 of an RE frame is the cycle in which the join-buffer read is presented. The reader's table
accesses take fixed phases, and the parser and the weight loader write in the others.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Phase of the frame
   * - Join-buffer read (all four layer macros, one address)
     - 0
   * - Section-table read for layer ``l`` of the next RE
     - ``4 + l``, only when the layer's run changes
   * - Weight-table read for layer ``l``
     - ``2 + l`` of the RE that starts the new run
   * - Weight-slice load for layer ``l``
     - edge ending phase ``3 + l``, inside the layer's gap

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Edge 0 is the clock edge at which the join buffer samples the read. An RE's first antenna result
must be in the output window at most 15 cycles later.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 1
     - RE slot selected from the 128-bit word and registered
   * - 2 to 4
     - Expander: unpack and constellation shift, scaler multiply, round and saturate to 12 bits
   * - 5
     - Layer select into one operand register per MAC (the broadcast)
   * - 6, 7
     - Complex multiply: partial products compressed to carry-save sums, then one carry-propagate add each
   * - 8 to 11
     - Accumulate layers 0 to 3
   * - 12, 13
     - Gain shift, then round and saturate
   * - 14
     - Output-window write

The latency is 14 cycles. One cycle is held in reserve for a repeater stage that the floorplan may
need. The accumulator's add-and-clear loop holds only the clear select and the adder. A 12 by 12
complex product does not fit one stage: after flop overheads, 25 ps of uncertainty and the 5%
derate, about 620 ps of logic remain per stage at the slow corner, and one partial-product tree with a
full carry-propagate add needs about 800 ps, so the product is split after the carry-save stage.

The accumulator holds 27 bits per component: a product of two 12-bit values needs 24 bits, the
difference of two products 25, and the sum of four layers 27.

Memories
--------

All macros are single-port. Their Liberty views are typical only, so timing derates them by 10%, and
figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Memory
     - Macro
     - Count
     - Organisation
   * - Section table
     - ``fakeram7_128x64``
     - 1
     - 64 rows per slot parity. Rows are allocated in arrival order; the keys (layer, sectionId,
       width) sit in flops, the parameters in the macro.
   * - Weight table
     - ``fakeram7_64x256``
     - 2
     - 32 beams per slot parity, allocated in arrival order with the full beamId in flops. Antennas
       0 to 7 in one macro, 8 to 15 in the other, 192 of 256 bits used.
   * - Join buffer
     - ``fakeram_256x128``
     - 4
     - One per layer: two symbol halves of 2,048 RE slots of 8 bits (half a carrier is at most 1,644 REs).
   * - Output window
     - ``fakeram_256x128``
     - 2
     - Word = four antennas of one RE. Antennas 0 to 3 and 8 to 11 in one macro, 4 to 7 and 12 to 15
       in the other, so that one beat reads both macros at one address.

Each macro has one owner that arbitrates it. The join reader's reads win over the join writer's
writes, the reader's section and weight fetches win over the parser's and the loader's writes, and the
array's writes win over the egress reads. The losing request waits in a local buffer and is retried.

Slots and tables
~~~~~~~~~~~~~~~~

C-plane messages lead their U-plane data, so the next slot's C-plane arrives while the last symbols of
the current slot are still in the join buffer. The tables are therefore banked by slot parity. The
first C-plane message of a new slot clears that parity's rows and copies the latest configuration
into the parity's configuration copy, which then serves all of that slot's C-plane, U-plane and
output processing. U-plane data whose slot differs from its parity's current slot is dropped and
counted, so entries from two slots earlier are never used.

Rows are allocated in arrival order, so any 64 sections and 32 beams per slot fit whatever their
identifiers are. A section row records the beam row that it uses. A layer's weight slice is reloaded
at every section change and at the start of every symbol, so a beam that keeps its beamId but changes
its weights in the next slot is picked up.

We assume that slot ``n`` has left the join buffer before the C-plane of slot ``n + 2`` arrives. The
read-out takes 60% of a symbol period, so the join buffer holds at most two symbols, far less than a
slot.

Join buffer and input flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each layer and each symbol half has its own open word, PRB position and run list of eight entries.
A run records the first PRB, the PRB count and the section row of one received U-plane section.
Sections of one layer within a symbol must arrive in increasing PRB order; a word shared by two
sections is completed in the open word and written once. REs outside every run are inactive, so a
lost message shows as a missing layer and not as stale data.

``s_axis_tready`` falls only while the parser's or the writer's own buffers are full, never while
waiting for the reader, so a delayed layer can always reach its half. A message for a symbol that finds
no free half, or whose half is already closed, is dropped and counted. The reception time-out runs
only while ``s_axis_tready`` is high.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 1,228.8 MHz
     - Core, ten times the 122.88 MHz sample clock
   * - ``ring_clk``
     - 50 MHz
     - Register ring, asynchronous to ``clk``
   * - both, scan shift
     - 125 MHz
     - Mode ``shift``

The configuration is written into ring-side staging registers and moved as one complete set by the
commit register. A four-phase handshake runs continuously: the ring side holds the committed set
while its request is up, and the core copies it on the synchronized request and returns its error
counters with the acknowledge. The acknowledge falls only with the request, never in a core reset, so
each request is answered once and the counter hold stays stable while the ring copies it. The core
therefore always holds a complete set, keeps the one that it answered through a core reset or gets
the next one by itself, and keeps ``s_axis_tready`` low until it has one.

Each reset is asserted asynchronously and released through a two-flop synchronizer. The rest of each
domain is reset synchronously, because the ASAP7 scan flops have no asynchronous reset. While a domain
is in reset, its ports accept nothing: ``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid``
are low.

- A core reset alone clears the tables, the halves, the window and the error counters. Messages and
  REs in flight are lost. The ring keeps its registers and sends the committed set again.
- A ring reset alone returns the ring registers to their reset values. The core keeps running with
  its latest set until the next handshake brings the reset values, which take effect at the next
  slot's first C-plane message.
- A ring node released in mid-packet ignores the ring until ``ring_in_valid`` has been low.

Every clock gate forces its enable on while its domain's synchronized reset is asserted, so that a
synchronous reset reaches every flop even when the gate's enable would otherwise be off. The root gates
take this from a two-flop reset synchronizer of their own (``gates_open``), released with ``rst``. Its
last stage is clocked beside the root gates, which see the clock at the top of the tree, some 300 ps
before the registers.

Every functional flop is a scan flop on a chain, except the seven reset flops (two synchronizer stages
in each domain, the root gates' own synchronizer and ``port_rst``), which need an asynchronous set that
no ASAP7 scan flop has. ``port_rst`` is a copy of the core reset, released one cycle after ``rst``,
that qualifies ``s_axis_tready`` and ``m_axis_tvalid`` and is balanced with the port registers.
The spare flops stand off the chains until a change uses them (see Spare cells and decap). Chains 0 to 14 hold ``clk`` flops and chain 15 holds the ``ring_clk`` flops, so no chain mixes
clocks and no lockup latch is needed. Each of chains 0 to 14 starts and ends on a stream port register,
because in ``func`` the scan ports are budgeted from the mean clock arrival and their first and last
flops count as port registers. Clock gates are ICG
cells with ``scan_en`` on their test enable. Each unit's branch (parser and loader, join, expanders,
array, output) has a gate at its root, so that in idle the tree below it stops. At least 85% of the
flops sit behind clock gates.

The join writer's storage has a root gate of its own (``write_gate``, clock ``clk_write``). It
clocks only data: the open words and the write buffers' data and address in the four lanes, and the
run-list entries of both halves, about 3,000 flops. Every bit that says whether such data is valid
stays on the join gate (the dirty bits, the buffers' valid bits, the word indices, the run counts, the
positions and the half states), as do the writer's section control, the reader and the four join
macros, which must run during the whole read-out. A release or a new header therefore changes
nothing on ``clk_write``, and run-list entries past the run count are never read. The write gate is enabled while a section is between its
header and its append (``state_q`` not idle), or while any lane holds an open word whose half asks
for a flush. Both terms come straight from registers, because the gate sees the clock at the top of
the tree. Every store and every run-list append happens inside a section, which an assertion in the
writer checks in every bench run, and a flush load needs a dirty open word with a flush request, so
no write falls on a closed clock. On release 1.0 the join branch stayed at 95% of its full-load power
in the ``partial`` run, because the halves are never both free under traffic and the join gate
stays open.

The tree builder balances shallow branches with chains of delay buffers. Every link of a chain
except the last is a BUFx4, which gives about the delay of the builder's BUFx12 where it drives only
the next link, at under a third of its internal energy per edge. A BUFx2 is some 3 ps faster per
link and left the port registers' branch up to 45 ps behind the mean arrival on a trial. The
builder's dummy loads stay. After the tree is built, each scan chain is ordered again
by the net above each flop's leaf and then by the leaf, with the same flops and ends, so that
neighbours on a chain share a leaf and most shift paths need no hold cells. The groups keep the
order of their first flop, so a chain still leaves each root gate's subtree once or twice, and the
tree stage's hold repair covers the joints that remain. The stage traces every chain again after the
re-order, fails when a chain lost a flop or an end, and writes the chain report that the scan shift
simulation of the final netlist compares with.

In the clock tree, SRAM clock pins get their own branch, 100 ps ahead of their unit's registers at SS,
so that the macros' 50 ps of input hold is met by the tree. Each macro takes a BUFx4 beside its clock
pin, hung on the net below its unit's root gate that brings it nearest that target. Where the
gated subtree is too shallow for the lead, because the wire from the root gate to far macros is long,
the unit's macros take a copy of its root gate, with the same enable and test pins, at the middle of
their buffers, and the copy hangs on the free clock's net that brings them to the target. The copy
sees the clock later than the root gate does, so its enable has more time. On release 1.1's tree
this concerned the join macros, 37 to 41 ps late, and the output window's, 128 ps late.

The stream port registers have a clock branch of their own, built by the tree stage. These are the
342 registers that the stream ports reach or that reach them, the first and last flop of each core
chain among them. All but three lie in the bottom rows of the core, the deframer's from the west
corner and the IFFT stream's east of them. They leave the clock nets before the tree builder runs,
with the two gates that clock only them (the IFFT stream's data gate and the gate of ``tuser`` and
``tlast``), which hang on the clock port's net below no other gate; the tree stage stops if a port
register has any other clock source. Once the rest of the tree stands, the branch is built from their placed positions:

- a root BUFx12 at the middle of the edge, 5 um above the register rows;
- a trunk of four levels, with 2^k buffers at the middles of 2^k equal parts of the edge (BUFx12,
  BUFx12, BUFx8, BUFx8), so that every path from the root has the same cells and wire lengths;
- sixteen segments of equal width, about 14 um, each fed by a last-level buffer, and in each
  segment one leaf cell for each clock source of its registers: a buffer for the free clock, and
  for a gate a copy of it with the same enable and test pins;
- for each of the three registers that lie far from the edge (``port_rst``, ``port_last`` and
  ``s_axis_tready``), a leaf buffer beside it on the trunk net that brings it nearest the branch's
  mean arrival.

A leaf's delay follows its cell and its load, and registers of one leaf arrive within 1 ps. Each
leaf therefore takes the size, from BUFx2 to BUFx6f or ICGx1 to ICGx4, that brings it nearest one
common delay from the root. The root is then hung on the free clock's net that brings the branch's
mean arrival nearest the mean of all registers at SS and FF, with the wire to a far net as a cost.
The branch's cells are fixed in place. The gate copies sit at the leaves, so the trunk runs on the
free clock, which costs its few buffers in every workload.

Clock pin slew is mended in the tree stage too, on the placement estimate: a driver of clock pins
over 52 ps at SS takes the next larger buffer up to BUFx16f, and past that a copy of it at the
middle of the pins that are over. After routing, no clock net changes. The ECO stage repairs slew,
setup and hold on signal nets only, and stops if any clock net has changed.

Floorplan
---------

We estimate about 11,900 um2 of macros and 10,000 to 12,000 um2 of standard cells, so 53% utilization
gave a first core of about 42,000 um2, roughly 232 by 184 um (aspect ratio 1.26).

The RTL is frozen at commit 91269bc. The outline was fixed three RTL commits earlier (acce019), whose
synthesized netlist held 9,936 um2 of standard cells, with every flop counted at the area of its scan
twin, beside 11,900 um2 of macros (``flow/floorplan.tcl``, logged in ``2_floorplan.log``). At 53%
utilization and a target aspect ratio of 1.25, which becomes 1.244 once the height is rounded to whole
row pairs, this gives the outline below. The frozen netlist measures 9,883 um2 of cells, 52.87% of this
core.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 226.42
     - 181.98
     - 41,204.3
   * - Die (core and a 1.08 um margin)
     - 228.58
     - 184.14
     - 42,091.1

Every row then starts on the same rail. Later RTL changes
need a reason from a report, a review finding or a failing test, and keep this outline.

- South band, about 20 um deep, with no macro: the deframer port registers at the west corner, then
  the output registers over their pins in antenna and bit order.
- North-west: the four join-buffer macros in a row, flush with the north edge, as two facing pairs
  with a channel of about 20 um between each pair for their pins. The expanders and the join reader
  sit in and below these channels.
- North-centre and north-east: the two weight-table macros facing each other across a channel of
  about 24 um, directly above the precoding array.
- Centre: the precoding array, each MAC beside its weight slice.
- South-east, above the south band: the two output-window macros, pins towards the array.
- West edge, below the join-buffer row: the section table, pins towards the parser and the reader,
  0.96 um (20 M4 tracks) below the row, because flush against it the lowest join-buffer pin stood
  closer to the table's M4 obstruction than M4 spacing allows.

The macros' pins are all on one long edge, on M4. Macros are placed R0 or MY only, so that two macros
face each other across a channel, and keep halos and soft blockages in their channels.

Signals route on M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps at the kit's 5.4 um, M7
straps at 10.8 um and M8 and M9 straps, and the block's supply pins are on M9. The M3 and M4 pads of
the stacks from the rails to M5 are snapped to the routing tracks. Static drop is held to 2% per
rail with 3 mW per SRAM macro.

Spare cells and decap
---------------------

The base layers are fixed with release 1.2, so later logic changes are made in metal only, from
spare cells. The mix follows the changes that this block may need:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Gates it takes
   * - A field or condition in the register ring
     - a flop for the bit, AOI22 or OAI22 with an inverter to load or hold it, XNOR2 with NAND2 or
       AND2 to decode the field
   * - A state bit or a compare in the parser
     - a flop, one XNOR2 per compared bit, AND2, NAND2 or NOR2 to combine, AOI22 or OAI22 for the
       next state
   * - A qualifier on an egress output
     - AND2, or NAND2 and an inverter, on the valid or the enable, a buffer for drive, and a flop if
       the qualifier is registered
   * - An enable inverted or gated
     - an inverter, AND2 or OR2, or NAND2 or NOR2 with the new condition

A cluster holds one SDFHx1, one each of NAND2x1, NOR2x1, AND2x2, OR2x2, XNOR2x2, AOI22x1, OAI22x1
and BUFx2, two INVx1 and a TIELOx1. The clusters stand on a grid of about 28 by 26 um over the
standard-cell area, with points that fall on a macro moved to the nearest rows. Three clusters of
twice that mix, with an XOR2x2 and a second tie cell, sit at the middle of the parser, the ring and
the egress. The flop is LVT like every functional flop, and the gates are RVT like most of the logic;
neither can change once the base is fixed. The spares are placed by their own stage after
placement and scan stitching and before the tree, legalized and fixed. Their inputs are tied low
through the cluster's tie cell, their outputs are open, and every spare is named ``spare_*``. Spare
gates, tie cells and tie nets are ``dont_touch``; the flops are not, because the tree builder stops
on a ``dont_touch`` flop, and their clock is tied low, so they are not sinks of the tree. A metal-only
change must clear ``dont_touch`` on the spares and tie nets that it uses.

The spare flops stand off the scan chains, with SE and SI tied low. The scan checks count them
apart, and the gating share counts them among the flops outside every clock gate. A spare flop
that a later change puts into use joins a chain in the same change.

Decap goes in after the route stage's repair and before global routing: every free site within
1 um and one row of a clock driver or a multiply-accumulate register or its input drivers first,
keeping two free sites beside each cell and eight on each side of a clock driver, then half of
every other gap from its left end, keeping at least ten free sites. The later stages' buffers
still find room beside every cell, and the fill after routing takes what is left. The kit's
Liberty has no decap cell, so no power, leakage or capacitance figure counts them.

Constraints
-----------

The SDC is written by mode (``func``, ``shift``) and by clock and interface, in ps and fF. Port budgets
count from the clock pin of the register nearest the mean clock arrival at all registers of the clock.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Budget
     - Note
   * - ``s_axis_*``
     - 330 ps
     - input and output, ``func``
   * - ``m_axis_*``
     - 410 ps
     - input and output, ``func``; the IFFT sits across the spine
   * - ``ring_in_*``, ``ring_out_*``
     - 9 ns
     - ``func``
   * - ``scan_*``
     - 2 ns
     - ``shift``, a quarter of the period
   * - ``scan_in[*]``, ``scan_out[*]``
     - 330 ps
     - ``func``, from the mean arrival of the chain's clock; the ports carry no data there, and
       the budget keeps them and the chain ends constrained
   * - every other port in ``shift``
     - 2 ns
     - the tester's quarter-period budget; the functional budgets bind in ``func`` only

Uncertainty is 25 ps for setup and 8 ps for hold, with 5% OCV at SS 0.63 V 100 C; hold is also checked
at FF. The block is flat, so there is no timing across levels to combine.
