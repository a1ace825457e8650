# Bugloss-VD

Bugloss-VD is a Viterbi decoder block for a constraint-length-15, rate-1/4
convolutional code, for one downlink channel of a ground-station telemetry
ASIC. It decodes 4.96 Mb/s at 1.35 GHz in ASAP7 with 64 ACS units, 28
`fakeram7_256x256` macros (two copies of the 16,384 path metrics and 80 steps
of decisions) and about 52,000 synthesized cells. Its decoder core is on a
switched supply, VDD_SW, and a small always-on controller on VDD holds the APB
registers and the four-phase power handshake.

![routed layout](runs/layout_small.png)

The routed layout of commit 42662a0 (run 14 of `runs/runs.rst`; run 16
rebuilt it byte for byte from commit 92c227b), drawn from run 16, with each
cell coloured by power domain and unit; the west always-on strip, the south
band and the east strip frame the switched region. `runs/layout.png` is the
full-size picture with its legend.

## Status

Signed off at commit 55a00e7: the whole sign-off run on it (run 18,
`signoff run signoff/bugloss_vd.toml -j 8` in the checkout that run 16
built, pulled to 55a00e7) ended
SIGNOFF PASS, with 28 checks passed, `record` among them, and lock, frozen,
antenna, rebuilt, levels and faults not applicable (`lock` because the
locked originals are not beside a fresh checkout; `signoff lock` passed on
the working checkout). The layout is that of run 16, `make signoff` on a
fresh checkout of 92c227b after `.ci/run` had passed there. Run 16 failed
only `record`, since the committed `runs/signoff.csv` still held run 9's
figures, and run 17 (commit 044a783, with run 14's figures committed) ended
SIGNOFF PASS before the bench change of 55a00e7. Runs 14, 16, 17 and 18
gave the same figures to the last digit, and the layout picture and drop
maps of runs 14 and 16 are identical, so the flow repeats exactly at 8
threads. `runs/10_fifth_signoff.rst` records runs 11 to 18; run 15 was
ended by a machine shutdown before its verdict.

The fixes that closed the last open checks: two VDD M8 straps through the
south band joined to its M6 strap by M7 stubs, the drop analysis fed at each
bump's 16 um pad, every slew repair run with `scan_en` and `test_mode` free
of case analysis, the port nets kept from the repairs once buffered, and the
south band's repeaters kept out of the domain groups.

The project's own runs pass on the last layout (run 16's `make signoff`,
and `.ci/run` on a fresh checkout of commit 3b77fc9): the scan shift
through all 16 chains with the clamp check, the four-state power-cycle and
reset runs, the floorplan and scan check, the route check, and the macro
power check on the power reports of runs 16 and 18.

Known limits of these results:

- Power and static drop are estimates: the macros' power rests on their
  abstract, typical-only model, and the drop figures assume that each bump
  lands on a 16 um pad over the five M9 stripes under it.
- Equivalence compares the layout netlist with the RTL with `scan_en` and
  `test_mode` at 0 and the scan outputs left out; the scan path is not
  proved equal, only exercised by the scan-shift run on the routed netlist.
- The `rst_n` path into the power controller's registers is listed in
  `signoff/bugloss_vd.toml` as a crossing of scheme `other`, with its
  reason; the sign-off command takes such an entry on the reason alone (see
  `runs/09_fourth_signoff.rst`).
- The DRC deck judges the windows that the command draws: 286 of the die's
  1,430 in each run. Runs 16 to 18 used the default draw, and one more
  `--only drc --seed 1` run on the same GDS passed on its own draw; the
  other windows were not checked.
- The test-mode bench item checks the `rst_n` bypass only as released, and
  leaves power-down in test mode unchecked (`doc/plan.rst`, Verification).
- The early macro clock branch of the plan (trials in
  `runs/04_clock_tree_trial.rst`) was dropped for a tree with useful skew.
- The hand-off timing models leave out exceptions with a `-through` or
  `-to` point (see the hand-off views below).

The RTL was frozen at commit 85d8168. Three changes followed, each for a
sign-off report: dec_ready taken last in the output buffer and the east
handshake OR moved into the east clamp bank (dce4b6b, first full run), and
the reset test bypass as kept inverter and AO22 cells (c6bdbe4, crossing
check of the second and third runs).

The design is one level, so there is no flat timing across a hierarchy to
join, and the whole 2.4% drop budget belongs to this block.

## Targets

Figures from run 18 (whole sign-off of commit 55a00e7 on the layout that
run 16's `make signoff` built from 92c227b), unless the source says
otherwise. Rows whose source is a `make` target come from run 16's `make
signoff` and from `.ci/run` on a fresh checkout of 3b77fc9, which gave the
same results.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at 1.35 GHz | slack >= 0 in every mode and corner, 22 ps uncertainty, 5% OCV | +31.7 ps (`func`, SS); route report +27.8 ps | sign-off `slack`; `build/pnr/6_eco_summary.txt` |
| Hold | slack >= 0, 8 ps uncertainty | +14.4 ps (FF); route report +14.7 ps | sign-off `slack` |
| Removal and recovery | slack >= 0 | met in every mode and corner | sign-off `slack` |
| Slew, capacitance | at most 0.32 ns; Liberty's capacitance limits | 0 pins over in every mode and corner | sign-off `electrical` |
| Port buffers | a buffer between every port and logic | met | sign-off `electrical` |
| Static IR drop | at most 2.4% on each rail at the workload | VDD 1.24%, VDD_SW 1.25%, VSS 1.87% (estimates) | sign-off `ir` |
| Power at the workload | plan | 123.2 mW (estimate) | sign-off `power` |
| Macro power against its plan | at least 5 mW a metric macro, 1.5 mW a decision macro (Liberty plus the clock figure) | 5.43 to 5.61 mW metric, 1.71 to 1.72 mW decision | `scripts/check_macro_power.py` on run 18's power report |
| Trellis step | at most 16,384/P + 16 = 272 cycles | 272 cycles | sign-off bench |
| Throughput | 4.96 Mb/s | 4.963 Mb/s | sign-off goal `decoded_mbps` |
| ACS units P | 32 to 64 | 64 | sign-off bench |
| SLVT share | at most 28% of cells | 9.2% of 60,645 placed cells | `make check-floorplan` |
| Utilization at the floorplan | 62% | 62.3%; 63.0% after routing and repairs (cells 9,550 um2 and macros 78,204 um2 over the core) | `make check-floorplan`; sign-off figures |
| Outline | 3:1, long side east-west | 647.35 x 218.16 um die (141,226 um2), 645.19 x 216.0 um core (139,361 um2) | `make check-floorplan`; sign-off figures |
| DRC, LVS | clean | 0 DRC markers in the 286 of the die's 1,430 windows that the deck ran on (the command draws the windows); LVS pass (metal traced to pins; no device extraction in the kit) | sign-off `drc`, `lvs` |
| Router | no markers | 0 | route report; sign-off `routing` |
| Power cycle against the model | no unknown always-on value while off, decoding matches after restart | pass | `make powercycle` |
| Reset from unknown state | no control output unknown after reset | pass | `make reset-x` |
| Scan shift | every chain shifts at its length; clamps hold the core chains' outputs with isolation closed | 16 chains pass | `make scan-shift` |
| Bench, coverage, mutants | every run passes; coverage 90% of lines and branches | 16 of 16 items; 98.1% of lines, 98.2% of branches; 30 of 30 mutants caught, 20 of 20 in control (run 18; run 16's bench left one survivor, since caught by the test-mode item) | sign-off `bench`, `coverage`, `mutants` |
| Equivalence of the layout netlist | proof | proved, 7,611 points (`make equiv`); 11,090 registers and 45 outputs equal to the synthesized netlist (sign-off), both with `scan_en` and `test_mode` at 0 | `make equiv`; sign-off `equiv` |
| Size | planned 75,000 instances | 52,194 synthesized cells; 60,645 cells in the placed design (before the clock tree, fill and decap) | sign-off figures |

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
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD and
Python's matplotlib for pictures, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. `build/` holds every result; it may be a
link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants through the sign-off command, synthesis, the whole layout flow to the routed ECO database, the route check, equivalence of the layout netlist with the RTL, the early sign-off run on the placed design, the floorplan and scan check, and the four-state power-cycle, reset and scan-shift runs |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make route-report`, `make gds` | the flow stage by stage; a stage is redone when the content of its inputs changes |
| `make clock-report` | the routed clock trees at the slow and fast corners: insertion delay and spread per clock and branch, the macros' lead on the core registers, levels, tree buffers and hold buffers |
| `make powercycle`, `make reset-x`, `make scan-shift` | the project's own four-state runs |
| `make model-test` | the reference model's own tests |
| `make views` | the hand-off views of the routed block (below) |
| `make signoff` | every stage to the GDS, the views, the model tests, equivalence, the early run, the floorplan check and the four-state runs, then the whole sign-off and the macro power check on its power report; outside CI, and only with the default `BUILD=build` |
| `signoff run signoff/bugloss_vd.toml` | the whole sign-off, after `make gds` (about 40 minutes with `-j 8`); `--record` writes `runs/signoff.csv` |
| `python3 flow/bumps.py --def build/pnr/1_floorplan.def --toml signoff/bugloss_vd.bumps.toml` | rewrites the drop analysis's feed points (a generated file, committed) after a floorplan change |
| `make pictures PICTURE_CAPTION="..."` | redraws `runs/layout.png`, `runs/layout_small.png`, the drop maps `runs/ir_*.png` (from the sign-off run in `build/signoff/bugloss_vd`) and `runs/congestion.png` (from the saved global route) of a build, each captioned with the run or build named; `make layout-picture`, `make ir-maps` and `make congestion-map` draw one kind |
| `python3 scripts/check_macro_power.py` | macro power against the plan, from a sign-off run's power report |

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
| `make views-sdc` | `bugloss_vd_func.sdc`, `bugloss_vd_off.sdc`, `bugloss_vd_shift.sdc`, `bugloss_vd_capture.sdc` | each mode's constraints as the timer writes them out, with no procs of the project |
| `make views-upf` | `bugloss_vd.upf` | the power intent |
| `make views-check` | `check/compare_SS.txt`, `check/compare_FF.txt` | port slack of the models against sign-off's |

Each timing model is written with only its own corner's libraries loaded,
because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the next level. They are written
from the sign-off constraints, input driving cells included: on the layout of
run 10 the fast model came out byte-identical with and without those drivers,
so this timer counts no driver into the arcs.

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
