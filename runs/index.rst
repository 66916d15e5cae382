Runs
====

One row per run that decided something. Slack is in ps at SS 0.63 V 100 C in ``func``; placement
figures use ideal clocks. Area is the standard-cell area without the 11,900 um2 of macros. A dash
means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - four-MAC synthesis
     - 80d31b4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 8,858
     - ``trial_synthesis.rst``
   * - eight-MAC synthesis
     - 80d31b4 and later
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 11,240
     - ``trial_synthesis.rst``
   * - first placement
     - after 80d31b4
     - placement
     - +21.9
     - 0
     - -
     - -
     - -
     - 9,953
     - ``first_placement.rst``
   * - revised weight loader
     - working tree
     - placement
     - -84.6
     - -12,716
     - -
     - -
     - -
     - 10,114
     - ``first_placement.rst``
   * - weight loader registered
     - c18d2cd
     - placement
     - +4.9
     - 0
     - -
     - -
     - -
     - 10,085
     - ``first_placement.rst``
   * - stream port registers on the free clock
     - 3a8378b
     - placement
     - -20.4
     - -20.4
     - -
     - -
     - -
     - 10,083
     - ``first_placement.rst``
   * - egress tuser and tlast reset
     - c57083a
     - placement
     - +44.4
     - 0
     - -
     - -
     - -
     - 10,110
     - ``first_placement.rst``
   * - four-state reset, egress fields reset
     - c57083a
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - ``four_state_reset.rst``
   * - first tree and global route
     - before c18d2cd
     - global route
     - -95.3
     - -1,700
     - -90.0
     - 0
     - -
     - 11,585
     - ``first_clock_tree.rst``
   * - power ratios on the clock tree, estimated parasitics
     - c57083a and acce019
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_ratios.rst``
   * - first pass: tree, global route, first routing pass
     - 9027639 (RTL c57083a)
     - detailed route, stopped after its first pass
     - -17.3
     - -28.2
     - -41.6
     - 0
     - 22,144
     - 11,688
     - ``port_branch_and_chains.rst``
   * - second pass: every port register ungated
     - acce019 with the IFFT stream ungated
     - clock tree
     - -37.4
     - -56.2
     - -87.0
     - -
     - -
     - 11,649
     - ``port_branch_and_chains.rst``
   * - power grid variants
     - ffd251a
     - placement (drop analysis)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_grid.rst``
   * - third pass: port branch, chains by leaf gate, denser grid
     - 4a99a73 (RTL acce019)
     - global route; detailed route stopped
     - -86.5
     - -158.5
     - +9.9
     - 0
     - -
     - 11,447
     - ``port_branch_and_chains.rst``
   * - fourth pass: root gates' reset flop, spare entry on the free clock
     - 1dac993 (RTL 0a83038)
     - detailed route, stopped in its second pass
     - -4.9
     - -4.9
     - +10.2
     - 0
     - 26,268 after the first pass
     - 11,307
     - ``port_branch_and_chains.rst``
   * - fifth pass: synchronizer of its own for the root gates
     - 2d63255 (RTL 445614c)
     - clock tree
     - +6.8
     - 0
     - -87.9
     - -
     - -
     - 11,252
     - ``port_branch_and_chains.rst``
   * - sixth pass: SLVT clock gates, port registers reported
     - 7e16f32 and babbdd4 (RTL 91269bc)
     - global route and repair; detailed route stopped in its first pass
     - +1.5
     - 0
     - -4.0
     - 0
     - -
     - 11,307
     - ``port_branch_and_chains.rst``
   * - seventh pass: port branches hung up their delay chains
     - 206cf8b to ac1dd66 (RTL 91269bc)
     - detailed route after two passes, fill, extraction, GDS
     - -28.6
     - -317.9
     - -5.7
     - 0
     - 4,188
     - 11,269
     - ``port_branch_and_chains.rst``
   * - eighth pass: power grid at 2.7 um, scan port budgets in ``func``
     - bfea400 to 5c96d3c (RTL 91269bc)
     - detailed route after two passes, fill, extraction, GDS; ECO stage stopped in its routing
     - -0.3
     - -0.3
     - -14.9
     - 0
     - 2,692
     - 11,266
     - ``grid_density_and_eco.rst``
   * - ninth pass: grid at the kit's pitch, spread placement, SRAM clock lead, chain ends on port registers
     - f5a4699 to e6be524, finishing 8b14b0b (RTL 400da6e)
     - detailed route after two passes, fill, extraction, GDS (from the detailed route, ``build/pass9r``)
     - -16.8
     - -69.6
     - -7.2
     - 0
     - 1,226
     - 11,119
     - ``routing_convergence.rst``, ``hold_buffers.rst``
   * - ninth pass, ECO stage on its detailed route
     - e8c4cd8
     - ECO route after two passes; not used for GDS
     - -18.1
     - -46.1
     - -21.8
     - 0
     - 3,852
     - 11,125
     - ``eco_route.rst``
   * - tenth pass: ECO stage in the chain with restored wires, default rule and corrected port moves
     - c3ed3c9 to 67b4822 (RTL 400da6e), ``make signoff`` in ``build/pass10``
     - detailed route after two passes (repeats the ninth), ECO route to 1 violation, fill, extraction, GDS, views, sign-off; the ECO hung three free-clock registers on gated clock nets (equivalence and netlist bench failed)
     - +9.5
     - 0
     - +2.6
     - 0
     - 1
     - 10,977
     - ``eco_route.rst``, ``clocks_and_slew.rst``
   * - eleventh pass: section table 0.96 um below the join-buffer row, ECO joins only behind the same clock gate, group moves
     - b6b8a25, ECO stage 40f1bcf (RTL 400da6e), ``make signoff`` in ``build/pass11``
     - detailed route after two passes (1,348 violations); the ECO stage was cut off in its port register moves when the machine was replaced, and no database or report of the run was kept. Slack is the flow's extraction at the ECO stage's start
     - -7.5
     - -
     - -15.6
     - 0
     - 1,348
     - -
     - this table only
   * - twelfth pass: port branch moved again on extracted wires, leaf groups before single registers
     - 056c7c6 from a clean build folder, ECO stage c7d3f3e (RTL 400da6e), ``make signoff`` in ``build/pass12``
     - detailed route after two passes (1,348), ECO route to 0 violations, fill, extraction, GDS, views, sign-off; ``SIGNOFF FAIL`` on ``departed``, ``m_axis_tvalid`` and ``spare_valid`` at the end of a 200 um free-clock leaf (hold -15.8 ps at FF, 52 ps from the mean, 188 ps clock slew) and on the stale routing row
     - +0.4
     - 0
     - -15.8
     - 0
     - 0
     - 10,975
     - ``eco_route.rst``, ``clocks_and_slew.rst``
   * - twelfth pass, ECO stage again: wide port leaf cut after the group moves
     - ffdea31 on the routed database of ``build/pass12``, ``make signoff`` in ``build/pass12b``
     - ECO route to 0 violations, fill, extraction, GDS, views; port registers within 36.1 ps of the mean, 33 deframer endpoints short of hold at FF after the joins (flow's extraction)
     - +3.0
     - 0
     - -13.1
     - 0
     - 0
     - -
     - ``clocks_and_slew.rst``
   * - thirteenth pass: one join at most past 36 ps, registers on moved clock pins free for hold repair
     - 7e13cae from a clean build folder of a fresh clone (RTL 400da6e), ``make signoff``
     - repeats the twelfth to the detailed route (15,102 then 1,348), ECO route to 0 violations; hold at FF -4.8 ps on the flow's extraction of the ECO route, on 18 deframer inputs; sign-off stopped early to free memory
     - +0.4
     - 0
     - -4.8
     - 0
     - 0
     - -
     - ``eco_route.rst``
   * - thirteenth pass with the post-route hold stage
     - 5542730 on the ECO database of the clean run, ``make signoff`` in ``build/pass13``
     - hold stage (38 buffers, route to 0 violations), fill, extraction, GDS, views, sign-off, own checks; ``SIGNOFF PASS``, port registers within 31.6 ps of the mean, clock pin slew 52.6 ps at TT, hold +5.0 ps at FF
     - +0.4
     - 0
     - +5.0
     - 0
     - 0
     - 10,978
     - ``eco_route.rst``, ``clocks_and_slew.rst``

   * - release run, first attempt
     - 3d96c57 from a clean build folder of a fresh clone (RTL 400da6e), ``make signoff``
     - views, with the thirteenth pass's stage figures; sign-off had passed seven checks when the machine was replaced and the build folder was lost. No figure is used
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_run.rst``
   * - release run, second attempt
     - 3138b74 from a clean build folder of a fresh clone (RTL 400da6e), ``make signoff``
     - ECO stage (route 818 to 0, hold -4.8 ps at FF on the flow's extraction, as in the thirteenth pass), then the post-route hold stage, when the machine was replaced and the build folder was lost. No figure is used
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_run.rst``
   * - release run: one unattended ``make signoff`` from a clean checkout
     - 3138b74 from a clean build folder of a fresh clone (RTL 400da6e), ``make signoff``
     - every stage to GDS with the ECO and hold stages, views, sign-off (``SIGNOFF PASS``, 29 passed, 5 not applicable) and own checks, all passing, in 2 h 08 min; the thirteenth pass's figures exactly; ``signoff run --release`` gives ``SIGNOFF PASS``
     - +0.4
     - 0
     - +5.0
     - 0
     - 0
     - 10,978
     - ``release_run.rst``
   * - release 1.0's tree stage rebuilt, power split by clock branch
     - 3138b74, ``make cts`` in a fresh clone; power check and reports of f5a9f44 with placement parasitics
     - clock tree; partial ratio 49.24%, idle 9.62%, full 19.39 mW; 3,818 hold cells, 2,066 of them serving scan inputs
     - +10.0
     - 0
     - -65.0
     - -
     - -
     - 11,115
     - ``power_recovery.rst``
   * - write gate, first tree
     - 5c06172 RTL with the delay links, scan order and wide-leaf cut of f54cb20, no SRAM candidate rule
     - clock tree; all four join macros on the join gate's output, 213 ps of slew at FF, hold -18 ps on join ``wd_in``, TNS -1,035 ps at FF
     - +3.8
     - 0
     - -41.8
     - -
     - -
     - -
     - ``power_recovery.rst``
   * - write gate, SRAM candidate rule
     - f54cb20 (RTL 5c06172)
     - clock tree; partial ratio 44.17%, idle 8.25%, full 18.22 mW; 3,396 hold cells, 921 serving scan inputs, 1,667 serving SRAM inputs
     - +4.9
     - 0
     - -42.4
     - -
     - -
     - 11,081
     - ``power_recovery.rst``
   * - two join macros on the join gate's output
     - f54cb20 with the SRAM rule changed, not kept
     - clock tree; join macros 103 to 154 ps after their targets, hold TNS -490.4 ps at FF
     - +9.8
     - 0
     - -38.4
     - -
     - -
     - 11,290
     - ``power_recovery.rst``
   * - release 1.1, first attempt
     - 365740b from a clean build folder of a fresh clone (RTL 5c06172), ``make signoff``
     - every stage to GDS, views, sign-off and own checks in 1 h 59 min; ``SIGNOFF FAIL`` on ``structure`` (``hold4016`` left unconnected by a stopped ECO repair) and ``clocks`` (103 ps of clock pin slew at ``departed``); partial ratio 44.01%, idle 8.22%, full 17.83 mW
     - +17.8
     - 0
     - +5.7
     - 0
     - 0
     - 10,945
     - ``release_1_1.rst``
   * - ECO stage tests on the first attempt's route
     - 39b2598, ba72db0 and 0f469f0, ``make eco`` on a copy of its build folder
     - port register moves only, stopped before the ECO route; the split of the leaf of ``departed`` left it 63 ps late, the driver move found no driver alone on its input, the buffer at the loads' middle kept the worst port register at +29.0 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_1.rst``
   * - release 1.1 run: one unattended ``make signoff`` from a clean checkout
     - 0f469f0 from a clean build folder of a fresh clone (RTL 5c06172), ``make signoff``
     - every stage to GDS with the ECO and hold stages, views, sign-off (``SIGNOFF PASS``, 29 passed, 5 not applicable) and own checks, all passing, in 2 h 02 min; partial ratio 44.06%, idle 8.31%, full 17.85 mW; port registers 39.1 ps off the mean at SS, clock pin slew 47.0 ps at TT; ``signoff run --release`` gives ``SIGNOFF PASS``
     - +17.8
     - 0
     - +4.9
     - 0
     - 0
     - 10,946
     - ``release_1_1.rst``
   * - port branch, first trial
     - tree stage of the working tree on release 1.1's ``4_2_scan.odb``, every leaf a BUFx4 or an ICGx1
     - clock tree, stopped before repair; port registers -34.7 to +12.8 ps from the mean at SS, leaves apart by up to 39 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - ``base_layers.rst``
   * - port branch with leaf sizes and SRAM gate copies
     - tree stage of the working tree, on release 1.1's ``4_2_scan.odb`` and on the spare stage's database
     - clock tree; port registers -4.2 to +11.3 ps at SS, SRAM macros within 9 ps of their targets; ``repair_design`` stopped with a segmentation fault in the same session, twice
     - -
     - -
     - -
     - -
     - -
     - -
     - ``base_layers.rst``
   * - tree stage and its repair in two sessions
     - working tree as committed in 68b9b6d, on the spare stage's database
     - clock tree with repair; port registers within 10.1 ps of the mean at SS and 6.6 ps at FF, 152 hold cells in front of SRAM inputs (release 1.1 1,667)
     - +10.1
     - 0
     - +7.1
     - -
     - -
     - -
     - ``base_layers.rst``
   * - release 1.2, first attempt
     - 68b9b6d from a clean build folder of a fresh clone (RTL 5c06172), ``make signoff``
     - every stage to GDS, views, sign-off and own checks; ``SIGNOFF FAIL``: ten port branch nets named like their cells broke the netlist for ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``, ``ir`` and ``faults``, and their parasitics for ``parasitics``; ``clocks``, ``slack``, ``drc`` and ``lvs`` passed; no clock net changed in the ECO stage
     - +12.8
     - 0
     - +5.5
     - 0
     - 0
     - 10,896
     - ``base_layers.rst``
   * - release 1.2 run: one unattended ``make signoff`` from a clean checkout
     - 5be83f4 from a clean build folder of a fresh clone (RTL 5c06172), ``make signoff``; own checks fixed in 5c7f838 and 7da28ab and run again on its build folder
     - every stage to GDS, views, sign-off and own checks in 1 h 56 min; ``SIGNOFF FAIL`` on ``faults`` alone and own view and power checks failed on the spare flops and the port branch's clock gates; after the fix, ``SIGNOFF PASS`` (29 passed) and every own check passing on the same build; port registers within 13.6 ps of the mean, no clock net changed in the ECO stage, partial ratio 43.73%, idle 8.08%, full 17.69 mW
     - +12.8
     - 0
     - +5.5
     - 0
     - 0
     - 10,896
     - ``base_layers.rst``
   * - release 1.2 flow rebuilt to the tree stage, power at SS
     - 0f551b5 in a clean build folder, ``make cts``; power check at SS with placement parasitics
     - clock tree with repair; standard-cell power at SS: full 17.22 mW (2.27 mW leakage), idle 21.29%, partial 50.96%, both over their limits
     - +10.1
     - 0
     - +7.1
     - -
     - -
     - -
     - ``release_1_3.rst``
   * - all-LVT clock tree and leakage stage on release 1.2's spare-stage database
     - working tree before 3adeedb (leakage passes down to 40 ps)
     - clock tree with repair and leakage stage; leakage 1.06 -> 0.557 mW at SS, idle 11.34%, partial 44.47%, full 14.05 mW; setup and hold failing after the last two passes
     - -10.2
     - -69.4
     - -15.8
     - -
     - -
     - -
     - ``release_1_3.rst``
   * - SLVT clock tree and leakage stage on the mended RTL
     - working tree before 3adeedb, mended RTL 3ac3c05, spare stage of the working tree
     - clock tree with repair and leakage stage; leakage 1.95 -> 1.48 mW; idle 17.66%, partial 49.85%
     - -4.5
     - -14.3
     - +13.0
     - -
     - -
     - -
     - ``release_1_3.rst``
   * - the same with its 1,326 leaf buffers moved to LVT
     - database of the row above, leaf buffers replaced
     - idle 14.91%, partial 48.07%, full 15.50 mW at SS
     - -7.9
     - -21.5
     - +13.6
     - -
     - -
     - -
     - ``release_1_3.rst``
   * - release 1.3, first attempt
     - 3adeedb from a clean build folder of a fresh clone (RTL 3ac3c05), ``make signoff``, stopped
     - all-LVT tree: array free branch 63 ps behind its gated leaves; setup -20.5 ps after the tree's repair, -28.2 ps with 687 endpoints failing after global route; stopped in global route's repair
     - -28.2
     - -923.5
     - +2.1
     - -
     - -
     - -
     - ``release_1_3.rst``
   * - SLVT tree with LVT leaf buffers, tree stage on the mended RTL
     - 7570029's tree stage without the LVT gates, on the first attempt's spare-stage database
     - clock tree with repair; setup +10.1 ps after repair, 2,322 hold cells
     - +10.1
     - 0
     - -
     - -
     - -
     - -
     - ``release_1_3.rst``
   * - release 1.3, second attempt
     - 7570029 from a clean build folder of a fresh clone, ``make signoff``, stopped
     - LVT clock gates and leaf buffers under SLVT levels; setup -4.5 ps after the tree's repair on the accumulators, port registers up to 23.3 ps from the mean at SS; stopped after the tree stage
     - -4.5
     - -11.5
     - -
     - -
     - -
     - -
     - ``release_1_3.rst``
   * - release 1.3 run: one unattended ``make signoff`` from a clean checkout
     - d53a537 from a clean build folder of a fresh clone (RTL 3ac3c05), ``make signoff``
     - every stage to GDS, views, sign-off and own checks; ``SIGNOFF PASS`` (29 passed); port registers within 11.3 ps of the mean at SS, no clock net changed in the ECO stage, SLVT 7.34%; power at SS partial 48.28%, idle 15.59% (over 15%), full 15.50 mW
     - +9.7
     - 0
     - +7.9
     - 0
     - 0
     - 11,022
     - ``release_1_3.rst``
   * - acknowledge ECO, first runs in the working build folder
     - the ECO script of c5b0fa9 without its last report line, on a copy of the release 1.3 run's ``build/dlp``
     - metal-only ECO to GDS; a trial database passed every check of ``signoff/dlp_eco.toml`` but record; the stage's rerun beside sign-off was killed when the machine ran out of memory; the faults of the first configuration wrote into the real ECO database
     - +9.7
     - 0
     - +7.3
     - -
     - 0
     - 11,022
     - ``acknowledge_eco.rst``
   * - release 1.4 run: ``make signoff-eco`` on release 1.3's database
     - 5f66387 in a fresh clone, ``build/dlp`` a copy of the release 1.3 run's
     - patched RTL synthesized, ECO with one spare NAND2 and 8 nets routed again, GDS, views, sign-off and own checks; ``SIGNOFF PASS`` (28 passed), ``--release`` SIGNOFF PASS (29 passed); no cell added, moved or resized; power at SS partial 48.28%, idle 15.59% (over 15%), full 15.50 mW
     - +9.7
     - 0
     - +7.3
     - -
     - 0
     - 11,022
     - ``acknowledge_eco.rst``
