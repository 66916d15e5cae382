# Crewel-DLP

Crewel-DLP is the downlink U-plane expander and precoder of a 16-antenna O-RAN radio unit. It takes
C-plane and U-plane eCPRI messages from the fronthaul deframer on a 64-bit AXI4-Stream, joins the four
layers of every resource element, expands the modulation-compressed symbols, applies the section's beam
weights in four complex multiply-accumulates and sends 16 antennas of 16-bit I/Q to the IFFT on a
256-bit AXI4-Stream. It is hardened as one flat ASAP7 block, `dlp`, at 1,228.8 MHz, with nine SRAM
macros.

![Routed design](runs/routed.png)

*The twelfth pass's final database (RTL 400da6e, `make signoff` in `build/pass12` from commit
056c7c6, ECO stage of c7d3f3e): the nine SRAM macros, the signal wires, and the stream ports along
the south edge. Written by `flow/finish.tcl` from `6_final.odb`.*

The plan is in [doc/plan.rst](doc/plan.rst), the ports, message formats and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

## Targets and results

The design is not signed off. On the best routed database the sign-off command passes every
design check but two, `slack` and `clocks`, both on the same three registers at the east end of
the south edge (`departed`, `m_axis_tvalid` and `spare_valid`). Its verdict was `SIGNOFF FAIL`,
because two further items failed for reasons outside the design (a stale pending row and the
planted-fault commands' build folder, below). Each of these is now a row of `signoff/pending`.
The outline is fixed at 226.422 by 181.980 um (die 228.582 by 184.140 um).

The figures below come from the twelfth layout pass, RTL 400da6e: `make signoff` from a clean
build folder at commit 056c7c6 (`build/pass12`), whose ECO stage ran from commit c7d3f3e, the
flow files of the other stages being the same at both commits. Sign-off ran in full on it, and
`runs/signoff.csv` was written by that run (`signoff run --record`). The run records are
`runs/eco_route.rst` and `runs/clocks_and_slew.rst`, and the runs table is `runs/index.rst`.
Timing is in `func` and `shift` at SS 0.63 V 100 C (setup) and at SS, TT and FF (hold), on
sign-off's own extraction. The project's own checks were run on this database by their scripts
directly (`build/pass12/checks/`), because the make targets would have rebuilt the ECO stage from
the later commits.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Throughput | at most 16 cycles per RE | 16.000; the bench also checks that the REs of a symbol leave exactly 16 cycles apart | bench `full`, sign-off run twelfth pass |
| First result after join-buffer read | at most 15 cycles | 14 by design, RTL assertion holds in all bench runs | bench |
| Core clock, setup | 813.8 ps, WNS >= 0 | +0.4 ps at SS (`parser.section_rows.found_reg` into a clock gate enable); +5.5 ns in `shift` | sign-off, twelfth pass |
| Hold, `func` and `shift`, SS, TT and FF | >= 0 | +22.0 ps at SS and +12.3 ps at TT; -15.8 ps at FF on one endpoint, `m_axis_tready` into `departed` (open) | sign-off, twelfth pass |
| Registers on port paths | within 5% of the period (40.7 ps) of the mean arrival | 339 of 342 within; `departed`, `m_axis_tvalid` and `spare_valid` up to 41.5 ps at SS, 48.2 ps at TT and 51.9 ps at FF (open) | sign-off, twelfth pass |
| Clock pin slew | at most 60 ps at TT (ASAP7) | 13,796 of 13,799 pins within; the same three registers at 187.6 ps, at the far end of a 200 um leaf (open) | sign-off, twelfth pass |
| Slew and capacitance | Liberty limits (320 ps) | no pin over in any corner or mode; worst 257 ps at SS | sign-off, twelfth pass |
| Detailed routing | no violation | 0 violations, no open and no short; `drc` has no rule beyond a stock block's, `lvs` is clean | sign-off `routing`, `drc`, `lvs`, twelfth pass |
| Cells | about 50,000 (ceiling 100,000) | 60,222 at synthesis; 56,360 after routing without buffers and ties, 67,294 placed standard cells | sign-off `size`, twelfth pass |
| Utilization | 53% | 52.83% of the fixed core from the synthesized area | own floorplan check, twelfth pass |
| Outline aspect ratio | at most 1.3 | 1.244, core 226.422 by 181.980 um | own floorplan check, twelfth pass |
| SLVT share | at most 28% of cells | 12.96% of the routed design's cells | own SLVT check, twelfth pass |
| Flops behind clock gates | at least 85% | 99.22% of flops in the synthesized and the routed design | own gating check, twelfth pass |
| Mutants caught | 85% overall, 70% in control | 30 of 30, 19 of 20 | sign-off `mutants`, twelfth pass |
| Line and branch coverage | 90% | 99.6% of lines, 99.4% of branches | sign-off `coverage`, twelfth pass |
| Static IR drop | 2% per rail | 0.79% on VDD and 0.70% on VSS at the bench's full load (67.45 mW at TT) | sign-off `ir`, twelfth pass |
| Idle and partial-load power | 15% and 50% of full load | 9.70% and 49.09% on the routed, extracted netlist | own power check, twelfth pass, `runs/power_ratios.rst` |
| Scan flush through every chain | all 16 chains | passes on the routed netlist: 16 chains, 13,792 scan flops | own scan flush check, twelfth pass |
| Control outputs known after reset | none unknown | passes on the synthesized netlist | own four-state check, twelfth pass |
| Sign-off | SIGNOFF PASS | `SIGNOFF FAIL` as run: `slack` and `clocks` on the three registers above, `routing` on a stale pending row, `faults` because the run's build folder was not `build/dlp`; see below | twelfth pass |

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
  router's second pass; the ECO stage in the chain, whose route ends at zero violations.
- On the twelfth pass, these checks of the sign-off command pass: `lock`, `design`, `size`,
  `structure`, `bench`, `coverage`, `mutants`, `gatesim`, `equiv`, `rtl`, `crossings`,
  `placement`, `macros`, `grid`, `power`, `ir`, `drc`, `lvs`, `corners`, `parasitics`,
  `electrical`, `sdc`, `constrained`, `exceptions` and `goals` (25). `routing` passes every rule,
  open and short item. `antenna` has nothing to judge, since the kit has no antenna rules.
- The project's own checks on the same database: floorplan and pins, SLVT share, gating share,
  four-state reset, scan flush and power ratios. Each was seen to fail on a planted fault under
  `tests/faults/` on an earlier pass; sign-off's `faults` check could not repeat that here.
- The hand-off views (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each
  mode) and their read-back, in which the netlist and SPEF give the flow's setup slack within
  0.01 ps.

Open, each with its figure in `signoff/pending`:

- `departed`, `m_axis_tvalid` and `spare_valid`. The tree builder put them on one free-clock leaf
  with nine deframer port registers 200 um to the west, and gave that leaf a dummy load, so the
  tree stage's cut of wide leaves skipped it. Their clock arrives 41.5 to 51.9 ps after the mean
  (limit 40.7 ps), with 187.6 ps of slew at TT (limit 60 ps), and `m_axis_tready` into
  `departed` misses hold by 15.8 ps at FF. The ECO stage now cuts such leaves (commits 9fdad7d
  and ffdea31). Its rerun on the same route (`build/pass12b`) brought every port register
  within 36.1 ps of the mean and cleared the three registers' hold, on the flow's own
  extraction, but the joins of 30 deframer port registers onto one leaf, which hold repair
  then left alone, put 33 endpoints, nearly all deframer port registers, up to 13.1 ps short of
  hold at FF. Hold repair must see the registers that the port moves touched, and the tree stage
  should cut such leaves itself, with dummy loads left on the driver, in the next pass from the
  tree.
- Setup at SS has 0.4 ps of margin.
- `faults`: the planted-fault commands read `build/dlp`, and the twelfth pass ran in another
  build folder, so the clean runs before each fault failed. `make signoff` in the default folder
  does not meet this.
- One mutant survivor of the control draw (`busy` stuck at 0 in lane 3's flush choice, in the
  join writer, `rtl/dlp_join_lane.sv` line 78). It lets the lane flush a word in the cycle that
  stores into it, which can happen only when a half's PRB count drops below a layer's position
  while a section is stored. That needs the C-plane message of slot n + 2 while slot n still
  fills the join buffer, which the interface specification lists as not supported and the
  reference model refuses. A probe bench with that traffic, outside the repository, gave the
  same output data with the mutant, and the symbol's first beat one cycle later. A counter of
  the condition in a copy of the bench read zero in all twelve runs. No case was added, since
  the specification gives no timing for that traffic. The bars pass with it (19 of 20).
- The partial-load ratio keeps only 0.17 mW under its limit (49.09%). More than half of that
  power is clock network, and the join writer's branch stays at 88% because its root gate is
  shared with the reader (`runs/power_ratios.rst`).
- Release 1.0 is not made, since the design is not signed off, and `signoff run --release` has
  not been run.

## Running it

The tools needed are the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3.

The test command is

    bash .ci/run

which runs the model's own checks, regenerates the bench cases and checks that they are current,
runs `signoff run signoff/dlp.toml --only lock,design,bench,mutants,coverage`, takes the flow through
global placement, holds the placed design to the floorplan and scan targets and runs
`signoff run --early` on it. A clean clone took 22 minutes while a layout run shared the
machine. Other targets:

| Command | Does |
| --- | --- |
| `make cases` | regenerate `tests/cases/` from `model/gen_cases.py` |
| `make bench` | sign-off's RTL bench check |
| `make place` | synthesis, floorplan, power grid and placement into `build/dlp/` |
| `make cts`, `make route`, `make eco`, `make final` | scan stitching and the clock tree; global and detailed routing (`DLP_ROUTE_ITERATIONS` sets the router's last pass, 1 by default); the ECO stage on extracted parasitics (port register clock moves, clock pin slew, slew, setup and hold repair), whose route continues to convergence (`DLP_ECO_ROUTE_ITERATIONS`, 30 by default); fill, extraction and GDS |
| `make views` | the hand-off views in `build/dlp/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make check-views` | loads every view with a tool that uses it and compares the netlist's setup slack with the flow's |
| `make power-reports` | full power reports of the bench's idle, partial and full runs on the routed, extracted netlist, in `build/dlp/reports/power/` |
| `make signoff` | every stage, the views, the full sign-off run (`signoff run --record`, into `build/signoff/dlp/`) and the project's own checks |
| `make check-floorplan`, `check-slvt`, `check-gating`, `check-four-state`, `check-scan-flush`, `check-power` | one own check each |

`DLP_BUILD` names another build folder; its sign-off folder then lies beside it under
`build/signoff/`, and `build/dlp` must point at it, because sign-off's planted-fault commands
read `build/dlp`. `build/` is a scratch folder, and every result in it is rebuilt from committed
files. The flow runs every OpenROAD stage on a fixed number of threads, so that runs repeat:
eight, and fourteen for detailed routing and the ECO stage. On this machine a full `make signoff`
takes about four and a half hours: on the twelfth pass 2 h 14 min to the end of detailed
routing, of which the router took 1 h 43 min, and some 45 minutes each for the ECO stage and sign-off.
