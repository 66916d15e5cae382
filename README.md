# Crewel-DLP

Crewel-DLP is the downlink U-plane expander and precoder of a 16-antenna O-RAN radio unit. It takes
C-plane and U-plane eCPRI messages from the fronthaul deframer on a 64-bit AXI4-Stream, joins the four
layers of every resource element, expands the modulation-compressed symbols, applies the section's beam
weights in four complex multiply-accumulates and sends 16 antennas of 16-bit I/Q to the IFFT on a
256-bit AXI4-Stream. It is hardened as one flat ASAP7 block, `dlp`, at 1,228.8 MHz, with nine SRAM
macros.

![Routed design](runs/routed.png)

*The release 1.2 run's final database (commit 5be83f4, RTL 5c06172, `make signoff` in a
clean build folder): the nine SRAM macros, the signal wires, and the stream ports along the south
edge. Written by `flow/finish.tcl` from `6_final.odb`.*

The plan is in [doc/plan.rst](doc/plan.rst), the ports, message formats and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

## Releases

| Release | Commit | RTL | What changed | Rebuild |
| --- | --- | --- | --- | --- |
| 1.2 | 5be83f4 (flow), 7da28ab (own checks) | 5c06172 | base layers ready for metal-only changes: the port registers' clock branch built by the tree stage, SRAM gate copies for the macros' clock lead, clock pin slew mended before routing and no clock net changed after it, 519 spare cells in 40 clusters, decap before routing (`runs/base_layers.rst`); not yet signed off by one clean run, see below | `git checkout 7da28ab` or later, link `build/` to an empty folder, `make signoff` |
| 1.1 | 0f469f0 | 5c06172 | standard-cell power at partial load: a root clock gate of its own for the join writer's storage, smaller delay links in the clock tree, scan chains ordered again after the tree, wide leaves cut by the tree stage (`runs/power_recovery.rst`) | `git checkout 0f469f0`, link `build/` to an empty folder, `make signoff` |
| 1.0 | 3138b74 | 400da6e | first sign-off (`runs/release_run.rst`) | `git checkout 3138b74`, link `build/` to an empty folder, `make signoff` |

Releases 1.0 and 1.1 are each one unattended `make signoff` from a clean checkout of their
commit, whose `signoff run --record` gave `SIGNOFF PASS` and wrote `runs/signoff.csv`, with every
own check passing, and `signoff run signoff/dlp.toml --release` then passed on its build folder
(`runs/release_run.rst`, `runs/release_1_1.rst`). Release 1.2's build is one such run of commit
5be83f4, whose sign-off failed only because two of the project's own check scripts refused the
spare cells; with those scripts fixed (7da28ab), the checks and sign-off were run again on the
same build folder and pass (`runs/base_layers.rst`). The commits after 5be83f4 change only those
check scripts, the README, the integration notes and the run records under `runs/`; none of them
is an input of the flow, so a checkout of 7da28ab or later rebuilds the same database. The flow
runs at fixed thread counts so that a rebuild repeats; release 1.2's run matched its first
attempt, whose only difference was ten net names, in every figure of the tree and global route
stages and in the detailed router's violation count. Release 1.2's final database,
`build/dlp/6_final.odb`, is the start of later metal-only changes.

## Targets and results

Release 1.2 is built and checked, but not yet signed off by the rule of its own release. Its
`make signoff` from a clean checkout of commit 5be83f4 (`runs/base_layers.rst`, 2026-12-23,
05:26 to 07:22 UTC) built every stage, the views and sign-off, and `signoff run --record` gave
`SIGNOFF FAIL` on one check, `faults`, because the project's own view read-back refused the 43
spare flops as unclocked registers. The own power check also failed, on a bench that could not
compile the port branch's larger clock gates and, once it could, on the spare cells' pins, which
the bench leaves out. These are the project's own scripts, not inputs of the flow; they were fixed
in commits 5c7f838 and 7da28ab, and on the same build folder the view read-back, the power checks
and `signoff run --record` were run again and pass, the last with `SIGNOFF PASS` (29 passed, 5 not
applicable) and `signoff/pending` empty, and `signoff run signoff/dlp.toml --release` then gave
`SIGNOFF PASS` with 30 passed and `record` 16 of 16. `runs/signoff.csv` is the file that this second
`--record` wrote. A clean `make signoff` on the final commit has not been run yet. The outline is
fixed at 226.422 by 181.980 um (die 228.582 by 184.140 um). Timing is in `func` and `shift` at SS
0.63 V 100 C (setup) and at SS, TT and FF (hold), on sign-off's own extraction. The release 1.1
column is the release run of commit 0f469f0 (`runs/release_1_1.rst`). The runs table is
`runs/index.rst`.

| Target | Specification | Release 1.1 (0f469f0) | Release 1.2 (5be83f4) | Run |
| --- | --- | --- | --- | --- |
| Throughput | at most 16 cycles per RE | 16.000 | 16.000; the bench also checks that the REs of a symbol leave exactly 16 cycles apart | bench `full` |
| First result after join-buffer read | at most 15 cycles | 14 by design | 14 by design, RTL assertion holds in all bench runs | bench |
| Core clock, setup | 813.8 ps, WNS >= 0 | +17.8 ps at SS | +12.8 ps at SS; +5.6 ns in `shift` | sign-off |
| Hold, `func` and `shift`, SS, TT and FF | >= 0 | +14.9, +11.5 and +4.9 ps | +15.2 ps at SS, +9.7 ps at TT, +5.5 ps at FF | sign-off |
| Registers on port paths | within 5% of the period (40.7 ps) of the mean arrival | all 342 within; worst 39.1 ps at SS (`departed`) | all 342 within; worst 13.6 ps at SS, 11.5 ps at TT, 10.6 ps at FF | sign-off |
| Clock pin slew | at most 60 ps at TT (ASAP7) | 47.0 ps | 46.0 ps worst of 13,799 pins | sign-off |
| Slew and capacitance | Liberty limits (320 ps) | no pin over; worst 251 ps at SS | no pin over in any corner or mode; worst 254 ps at SS | sign-off |
| Detailed routing | no violation | 0 violations | 0 violations, no open and no short; `drc` has no rule beyond a stock block's, `lvs` is clean | sign-off `routing`, `drc`, `lvs` |
| Cells | about 50,000 (ceiling 100,000) | 60,303 at synthesis; 56,496 after routing without buffers and ties | 60,303 at synthesis; 56,496 after routing without buffers and ties | sign-off `size` |
| Utilization | 53% | 52.86% | 52.86% of the fixed core from the synthesized area | own floorplan check |
| Outline aspect ratio | at most 1.3 | 1.244 | 1.244, core 226.422 by 181.980 um | own floorplan check |
| SLVT share | at most 28% of cells | 14.94% | 15.11% of the routed design's cells | own SLVT check |
| Flops behind clock gates | at least 85% | 99.22% | 99.22% of the synthesized design's flops, 98.91% of the routed design's with the 43 spare flops counted as ungated | own gating check |
| Mutants caught | 85% overall, 70% in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 99.6%, 99.4% | 99.6% of lines, 99.4% of branches | sign-off `coverage` |
| Static IR drop | 2% per rail | 0.79% and 0.65% (66.28 mW) | 0.79% on VDD and 0.65% on VSS at the bench's full load (66.13 mW at TT) | sign-off `ir` |
| Idle and partial-load power | 15% and 50% of full load | 8.31% and 44.06% | 8.08% and 43.73% on the routed, extracted netlist | own power check |
| Release 1.1: partial-load ratio | at most 45% | 44.06% | 43.73% | own power check |
| Release 1.1: idle ratio | at most 9.77% | 8.31% | 8.08% | own power check |
| Release 1.1: full-load standard-cell power | at most 19.03 mW | 17.85 mW | 17.69 mW | own power check |
| Release 1.2: port registers at SS, TT and FF | within 31.6 ps of the mean | 39.1, 31.5 and 26.7 ps | 13.6, 11.5 and 10.6 ps | sign-off `clocks` |
| Release 1.2: the same on the detailed route before the ECO stage | within 31.6 ps of the mean | 64.3, 54.8 and 49.1 ps | 13.6, 11.4 and 10.5 ps | `scripts/port_arrivals.tcl` on `6_1_route.odb` with `6_2_eco_before.spef` |
| Release 1.2: clock edits in the ECO stage | none | two port registers moved to another clock net, a clock buffer at the middle of three port loads, and 21 resizes or copies of 11 clock drivers for clock pin slew | none; the stage checks its 3,247 clock nets and stops on a change | ECO stage log |
| Release 1.2: hold at FF, setup at SS | at least +5.0 ps and +0.4 ps | +4.9 ps and +17.8 ps | +5.5 ps and +12.8 ps | sign-off |
| Release 1.2: clock pin slew | at most 52.6 ps | 47.0 ps | 46.0 ps | sign-off `clocks` |
| Release 1.2: hold cells in front of SRAM inputs at the tree | at most 664 | 1,667 | 152 | `scripts/hold_cells.tcl` on `5_cts.odb` |
| Release 1.2: spare flop within 40 um of every row site | 40 um (Manhattan) | no spares | 28.1 um; 519 spare cells in 40 clusters, 59.41 um2, 43 of them flops | own spare check |
| Release 1.2: decap | before the detailed route | none | 31,002 cells, 4,924 um2, 11.95% of the core area; not counted in any power, leakage or capacitance figure, since the kit's Liberty has no decap cell | route stage log |
| Scan flush through every chain | all 16 chains | passes | passes on the routed netlist: 16 chains, 13,792 scan flops, 43 spare flops off the chains | own scan flush check |
| Control outputs known after reset | none unknown | passes | passes on the synthesized netlist | own four-state check |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS` (29 passed, 5 not applicable) | `SIGNOFF FAIL` on `faults` alone in the `make signoff` run; `SIGNOFF PASS` (29 passed, 5 not applicable) from `signoff run --record` on the same build folder after the fix of the own checks, and `--release` passes (30 passed, `record` 16 of 16) | release run, then the checks again on its build folder |

## What is closed and what is open

Closed:

- The specification, reference model and generated cases; the full-size RTL, frozen at 91269bc
  and changed since for design review DR21 (400da6e) and for release 1.1's write gate
  (5c06172); the self-checking bench with twelve runs, locked since release 1.0, all passing bit
  for bit on the RTL, and from four starts each on the synthesized and the final netlist
  (sign-off's `gatesim`).
- Mutants (29 of 30 overall, 19 of 20 in control logic) and coverage (99.6% of lines,
  99.4% of branches) above their bars, and in CI.
- Constraints of both modes; synthesis, floorplan, power grid, placement, scan stitching, spare
  cells, the clock tree with the port branch and the scan chains ordered again after it, its
  timing repair, decap, global route without overflow, detailed routing, the ECO stage, whose
  route ends at zero violations, and the post-route hold stage, all in the chain.
- Release 1.2's base layers (`runs/base_layers.rst`): the port registers' clock branch built by
  the tree stage, every port register within 13.6 ps of the mean at sign-off and on the detailed
  route before the ECO stage, at SS, TT and FF, with no clock net changed after routing; the
  SRAM macros' clock lead given back by copies of their units' root gates (152 hold cells in front
  of SRAM inputs at the tree, against 664 on 1.0's and 1,667 on 1.1's); clock pin slew mended in
  the tree stage; 519 spare cells in 40 clusters with a flop within 28.1 um of every row site,
  listed by `check-spares` and in the hand-off view `dlp_spares.txt`; decap in 11.95% of the core
  area. The clocking change has its design review (DR30 to DR35).
- Release 1.2's other targets on its run: hold at FF +5.5 ps, setup at SS +12.8 ps, clock pin
  slew 46.0 ps, and the power ratios above.
- The project's own checks on the release 1.2 build: floorplan and pins, SLVT share, gating
  share, spare cells, four-state reset and scan flush from the `make signoff` run, and the view
  read-back and power checks from the run again after their fix.
- The hand-off views (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each
  mode, the spare list), built by the release 1.2 run. The figures of `doc/integration.rst`
  come from that run.

Open:

- Release 1.2 is not yet signed off by its own rule. Its `make signoff` from a clean checkout of
  5be83f4 failed on the project's own view read-back, which refused the 43 spare flops as
  unclocked registers (so sign-off's `faults` failed too), and on the own power check, whose bench
  could not compile the port branch's larger clock gates and then counted the spare cells' pins as
  unannotated. The scripts were fixed in 5c7f838 and 7da28ab, and the checks and sign-off pass on
  the same build folder, but one `make signoff` from a clean checkout of the final commit, about
  2 h, is still to be run. Release 1.1 remains the last release with such a run.
- The array's gated clock buffers fall only to 41% of full load in the `partial` run against 33%
  for its registers (release 1.1's figures). Leaf gates that follow the active layers were not
  attempted.
- The join gate's branch, now the reader, the writer's control and the join macros, stays at
  94% of full load in the `partial` run (release 1.1), because the read-out keeps it open.
- The port branch's trunk runs on the free clock, because the IFFT stream's gate is copied into
  each segment; it costs its 16 buffers in every workload.
- `m_axis_tready` reaches the enables of the port branch's gate copies without a register
  (design review DR33). The farthest copy had 26.1 ps of setup slack at SS into its enable at the
  tree stage; sign-off's `slack` check passes.
- In the tree stage's own session, `repair_design` stopped twice with a segmentation fault after
  the port branch was built; the tree is now written and repaired in a second session, which has
  run clean every time since.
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
  only on the same gated clock or a full cycle after its write: the write buffer loads only while
  it is empty, the open words are read only by that load, and run-list entries are written only
  into a filling half and read only from a ready one. A trial case outside the repository, with
  stores at many word offsets, interleaved layers and a time-out flush, passed with the mutant;
  `signoff run signoff/dlp.toml --only bench,mutants` with it as a thirteenth run gave 29 of 30
  and 19 of 20 with the same survivors, and its traces of every join-macro access and run-list
  read matched the unmutated RTL cycle for cycle in all thirteen runs (`runs/base_layers.rst`).
  The case could not have been kept in any event, since sign-off's `design` check allows at most
  twelve bench runs and the twelve cases are locked. Static timing of such a netlist would time
  half-cycle paths into the storage; no such run was made. Survivor
  101 of the control draw is `busy` stuck at 0 in lane 3's flush choice
  (`rtl/dlp_join_lane.sv` line 80). It lets the lane flush a word in the cycle that stores into
  it, which can happen only when a half's PRB count drops below a layer's position while a
  section is stored. That needs the C-plane message of slot n + 2 while slot n still fills the
  join buffer, which the interface specification lists as not supported and the reference model
  refuses. A probe bench with that traffic, outside the repository, gave the same output data
  with the mutant, and the symbol's first beat one cycle later. No case was added, since the
  specification gives no timing for that traffic. The bars pass with both.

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
eight, and fourteen for detailed routing and the two ECO stages. The release 1.2 run's
`make signoff` took 1 h 56 min on a machine with 15 cores and 47 GB: 22 minutes to the end of the
tree stage and its repair, 4 for global routing, 38 for the detailed router (about 31 GB), 14 for
the ECO stage, 8 for the hold stage, which had nothing to repair, then fill, extraction, GDS, the
views, sign-off and the project's own checks (`runs/base_layers.rst`). Release 1.1's took
2 h 02 min (`runs/release_1_1.rst`) and release 1.0's 2 h 08 min (`runs/release_run.rst`).
