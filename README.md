# Bugloss-VD

Bugloss-VD is a Viterbi decoder block for a constraint-length-15, rate-1/4
convolutional code, for one downlink channel of a ground-station telemetry
ASIC. It decodes 4.96 Mb/s at 1.35 GHz in ASAP7 with 64 ACS units, 28
`fakeram7_256x256` macros (two copies of the 16,384 path metrics and 80 steps
of decisions) and about 52,000 synthesized cells. Its decoder core is on a
switched supply, VDD_SW, and a small always-on controller on VDD holds the APB
registers and the four-phase power handshake.

![routed layout](runs/layout.png)

`runs/layout.png`: the routed layout of commit 1f31d93 (run 10 of
`runs/runs.rst`), cells and macros; the west always-on strip, the south band
and the east strip frame the switched region.

## Status

Not signed off. The design is taken to a routed, filled layout and a GDS at
full size, and the whole sign-off command has run on it four times. The last
whole run (run 9, layout of commit 9fb92a5) ended SIGNOFF FAIL with 25
checks passed and 3 failed: crossings, electrical (slew on always-on nets
across the switched region, two ports without buffers) and static IR. The
commit after it (1f31d93, run 10) was judged by a partial sign-off run
(`--only crossings,electrical,slack,structure`): the crossings pass (the
only item left was the stale pending row, since removed), slack passes in
all 63 items, structure passes, and electrical stays open with 76 pins over
the slew limit at SS (worst 0.458 ns, was 1.386 ns) and `rst_n` as the one
port without a buffer. The whole run has not been repeated on that layout.
Static IR is open with no fix in the flow yet. `signoff/pending` lists every
open item with its figures.

Closed in the last whole run (run 9): setup and hold in every mode
(`func`, `off`, `shift`) and corner (SS, TT, FF) on extracted parasitics,
clocks, constraints and exceptions, gate simulation of the final netlist
(24 of 24), power at the workload, DRC and LVS (the command's trace of the
GDS's metal to the cells' pins: the kit has no LVS deck), routing, the RTL
and layout netlist equivalence, the bench (16 of 16 items), coverage and
mutants. The project's own runs pass on the final commit in `make ci`: the
scan shift through all 16 chains with the clamp check, the four-state
power-cycle and reset runs, the floorplan and scan check, the route check.

Open:

- Static IR drop: 4.31% on VDD, 2.96% on VDD_SW, 2.68% on VSS at the
  workload in run 9, against 2.4%. The worst VDD drop is at an always-on
  clock buffer in the south band, and the M9 stripes, narrowed to 1.9 um for
  the width rule, carry far less than the straps of run 6 (which read 2.31%
  on VDD). The grid needs more M9 stripes per bump and a stronger VDD feed
  into the south band; not started. Maps: `runs/ir_vdd.png`,
  `runs/ir_vdd_sw.png`, `runs/ir_vss.png` (estimates: the macros have an
  abstract, typical-only power model).
- Slew: 76 pins over 0.32 ns at SS in the partial run on run 10's layout
  (worst 0.458 ns), and `scan_out[14]` at 1.24 ns in the route report.
- Port buffers: `rst_n` meets logic with no buffer on run 10's layout (the
  `pwr_req` gate sits on the port net beside the port buffer; not yet traced).
- The whole sign-off on the final layout (run 10).
- The early macro clock branch of the plan (trials in
  `runs/04_clock_tree_trial.rst`), dropped for a tree with useful skew.

The RTL was frozen at commit 85d8168. Three changes followed, each for a
sign-off report: dec_ready taken last in the output buffer and the east
handshake OR moved into the east clamp bank (dce4b6b, first full run), and
the reset test bypass as kept inverter and AO22 cells (c6bdbe4, crossing
check of the second and third runs).

The `rst_n` path into the power controller's registers is listed in
`signoff/bugloss_vd.toml` as a crossing of scheme `other`, with its reason;
the sign-off command takes such an entry on the reason alone and does not
verify it (see `runs/09_fourth_signoff.rst`).

## Targets

Figures from run 9 (whole sign-off, layout of 9fb92a5) unless the source
says run 10 (`make ci` at commit 1f31d93 on a clean checkout).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at 1.35 GHz | slack >= 0 in every mode and corner, 22 ps uncertainty, 5% OCV | +11.4 ps (`func`, SS); run 10: slack passes 63 of 63 items in the partial run, route report +17.5 ps | sign-off `slack`; `build/pnr/6_eco_summary.txt` |
| Hold | slack >= 0, 8 ps uncertainty | +12.4 ps (`func`/`shift`, FF); run 10 route report +11.5 ps | sign-off `slack` |
| Removal and recovery | slack >= 0 | met in every mode and corner | sign-off `slack` |
| Slew | at most 0.32 ns | not met: 166 pins over at SS in run 9 (worst 1.386 ns); 76 in the partial run on run 10 (worst 0.458 ns) | sign-off `electrical` |
| Static IR drop | at most 2.4% on each rail at the workload | VDD 4.31%, VDD_SW 2.96%, VSS 2.68%: not met | sign-off `ir` |
| Power at the workload | plan | 123.9 mW, of it 78.4 mW in the macros | sign-off `power` |
| Macro power against its plan | at least 5 mW a metric macro, 1.5 mW a decision macro (Liberty plus the clock figure) | 5.42 to 5.60 mW metric, 1.72 mW decision | `scripts/check_macro_power.py` on run 9's power report |
| Trellis step | at most 16,384/P + 16 = 272 cycles | 272 cycles | sign-off bench |
| Throughput | 4.96 Mb/s | 4.963 Mb/s | sign-off goal `decoded_mbps` |
| ACS units P | 32 to 64 | 64 | sign-off bench |
| SLVT share | at most 28% of cells | 8.1% of 61,085 placed cells (run 10) | `make check-floorplan` |
| Utilization at the floorplan | 62% | 62.3% (run 10); 63.6% after routing and repairs (run 9) | `make check-floorplan`; sign-off figures |
| Outline | 3:1, long side east-west | 647.35 x 218.16 um die, 645.19 x 216.0 um core | `make check-floorplan`; sign-off figures |
| DRC, LVS | clean | 0 DRC markers, LVS pass (metal traced to pins; no device extraction in the kit) | sign-off `drc`, `lvs` |
| Router | no markers | 0 | route report |
| Power cycle against the model | no unknown always-on value while off, decoding matches after restart | pass: 145 signals free of unknowns over 20,430 ns off | `make powercycle` (run 10) |
| Reset from unknown state | no control output unknown after reset | pass | `make reset-x` (run 10) |
| Scan shift | every chain shifts at its length; clamps hold the core chains' outputs with isolation closed | 16 chains pass; `scan_out[13:0]` = 0 with isolation closed | `make scan-shift` (run 10) |
| Bench, coverage, mutants | every run passes; 26 of 30 and 14 of 20 in control | 16 of 16 items; 98.1% lines, 98.2% branches; 29 of 30 and 20 of 20 | sign-off `bench`, `coverage`, `mutants` |
| Equivalence of the layout netlist | proof | proved, 7,611 points, with `scan_en` and `test_mode` at 0 | `make equiv` (run 10); sign-off `equiv` |
| Size | planned 75,000 instances | 52,194 synthesized cells (11,069 registers), 71,757 placed cells with fill and taps | sign-off figures |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: architecture, sizes, floorplan, power, clocking, budgets |
| `doc/interface.rst` | ports, registers, power sequence, what happens where requests meet |
| `doc/microarch.rst` | the core's cycle-level plan and internal ports |
| `doc/design_review.rst` | faults found in the plan and the specification, their fixes and tests |
| `doc/integration.rst` | what chip integration needs to know |
| `runs/runs.rst` | every run that decided something, with its figures |
| `tools/README.rst` | which installed tool runs each step, and their versions |

## Building and testing

The build needs the installed synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD for
pictures, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. `build/` holds every result; it may be a
link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants through the sign-off command, synthesis, the whole layout flow to the routed ECO database, the route check, equivalence of the layout netlist with the RTL, the early sign-off run on the placed design, the floorplan and scan check, and the four-state power-cycle, reset and scan-shift runs |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make route-report`, `make gds` | the flow stage by stage; a stage is redone when the content of its inputs changes |
| `make powercycle`, `make reset-x`, `make scan-shift` | the project's own four-state runs |
| `make model-test` | the reference model's own tests |
| `make views` | the hand-off views of the routed block (below) |
| `make signoff` | every stage to the GDS, the views, the model tests, equivalence, the early run, the floorplan check and the four-state runs, then the whole sign-off and the macro power check on its power report; outside CI, and only with the default `BUILD=build` |
| `signoff run signoff/bugloss_vd.toml` | the whole sign-off, after `make gds` (about 40 minutes with `-j 8`); `--record` writes `runs/signoff.csv` |
| `python3 scripts/ir_map.py`, `python3 scripts/check_macro_power.py` | drop maps and macro power against the plan, from a sign-off run's reports |

`.ci/run` installs pytest and runs `make ci`.

`make signoff` fails when any step fails. The macro power check still runs
after a failed verdict whenever the sign-off wrote its power report, and the
target then exits with the sign-off's status.

## Hand-off views

`make views` writes the views of the routed block into `build/views/`, from
the ECO stage's database (`build/pnr/6_eco.odb`) and the merged GDS. Like the
stages, a view is redone when the content of its inputs changes.

| Target | Files in `build/views/` | Contents |
|---|---|---|
| `make views-gds` | `bugloss_vd.gds` | the merged GDS of `make gds` |
| `make views-lef` | `bugloss_vd.lef` | the abstract: every port, the `VDD`, `VDD_SW` and `VSS` pins on M9, and the obstructions |
| `make views-lib` | `bugloss_vd_SS.lib`, `bugloss_vd_TT.lib`, `bugloss_vd_FF.lib` | the timing model at each corner, functional mode, on the routed parasitics |
| `make views-netlist` | `bugloss_vd.v` | the routed netlist without taps, fill and decaps |
| `make views-spef` | `bugloss_vd.spef` | the extracted parasitics, for every corner (the kit has one rule set) |
| `make views-sdc` | `bugloss_vd_func.sdc`, `bugloss_vd_off.sdc`, `bugloss_vd_shift.sdc` | each mode's constraints as the timer writes them out, with no procs of the project |
| `make views-upf` | `bugloss_vd.upf` | the power intent |

Each timing model is written with only its own corner's libraries loaded,
because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the next level. They are written
from the sign-off constraints, input driving cells included: on the layout of
run 10 the fast model came out byte-identical with and without those drivers,
so this timer counts no driver into the arcs.

The models leave out exceptions with a `-through` or `-to` point, so the late
clock-to-output of `dec_valid` and `dec_data` is that of the two-cycle path
from the isolation register (`constraints/isolation.sdc`), which the next
level then times in one cycle. This is pessimistic, since at SS the one-cycle
paths to those ports arrive about 260 ps earlier.
