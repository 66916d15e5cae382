Design review
=============

The plan was reviewed against the statement of work before design work started, by reading concrete
cases through it. A second reading of the plan followed and added DR14 to DR19, and a reading of the clocking change
at RTL freeze added DR20 to DR22. DR23 came from the sign-off crossing check, and DR24 from the
clock tree stage's report of the port registers' arrival. A reading of the release 1.1 clocking change
(the write gate, the tree's delay links and the scan order after the tree) added DR25 to DR29, and a
reading of the release 1.2 clocking change (the port branch built by the tree stage, the SRAM gate
copies and clock pin slew mended before routing) added DR30 to DR35. Every finding below
changed the plan except DR12. The last column names the bench run (``+test=NAME``) or the flow run that
covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - A layer carries section 3 on PRBs 0 to 49 and section 20 on PRBs 50 to 136. Nothing maps PRB 50
       to section 20, so the reader cannot switch sections.
     - serious
     - Run list of first PRB, PRB count and section row per layer and half, stepped by the reader.
     - ``sections``
   * - DR2
     - Slot n+1's C-plane reuses sectionIds and beamIds while slot n is still queued, so the last
       symbols of slot n use the new scaler and weights.
     - serious
     - Tables banked by slot parity, rows keyed by full identifiers, valid flops cleared by reset.
     - ``slots``
   * - DR3
     - A beamId keeps its number but changes its weights at a slot boundary; a reload only on a beamId
       change keeps the old weights.
     - serious
     - A layer's slice is reloaded at every section change and symbol start.
     - ``slots``
   * - DR4
     - With six MACs, two groups write the same four-antenna word of the output window, which has no
       write mask.
     - moderate
     - ``NUM_MAC`` is 4 or 8 only; elaboration fails otherwise.
     - elaboration; ``full`` at 4
   * - DR5
     - Two sections share a join-buffer word in separate messages; the second full-word write erases the
       first section's REs.
     - serious
     - One open word per layer and half, written once; sections of a layer in increasing PRB order.
     - ``sections``
   * - DR6
     - One layer runs two symbols ahead, the writer stalls the shared stream and the other layers of the
       oldest symbol never arrive.
     - serious
     - ``s_axis_tready`` falls only on a full local buffer; no free half means drop and count; the
       time-out runs only while ready.
     - ``ahead``
   * - DR7
     - After a reset of one domain the configuration transfer depended on a toggle's parity, and a node
       released in mid-packet decoded the tail.
     - serious
     - Continuous request and acknowledge handshake; the set is resent after either reset; the ring node
       waits for an idle cycle.
     - ``resets``
   * - DR8
     - An eAxC swap written as two registers with a symbol start between them maps both eAxCs to one
       layer for a symbol.
     - moderate
     - Staging registers and a commit that moves one complete set.
     - ``swap``
   * - DR9
     - With two layers on half the PRBs the datapath still clocked on every cycle, so partial load could
       not reach 50% of full-load power.
     - serious
     - Operand, product and accumulator registers hold on inactive cycles; REs with no active layer
       bypass the array.
     - power ratio on the routed design (open)
   * - DR10
     - Leaf gating alone leaves idle clock load near 70% of full load.
     - moderate
     - A root gate on each unit's branch.
     - idle ratio and gating share (open)
   * - DR11
     - A 12 by 12 complex product with its carry-propagate add does not fit one 813.8 ps stage.
     - moderate
     - Carry-save stage, then a carry-propagate stage.
     - placed timing in ``func`` at SS
   * - DR12
     - Ring ports cannot meet 9 ns at the 8 ns shift period.
     - moderate
     - No change to the ring budgets, which bind in ``func`` only; in ``shift`` every port takes the
       tester's 2 ns, a quarter of the period.
     - sign-off timing in ``shift``
   * - DR13
     - The section table overlapped the join-buffer row.
     - minor
     - Section table on the west edge below the row.
     - floorplan check
   * - DR14
     - One open word per layer cannot serve two symbols: a delayed layer 3 of symbol N behind layer 0 of
       N+1 either stalls the stream for good or is overwritten by an early flush.
     - serious
     - Open word, PRB position and run list per layer and per half.
     - ``ahead``
   * - DR15
     - A lost U-plane message leaves its PRBs marked active; zero codes plus the constellation shift
       give full-amplitude points, and unwritten words hold an older symbol's bits.
     - serious
     - Runs record their PRB count; REs outside every run are inactive.
     - ``sections``
   * - DR16
     - Valid flops were cleared only by reset, so a section of slot 10 served slot 12's U-plane when slot
       12's C-plane was lost.
     - serious
     - Slot key per parity; the first C-plane message of a slot clears the parity's rows; U-plane of
       another slot is dropped and counted.
     - ``slots``
   * - DR17
     - BeamIds 1 and 33 (and sectionIds 1 and 17) shared one row, so one overwrote the other while the
       table was nearly empty.
     - serious
     - Rows allocated in arrival order, full identifiers matched in flops, beam row stored in the section.
     - ``slots``
   * - DR18
     - A clock gate whose enable settles at 0 at power-up keeps the synchronous reset from its flops.
     - serious
     - Every gate's enable is forced on while its domain's synchronized reset is asserted.
     - sign-off's gate-level simulation: every bench run, ``resets`` among them, on the synthesized
       and the final netlist from three random starts and from all ones
   * - DR19
     - A map swap applied at a symbol start gives each stream the other's beam for the rest of the slot.
     - serious
     - The configuration is copied per slot parity at the slot's first C-plane message.
     - ``slots``
   * - DR20
     - The IFFT stream's registers and the spare entry have no clock gate in the RTL, so 531 flops
       would run in idle and ``m_axis_tready`` would reach 533 enables.
     - none
     - Synthesis infers a leaf gate for each shared enable on the free clock, with ``scan_en`` on its
       test enable; only the deframer's port registers are kept ungated (``flow/synth.tcl``).
     - ``make check-gating``, ``5_cts_setup.rpt``
   * - DR21
     - ``departed`` and ``spare_valid`` sample ``m_axis_tready`` under the output root gate, and
       ``core_reset_sync.rst`` drives ``s_axis_tready`` and ``m_axis_tvalid``; none of them is on
       the port branch, yet all are timed from the port registers' mean arrival.
     - moderate
     - The two flops moved to the free clock (commit 445614c). The output qualifiers take
       ``port_rst``, a copy of ``rst`` released one cycle later, which the tree stage balances
       with the port registers (commit 400da6e).
     - bench reset-window check; sign-off ``clocks`` and ``slack`` on the release run, where
       ``port_rst``, ``departed`` and every other port register are within the limit once the ECO
       stage has cut the 200 um leaf that ``departed`` ended on
   * - DR22
     - ``gates_open``, like the other reset synchronizer flops, has an asynchronous set and no scan
       twin, so it is on no chain and a stuck-at-0 on it goes undetected in capture.
     - minor
     - The seven reset flops are the plan's scan exceptions; a tester pattern that pulses
       ``rst_n`` covers ``rst`` and ``gates_open``.
     - ``check-floorplan`` (counts them), no pattern yet
   * - DR23
     - ``gates_open`` is loaded from the core reset synchronizer's first stage, so that stage feeds
       two flops; if it resolves late, ``rst`` and ``gates_open`` can release in different cycles,
       and the sign-off crossing check rejects the structure.
     - moderate
     - ``gates_open`` has a two-flop synchronizer of its own from ``rst_n`` (commit 445614c).
     - sign-off ``crossings`` on the clock-tree netlist
   * - DR24
     - The root gates in the RTL and the leaf gates from synthesis are RVT clock gates, while the
       tree is SLVT. A gate's delay grows about three times from FF to SS, a buffer's less than
       one and a half, so a free branch balanced at SS arrives late at FF (132 ps on ``departed``
       in the fifth pass).
     - moderate
     - Every clock gate takes its SLVT twin in the clock tree stage, before the tree is built
       (commit 7e16f32). Since release 1.3 the leaf buffers below the SLVT tree are LVT, for
       leakage.
     - ``5_cts`` port arrival report, sign-off ``clocks``
   * - DR25
     - The plan put the write buffers on ``clk_write`` without saying where their valid bits are.
       After a time-out close with a dirty lane and the input idle, the flush load is clocked but
       a valid bit on the stopped clock never clears, so the half never closes. Run-list entries
       cleared at a release or a header would likewise keep stale values.
     - serious
     - Only data is on ``clk_write``. The dirty and valid bits, word indices, run counts, positions
       and half states stay on the join gate, and entries past the run count are never read. The
       plan says so.
     - assertion ``store_inside_section`` in every bench run; bench ``timeout``
   * - DR26
     - A port branch hung on a delay chain's net adds load to a delay link, which slows that link and
       moves the rest of the chain with it, while only the port registers are measured.
     - moderate
     - The tree stage measures the port registers after every move, and the ECO stage moves them
       again on extracted wires. The other sinks below the link take the shift through timing
       repair.
     - ``5_cts`` port arrival report at SS and FF, sign-off ``clocks`` on the release 1.1 run
   * - DR27
     - Joints between leaf groups that remain after the scan re-order share only part of the tree,
       and a direct ``QN`` to ``SI`` path there fails hold in ``shift``.
     - moderate
     - The groups keep the order of their first flop, so a chain leaves a root gate's subtree once
       or twice, and the tree stage's hold repair covers the remaining joints as before.
     - sign-off ``slack`` in ``shift`` at SS and FF
   * - DR28
     - CI's chain check sees the chains before the tree is built, so a re-order that lost a flop or
       an end would first show in a full run.
     - minor
     - The tree stage traces every chain again and fails on any difference, and writes the chain
       report that the scan shift simulation of the final netlist compares with.
     - ``check-scan-flush`` on ``6_final.v``
   * - DR29
     - The plan gave the full-load input as under 0.2% of the stream's capacity. 6,576 bytes per
       symbol against 8 bytes in each of 43,886 cycles is 1.87%.
     - minor
     - Figure corrected. The conclusion that the input is lightly loaded holds.
     - none needed
   * - DR30
     - The IFFT stream's data gate and the gate of ``tuser`` and ``tlast`` could sit below the
       output unit's root gate. Copies on a free-clock trunk would then drop the root enable, and
       about 270 registers would be clocked while the output unit is closed.
     - serious
     - No change of function: both gates hang on the clock port's net, below no other gate. The
       tree stage now stops when a port register is clocked through anything but the port or one
       gate on the port's net, and the plan says so.
     - ``5_cts`` stage check; sign-off ``equiv`` and ``gatesim`` on the release 1.2 run
   * - DR31
     - Hold repair in the ECO stage legalizes its buffers beside clock buffers. A moved or resized
       clock buffer would change a clock net after routing.
     - moderate
     - The ECO stage locks every cell that it did not add or resize before legalizing, the port
       branch is fixed, and the stage stops if any clock net's pins, driver cell or driver place
       changed.
     - ECO stage line ``clock nets, none changed`` on the release 1.2 run
   * - DR32
     - The branch is set on placement estimates and cannot be mended after routing. A light leaf
       on its smallest buffer, a coarse tap and a tap wire that routes faster than estimated add
       up to some 52 ps, over the 40.7 ps budget.
     - moderate
     - Leaf sizes are chosen by measured delay, not by rule, and the tap by the branch's mean, so
       that every port register stands within about 11 ps of the mean at SS and FF on the tree
       stage's estimate. The registers are reported on the detailed route's own extraction
       before the ECO stage, and release 1.2's target counts there too.
     - ``5_cts`` and ``6_2_eco_before`` port arrival reports; sign-off ``clocks`` at SS, TT and FF
   * - DR33
     - ``m_axis_tready`` reaches the enable of the IFFT stream's gates without a register. With a
       gate copy in every segment, the enable net spans 170 um of the edge, and the far copies'
       enable setup at SS can fail.
     - moderate
     - Timing repair buffers the enable net at the tree stage and after routing, and sign-off
       times every copy's enable. The registered alternative changes the stream's ready timing
       and was not taken.
     - setup at SS into ``port_clock_gate_*/ENA`` in ``func``, tree stage and sign-off
   * - DR34
     - Clock pin slew was mended after the SRAM leads and the port tap were chosen, and an upsized
       tap net or delay link moved them again. Leaf sizes chosen for delay could also be over the
       slew limit.
     - minor
     - Slew is mended before the port tap and the SRAM leads are chosen, and once more after them;
       a leaf size whose clock pins would stand over 52 ps at SS is not offered.
     - ``5_cts`` slew passes, SRAM clock report and port arrival report
   * - DR35
     - The plan's constraints counted port budgets from the mean arrival at the port registers,
       where the SDC and the branch's tap use the mean of all registers.
     - minor
     - Wording corrected: budgets count from the clock pin of the register nearest the mean
       arrival at all registers of the clock.
     - sign-off ``clocks``
