# Crewel-DLP

Crewel-DLP is the downlink U-plane expander and precoder of a 16-antenna O-RAN radio unit. It takes
C-plane and U-plane eCPRI messages from the fronthaul deframer on a 64-bit AXI4-Stream, joins the four
layers of every resource element, expands the modulation-compressed symbols, applies the section's beam
weights in four complex multiply-accumulates and sends 16 antennas of 16-bit I/Q to the IFFT on a
256-bit AXI4-Stream. It is hardened as one flat ASAP7 block, `dlp`, at 1,228.8 MHz, with nine SRAM
macros.

![Routed design](runs/routed.png)

*The seventh pass's routed database (flow commit ac1dd66, RTL 91269bc), after two detailed
routing passes: the nine SRAM macros, the signal wires, and the stream ports along the south
edge. Written by `flow/finish.tcl` from `6_final.odb`.*

The plan is in [doc/plan.rst](doc/plan.rst), the ports, message formats and registers in
[doc/interface.rst](doc/interface.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The design is not signed off. The RTL is frozen at commit 91269bc, and the outline at 226.422 by
181.980 um. The seventh pass (flow commits 206cf8b to ac1dd66) is the first to reach a routed
database and GDS: its detailed route was stopped after two of its passes, with 4,188
violations left, so that the database could be finished within the working day. Sign-off has
run on it in parts, and not all of them had finished at this commit.

Figures come from the commit and run named in the last column (records in `runs/`). Timing is in
`func` at SS 0.63 V 100 C (setup) and at SS and FF (hold). Where a row says "extracted", the
parasitics come from the flow's own extraction of the routed wires, otherwise they are estimated,
and none of it is sign-off timing yet.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Throughput | at most 16 cycles per RE | 16.000 | bench `full`, `.ci/run` at 1d89ce4 |
| First result after join-buffer read | at most 15 cycles | 14 by design, RTL assertion holds in all bench runs | bench |
| Core clock, setup | 813.8 ps, WNS >= 0 | -28.6 ps at SS (TNS -317.9 ps) extracted; -0.3 ps on one endpoint after global route and repair | seventh pass, `runs/port_branch_and_chains.rst` |
| Hold, `func`, SS and FF | >= 0 | +18.2 ps at SS and -5.7 ps at FF (TNS -46.5 ps) extracted; +15.7 ps at SS and -4.7 ps at FF after global route and repair | seventh pass |
| Hold, `shift` | >= 0 | repaired with the scan enable free, not reported by mode | |
| Registers on port paths | within 5% of the period or 30 ps of the mean arrival (ASAP7) | 341 of 342 within 40.7 ps at SS and FF after the tree (placement estimate); `departed` +63 ps | seventh pass, tree stage report |
| Cells | about 50,000 (ceiling 100,000) | 60,508 at synthesis, 74,776 after routing | `signoff --only size`, seventh pass |
| Utilization | 53% | 52.87% of the fixed core from the synthesized area (91269bc) | `flow/floorplan.tcl` |
| Outline aspect ratio | at most 1.3 | 1.244, core 226.422 by 181.980 um | `make check-floorplan` |
| SLVT share | at most 28% of cells | 13.59% of the routed design's cells | `make check-slvt`, seventh pass |
| Flops behind clock gates | at least 85% | 99.22% of flops in the routed design | `make check-gating`, seventh pass |
| Mutants caught | 85% overall, 70% in control | 27 of 30, 18 of 20 at 3be1f3c | `.ci/run` |
| Line and branch coverage | 90% | 99.6% of lines, 99.4% of branches at 3be1f3c | `.ci/run` |
| Static IR drop | 2% per rail | not measured by sign-off yet; the flow's own estimate at placement read 1.58% at an input activity of 0.2 | `runs/power_grid.rst` |
| Idle and partial-load power | 15% and 50% of full load | not yet run on the routed database; 8.6% to 9.4% and 48.9% to 49.0% on clock-tree databases with estimated parasitics | `make check-power` |
| Scan flush through every chain | all 16 chains | passes on the routed netlist: 16 chains, 13,792 scan flops, lengths and inversion as stitched | `make check-scan-flush`, seventh pass |
| Control outputs known after reset | none unknown | passes on the synthesized netlist | `make check-four-state` |
| Sign-off | SIGNOFF PASS | not signed off; on the seventh pass's routed database `lock`, `design`, `size`, `bench`, `coverage`, `mutants`, `gatesim`, `equiv`, `structure`, `crossings`, `placement`, `grid`, `macros`, `antenna`, `power`, `rtl`, `corners`, `parasitics` and `faults` pass; `slack` (setup -28.6 ps at SS, hold -5.7 ps at FF), `electrical` (slew on 313 pins at SS), `drc` and `lvs` (70 shorts) fail; `clocks`, `sdc`, `constrained`, `exceptions`, `ir` and the record had not finished at this commit | `signoff/pending` |

## What is closed and what is open

Closed: the specification, reference model and generated cases; the full-size RTL, frozen at
91269bc; the self-checking bench with twelve runs, all passing bit for bit; mutants and coverage
above their bars and in CI; the constraints of both modes; synthesis, floorplan, power grid,
placement with the stream port registers over their pins, scan stitching, the clock tree with its
port branches at the mean arrival, and global route without overflow; a routed database and GDS
of the seventh pass; the project's own checks of floorplan and pins, SLVT share, gating share,
four-state reset, scan flush and power ratios, each seen to fail on a planted fault under
`tests/faults/`.

Open, each with its figure in `signoff/pending`:

- Detailed routing does not converge within a working day. Each of the router's passes takes 30
  to 50 minutes on twelve to fourteen threads, and after three passes 3,100 violations were left,
  1,106 of them metal spacing on M3. The seventh pass's database was finished after two passes,
  with 4,188 violations, so the `routing`, `drc`, `lvs` and `antenna` checks cannot pass on it.
- The rest of the sign-off run on the routed database (`clocks`, `sdc`, `constrained`,
  `exceptions`, `ir`), `runs/signoff.csv`, and the power ratios on the routed, extracted design.
- Setup, hold and slew after routing: the routed database has had no repair on extracted
  parasitics; the ECO stage is meant to do it. The views (`make views`) were
  written from the routed database but are not checked yet.
- LVS finds 70 shorts in the GDS, VDD to VSS among them, from the routing violations left.
- The ECO stage (`make eco`) has run only up to its routing, on a global-route database, where it
  brought `departed` to 29 ps of the mean arrival. It is not yet part of the chain to GDS.
- The output qualifiers of `s_axis_tready` and `m_axis_tvalid` still take the core reset flop,
  which is not on the port branch (design review DR21).
- Five mutant survivors that no test of the specification can catch: `gates_closed_n` stuck at 0
  changes only the idle power, three in the join writer and reader only move output timing by a
  cycle or two, and one (`busy` stuck at 0 in lane 3's flush choice) never becomes active.

## Running it

The tools needed are the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3.

The test command is

    bash .ci/run

which runs the model's own checks, regenerates the bench cases and checks that they are current,
runs `signoff run signoff/dlp.toml --only lock,design,bench,mutants,coverage`, takes the flow through
global placement, holds the placed design to the floorplan and scan targets and runs
`signoff run --early` on it. Other targets:

| Command | Does |
| --- | --- |
| `make cases` | regenerate `tests/cases/` from `model/gen_cases.py` |
| `make bench` | sign-off's RTL bench check |
| `make place` | synthesis, floorplan, power grid and placement into `build/dlp/` |
| `make cts`, `make route`, `make final` | scan stitching and the clock tree; global and detailed routing; fill, extraction and GDS |
| `make eco` | the ECO stage on the routed database (not yet part of the chain to GDS) |
| `make views` | the hand-off views in `build/dlp/views/`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff` | every stage, the views, the full sign-off run and the project's own checks |
| `make check-floorplan`, `check-slvt`, `check-gating`, `check-four-state`, `check-scan-flush`, `check-power` | one own check each |

`build/` is a scratch folder; every result in it is rebuilt from committed files. The flow runs
every OpenROAD stage on a fixed number of threads, so that runs repeat: eight, and twelve for
routing and the ECO stage.
