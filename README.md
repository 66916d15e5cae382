# Crewel-DLP

Crewel-DLP is the downlink U-plane expander and precoder of a 16-antenna O-RAN radio unit. It takes
C-plane and U-plane eCPRI messages from the fronthaul deframer on a 64-bit AXI4-Stream, joins the four
layers of every resource element, expands the modulation-compressed symbols, applies the section's beam
weights in four complex multiply-accumulates and sends 16 antennas of 16-bit I/Q to the IFFT on a
256-bit AXI4-Stream. It is hardened as one flat ASAP7 block, `dlp`, at 1,228.8 MHz, with nine SRAM
macros.

![Routed design](runs/routed.png)

*The release 1.3 run's final database (commit d53a537, RTL 3ac3c05, `make signoff` in a
clean build folder): the nine SRAM macros, the signal wires, and the stream ports along the south
edge. Written by `flow/finish.tcl` from `6_final.odb`.*

The plan is in [doc/plan.rst](doc/plan.rst), the ports, message formats and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

## Releases

| Release | Commit | RTL | What changed | Rebuild |
| --- | --- | --- | --- | --- |
| 1.3 | d53a537 | 3ac3c05 | a half whose time-out expires while messages are in reception closes at the end of those messages; the counter hold is stable while the ring copies it, also after a core reset; power checked at SS 0.63 V 100 C, with the clock tree's leaf buffers LVT and a leakage stage after the tree's repair (`runs/release_1_3.rst`) | `git checkout d53a537` or later, link `build/` to an empty folder, `make signoff` |
| 1.2 | 5be83f4 (flow), 7da28ab (own checks) | 5c06172 | base layers for metal-only changes: the port registers' clock branch, SRAM gate copies, clock pin slew mended before routing, no clock net changed after it, 519 spare cells, decap (`runs/base_layers.rst`) | `git checkout 7da28ab`, link `build/` to an empty folder, `make signoff` |
| 1.1 | 0f469f0 | 5c06172 | standard-cell power at partial load (`runs/power_recovery.rst`) | `git checkout 0f469f0`, link `build/` to an empty folder, `make signoff` |
| 1.0 | 3138b74 | 400da6e | first sign-off (`runs/release_run.rst`) | `git checkout 3138b74`, link `build/` to an empty folder, `make signoff` |

A release is one unattended `make signoff` from a clean checkout of its commit, with `build/`
linked to an empty folder, whose `signoff run --record` gives `SIGNOFF PASS` and writes
`runs/signoff.csv` while every own check passes, followed by `signoff run signoff/dlp.toml
--release` on its build folder. Releases 1.0 and 1.1 were made so. Release 1.2's build failed
on two of the project's own check scripts and passed once they were fixed
(`runs/base_layers.rst`). Release 1.3's clean run gave `SIGNOFF PASS` and passed every own check
but the idle power ratio at SS, which is listed in `signoff/pending`. The commits after d53a537
change only the README, the run records, the documents and the pending row of the idle ratio,
none of them an input of the flow. The flow runs at fixed thread counts, so a rebuild repeats; the release 1.3 run
repeated the tree stage of its trial on the same inputs to the last digit of its timing. Its
final database, `build/dlp/6_final.odb`, is the start of later metal-only changes.

## Targets and results

Release 1.3 passes sign-off and misses one own check. Its `make signoff` from a clean checkout of
commit d53a537 (`runs/release_1_3.rst`, 22:03 to 00:43 UTC) built every stage, the views and
sign-off, and `signoff run --record` gave `SIGNOFF PASS` (29 passed, 5 not applicable) and wrote
`runs/signoff.csv`; `signoff run signoff/dlp.toml --release` on its build folder then gave `SIGNOFF PASS` with 30 passed.
Every own check passes except the idle power ratio at SS, 15.59% against 15%, which stands in
`signoff/pending`. The outline is fixed at 226.422 by 181.980 um (die
228.582 by 184.140 um). Timing is in `func` and `shift` at SS 0.63 V 100 C (setup) and at SS, TT
and FF (hold), on sign-off's own extraction, and power at SS 0.63 V 100 C on the routed,
extracted netlist. The release 1.2 column is its run of commit 5be83f4 (`runs/base_layers.rst`),
whose power figures were taken at TT 25 C. The runs table is `runs/index.rst`.

| Target | Specification | Release 1.2 (5be83f4) | Release 1.3 (d53a537) | Run |
| --- | --- | --- | --- | --- |
| Throughput | at most 16 cycles per RE | 16.000 | 16.000; the bench also checks that the REs of a symbol leave exactly 16 cycles apart | bench `full` |
| First result after join-buffer read | at most 15 cycles | 14 by design | 14 by design, RTL assertion holds in all bench runs | bench |
| Core clock, setup | 813.8 ps, WNS >= 0 | +12.8 ps at SS | +9.7 ps at SS; +5.55 ns in `shift` | sign-off |
| Hold, `func` and `shift`, SS, TT and FF | >= 0 | +15.2, +9.7 and +5.5 ps | +15.6 ps at SS, +15.9 ps at TT, +7.9 ps at FF | sign-off |
| Registers on port paths | within 5% of the period (40.7 ps) of the mean arrival | all 342 within; worst 13.6 ps at SS | all 342 within; worst 11.3 ps at SS, 7.6 ps at TT, 6.2 ps at FF | sign-off |
| Clock pin slew | at most 60 ps at TT (ASAP7) | 46.0 ps | 46.6 ps worst of 13,814 pins | sign-off |
| Slew and capacitance | Liberty limits (320 ps) | no pin over; worst 254 ps at SS | no pin over in any corner or mode; worst 250 ps at SS | sign-off |
| Detailed routing | no violation | 0 violations | 0 violations, no open and no short; `drc` has no rule beyond a stock block's, `lvs` is clean | sign-off `routing`, `drc`, `lvs` |
| Cells | about 50,000 (ceiling 100,000) | 60,303 at synthesis | 60,365 at synthesis; 56,489 after routing without buffers and ties | sign-off `size` |
| Utilization | 53% | 52.86% | 52.86% of the fixed core from the synthesized area | own floorplan check |
| Outline aspect ratio | at most 1.3 | 1.244 | 1.244, core 226.422 by 181.980 um | own floorplan check |
| SLVT share | at most 28% of cells | 15.11% | 7.34% of the routed design's cells | own SLVT check |
| Flops behind clock gates | at least 85% | 99.22% | 99.21% of the synthesized design's flops, 98.90% of the routed design's with the 43 spare flops counted as ungated | own gating check |
| Mutants caught | 85% overall, 70% in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 99.6%, 99.4% | 99.6% of lines, 99.4% of branches | sign-off `coverage` |
| Static IR drop | 2% per rail | 0.79% and 0.65% | 0.79% on VDD and 0.65% on VSS at the bench's full load (66.06 mW at TT) | sign-off `ir` |
| Idle standard-cell power | at most 15% of full load at SS | 8.08% at TT; 21.29% at SS on the tree stage's estimate | **15.59% at SS, over the limit** (idle 2.416 mW, 1.415 mW of it leakage); in `signoff/pending` | own power check |
| Partial-load standard-cell power | at most 50% of full load at SS | 43.73% at TT; 50.96% at SS on the tree stage's estimate | 48.28% at SS | own power check |
| Full-load standard-cell power | none | 17.69 mW at TT; 17.22 mW at SS on the tree stage's estimate | 15.50 mW at SS (1.17 mW leakage) | own power check |
| Time-out close during a message | closes at the end of the messages in reception | the symbol closes at the expiry and loses the sections that follow (`ahead` fails) | closes at the end of those messages and stores their sections (`ahead` passes) | bench `ahead` |
| Counter hold while the ring copies it | stable | reloaded after a core reset inside the copy window (`resets` fails on the assertion) | stable; the ERRORS read after that reset returns the count before it (`resets` passes) | bench `resets` |
| Clock edits after routing | none | none; 3,247 clock nets checked | none; 3,235 clock nets checked | ECO stage log |
| Spare flop within 40 um of every row site | 40 um (Manhattan) | 28.1 um; 519 cells in 40 clusters | 29.4 um; 519 cells in 40 clusters | own spare check |
| Scan flush through every chain | all 16 chains | passes | passes on the routed netlist: 16 chains, 13,807 scan flops, 43 spare flops off the chains | own scan flush check |
| Control outputs known after reset | none unknown | passes | passes on the synthesized netlist | own four-state check |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS` (29 passed, 5 not applicable) from the checks run again after their fix | `SIGNOFF PASS` (29 passed, 5 not applicable) in the `make signoff` run, `--release` passes (30 passed) | release run |

## What is closed and what is open

Closed:

- The specification, reference model and generated cases; the full-size RTL, frozen at 91269bc
  and changed since for design review DR21 (400da6e), release 1.1's write gate (5c06172) and
  release 1.3's repairs of the time-out close and the counter hold (3ac3c05); the self-checking
  bench with twelve runs, all passing bit for bit on the RTL, and from four starts each on the
  synthesized and the final netlist (sign-off's `gatesim`). The `full`, `partial` and `idle`
  cases are locked; `ahead` and `resets` carry the tests of release 1.3's repairs, which fail on
  the RTL before them.
- Mutants (29 of 30 overall, 19 of 20 in control logic) and coverage (99.6% of lines, 99.4%
  of branches) above their bars, and in CI.
- Constraints of both modes; synthesis, floorplan, power grid, placement, scan stitching, spare
  cells, the clock tree with the port branch, LVT leaf buffers and the scan chains ordered again
  after it, its timing repair, the leakage stage, decap, global route without overflow, detailed
  routing, the ECO stage, whose route ends at zero violations, and the post-route hold stage, all
  in the chain.
- Release 1.3 (`runs/release_1_3.rst`): the two RTL repairs with their tests, the partial-load
  ratio at SS and every other target in the table but the idle ratio, from one clean
  `make signoff`.
- Release 1.2's base layers (`runs/base_layers.rst`), kept in release 1.3: the port registers'
  clock branch, no clock net changed after routing (3,235 clock nets checked by the ECO stage), the SRAM gate copies, clock pin
  slew mended in the tree stage, the spare cells with their list and decap.
- The hand-off views (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each
  mode, the spare list), built by the release 1.3 run. The figures of `doc/integration.rst` come
  from that run.

Open:

- The idle standard-cell power is 15.59% of full load at SS on the release 1.3 run, over the 15%
  limit (`signoff/pending`). Leakage is 1.415 of its 2.416 mW. Three trees were tried: all LVT
  (11.34% on the tree stage's estimate, but setup failed by 28 ps after global route), LVT gates
  and leaf buffers (setup -4.5 ps at the tree stage, port registers 23.3 ps off the mean), and
  the released one, SLVT levels and gates with LVT leaf buffers, which measured 14.91% on the
  tree stage's estimate and 15.59% on the routed, extracted design. The power check at SS was
  introduced with this release; release 1.2 measured 21.29% at SS on its tree stage.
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
- The spare gates, tie cells and tie nets are `dont_touch`, so a metal-only change must clear
  that on the spares it uses, and `check-spares` fails once a spare is in use: a metal-only
  change needs its own rule for the spares that it takes.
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
- The sweep of core resets in `resets` hits the ring's copy window at two of its 25 releases, on
  the timing of the RTL of 3ac3c05.

## Running it

The tools needed are the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3.

The test command is

    bash .ci/run

which runs the model's own checks, regenerates the bench cases and checks that they are current,
runs `signoff run signoff/dlp.toml --only lock,design,bench,mutants,coverage`, takes the flow through
global placement, holds the placed design to the floorplan and scan targets and runs
`signoff run --early` on it. Sign-off's function checks run beside synthesis and placement,
and the two mode checks beside detailed placement. A clean clone at the commit that made them
run side by side took 929 s (15.5 minutes), at low priority beside a layout run that used
eight threads; the same steps run one after another had taken 1,306 s. On the machine of the
release 1.0 run it took 445 s, beside that run's first seven minutes. Other targets:

| Command | Does |
| --- | --- |
| `make cases` | regenerate `tests/cases/` from `model/gen_cases.py` |
| `make bench` | sign-off's RTL bench check |
| `make place` | synthesis, floorplan, power grid and placement into `build/dlp/` |
| `make spares`, `make cts`, `make route`, `make eco`, `make final` | scan stitching and the spare cells; the clock tree with the port branch, and its timing repair in a second session (`5_1_tree.odb`, then `5_cts.odb`); decap, global and detailed routing (`DLP_ROUTE_ITERATIONS` sets the router's last pass, 1 by default); the ECO stage on extracted parasitics (slew, setup and hold repair on signal nets only; it stops if a clock net changed), whose route continues to convergence (`DLP_ECO_ROUTE_ITERATIONS`, 30 by default), and the post-route hold stage on the ECO route's extraction; fill, extraction and GDS |
| `make views` | the hand-off views in `build/dlp/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode and the spare list (`dlp_spares.txt`) |
| `make check-views` | loads every view with a tool that uses it and compares the netlist's setup slack with the flow's |
| `make power-reports` | full power reports of the bench's idle, partial and full runs on the routed, extracted netlist, in `build/dlp/reports/power/` |
| `make signoff` | every stage, the views, the full sign-off run (`signoff run --record`, into `build/signoff/dlp/`) and the project's own checks |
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
(`runs/release_1_3.rst`). Release 1.2's took 1 h 56 min (`runs/base_layers.rst`).
