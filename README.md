# Crewel-DLP

Crewel-DLP is the downlink U-plane expander and precoder of a 16-antenna O-RAN radio unit. It takes
C-plane and U-plane eCPRI messages from the fronthaul deframer on a 64-bit AXI4-Stream, joins the four
layers of every resource element, expands the modulation-compressed symbols, applies the section's beam
weights in four complex multiply-accumulates and sends 16 antennas of 16-bit I/Q to the IFFT on a
256-bit AXI4-Stream. It is hardened as one flat ASAP7 block, `dlp`, at 1,228.8 MHz, with nine SRAM
macros.

![Routed design](runs/routed.png)

*The release 1.1 run's final database (commit 0f469f0, RTL 5c06172, `make signoff` in a
clean build folder): the nine SRAM macros, the signal wires, and the stream ports along the south
edge. Written by `flow/finish.tcl` from `6_final.odb`.*

The plan is in [doc/plan.rst](doc/plan.rst), the ports, message formats and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

## Releases

| Release | Commit | RTL | What changed | Rebuild |
| --- | --- | --- | --- | --- |
| 1.1 | 0f469f0 | 5c06172 | standard-cell power at partial load: a root clock gate of its own for the join writer's storage, smaller delay links in the clock tree, scan chains ordered again after the tree, wide leaves cut by the tree stage (`runs/power_recovery.rst`) | `git checkout 0f469f0`, link `build/` to an empty folder, `make signoff` |
| 1.0 | 3138b74 | 400da6e | first sign-off (`runs/release_run.rst`) | `git checkout 3138b74`, link `build/` to an empty folder, `make signoff` |

Each release is one unattended `make signoff` from a clean checkout of its commit, whose
`signoff run --record` gave `SIGNOFF PASS` and wrote `runs/signoff.csv`, with every own check
passing, and `signoff run signoff/dlp.toml --release` then passed on its build folder
(`runs/release_run.rst`, `runs/release_1_1.rst`). The flow runs at fixed thread counts so that
a rebuild repeats; release 1.0's run matched an earlier build of the same commit, and release
1.1's matched its first attempt up to the detailed route. The commits after 0f469f0 change only
the README, the integration notes, the plan's wording and the run records under `runs/`; none of
them is an input of the flow.

## Targets and results

The design is signed off at release 1.1. Its run (`runs/release_1_1.rst`, 2026-12-22 and 23,
23:55 to 01:57 UTC) rebuilt `dlp` to GDS from a fresh clone of commit 0f469f0,
and its `signoff run signoff/dlp.toml --record` gave `SIGNOFF PASS` with 29 checks
passed and `frozen`, `antenna`, `rebuilt`, `levels` and `record` not applicable;
`signoff/pending` is empty. The project's own checks, run by the same make call, pass on the same
database. `runs/signoff.csv` is the file that this run wrote. The outline is fixed at 226.422 by
181.980 um (die 228.582 by 184.140 um). Timing is in `func` and `shift` at SS 0.63 V 100 C
(setup) and at SS, TT and FF (hold), on sign-off's own extraction. The release 1.0 column is the
release run of commit 3138b74 (`runs/release_run.rst`). The runs table is `runs/index.rst`.


| Target | Specification | Release 1.0 (3138b74) | Release 1.1 (0f469f0) | Run |
| --- | --- | --- | --- | --- |
| Throughput | at most 16 cycles per RE | 16.000 | 16.000; the bench also checks that the REs of a symbol leave exactly 16 cycles apart | bench `full` |
| First result after join-buffer read | at most 15 cycles | 14 by design | 14 by design, RTL assertion holds in all bench runs | bench |
| Core clock, setup | 813.8 ps, WNS >= 0 | +0.4 ps at SS | +17.8 ps at SS (`array.g_lane[1].u_mac` symbol into `imag_sum[11]`); +5.5 ns in `shift` | sign-off |
| Hold, `func` and `shift`, SS, TT and FF | >= 0 | +21.9, +14.5 and +5.0 ps | +14.9 ps at SS, +11.5 ps at TT, +4.9 ps at FF (`scan_in[7]` into a scan input) | sign-off |
| Registers on port paths | within 5% of the period (40.7 ps) of the mean arrival | all 342 within; worst 31.6 ps | all 342 within; worst 39.1 ps at SS (`departed`) | sign-off |
| Clock pin slew | at most 60 ps at TT (ASAP7) | 52.6 ps | 47.0 ps worst of 13,799 pins | sign-off |
| Slew and capacitance | Liberty limits (320 ps) | no pin over; worst 257 ps at SS | no pin over in any corner or mode; worst 251 ps at SS | sign-off |
| Detailed routing | no violation | 0 violations | 0 violations, no open and no short; `drc` has no rule beyond a stock block's, `lvs` is clean | sign-off `routing`, `drc`, `lvs` |
| Cells | about 50,000 (ceiling 100,000) | 60,222 at synthesis; 56,360 after routing without buffers and ties | 60,303 at synthesis; 56,496 after routing without buffers and ties | sign-off `size` |
| Utilization | 53% | 52.83% | 52.86% of the fixed core from the synthesized area | own floorplan check |
| Outline aspect ratio | at most 1.3 | 1.244 | 1.244, core 226.422 by 181.980 um | own floorplan check |
| SLVT share | at most 28% of cells | 12.96% | 14.94% of the routed design's cells | own SLVT check |
| Flops behind clock gates | at least 85% | 99.22% | 99.22% of flops in the synthesized and the routed design | own gating check |
| Mutants caught | 85% overall, 70% in control | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 99.6%, 99.4% | 99.6% of lines, 99.4% of branches | sign-off `coverage` |
| Static IR drop | 2% per rail | 0.79% and 0.70% (67.47 mW) | 0.79% on VDD and 0.65% on VSS at the bench's full load (66.28 mW at TT) | sign-off `ir` |
| Idle and partial-load power | 15% and 50% of full load | 9.77% and 49.13% | 8.31% and 44.06% on the routed, extracted netlist | own power check |
| Release 1.1: partial-load ratio | at most 45% | 49.13% | 44.06% | own power check, `runs/power_recovery.rst` |
| Release 1.1: idle ratio | at most 9.77% | 9.77% | 8.31% | own power check |
| Release 1.1: full-load standard-cell power | at most 19.03 mW | 19.03 mW | 17.85 mW | own power check |
| Scan flush through every chain | all 16 chains | passes | passes on the routed netlist: 16 chains, 13,792 scan flops | own scan flush check |
| Control outputs known after reset | none unknown | passes | passes on the synthesized netlist | own four-state check |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS` | `SIGNOFF PASS` (29 passed, 5 not applicable) | release run |

## What is closed and what is open

Closed:

- The specification, reference model and generated cases; the full-size RTL, frozen at 91269bc
  and changed since for design review DR21 (400da6e) and for release 1.1's write gate
  (5c06172); the self-checking bench with twelve runs, locked since release 1.0, all passing bit
  for bit on the RTL, and from four starts each on the synthesized and the final netlist
  (sign-off's `gatesim`).
- Mutants (29 of 30 overall, 19 of 20 in control logic) and coverage (99.6% of lines,
  99.4% of branches) above their bars, and in CI.
- Constraints of both modes; synthesis, floorplan, power grid, placement, scan stitching, the
  clock tree with the scan chains ordered again after it, global route without overflow,
  detailed routing, the ECO stage, whose route ends at zero violations, and the post-route hold
  stage, all in the chain.
- Sign-off on the release 1.1 run, one unattended `make signoff` from a clean checkout: `SIGNOFF
  PASS`, every check passed or not applicable, with no pending row. `antenna` has nothing to
  judge, since the kit has no antenna rules. The planted faults of `faults` (own checks seen to
  fail on a bad input) passed there, on that run's own build folder.
- The project's own checks on the same database, run by `make signoff`: floorplan and pins, SLVT
  share, gating share, four-state reset, scan flush and power ratios.
- Release 1.1's power targets: partial-load ratio 44.06% (target at most 45%, 1.0 49.13%),
  idle 8.31% (at most 9.77%), full-load standard-cell power 17.85 mW (at most 19.03 mW).
- The tree stage cuts wide leaves that carry a dummy load of the tree builder (27 driver copies
  on the release 1.1 tree, 5 on 1.0's).
- The hand-off views (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each
  mode), built by the release 1.1 run, and their read-back (`make check-views`). The figures of
  `doc/integration.rst` come from that run.

Open:

- The port registers keep 1.6 ps of their 40.7 ps budget at SS (`departed`, 39.1 ps off the mean,
  1.0 had 9.1 ps left), and hold at FF has 4.9 ps of margin where 1.0 had 5.0 ps. Release 1.1
  was meant to keep every margin at least at 1.0's; these two are below it
  (`runs/release_1_1.rst`). Setup (+17.8 ps against +0.4 ps) and clock pin slew (47.0 ps against
  52.6 ps) have more.
- The four join macros get less of their 100 ps clock lead. With the write gate the join gate's
  subtree holds about 1,100 registers and is too shallow to reach their target below the gate,
  and they land 37 to 41 ps late on the tree stage's estimate, so the tree stage put 1,667 hold
  cells in front of SRAM inputs against 664 on release 1.0's tree. Two ways of hanging them on
  the gate's own output were worse (`runs/power_recovery.rst`).
- The array's gated clock buffers fall only to 41% of full load in the `partial` run against 33%
  for its registers. Leaf gates that follow the active layers were not attempted.
- The join gate's branch, now the reader, the writer's control and the join macros, stays at
  94% of full load in the `partial` run, because the read-out keeps it open.
- A tree buffer on a free-clock leaf (the max-length buffers of the tree builder) still stops the
  tree stage's and the ECO stage's leaf cuts. On release 1.1 the leaf of `departed` spanned
  184 um after the tree; the ECO stage now hangs `departed` and `m_axis_tvalid` on the clock net
  of `spare_valid` and gives those three a buffer at their middle (`runs/release_1_1.rst`).
- The ECO stage's setup repair can stop on `GRT-0703` (no routing segment at a pin); the later
  repairs carry on, and cells left unconnected by a stopped repair are removed.
- The ECO stage's hold repair runs before its route, so the post-route hold stage repairs what
  the route takes, at the cost of a second router run.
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
eight, and fourteen for detailed routing and the two ECO stages. The release 1.1 run's
`make signoff` took 2 h 02 min on a machine with 15 cores and 47 GB: 49 minutes to the end of
detailed routing, of which the router took 34 minutes (about 31 GB), then 18 minutes for the ECO
stage, 12 for the hold stage, 5 for fill, extraction, GDS and the views, 22 for sign-off and
16 minutes for the project's own checks (`runs/release_1_1.rst`). Release 1.0's took 2 h 08 min
(`runs/release_run.rst`).
