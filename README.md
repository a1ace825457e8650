# Bugloss-VD

Bugloss-VD is a Viterbi decoder block for a constraint-length-15, rate-1/4
convolutional code, for one downlink channel of a ground-station telemetry
ASIC. It decodes 4.96 Mb/s at 1.35 GHz in ASAP7 with 64 ACS units, 28
`fakeram7_256x256` macros (two copies of the 16,384 path metrics and 80 steps
of decisions) and about 52,000 synthesized cells. Its decoder core is on a
switched supply, VDD_SW, and a small always-on controller on VDD holds the APB
registers and the four-phase power handshake. Release 1.1 adds a register bit,
`CONFIG.SYM_SIGNED`, that takes the soft symbols as two's complement, as an
ECO on release 1.0's routed layout.

![routed layout](runs/layout_small.png)

The routed layout of release 1.0, each cell coloured by power domain and
unit; the west always-on strip, the south band and the east strip frame the
switched region. `runs/layout.png` is the full-size picture with its legend.
Release 1.1 adds 28 cells to it and removes 7, circled in
`runs/eco1_layout.png` and drawn at scale in `runs/eco1_cells.png`.

## Status

Release 1.1 is release 1.0 with ECO 1 (two's complement symbols), commit
dc43e15. `make signoff` on a clean checkout of it, with `build/` empty and the
locked limits beside the checkout, rebuilt release 1.0 and then the ECO, and
ended SIGNOFF PASS for both configurations, `bugloss_vd` (release 1.0's
layout, its figures unchanged) and `bugloss_vd_eco1`, with the project's own
checks passing on both layouts (run 52 of `runs/runs.rst`, recorded in
`runs/14_eco1.rst`, which follows the release commit with records only).
Every figure below comes from that run unless its source says otherwise.

Release 1.0 is commit 8a94106, signed off by run 32 (`runs/12_release.rst`)
and again by run 46 on the later flow of f1a2bb4, which builds the same
netlist and routed layout. Run history and the trials behind each choice are
in `runs/`.

## Targets

Release 1.1, run 52 (the ECO's layout, `bugloss_vd_eco1`). Release 1.0's
layout gave the same figures in the same run, except where a row names its
own.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at 1.35 GHz | slack >= 0 in every mode and corner, 22 ps uncertainty, 5% OCV | +9.7 ps (`func`, SS, a decision bank's read) | sign-off `slack` |
| Hold | slack >= 0, 8 ps uncertainty | +13.1 ps (FF, into a decision macro) | sign-off `slack` |
| Modes | `func`, `off`, `shift`, `capture`, each at SS, TT and FF | all met; `shift` and `capture` setup +201.1 ps at SS (`CONFIG` into the pair sums), +234.2 ps on release 1.0's layout | sign-off `slack` |
| Slew, capacitance | at most 0.32 ns; Liberty's capacitance limits | 0 pins over | sign-off `electrical` |
| Static IR drop | at most 2.4% on each rail at the peak workload | VDD 1.39%, VDD_SW 1.28%, VSS 1.09% with each bump's 16 um pad (estimates); with each bump fed at its centre, 1.45, 2.36 and 2.35% on release 1.0's layout (run 31) | sign-off `ir`; `-D feed=point_bumps --only power,ir` |
| Power at the peak workload | plan | 122.7 mW (estimate) | sign-off `power` |
| Macro power against its plan | at least 5 mW a metric macro, 1.5 mW a decision macro | 5.41 to 5.60 mW metric, 1.71 to 1.72 mW decision | `scripts/check_macro_power.py` |
| Trellis step | at most 16,384/P + 16 = 272 cycles | 272 cycles | sign-off bench |
| Throughput | 4.96 Mb/s | 4.963 Mb/s | sign-off goal `decoded_mbps` |
| ACS units P | 32 to 64 | 64 | sign-off bench |
| Die area | at most 141,300 um2 | 647.46 x 218.16 um, 141,250 um2 | sign-off goal `die_area_um2` |
| Utilization at the floorplan | 62% | 62.3% (release 1.0's floorplan, which the ECO keeps) | `make check-floorplan` |
| SLVT share | at most 28% of cells | 9.8% of 60,548 placed cells at placement; 13.6% of the 66,483 routed cells (without fill, decaps and taps) of the ECO's layout | `make check-floorplan`, `make eco1-floorplan` |
| DRC, LVS | clean | 0 markers in the 286 of 1,430 windows that the deck ran on; LVS pass (metal traced to pins; the kit has no device extraction) | sign-off `drc`, `lvs` |
| Router | no markers | 0 | route report; sign-off `routing` |
| ECO cells added, removed, moved, resized | at most 28, 7, 0 and 0 (the ECO's goals, set from its patch) | 28, 7, 0, 0 | sign-off `frozen`, goals |
| ECO nets routed again | at most 70 | 70 | sign-off `frozen`, goal |
| Frozen ports, pins, pin order, outline, clock tree, placement | unchanged from release 1.0 but for the listed exceptions | pass; the added register and the 7 removed cells are the exceptions | sign-off `frozen` |
| Stream order at a fall of `rst_n` | `dec_valid` falls before any `dec_data` bit | +16.9, +11.6 and +9.1 ps at SS, TT and FF | `make stream-order` on each layout |
| Power cycle against the model | no unknown always-on value while off, decoding matches after restart | pass on the RTL and on the routed netlist of each release | `make powercycle`, `make powercycle-gate` |
| Reset from unknown state | no control output unknown after reset | pass on each release's RTL | `make reset-x` |
| Scan shift | every chain shifts at its length | 16 chains pass on each routed netlist; the `pclk` chain has 81 flops in release 1.1 | `make scan-shift` |
| Bench, coverage, mutants | every run passes; 90% of lines and branches | 16 of 16 items; 98.1% of lines, 98.2% of branches; 29 of 30 mutants caught, 20 of 20 in control, on each release; the 4 planted faults in ECO 1's logic each fail the bench | sign-off `bench`, `coverage`, `mutants`, `faults` |
| Equivalence of the layout netlist | proof | proved against the resynthesized netlist (sign-off) and against the patched RTL in functional mode, from reset and in the scan capture mode (`make eco1-equiv`) | sign-off `equiv`; `make equiv`, `make eco1-equiv` |
| Timing models | the routed block's port slack | within 5 ps at SS and FF but for the explained ports, on each release | `make views-check`, `make eco1-views-check` |
| Size | planned 75,000 instances | 52,203 synthesized cells of the patched RTL; 66,483 routed cells without fill, decaps and taps | sign-off figures; `make eco1-floorplan` |

## Closed and open

Closed in release 1.1: ECO 1, `CONFIG.SYM_SIGNED` at 0x008, with its review
(`doc/design_review.rst`, K1 to K9), its patch, bench runs and cases, its
stage on the routed database and its own sign-off configuration with the
`[frozen]` table and goals. Closed in release 1.0: the capture mode, the two
faults at a fall of `rst_n`, the peak workload for power and drop, the pins
grouped by interface, the drop with each bump fed at its centre, timing models
that match the sign-off's port slack, the power intent's isolation
strategies, the power cycle on the routed netlist, and the integration notes
(H1 to H10 and J1 to J6).

Open, or resting on assumptions:

- Global routing still overflows at the mouths of the two metric channels:
  537 gcell edges over adjusted capacity at the first route and 677 after
  the repairs, all with free tracks; detailed routing ends with no marker
  (`runs/congestion.png`, `runs/11_handoff_closure.rst`). The cause is the
  traffic through the middle band, whose M4 and M6 are 82 to 95% full
  between the metric channels and the first decision column
  (`make congestion-table`). Twelve placement trials after the release at
  best halved the overflow and lost setup; spreading the metric pairs along
  the band made it 18 times worse. The remedies found (a taller band,
  signals on M8, fewer grid via stacks, or a memory plan with less traffic
  between the metric channels) each need a change to the specification or
  the plan (`runs/13_routing_margin.rst`).
- Setup is +9.7 ps and hold +13.1 ps, against +31.7 and +14.4 ps at the previous sign-off: the data
  clamps' hold gate lengthens the `dec_data` paths, and the placement with
  the new netlist left a decision bank's read path as the worst.
- The early macro clock branch was built and lost to the stock tree; the
  plan now describes the stock tree.
- Power and drop are estimates: the macros' power model is typical only.
- The DRC deck judges the windows that each run draws; the other windows
  were not checked.
- Equivalence is proved in functional mode and in the scan capture mode;
  shifting (`scan_en` at 1) has no counterpart in the RTL and is exercised by
  the scan-shift run only.
- One mutant survives: the hold input of a `dec_data` clamp stuck at 0, which
  changes no output in a simulation without delays. The order that the gate
  gives is checked by `make stream-order` on the layout.
- The bench checks the `rst_n` test bypass only as released, and leaves
  power-down in test mode unchecked.
- ECO 1: no mutant of the sign-off's draw falls in the new logic; four faults
  in it (`tests/cases/eco1_faults/`) are entries of the sign-off
  configuration, and each fails the bench. The gate-level power
  cycle and scan shift run with `SYM_SIGNED` at 0; two's complement decoding
  runs at gate level in the sign-off's gate simulation of the bench. The
  bench's timed refusals in `UP` and `ABORT` count `pclk` edges through the
  two-stage `pwr_ack` synchronizer, which the interface does not state
  (`runs/14_eco1.rst`).

The RTL was frozen at commit 85d8168. The later changes each name their
report or review finding in the commit message.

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
| `make ci` | the test command: model tests, bench and mutants through the sign-off command, synthesis, the whole layout flow to the ECO stage, the route check, the stream-order check, equivalence of the layout netlist with the RTL, the early sign-off run on the placed design, the floorplan, spare-cell and scan check, and the four-state power-cycle (RTL and routed netlist, `SYM_SIGNED` at 0 and at 1), reset and scan-shift runs |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make route-report`, `make gds` | the flow stage by stage; a stage is redone when the content of its inputs changes |
| `make path-classes` | the worst routed setup path of each pair of register classes (by unit, ports apart) at SS |
| `make clock-report` | the routed clock trees at the slow and fast corners: insertion delay and spread per clock and branch, the macros' lead on the core registers, levels, tree buffers and hold buffers |
| `make powercycle`, `make powercycle-gate`, `make reset-x`, `make scan-shift` | the project's own four-state runs: the power cycle on the RTL and on the routed netlist, each with `SYM_SIGNED` at 0 and at 1, the reset from unknown state on the RTL, the scan shift on the routed netlist |
| `make stream-order` | the order of `dec_valid` and `dec_data` at a fall of `rst_n` on the routed layout, at SS, TT and FF |
| `make model-test` | the reference model's own tests |
| `make release-floorplan` | release 1.1's floorplan, built from its commit into `build/release_1.1/`, which the frozen check reads |
| `make views` | the hand-off views of the routed block (below) |
| `make signoff` | every stage to the GDS, release 1.1's floorplan, the views, the stream-order check, the model tests, equivalence, the early run, the floorplan check and the four-state runs, then the whole sign-off (`signoff/bugloss_vd.toml`) and the macro power check on its power report; outside CI, and only with the default `BUILD=build`; `SIGNOFF_ARGS=--record` writes the run's figures into `runs/signoff.csv` |
| `signoff run signoff/bugloss_vd.toml` | the whole sign-off, after `make gds` and `make release-floorplan` (about 45 minutes with `-j 8`); `-D feed=point_bumps --only power,ir` gives the drop with each bump fed at its centre |
| `python3 flow/bumps.py --def build/pnr/1_floorplan.def --toml signoff/bugloss_vd.bumps.toml` | rewrites the drop analysis's feed points (a generated file, committed) after a floorplan change |
| `python3 scripts/pin_table.py build/release_1.1/pnr/1_floorplan.def --source "..." > flow/pins.tcl` | rewrites the pin table (a generated file, committed) from release 1.1's floorplan |
| `make pictures PICTURE_CAPTION="..."` | redraws `runs/layout.png` (spare cells circled), `runs/layout_small.png`, the drop maps `runs/ir_*.png` (from the sign-off run in `build/signoff/bugloss_vd`) and `runs/congestion.png` (from the saved global route) of a build, each captioned with the run or build named; `make layout-picture`, `make ir-maps` and `make congestion-map` draw one kind; `make congestion-table` prints the tracks in use on the horizontal layers |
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
| `make views-spef` | `bugloss_vd.spef` | the extracted parasitics, for every corner (the kit has one rule set) |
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
