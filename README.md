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
release 1.1 (4.96 Mb/s), so that the chip can take either. Release 2.1 is
release 2.0 with one ECO in metal only: `CONFIG.CODE_INV` decodes each lane
whose generator output is sent inverted, made from the spare cells that 2.0
carries, with 2.0's base layers unchanged. Release 2.2, the delivered block,
is release 2.1 with two faults mended by an ECO on 2.1's routed database: a
core restarted by `rst_n` no longer opens `sym_ready` after the sequencer has
entered `DOWN`, and the core's unit assertions wait for the core reset.

![routed layout](runs/layout_small.png)

The routed layout of the 1.5 GHz grade (run 74), each cell coloured by power
domain and unit, with the 64 clusters of spare cells circled; the west
always-on strip, the south band and the east strip frame the switched region.
Release 2.1 keeps every cell in place, and release 2.2 adds 63 cells beside
the power controller in the west strip. `runs/layout.png` is the full-size
picture with its legend, `runs/eco2_layout.png` circles the spare cells that
release 2.1 uses, and `runs/eco3_layout.png` the cells that release 2.2 adds.

## Status

Release 2.2 is signed off: `make signoff` on a clean checkout of 615ebb6
(run 92), with the lock applied, ended SIGNOFF PASS for `bugloss_vd_eco3` on
the ECO's layout, at 666.6 ps in all four modes, with `frozen` judged against
release 2.1's routed DEF and the six faults of the configuration caught (the
four of `CODE_INV`'s logic and the two mends reverted). Every check of the
project's own passed in that run: release 2.1's start check, equivalence and
the four-state runs with `CODE_INV` at 0 and at 0xF. On the same checkout
`make eco3-views-check` passed after it, with release 2.1's list of
explained ports. The first release run, of de9506e (run 91), failed
`crossings` and one goal on faults of the configuration alone, mended in
615ebb6. The commits after 615ebb6 change records, a message of the views
check, the pending rows (now at the figures of releases 2.0 and 2.2), release
2.1's route-check target (gone), and, with the same results, the patched-copy
recipe, the ECO script, whose routed DEF stays byte-identical (`99486202`),
and the route check's reading of the pending list. Release 2.2's record is
`runs/17_release_2_2.rst`; every figure below comes from run 92 unless its
source says otherwise.

## Releases

| Release | Commit | Clock | Signed off by | Limits |
|---|---|---|---|---|
| 1.0 | 8a94106 | 1.35 GHz | run 32, SIGNOFF PASS | that commit's `signoff/bugloss_vd.limits.toml` |
| 1.1 (ECO 1, `CONFIG.SYM_SIGNED`) | dc43e15 | 1.35 GHz | run 52, SIGNOFF PASS for `bugloss_vd` and `bugloss_vd_eco1` | that commit's `signoff/bugloss_vd.limits.toml` and `signoff/bugloss_vd_eco1.limits.toml` |
| 2.0 (1.5 GHz grade) | 4798e9f | 1.5 GHz | run 74, SIGNOFF PASS | this checkout's `signoff/bugloss_vd.limits.toml` |
| 2.1 (2.0 with `CONFIG.CODE_INV`, metal only) | 1805587 | 1.5 GHz | run 83, SIGNOFF PASS for `bugloss_vd` and `bugloss_vd_eco2` | this checkout's `signoff/bugloss_vd_eco2.limits.toml`, which are 2.0's |
| 2.2 (2.1 with the restart and assertion mends, ECO) | 615ebb6 | 1.5 GHz | run 92, SIGNOFF PASS for `bugloss_vd_eco3` | this checkout's `signoff/bugloss_vd.limits.toml` |

Releases 1.0 to 2.1 have both faults that release 2.2 mends: a release of
`rst_n` a few `clk` cycles before the sequencer goes from `RUN` to `DOWN`
opens `sym_ready` for one cycle in `DOWN`, and the unit assertions can fire
in the core's reset cycles after a power-up from random state. Both are in
the design review (F1, F2).

Releases 1.0 and 1.1 are rebuilt from their commits: check the commit out
into a folder of its own, beside the locked limits of its time, and run
`make signoff` there (release 1.1's also builds the ECO and its own
configuration). Each was signed off under the limits that its own commit
holds. Where the lock of release 2.0 applies, such a rebuild fails only the
lock comparison, since the limits (clock, throughput, cell count) and the
bench differ; everything else is as it was. `make release-floorplan` builds
release 1.1's floorplan in this way for the frozen check. Release 2.0 is this
checkout's RTL, constraints and flow; release 2.1 is that with
`eco/eco2/eco2.patch` applied to a copy (`make eco2-src`) and the ECO stage
(`make eco2`) run on 2.0's routed database, which `make` rebuilds byte for
byte and the ECO stage holds to `eco/eco2/start.sha256`. Release 2.2 applies
`eco/eco3/eco3.patch` after release 2.1's patch to a copy (`make eco3-src`),
and its ECO stage (`make eco3`) runs on release 2.1's routed database. Release
2.1's own checks of its metal-only change (`make eco2-masks`, `eco2-equiv`,
`eco2-views-check` and the rest) stand outside `make ci` and `make signoff`,
and ran last in run 83 at 1805587, as did its route check, whose target is
gone; its ECO stage and start check run in both, since release 2.2 is built
on its database.

## Targets

Run 92: `make signoff` on a clean checkout of 615ebb6, the `bugloss_vd_eco3`
sign-off on release 2.2's layout, unless a row names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at 1.5 GHz | slack >= 0 in every mode and corner, 22 ps uncertainty, 5% OCV | +11.2 ps (`func`, SS, inside an ACS unit, from a path metric register to its decision register); the east handshake register +16.8 ps (from the core's `halted` through the ECO's copied gate) | sign-off `slack` |
| Hold | slack >= 0, 8 ps uncertainty | +9.4 ps (`func`, FF, `sym_data[5]` into the input buffer) | sign-off `slack` |
| Clock spread at the port registers | at most 5% of the period from the mean | 19.7 ps at SS and 17.2 ps at TT in `func` (207 registers), 15.1 ps in `off` | sign-off `clocks` |
| Slew, capacitance | at most 0.32 ns; Liberty's limits | 0 pins over | sign-off `electrical` |
| Static IR drop | at most 2.4% on each rail at the peak workload | VDD 0.93%, VDD_SW 1.13%, VSS 1.01% each bump fed over its pad (estimates); 0.97, 1.62 and 1.77% fed at its centre on release 2.0's layout | sign-off `ir`; `-D feed=point_bumps --only power,ir` on run 73's build |
| Power at the peak workload | plan, about 136 mW | 135.96 mW (estimate) | sign-off `power` |
| Macro power against its plan | at least 5 mW a metric macro, 1.5 mW a decision macro | 5.82 to 6.01 mW metric, 1.72 to 1.73 mW decision | `scripts/check_macro_power.py` |
| Trellis step | at most 272 cycles | 272 cycles | sign-off bench |
| Throughput | at least 5.5 Mb/s (1500 / step cycles) | 5.515 Mb/s | sign-off goal `decoded_mbps` |
| Die area, outline, pins | release 1.1's: at most 141,300 um2; ports, pins, pin order and outline unchanged | 647.46 x 218.16 um, 141,250 um2; frozen against release 2.1's routed DEF, and that against release 2.0's (run 83), and that against release 1.1's floorplan (run 74): 0 changes | sign-off `goals`, `frozen` |
| ECO bounds | the ECO's own: at most 63 cells added and 24 removed, none moved or resized, at most 123 nets routed again; clock tree and placement held | 63, 24, 0, 0 and 123; `frozen` passed on clock tree and placement with the 24 removed cells listed | sign-off `frozen`, goals |
| Start | the rebuilt release 2.0 equals run 74's | routed DEF `745e088f...` and GDS base layers `e50eba86...` as committed; release 2.1's routed DEF `bb188557` rebuilt on it | `make eco2-start` |
| Spare cells | unused spares on their ties, used ones off them | release 2.1's 42 used, 788 on their ties | `make eco3-layout` |
| Utilization at the floorplan | 62% | 62.5% | `make check-floorplan` |
| SLVT share | at most 28% of cells, spares left out | 10.7% of the placed cells; 5.6% of the 69,854 routed cells | `make check-floorplan`, `make eco3-layout` |
| DRC, LVS | clean | 0 markers (the deck passed, 258 rules); LVS pass (metal traced to pins; the kit has no device extraction) | sign-off `drc`, `lvs` |
| Timing models | the routed block's port slack within 5 ps, or an explained bound | SS and FF within bounds; the APB inputs and `prdata[1]` to `prdata[4]` show 21.9 to 22.8 ps (SS) and 11.7 to 12.0 ps (FF) less setup slack in the models, release 2.1's read-back arc, listed; release 2.0's rows (`paddr` hold at SS among them) as before | `make eco3-views-check` |
| Router | no markers | 0 | route report; sign-off `routing` |
| Stream order at a fall of `rst_n` | `dec_valid` falls before any `dec_data` bit | +33.7, +21.0 and +14.6 ps at SS, TT and FF | `make eco3-checks` |
| Power cycle against the model | no unknown always-on value while off, decoding matches after restart | pass with `SYM_SIGNED` at 0 and at 1, each with `CODE_INV` at 0 and at 0xF, on the RTL and on the routed netlist | `make eco3-checks` |
| Reset from unknown state | no control output unknown after reset | pass | `make eco3-checks` |
| Scan shift | every chain shifts at its length | 16 chains pass (822 flops in chains 0 to 12, 816 in 13, 54 and 86 always-on) | `make eco3-checks` |
| Bench, coverage, mutants, faults | every run passes; 90% of lines and branches | 16 of 16 items, with the restart before `DOWN` and the all-ones start; coverage 98.6% of lines and 98.8% of branches; mutants 29 of 30 and 20 of 20; the 6 planted faults each fail the bench | sign-off `bench`, `coverage`, `mutants`, `faults` |
| Equivalence of the layout netlist | proof | proved against the resynthesized patched RTL in functional mode, from reset and in the scan capture mode | sign-off `equiv`; `make eco3-equiv` |
| Size | planned 75,000 instances, at most 100,000 cells | 53,873 synthesized cells (patched RTL); 70,684 routed cells without fill, decaps and taps | sign-off `size`; `make eco3-layout` |

## Closed and open

Closed in the 1.5 GHz grade: release 1.1's function merged into the RTL,
model, interface and tests, with its four faults as entries of the sign-off
configuration; one clock period, in `design.json`; the outline and pins of
release 1.1, held by the frozen check; the RTL changes of the design review's
G10 to G17; the power grid for 136 mW, with both feed models under 2.4% on
every rail; the spare cells; setup, hold and the port registers' clock
spread at 666.6 ps in the sign-off (G18); the SLVT share of the routed layout
(G19).

Closed in release 2.1: `CONFIG.CODE_INV` in metal only, from 42 of 2.0's 766
spares, with no cell added, removed, moved or resized and only M2 to M7 and
the vias between them changed; the design review's E1 to E10; the start held
to run 74's; the patched bench, cases, model and power-cycle benches; the
route report's reading of the port budgets (it now reads the parasitics
before the constraints).

Closed in release 2.2: the restart that meets `DOWN` and the unit assertions'
reset, with a test for each that fails before the mend and a sign-off fault
for each mend reverted; the interface's statements on the power sequence,
its latencies and the register map, with `CODE_INV` in `doc/interface.rst`;
the route check's bound on each endpoint short of setup; CI runs the
delivered release's bench, mutants, coverage and faults, and its power
cycles with every lane inverted.

Open, or resting on assumptions:

- The flow's own route report reads -17.4 ps at SS on the `dec_data`
  outputs from the east handshake register (releases 2.0 to 2.2), where the
  sign-off reads +29.7 ps on that port; the place-and-route timer checks an
  output budget against the early arrival at its reference register and the
  sign-off's against the late, which makes 56 ps of the difference. On the
  `CODE_INV` path into `row_term[0]` it reads -9.7 ps on release 2.2 (-19.1
  ps on release 2.1, where the sign-off reads +23.2 ps), most of it the
  router's extraction against the sign-off's. The route check passes these
  endpoints only down to the figures that the rows of `signoff/pending` give,
  and fails on any other endpoint short of setup. Release 2.1's route
  report, which the check no longer runs, reads four more endpoints short
  (`row_term[1]` -14.9 ps, the east handshake register -2.3 ps, an ACS
  decision register -1.3 ps, and `row_term[0]` at -19.1 ps).
- The ECO's paths have 23.2 ps of setup slack in the sign-off and the bits'
  paths run under the one-period bound from `pclk` to `clk` through the rest
  of the parity trees; a further metal ECO on these trees has little room.
- The port registers' clock balance is struck on the flow's routed
  extraction with 5 ps kept for its difference from the sign-off's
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
- The bench judges assertions from the second `clk` edge after time 0: the
  simulated core is powered from the start, and at the first edge the power
  controller's synchronous reset has not yet acted.
- The new tests run in the delivered configuration's bench (the patched copy);
  release 2.0's bench in `tb/` keeps its released runs.
- The bench does not reach the stop branches of the power controller's wake
  and open states (a loss of power or of the run request in those one- and
  two-cycle states); coverage counts them among its 7 missed lines.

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
| `make ci` | the test command: model tests; release 2.0's bench, mutants and coverage through the sign-off command, its synthesis and layout flow to the ECO stage, the route check, the early sign-off run on the placed design and the floorplan, spare-cell, scan and SLVT check on it; release 2.1's start check and ECO stage; then the delivered release 2.2's bench, mutants, coverage and faults, its ECO, route check, layout check, equivalence, stream order, reset and scan-shift runs and the power cycles on the RTL and the routed netlist with `CODE_INV` at 0 and at 0xF (24 minutes in run 90) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make route-report`, `make gds` | the flow stage by stage; a stage is redone when the content of its inputs changes |
| `make path-classes` | the worst routed setup path of each pair of register classes (by unit, ports apart) at SS |
| `make clock-report` | the routed clock trees at the slow and fast corners: insertion delay and spread per clock and branch, the macros' lead on the core registers, levels, tree buffers and hold buffers |
| `make powercycle`, `make powercycle-gate`, `make reset-x`, `make scan-shift` | the project's own four-state runs: the power cycle on the RTL and on the routed netlist, each with `SYM_SIGNED` at 0 and at 1, the reset from unknown state on the RTL, the scan shift on the routed netlist |
| `make stream-order` | the order of `dec_valid` and `dec_data` at a fall of `rst_n` on the routed layout, at SS, TT and FF |
| `make model-test` | the reference model's own tests |
| `make release-floorplan` | release 1.1's floorplan, built from its commit into `build/release_1.1/`, which the frozen check reads |
| `make eco2-src`, `make eco2-synth` | release 2.1's patched copy of the sources in `build/eco2/src`, and its synthesis |
| `make eco2-start` | the rebuilt release 2.0's routed DEF and GDS base layers against `eco/eco2/start.sha256` |
| `make eco2` | the ECO stage: the spare logic checked against the resynthesized netlist, the edit of 2.0's routed database, the changed nets routed with every other net held, and the result compared with its start, into `build/eco2/pnr/` |
| `make eco2-gds`, `make eco2-masks`, `make eco2-equiv`, `make eco2-views`, `make eco2-views-check` | release 2.1's GDS, layer-by-layer comparison with release 2.0's GDS, equivalence with the patched RTL, hand-off views and their check |
| `make eco2-checks` | the project's own checks on release 2.1: the layout check with the used spares listed, model tests, stream order, the power cycles with `CODE_INV` at 0 and at 0xF, reset and scan shift |
| `make eco2-cases` | rewrites the inverted-code cases (generated files, committed) with release 2.1's case generator |
| `make eco2-picture PICTURE_CAPTION="..."` | `runs/eco2_layout.png` and `runs/eco2_cells.png`, the layout with the used spares circled |
| `make eco3-src`, `make eco3-synth` | release 2.2's patched copy of the sources (both patches) in `build/eco3/src`, and its synthesis |
| `make eco3` | release 2.2's ECO stage: the resynthesized cones of the changed power-controller registers and the gated term of the handshake registers' cone, placed and routed on release 2.1's routed database, into `build/eco3/pnr/` |
| `make eco3-report`, `make eco3-gds`, `make eco3-equiv`, `make eco3-views`, `make eco3-views-check` | release 2.2's route check, GDS, equivalence with the patched RTL, hand-off views and their check |
| `make eco3-checks`, `make eco3-layout` | the project's own checks on release 2.2: model tests, stream order, the power cycles with `CODE_INV` at 0 and at 0xF, reset and scan shift; the layout check |
| `make eco3-function` | release 2.2's bench, mutants, coverage and faults through the sign-off command |
| `make eco3-picture PICTURE_CAPTION="..."` | `runs/eco3_layout.png` and `runs/eco3_cells.png`, the layout with the cells that release 2.2 adds circled |
| `make views` | the hand-off views of the routed block (below) |
| `make signoff` | every stage to the GDS of release 2.0, release 1.1's floorplan, the model tests, the early run and the floorplan check; release 2.1's start check and ECO; release 2.2's ECO, route check, GDS, views, equivalence and own checks; then the whole sign-off of release 2.2 (`signoff/bugloss_vd_eco3.toml`) and the macro power check on its power report; outside CI, and only with the default `BUILD=build`; `SIGNOFF_ARGS=--record` writes the run's figures into `runs/signoff.csv` |
| `signoff run signoff/bugloss_vd.toml` | the whole sign-off, after `make gds` and `make release-floorplan` (about 45 minutes with `-j 8`); `-D feed=point_bumps --only power,ir` gives the drop with each bump fed at its centre; `signoff/bugloss_vd_eco2.toml` signs off release 2.1 after `make eco2-gds`, and `signoff/bugloss_vd_eco3.toml` release 2.2 after `make eco3-gds` |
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
stages, a view is redone when the content of its inputs changes. `make
eco2-views` writes release 2.1's into `build/eco2/views/`, from the ECO's
database, with release 2.0's LEF, since the ECO keeps the pins and the
outline, and `make eco3-views` release 2.2's into `build/eco3/views/` in the
same way.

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
