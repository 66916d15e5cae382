# Crewel-DLP

Crewel-DLP is the downlink U-plane expander and precoder of a 16-antenna O-RAN radio unit. It takes
C-plane and U-plane eCPRI messages from the fronthaul deframer on a 64-bit AXI4-Stream, joins the four
layers of every resource element, expands the modulation-compressed symbols, applies the section's beam
weights in four complex multiply-accumulates and sends 16 antennas of 16-bit I/Q to the IFFT on a
256-bit AXI4-Stream. It is hardened as one flat ASAP7 block, `dlp`, at 1,228.8 MHz, with nine SRAM
macros.

![Routed design](runs/routed.png)

*Release 1.4's final database, after the acknowledge ECO on release 1.3's (commit d53a537, RTL
3ac3c05 with `eco/acknowledge_rtl.patch`): the nine SRAM macros, the signal wires, and the stream
ports along the south edge. Written by `eco/acknowledge.tcl` from its `6_final.odb`.*

The plan is in [doc/plan.rst](doc/plan.rst), the ports, message formats and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

## Releases

| Release | Commit | RTL | What changed | Rebuild |
| --- | --- | --- | --- | --- |
| 1.4 | 5f66387 (ECO on 1.3's database) | 3ac3c05 with `eco/acknowledge_rtl.patch` | the configuration crossing answers every request once, also across a core reset; a metal-only ECO with one spare NAND2 (`runs/acknowledge_eco.rst`) | `git checkout 5f66387` or later, link `build/` to an empty folder, `make signoff` (the frozen design, then the ECO) |
| 1.3 | d53a537 | 3ac3c05 | a half whose time-out expires while messages are in reception closes at the end of those messages; the counter hold loads only at the first take of a handshake, which left a short core reset able to make the core answer one request twice (mended in 1.4); power checked at SS 0.63 V 100 C, with the clock tree's leaf buffers LVT and a leakage stage after the tree's repair (`runs/release_1_3.rst`) | `git checkout d53a537` or later, link `build/` to an empty folder, `make signoff` |
| 1.2 | 5be83f4 (flow), 7da28ab (own checks) | 5c06172 | base layers for metal-only changes: the port registers' clock branch, SRAM gate copies, clock pin slew mended before routing, no clock net changed after it, 519 spare cells, decap (`runs/base_layers.rst`) | `git checkout 7da28ab`, link `build/` to an empty folder, `make signoff` |
| 1.1 | 0f469f0 | 5c06172 | standard-cell power at partial load (`runs/power_recovery.rst`) | `git checkout 0f469f0`, link `build/` to an empty folder, `make signoff` |
| 1.0 | 3138b74 | 400da6e | first sign-off (`runs/release_run.rst`) | `git checkout 3138b74`, link `build/` to an empty folder, `make signoff` |

A release is one unattended `make signoff` from a clean checkout of its commit, with `build/`
linked to an empty folder, whose `signoff run --record` gives `SIGNOFF PASS` and writes
`runs/signoff.csv` while every own check passes, followed by `signoff run --release` on its build
folder. Releases 1.0 and 1.1 were made so. Release 1.2's build failed on two of the project's own
check scripts and passed once they were fixed (`runs/base_layers.rst`). Release 1.3's clean run
gave `SIGNOFF PASS` and passed every own check but the idle power ratio at SS, which is listed in
`signoff/pending`.

Release 1.4 is an ECO on release 1.3's final database. The frozen design keeps the RTL, tests and
flow of d53a537, so that `make signoff-frozen` rebuilds release 1.3's database; its sign-off
configuration is `signoff/dlp.toml`. The ECO's RTL and test changes are the patches in `eco/`,
which `make eco-src` applies to a copy of the project in `build/dlp_eco/src`, where the ECO's
synthesis, bench, own checks and sign-off (`signoff/dlp_eco.toml`, with the same limits and a
`[frozen]` table against release 1.3's database) run. `make signoff` runs both. Release 1.4's
figures come from `make signoff-eco` on a copy of the release 1.3 run's build folder, in which
make found every stage of the frozen design up to date by content; a `make signoff` from an empty
build folder at 5f66387 has not been run. The flow runs at fixed thread counts, so a rebuild
repeats; the release 1.3 run repeated the tree stage of its trial on the same inputs to the last
digit of its timing.

## Targets and results

The design is not signed off. The idle standard-cell power at SS is 15.59% of full load against
the specification's 15%, so the project's own power check fails; it stands in `signoff/pending`.
Every other target is met. Release 1.4's sign-off, `signoff run signoff/dlp_eco.toml --record`
in `make signoff-eco` (`runs/acknowledge_eco.rst`, 04:24 to 05:53 UTC), gave `SIGNOFF PASS` (28
passed, 6 not applicable, the lock among them because the ECO's sign-off runs in the patched copy)
and `--release` then passed with 29; every own check but the idle ratio passed. The layout is
release 1.3's, changed in metal only, so the figures of the frozen design's own floorplan check
and of its flow stages are release 1.3's (`runs/release_1_3.rst`). The outline is fixed at
226.422 by 181.980 um (die 228.582 by 184.140 um). Timing is in `func` and `shift` at SS 0.63 V
100 C (setup) and at SS, TT and FF (hold), on sign-off's own extraction, and power at SS 0.63 V
100 C on the routed, extracted netlist. The runs table is `runs/index.rst`.

| Target | Specification | Release 1.4 | Run |
| --- | --- | --- | --- |
| Throughput | at most 16 cycles per RE | 16.000; the bench also checks that the REs of a symbol leave exactly 16 cycles apart | bench `full` |
| First result after join-buffer read | at most 15 cycles | 14 by design, RTL assertion holds in all bench runs | bench |
| Time-out close during a message | closes at the end of the messages in reception | closes at the end of those messages and stores their sections | bench `ahead` |
| Counter hold while the ring copies it | stable, every request answered once | stable in every ring cycle with `set_taken` high; the assertion holds in all bench runs, core resets across each phase of the handshake among them | bench `resets` |
| Core clock, setup | 813.8 ps, WNS >= 0 | +9.7 ps at SS; +5.57 ns in `shift` | sign-off |
| Hold, `func` and `shift`, SS, TT and FF | >= 0 | +15.6 ps at SS, +15.9 ps at TT, +7.3 ps at FF | sign-off |
| Registers on port paths | within 5% of the period (40.7 ps) of the mean arrival | all 342 within; worst 11.3 ps at SS, 7.6 ps at TT, 6.2 ps at FF | sign-off |
| Clock pin slew | at most 60 ps at TT (ASAP7) | 46.6 ps worst of 13,814 pins | sign-off |
| Slew and capacitance | Liberty limits (320 ps) | no pin over in any corner or mode; worst 250 ps at SS | sign-off |
| Detailed routing | no violation | 0 violations, no open and no short; `drc` has no rule beyond a stock block's, `lvs` is clean | sign-off `routing`, `drc`, `lvs` |
| Metal-only ECO | no cell added, removed, moved or resized | none; ports, clock tree, placement, base layers, pins and outline as in release 1.3, 8 nets routed again | sign-off `frozen` |
| Cells | about 50,000 (ceiling 100,000) | 60,342 at synthesis of the patched RTL; 56,474 in the final netlist without buffers and ties | sign-off `size` |
| Utilization | 53% | 52.86% of the fixed core from the synthesized area (release 1.3) | own floorplan check |
| Outline aspect ratio | at most 1.3 | 1.244, core 226.422 by 181.980 um | own floorplan check |
| SLVT share | at most 28% of cells | 7.34% of the routed design's cells | own SLVT check |
| Flops behind clock gates | at least 85% | 99.22% of the synthesized design's flops, 98.90% of the routed design's with the 43 spare flops counted as ungated | own gating check |
| Mutants caught | 85% overall, 70% in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 99.6% of lines, 99.4% of branches | sign-off `coverage` |
| Static IR drop | 2% per rail | 0.79% on VDD and 0.65% on VSS at the bench's full load (66.06 mW at TT) | sign-off `ir` |
| Idle standard-cell power | at most 15% of full load at SS | **15.59% at SS, over the limit** (idle 2.416 mW, 1.415 mW of it leakage); in `signoff/pending` | own power check |
| Partial-load standard-cell power | at most 50% of full load at SS | 48.28% at SS | own power check |
| Full-load standard-cell power | none | 15.50 mW at SS (1.17 mW leakage) | own power check |
| Spare flop within 40 um of every row site | 40 um (Manhattan) | 29.4 um; 519 cells in 40 clusters, one NAND2 taken by the ECO | own spare check |
| Scan flush through every chain | all 16 chains | passes on the routed netlist: 16 chains, 13,807 scan flops, 43 spare flops off the chains | own scan flush check |
| Control outputs known after reset | none unknown | passes on the synthesized netlist of the patched RTL | own four-state check |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS` (28 passed, 6 not applicable), `--release` passes (29 passed) | release 1.4 run |

## What is closed and what is open

Closed:

- The specification, reference model and generated cases; the full-size RTL, frozen at 91269bc
  and changed since for design review DR21 (400da6e), release 1.1's write gate (5c06172) and
  release 1.3's repairs of the time-out close and the counter hold (3ac3c05), with release 1.4's
  mend of the configuration crossing's acknowledge as a patch on it (`eco/acknowledge_rtl.patch`);
  the self-checking bench with twelve runs, all passing bit for bit on the patched RTL, and from
  four starts each on the synthesized and the final netlist (sign-off's `gatesim`). Every case
  but `resets` is locked; `ahead` carries the test of release 1.3's time-out close, and `resets`,
  in `eco/acknowledge_tests.patch`, that of the acknowledge, which fails on the RTL before it.
- Mutants (29 of 30 overall, 19 of 20 in control logic) and coverage (99.6% of lines, 99.4%
  of branches) above their bars, and in CI.
- Constraints of both modes; synthesis, floorplan, power grid, placement, scan stitching, spare
  cells, the clock tree with the port branch, LVT leaf buffers and the scan chains ordered again
  after it, its timing repair, the leakage stage, decap, global route without overflow, detailed
  routing, the ECO stage, whose route ends at zero violations, and the post-route hold stage, all
  in the chain.
- Release 1.4 (`runs/acknowledge_eco.rst`): the acknowledge falls only with the request, so a core
  reset no longer makes the core answer one request twice; a metal-only ECO on release 1.3's
  final database with one spare NAND2, signed off by `signoff/dlp_eco.toml` against release 1.3's
  database with its `[frozen]` table, and every target in the table but the idle ratio met.
- Release 1.3 (`runs/release_1_3.rst`): the two RTL repairs with their tests, the partial-load
  ratio at SS, from one clean `make signoff`.
- Release 1.2's base layers (`runs/base_layers.rst`), kept in release 1.3: the port registers'
  clock branch, no clock net changed after routing (3,235 clock nets checked by the ECO stage), the SRAM gate copies, clock pin
  slew mended in the tree stage, the spare cells with their list and decap.
- The hand-off views (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each
  mode, the spare list), built by the release 1.4 run from the ECO's database in
  `build/dlp_eco/views/`. The figures of `doc/integration.rst` come from that run.

Open:

- The idle standard-cell power is 15.59% of full load at SS on the release 1.4 run, as on release
  1.3's, whose standard cells the ECO kept, over the 15% limit (`signoff/pending`).
  Leakage is 1.415 of its 2.416 mW. Three trees were tried for release 1.3: all LVT
  (11.34% on the tree stage's estimate, but setup failed by 28 ps after global route), LVT gates
  and leaf buffers (setup -4.5 ps at the tree stage, port registers 23.3 ps off the mean), and
  the released one, SLVT levels and gates with LVT leaf buffers, which measured 14.91% on the
  tree stage's estimate and 15.59% on the routed, extracted design. A metal-only change cannot
  change a threshold voltage, so the ratio waits for a new layout.
- No `make signoff` from an empty build folder has run at the release 1.4 commit. Its run started
  from a copy of the release 1.3 run's build folder, whose frozen stages make found up to date by
  content, and built the ECO, its views, sign-off and own checks from there. The frozen design's
  sign-off and own checks were not run again; they are release 1.3's.
- The bench sees the double acknowledge only through the assertion `counts_stable_while_taken`.
  In a zero-delay run the late reload still comes some 17 ns before the ring's copy, so the ports
  show nothing, and gate-level runs, which leave assertions out, would not catch it.
- The ECO leaves the AND2 that drove the acknowledge's D in place with its output open, and
  `counts_taken` in place as a copy of the acknowledge that feeds only its scan successor.
  Sign-off's equivalence check takes it as a cloned register.
- The ECO's sign-off configuration lists no faults. Run from the patched copy, whose `build` link
  is relative, the fault builds wrote into the real ECO database and list of taken spares, so they
  were taken out; the spare list's rules for taken spares were shown failing on copies of the
  database instead (`runs/acknowledge_eco.rst`). The ECO's sign-off has no lock to compare in the
  copy; CI compares it with the frozen configuration from the project root.
- The leakage stage moves the 43 spare flops to RVT with the design's other cells, since they
  are not `dont_touch`. The spare list gives their cells as placed at the end.
- The clock tree's levels between the root and the leaf buffers stay SLVT, and leaked about
  0.6 mW of the standard-cell leakage at SS on the tree stage. An all-LVT tree put the array's free branch 63 ps behind its
  gated leaves and failed setup by 28 ps after global route, and LVT clock gates alone cost 15 ps.
  A tree built for LVT with its branches balanced again was not attempted.
- The leakage stage stops at 65 ps of slack with a 30 ps margin. Its passes below that cost
  setup for little leakage on the trial (`runs/release_1_3.rst`).
- The array's gated clock buffers fall only to 41% of full load in the `partial` run against 33%
  for its registers (release 1.1's figures). Leaf gates that follow the active layers were not
  attempted.
- The join gate's branch, now the reader, the writer's control and the join macros, stays at
  94% of full load in the `partial` run (release 1.1), because the read-out keeps it open.
- The port branch's trunk runs on the free clock, because the IFFT stream's gate is copied into
  each segment; it costs its 16 buffers in every workload.
- `m_axis_tready` reaches the enables of the port branch's gate copies without a register
  (design review DR33); sign-off's `slack` check passes.
- In the tree stage's own session, `repair_design` stopped twice with a segmentation fault after
  the port branch was built; the tree is written and repaired in a second session, which has run
  clean every time since.
- The spare gates, tie cells and tie nets are `dont_touch`; the ECO script clears that on the spare
  that it takes and sets it again after the connection.
- A tree buffer on a free-clock leaf (the max-length buffers of the tree builder) still stops the
  tree stage's leaf cuts.
- The ECO stage's setup repair can stop on `GRT-0703` (no routing segment at a pin); the later
  repairs carry on, and cells left unconnected by a stopped repair are removed.
- The SPEF view is one extraction for all corners. The kit gives the flow one set of wire
  resistance and capacitance, and sign-off's extraction reads the same wire capacitance at SS,
  TT and FF, so the corners differ only in the cells.
- Two mutant survivors. Survivor 22 of the overall draw inverts the clock into the write gate
  (`rtl/dlp_clock_gate.sv` line 9, `write_gate`), so that the writer's storage takes its data
  on the falling edge, and no zero-delay bench can see it. Every register behind that gate is read
  only on the same gated clock or a full cycle after its write. A trial case with stores at many
  word offsets, interleaved layers and a time-out flush passed with the mutant, and its traces of
  every join-macro access matched the unmutated RTL cycle for cycle (`runs/base_layers.rst`).
  Static timing of such a netlist would time half-cycle paths into the storage; no such run was
  made. Survivor 101 of the control draw is `busy` stuck at 0 in lane 3's flush choice
  (`rtl/dlp_join_lane.sv` line 80). It lets the lane flush a word in the cycle that stores into
  it, which needs the C-plane message of slot n + 2 while slot n still fills the join buffer,
  traffic that the interface specification lists as not supported and the reference model
  refuses. The bars pass with both.
- The test that kills survivor 110 (a second half's time-out while two messages are in
  reception) hangs on a two-cycle window of the expiry, measured on the RTL of 3ac3c05. A change
  of the parser's pacing or of the time-out's start moves that window, and the gap
  (`HALF_ONE_HOLD` in `model/gen_cases.py`) must then be measured again. The case with no
  message left at the expiry's cycle is not built.
- The interface specification gives no first-beat time for a symbol closed at the end of a
  message that does not complete it (a C-plane message or a dropped one), so the cases check
  those closes by their outcome only. The main time-out case's beats arrive 60 cycles apart, less
  than the 128 cycles under which the latency table holds; its first beat still leaves at 57 + k.
- The sweep of core resets in `resets` hits the ring's copy window at three of its 25 releases
  (offsets 12, 36 and 54) on the patched RTL, and the ERRORS read follows offset 36. The four
  resets across the ring's second sample of the acknowledge are placed to the cycle after a ring
  reset, on the bench's clock periods; a change of the handshake's or the synchronizers' latency
  moves them, and they must then be measured again.

## Running it

The tools needed are the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3.

The test command is

    bash .ci/run

which runs the model's own checks, regenerates the bench cases and checks that they are current,
runs `signoff run signoff/dlp.toml --only lock,design,bench,mutants,coverage`, takes the flow through
global placement, holds the placed design to the floorplan and scan targets and runs
`signoff run --early` on it. It then makes the ECO's patched copy, checks that its cases are
current and runs `signoff run signoff/dlp_eco.toml --only design,bench,mutants,coverage` in it,
beside the early check. Sign-off's function checks run beside synthesis and placement,
and the two mode checks beside detailed placement. A clean clone of c5b0fa9 took 876 s (14.6
minutes), at low priority beside the release 1.4 run's synthesis and ECO route. Other targets:

| Command | Does |
| --- | --- |
| `make cases` | regenerate `tests/cases/` from `model/gen_cases.py` |
| `make bench` | sign-off's RTL bench check |
| `make place` | synthesis, floorplan, power grid and placement into `build/dlp/` |
| `make spares`, `make cts`, `make route`, `make eco`, `make final` | scan stitching and the spare cells; the clock tree with the port branch, and its timing repair in a second session (`5_1_tree.odb`, then `5_cts.odb`); decap, global and detailed routing (`DLP_ROUTE_ITERATIONS` sets the router's last pass, 1 by default); the ECO stage on extracted parasitics (slew, setup and hold repair on signal nets only; it stops if a clock net changed), whose route continues to convergence (`DLP_ECO_ROUTE_ITERATIONS`, 30 by default), and the post-route hold stage on the ECO route's extraction; fill, extraction and GDS |
| `make views` | the hand-off views in `build/dlp/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode and the spare list (`dlp_spares.txt`) |
| `make check-views` | loads every view with a tool that uses it and compares the netlist's setup slack with the flow's |
| `make power-reports` | full power reports of the bench's idle, partial and full runs on the routed, extracted netlist, in `build/dlp/reports/power/` |
| `make signoff-frozen` | every stage of the frozen design, its views, its full sign-off run (`signoff run signoff/dlp.toml --record`, into `build/signoff/dlp/`) and the project's own checks |
| `make eco-src`, `make eco-bench` | the patched copy of the project in `build/dlp_eco/src`; the ECO's RTL bench check in it |
| `make eco-synth`, `make eco-layout`, `make eco-views` | synthesis of the patched RTL, the files sign-off's equivalence check compares with; the acknowledge ECO on `build/dlp/6_final.odb` with its route, extraction and GDS in `build/dlp_eco/`; the hand-off views of the ECO's database in `build/dlp_eco/views/` |
| `make signoff-eco` | the ECO's views, its full sign-off run (`signoff run signoff/dlp_eco.toml --record` in the patched copy, into `build/signoff/dlp_eco/`) and the project's own checks on the ECO's database, but the floorplan check, whose placement the ECO keeps |
| `make signoff` | `make signoff-frozen`, then `make signoff-eco` |
| `make check-floorplan`, `check-slvt`, `check-gating`, `check-spares`, `check-four-state`, `check-scan-flush`, `check-power` | one own check each |

`DLP_BUILD` names another build folder; its sign-off folder then lies beside it under
`build/signoff/`, and `build/dlp` must point at it, because sign-off's planted-fault commands
read `build/dlp`. `build/` is a scratch folder, and every result in it is rebuilt from committed
files. The flow runs every OpenROAD stage on a fixed number of threads, so that runs repeat:
eight, and fourteen for detailed routing and the two ECO stages. The release 1.3 run's
`make signoff` took 2 h 40 min, the own checks slowed by sign-off's `--release` run beside them on a machine with 15 cores and 47 GB: 25 minutes to the end of the
tree stage, its repair and the leakage stage, 8 for global routing, 42 for the detailed router
(about 32 GB), 18 for the ECO stage, 11 for the hold stage, which had nothing to repair, then
fill, extraction, GDS, the views, sign-off and the project's own checks
(`runs/release_1_3.rst`). Release 1.2's took 1 h 56 min (`runs/base_layers.rst`). The release
1.4 run's `make signoff-eco` took 1 h 29 min: 2 minutes for the synthesis of the patched RTL, 28
for the acknowledge ECO on eight threads (its detailed route about 30 GB, so it must not run beside
sign-off), then the GDS, the views, sign-off and the own checks (`runs/acknowledge_eco.rst`).
