# Crewel-DLP

Crewel-DLP is the downlink U-plane expander and precoder of a 16-antenna O-RAN radio unit. It takes
C-plane and U-plane eCPRI messages from the fronthaul deframer on a 64-bit AXI4-Stream, joins the four
layers of every resource element, expands the modulation-compressed symbols, applies the section's beam
weights in four complex multiply-accumulates and sends 16 antennas of 16-bit I/Q to the IFFT on a
256-bit AXI4-Stream. It is hardened as one flat ASAP7 block, `dlp`, at 1,228.8 MHz, with nine SRAM
macros.

![Routed design](runs/routed.png)

*The release run's final database (commit 3138b74, RTL 400da6e, `make signoff` in a clean
build folder): the nine SRAM macros, the signal wires, and the stream ports along the south edge.
Written by `flow/finish.tcl` from `6_final.odb`.*

The plan is in [doc/plan.rst](doc/plan.rst), the ports, message formats and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

## Targets and results

The design is signed off. One unattended `make signoff` from a clean checkout, the release run
(`runs/release_run.rst`, 2026-12-22, 12:49 to 14:58 UTC), rebuilt `dlp` from a fresh clone of
commit 3138b74 (RTL 400da6e; the flow and constraints have not changed since 5542730) to GDS,
with the ECO stage and the post-route hold stage in the chain, and its `signoff run signoff/dlp.toml --record` gave
`SIGNOFF PASS` with 29 checks passed and `frozen`, `antenna`, `rebuilt`, `levels` and `record`
not applicable; `signoff/pending` is empty. The project's own checks, run by the same make call,
pass on the same database. `runs/signoff.csv` is the file that this run wrote. The database is
the thirteenth layout pass's, rebuilt in one piece (the thirteenth pass had been built in two
parts); the run record compares the two. The outline is fixed at 226.422 by 181.980 um (die
228.582 by 184.140 um). Timing is in `func` and `shift` at SS 0.63 V 100 C (setup) and at SS,
TT and FF (hold), on sign-off's own extraction. The run records of the closure work are
`runs/eco_route.rst` and `runs/clocks_and_slew.rst`, and the runs table is `runs/index.rst`.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Throughput | at most 16 cycles per RE | 16.000; the bench also checks that the REs of a symbol leave exactly 16 cycles apart | bench `full`, release run |
| First result after join-buffer read | at most 15 cycles | 14 by design, RTL assertion holds in all bench runs | bench |
| Core clock, setup | 813.8 ps, WNS >= 0 | +0.4 ps at SS (`parser.section_rows.found_reg` into a clock gate enable); +5.5 ns in `shift` | release run, sign-off |
| Hold, `func` and `shift`, SS, TT and FF | >= 0 | +21.9 ps at SS, +14.5 ps at TT, +5.0 ps at FF | release run, sign-off |
| Registers on port paths | within 5% of the period (40.7 ps) of the mean arrival | all 342 within; worst 31.6 ps at FF (`parser.port_data[3]`) | release run, sign-off |
| Clock pin slew | at most 60 ps at TT (ASAP7) | 52.6 ps worst of 13,799 pins | release run, sign-off |
| Slew and capacitance | Liberty limits (320 ps) | no pin over in any corner or mode; worst 257 ps at SS | release run, sign-off |
| Detailed routing | no violation | 0 violations, no open and no short; `drc` has no rule beyond a stock block's, `lvs` is clean | release run, sign-off `routing`, `drc`, `lvs` |
| Cells | about 50,000 (ceiling 100,000) | 60,222 at synthesis; 56,360 after routing without buffers and ties, 67,336 placed standard cells | release run, sign-off `size` |
| Utilization | 53% | 52.83% of the fixed core from the synthesized area | release run, own floorplan check |
| Outline aspect ratio | at most 1.3 | 1.244, core 226.422 by 181.980 um | release run, own floorplan check |
| SLVT share | at most 28% of cells | 12.96% of the routed design's cells | release run, own SLVT check |
| Flops behind clock gates | at least 85% | 99.22% of flops in the synthesized and the routed design | release run, own gating check |
| Mutants caught | 85% overall, 70% in control | 30 of 30, 19 of 20 | release run, sign-off `mutants` |
| Line and branch coverage | 90% | 99.6% of lines, 99.4% of branches | release run, sign-off `coverage` |
| Static IR drop | 2% per rail | 0.79% on VDD and 0.70% on VSS at the bench's full load (67.47 mW at TT) | release run, sign-off `ir` |
| Idle and partial-load power | 15% and 50% of full load | 9.77% and 49.13% on the routed, extracted netlist | release run, own power check, `runs/power_ratios.rst` |
| Scan flush through every chain | all 16 chains | passes on the routed netlist: 16 chains, 13,792 scan flops | release run, own scan flush check |
| Control outputs known after reset | none unknown | passes on the synthesized netlist | release run, own four-state check |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS` (29 passed, 5 not applicable) | release run |

## Release 1.0

Release 1.0 is the database of the release run: commit 3138b74, RTL 400da6e, built by one
unattended `make signoff` from a clean checkout (`runs/release_run.rst`). `signoff run
signoff/dlp.toml --release`, run on that build folder after the make call had ended, gives
`SIGNOFF PASS dlp: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with its
`record` check comparing `runs/signoff.csv` (16 of 16 items). The README's figures agree with
that run and with the release run's own sign-off, which wrote `runs/signoff.csv`. The commits
after 3138b74 change only the README, the integration notes, the design review and the run
records under `runs/`; none of them is an input of the flow, and `runs/signoff.csv` is
unchanged.

## What is closed and what is open

Closed:

- The specification, reference model and generated cases; the full-size RTL, frozen at 91269bc
  and changed since only for design review DR21 (400da6e); the self-checking bench with twelve
  runs, all passing bit for bit on the RTL, and from four starts each on the synthesized and the
  final netlist (sign-off's `gatesim`).
- Mutants (30 of 30, and 19 of 20 in control logic) and coverage (99.6% of lines, 99.4% of
  branches) above their bars, and in CI.
- Constraints of both modes; synthesis, floorplan, power grid, placement, scan stitching, the
  clock tree and global route without overflow; detailed routing, 1,348 violations after the main
  router's second pass; the ECO stage, whose route ends at zero violations, and the post-route
  hold stage, both in the chain.
- Sign-off on the release run, one unattended `make signoff` from a clean checkout: `SIGNOFF
  PASS`, every check passed or not applicable, with no pending row. `antenna` has nothing to
  judge, since the kit has no antenna rules. The planted faults of `faults` (own checks seen to
  fail on a bad input) passed there, on the release run's own build folder.
- The project's own checks on the same database, run by `make signoff`: floorplan and pins, SLVT
  share, gating share, four-state reset, scan flush and power ratios.
- The hand-off views (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each
  mode), built by the release run, and their read-back (`make check-views`). The figures of
  `doc/integration.rst` come from the release run.

Open:

- Setup at SS has 0.4 ps of margin (`parser.section_rows.found_reg` into a clock gate enable).
- The tree stage still skips wide leaves that carry a dummy load of the tree builder. On the
  twelfth and thirteenth passes one such free-clock leaf spanned 200 um, from nine deframer port
  registers to `departed`, `m_axis_tvalid` and `spare_valid`, and the ECO stage cuts it after
  routing. The change to the tree stage (dummy loads left on the driver) was kept out of the
  thirteenth pass so that it repeated the twelfth to the detailed route.
- The ECO stage's hold repair runs before its route, which took up to 4.8 ps of hold at FF on
  18 deframer inputs on the thirteenth pass and again on the release run; the post-route hold
  stage repairs that at the cost of a second router run (12 minutes for the whole stage on the
  release run, 31 minutes on the thirteenth pass's slower machine).
- The SPEF view is one extraction for all corners. The kit gives the flow one set of wire
  resistance and capacitance, and sign-off's extraction reads the same wire capacitance
  (70.35 pF) at SS, TT and FF, so the corners differ only in the cells.
- One mutant survivor of the control draw (`busy` stuck at 0 in lane 3's flush choice, in the
  join writer, `rtl/dlp_join_lane.sv` line 78). It lets the lane flush a word in the cycle that
  stores into it, which can happen only when a half's PRB count drops below a layer's position
  while a section is stored. That needs the C-plane message of slot n + 2 while slot n still
  fills the join buffer, which the interface specification lists as not supported and the
  reference model refuses. A probe bench with that traffic, outside the repository, gave the
  same output data with the mutant, and the symbol's first beat one cycle later. A counter of
  the condition in a copy of the bench read zero in all twelve runs. No case was added, since
  the specification gives no timing for that traffic. The bars pass with it (19 of 20).
- The partial-load ratio keeps only 0.165 mW of standard-cell power under its limit (49.13%).
  More than half of that power is clock network, and the join writer's branch stays at 88%
  because its root gate is shared with the reader (`runs/power_ratios.rst`).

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
release run it took 445 s, beside that run's first seven minutes. Other targets:

| Command | Does |
| --- | --- |
| `make cases` | regenerate `tests/cases/` from `model/gen_cases.py` |
| `make bench` | sign-off's RTL bench check |
| `make place` | synthesis, floorplan, power grid and placement into `build/dlp/` |
| `make cts`, `make route`, `make eco`, `make final` | scan stitching and the clock tree; global and detailed routing (`DLP_ROUTE_ITERATIONS` sets the router's last pass, 1 by default); the ECO stage on extracted parasitics (port register clock moves, clock pin slew, slew, setup and hold repair), whose route continues to convergence (`DLP_ECO_ROUTE_ITERATIONS`, 30 by default), and the post-route hold stage on the ECO route's extraction; fill, extraction and GDS |
| `make views` | the hand-off views in `build/dlp/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make check-views` | loads every view with a tool that uses it and compares the netlist's setup slack with the flow's |
| `make power-reports` | full power reports of the bench's idle, partial and full runs on the routed, extracted netlist, in `build/dlp/reports/power/` |
| `make signoff` | every stage, the views, the full sign-off run (`signoff run --record`, into `build/signoff/dlp/`) and the project's own checks |
| `make check-floorplan`, `check-slvt`, `check-gating`, `check-four-state`, `check-scan-flush`, `check-power` | one own check each |

`DLP_BUILD` names another build folder; its sign-off folder then lies beside it under
`build/signoff/`, and `build/dlp` must point at it, because sign-off's planted-fault commands
read `build/dlp`. `build/` is a scratch folder, and every result in it is rebuilt from committed
files. The flow runs every OpenROAD stage on a fixed number of threads, so that runs repeat:
eight, and fourteen for detailed routing and the two ECO stages. The release run's `make signoff`
took 2 h 08 min on a machine with 15 cores and 47 GB: 50 minutes to the end of detailed routing,
of which the router took 34 minutes (about 30 GB), then 18 minutes for the ECO stage, 12 for the
hold stage, 6 for fill, extraction, GDS and the views, 23 for sign-off and 20 for the project's
own checks. Earlier attempts of the same run on a slower machine with the same cores and memory
took two and a half to three times as long per stage (`runs/release_run.rst`).
