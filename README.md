# Bugloss-VD

Bugloss-VD is a Viterbi decoder block for a constraint-length-15, rate-1/4
convolutional code, for one downlink channel of a ground-station telemetry
ASIC. It decodes with 64 ACS units, 28 `fakeram7_256x256` macros (two copies
of the 16,384 path metrics and 80 steps of decisions) and about 54,000
synthesized cells in ASAP7. Its decoder core is on a switched supply, VDD_SW,
and a small always-on controller on VDD holds the APB registers, including
`CONFIG.SYM_SIGNED` for two's complement soft symbols, and the four-phase
power handshake. The main line carries the 1.5 GHz grade, release 2.0
(5.51 Mb/s), in the outline and with the pins of the 1.35 GHz product,
release 1.1 (4.96 Mb/s), so that the chip can take either.

![routed layout](runs/layout_small.png)

The routed layout of the 1.5 GHz grade (run 74), each cell coloured by power
domain and unit, with the 64 clusters of spare cells circled; the west
always-on strip, the south band and the east strip frame the switched region.
`runs/layout.png` is the full-size picture with its legend.

## Status

Release 2.0, the 1.5 GHz grade, is signed off: `make signoff` on a clean
checkout of 4798e9f (run 74) ended SIGNOFF PASS for `bugloss_vd` at 666.6 ps
in all four modes, with the lock applied, and every check of the project's
own passed, `make views-check` after it. Run 73, the same on 26edd4d, had
ended SIGNOFF PASS before it on the same layout; the commits between change
the views' parasitics header, the views check's list, notes and pictures.
The commits after 4798e9f change documents and, in 13e8dab, the ECO stage's
code without changing its result: its DEF is byte-identical to run 74's. The
record of the grade is `runs/15_grade_1_5ghz.rst`; every figure below comes
from run 74 unless its source says otherwise.

## Releases

| Release | Commit | Clock | Signed off by | Limits |
|---|---|---|---|---|
| 1.0 | 8a94106 | 1.35 GHz | run 32, SIGNOFF PASS | that commit's `signoff/bugloss_vd.limits.toml` |
| 1.1 (ECO 1, `CONFIG.SYM_SIGNED`) | dc43e15 | 1.35 GHz | run 52, SIGNOFF PASS for `bugloss_vd` and `bugloss_vd_eco1` | that commit's `signoff/bugloss_vd.limits.toml` and `signoff/bugloss_vd_eco1.limits.toml` |
| 2.0 (1.5 GHz grade) | 4798e9f | 1.5 GHz | run 74, SIGNOFF PASS | this checkout's limits |

Releases 1.0 and 1.1 are rebuilt from their commits: check the commit out
into a folder of its own, beside the locked limits of its time, and run
`make signoff` there (release 1.1's also builds the ECO and its own
configuration). Each was signed off under the limits that its own commit
holds. Where the lock of release 2.0 applies, such a rebuild fails only the
lock comparison, since the limits (clock, throughput, cell count) and the
bench differ; everything else is as it was. `make release-floorplan` builds
release 1.1's floorplan in this way for the frozen check.

## Targets

Run 74: `make signoff` on a clean checkout of 4798e9f, unless a row names
another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at 1.5 GHz | slack >= 0 in every mode and corner, 22 ps uncertainty, 5% OCV | +11.2 ps (`func`, SS, inside an ACS unit, from a path metric register to its decision register) | sign-off `slack` |
| Hold | slack >= 0, 8 ps uncertainty | +9.5 ps (`func`, FF, `sym_data[5]` into the input buffer) | sign-off `slack` |
| Clock spread at the port registers | at most 5% of the period from the mean | 19.7 ps at SS and 17.2 ps at TT in `func` (207 registers), 15.4 ps in `off` | sign-off `clocks` |
| Slew, capacitance | at most 0.32 ns; Liberty's limits | 0 pins over | sign-off `electrical` |
| Static IR drop | at most 2.4% on each rail at the peak workload | VDD 0.93%, VDD_SW 1.13%, VSS 1.01% each bump fed over its pad; 0.97, 1.62 and 1.77% fed at its centre (estimates) | sign-off `ir`; `-D feed=point_bumps --only power,ir` on run 73's build, the same layout |
| Power at the peak workload | plan, about 136 mW | 135.95 mW (estimate) | sign-off `power` |
| Macro power against its plan | at least 5 mW a metric macro, 1.5 mW a decision macro | 5.82 to 6.01 mW metric, 1.72 to 1.73 mW decision | `scripts/check_macro_power.py` |
| Trellis step | at most 272 cycles | 272 cycles | sign-off bench |
| Throughput | at least 5.5 Mb/s (1500 / step cycles) | 5.515 Mb/s | sign-off goal `decoded_mbps` |
| Die area, outline, pins | release 1.1's: at most 141,300 um2; ports, pins, pin order and outline unchanged | 647.46 x 218.16 um, 141,250 um2; frozen against release 1.1's floorplan: 0 changes | sign-off `goals`, `frozen` |
| Utilization at the floorplan | 62% | 62.5% | `make check-floorplan` |
| SLVT share | at most 28% of cells, spares left out | 10.7% of the placed cells; 5.6% of the 69,815 routed cells | `make check-floorplan`, `make check-layout` |
| Spare cells | 1 to 2% of the cells, both domains, every kind | 830 cells in 64 clusters, 1.17% of the 70,645 routed cells | `make check-layout` |
| DRC, LVS | clean | 0 markers (the deck passed, 258 rules); LVS pass (metal traced to pins; the kit has no device extraction) | sign-off `drc`, `lvs` |
| Timing models | the routed block's port slack within 5 ps, or an explained bound | SS and FF within bounds; at SS `paddr[2]` to `paddr[11]` differ by 5.8 to 5.9 ps (the model's hold slack the smaller), traced to one cell's delay in the model writer's timer and listed | `make views-check` |
| Router | no markers | 0 | route report; sign-off `routing` |
| Stream order at a fall of `rst_n` | `dec_valid` falls before any `dec_data` bit | +33.7, +21.0 and +14.6 ps at SS, TT and FF | `make stream-order` |
| Power cycle against the model | no unknown always-on value while off, decoding matches after restart | pass with `SYM_SIGNED` at 0 and at 1, on the RTL and on the routed netlist | `make powercycle`, `make powercycle-gate` |
| Reset from unknown state | no control output unknown after reset | pass | `make reset-x` |
| Scan shift | every chain shifts at its length | 16 chains pass (822 flops in chains 0 to 12, 816 in 13, 54 and 86 always-on), spare flops included | `make scan-shift` |
| Bench, coverage, mutants, faults | every run passes; 90% of lines and branches | 16 of 16 items; coverage 3 of 3; mutants 2 of 2; the 4 planted faults in `CONFIG.SYM_SIGNED`'s logic each fail the bench | sign-off `bench`, `coverage`, `mutants`, `faults` |
| Equivalence of the layout netlist | proof | proved in functional mode, from reset and in the scan capture mode | sign-off `equiv`; `make equiv` |
| Size | planned 75,000 instances, at most 100,000 cells | 53,780 synthesized cells; 70,645 routed cells without fill, decaps and taps | sign-off `size`; `make check-layout` |

## Closed and open

Closed in the 1.5 GHz grade: release 1.1's function merged into the RTL,
model, interface and tests, with its four faults as entries of the sign-off
configuration; one clock period, in `design.json`; the outline and pins of
release 1.1, held by the frozen check; the RTL changes of the design review's
G10 to G17; the power grid for 136 mW, with both feed models under 2.4% on
every rail; the spare cells; setup, hold and the port registers' clock
spread at 666.6 ps in the sign-off (G18); the SLVT share of the routed layout
(G19).

Open, or resting on assumptions:

- The flow's own route report reads -8.4 ps at SS on the `dec_data` outputs
  from the east handshake register, which the sign-off meets (+29.7 ps on
  that port, +11.2 ps worst); a project row of `signoff/pending` says so for
  the route check.
- The port registers' clock balance is struck on the flow's routed
  extraction with 5 ps kept for its difference from the sign-off's; the
  east handshake register sits between a path from the core and its clamped
  `dec_data` outputs, and had one buffer's delay to give
  (`runs/15_grade_1_5ghz.rst`).
- Placement draws move the tight classes by 20 to 60 ps from one layout to
  the next, so the margins above hold for this build alone.
- The views check explains the SS model's hold at `paddr[2]` to `paddr[11]`
  by a delay difference between the model writer's timer and the sign-off's
  on one cell, traced on run 73's layout; its bound (8 ps) holds for that
  layout.
- Power and drop are estimates: the macros' power model is typical only.
- The bench checks the `rst_n` test bypass only as released, and leaves
  power-down in test mode unchecked; the `vd_clamp_hold` mutant of release
  1.x, which a simulation without delays cannot see, is covered by `make
  stream-order` only.
- The bench's timed refusals of a `CONFIG` write in `UP` and `ABORT` count
  `pclk` edges through the two-stage `pwr_ack` synchronizer, which the
  interface does not state.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: architecture, sizes, floorplan, power, clocking, budgets |
| `doc/interface.rst` | ports, registers, power sequence, what happens where requests meet |
| `doc/microarch.rst` | the core's cycle-level plan and internal ports |
| `doc/design_review.rst` | faults found in the plan, the specification and the hand-off, their fixes and tests |
| `doc/integration.rst` | what chip integration needs to know |
| `runs/runs.rst` | every run that decided something, with its figures, and the releases |
| `tools/README.rst` | which installed tool runs each step, and their versions |

## Building and testing

The build needs the installed synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. Python 3 needs NumPy and pytest (the model tests, which
`make ci` and `make signoff` run; `python3 -m pip install pytest`), and
matplotlib for the pictures; `git` builds release 1.1's floorplan from its
commit for the frozen check. `build/` holds every result; it may be a link to
a cache folder. The clock period is stated once, in `design.json`, which the
constraints, the flow, the sign-off's bench and the project's own benches
read.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants through the sign-off command, synthesis, the whole layout flow to the ECO stage, the route check, the stream-order check, equivalence of the layout netlist with the RTL, the early sign-off run on the placed design, the floorplan, spare-cell, scan and SLVT check on the placed and on the routed layout, and the four-state power-cycle (RTL and routed netlist, `SYM_SIGNED` at 0 and at 1), reset and scan-shift runs |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make route-report`, `make gds` | the flow stage by stage; a stage is redone when the content of its inputs changes |
| `make path-classes` | the worst routed setup path of each pair of register classes (by unit, ports apart) at SS |
| `make clock-report` | the routed clock trees at the slow and fast corners: insertion delay and spread per clock and branch, the macros' lead on the core registers, levels, tree buffers and hold buffers |
| `make powercycle`, `make powercycle-gate`, `make reset-x`, `make scan-shift` | the project's own four-state runs: the power cycle on the RTL and on the routed netlist, each with `SYM_SIGNED` at 0 and at 1, the reset from unknown state on the RTL, the scan shift on the routed netlist |
| `make stream-order` | the order of `dec_valid` and `dec_data` at a fall of `rst_n` on the routed layout, at SS, TT and FF |
| `make model-test` | the reference model's own tests |
| `make release-floorplan` | release 1.1's floorplan, built from its commit into `build/release_1.1/`, which the frozen check reads |
| `make views` | the hand-off views of the routed block (below) |
| `make signoff` | every stage to the GDS, release 1.1's floorplan, the views, the stream-order check, the model tests, equivalence, the early run, the floorplan check on the placed and routed layouts and the four-state runs, then the whole sign-off (`signoff/bugloss_vd.toml`) and the macro power check on its power report; outside CI, and only with the default `BUILD=build`; `SIGNOFF_ARGS=--record` writes the run's figures into `runs/signoff.csv` |
| `signoff run signoff/bugloss_vd.toml` | the whole sign-off, after `make gds` and `make release-floorplan` (about 45 minutes with `-j 8`); `-D feed=point_bumps --only power,ir` gives the drop with each bump fed at its centre |
| `python3 flow/bumps.py --def build/pnr/1_floorplan.def --toml signoff/bugloss_vd.bumps.toml` | rewrites the drop analysis's feed points (a generated file, committed) after a floorplan change |
| `python3 scripts/pin_table.py build/release_1.1/pnr/1_floorplan.def --source "..." > flow/pins.tcl` | rewrites the pin table (a generated file, committed) from release 1.1's floorplan |
| `make pictures PICTURE_CAPTION="..."` | redraws `runs/layout.png` (spare cells circled), `runs/layout_small.png`, the drop maps `runs/ir_*.png` (from the sign-off run in `build/signoff/bugloss_vd`) and `runs/congestion.png` (from the saved global route) of a build, each captioned with the run or build named, and `runs/floorplan.png` and `runs/grid_m9.png` as the layout viewer draws them; `make layout-picture`, `make ir-maps`, `make congestion-map` and `make floorplan-pictures` draw one kind; `make congestion-table` prints the tracks in use on the horizontal layers |
| `python3 scripts/check_macro_power.py` | macro power against the plan, from a sign-off run's power report |

`.ci/run` installs pytest and runs `make ci`.

`make signoff` fails when any step fails; a step's check that signoff/pending
lists (such as the route check's setup figure) does not stop it. The macro
power check still runs after a failed verdict whenever the sign-off wrote its
power report, and the target then exits with the worse status.

## Hand-off views

`make views` writes the views of the routed block into `build/views/`, from
the last stage's database (`build/pnr/6_eco.odb`) and the merged GDS. Like the
stages, a view is redone when the content of its inputs changes.

| Target | Files in `build/views/` | Contents |
|---|---|---|
| `make views-gds` | `bugloss_vd.gds` | the merged GDS of `make gds` |
| `make views-lef` | `bugloss_vd.lef` | the abstract: every port, the `VDD`, `VDD_SW` and `VSS` pins on M9, and the obstructions |
| `make views-lib` | `bugloss_vd_SS.lib`, `bugloss_vd_TT.lib`, `bugloss_vd_FF.lib` | the timing model at each corner, functional mode, on the routed parasitics |
| `make views-netlist` | `bugloss_vd.v` | the routed netlist without taps, fill and decaps |
| `make views-spef` | `bugloss_vd.spef` | the extracted parasitics, for every corner (the kit has one rule set); the flat instance names hold slashes, so its header declares `\|` as the divider |
| `make views-sdc` | `bugloss_vd_func.sdc`, `bugloss_vd_off.sdc`, `bugloss_vd_shift.sdc`, `bugloss_vd_capture.sdc` | each mode's constraints as the timer writes them out, with no procs of the project |
| `make views-upf` | `bugloss_vd.upf` | the power intent |
| `make views-check` | `check/compare_SS.txt`, `check/compare_FF.txt` | port slack of the models against sign-off's |

Each timing model is written with only its own corner's libraries loaded,
because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the next level. They are written
from the sign-off constraints, input driving cells included: the fast model
came out byte-identical with and without those drivers, so this timer counts
no driver into the arcs.

The model writer leaves out exceptions with a `-through` or `-to` point, so
the two-cycle path from the isolation register to `sym_ready`, `dec_valid` and
`dec_data` (`constraints/isolation.sdc`) would come out as a one-cycle arc,
about 260 ps late at SS. The model-writing session therefore takes the
register's late arcs out by a setup false path from it. Isolation switches only
after the handshake clamps have held `sym_ready` and `dec_valid` low for a
whole cycle, which the clamp banks assert in simulation. Its early arcs stay,
because hold is checked at the launching edge. The parasitics are extracted in
OpenROAD with the rules and via resistance that sign-off uses, since the
router's own extraction gave clock latencies about 13 ps short of sign-off's.

`make views-check` times the SS and FF models in a wrapper netlist that holds
the func-mode port budgets (`tests/cases/views_func.sdc`) and compares each
port's worst setup and hold slack with sign-off's, within 5 ps. It needs a
sign-off run in `build/signoff/bugloss_vd/`, whose parasitics and per-endpoint
slack it reads. Sign-off gives an input port's slack only where that port
starts an endpoint's worst path, so inputs are compared with a flat session on
the routed block and sign-off's parasitics. The ports whose difference is over
5 ps are listed with their reason and bound in
`tests/cases/views_explained.tsv`. The wrapper applies the 5% derates as the
next level does, because the model writer leaves them out of the
clock-to-output arcs.
