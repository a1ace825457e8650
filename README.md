# Bugloss-VD

Bugloss-VD is a Viterbi decoder block for a constraint-length-15, rate-1/4
convolutional code, for one downlink channel of a ground-station telemetry
ASIC. It decodes 4.96 Mb/s at 1.35 GHz in ASAP7 with 64 ACS units, 28
`fakeram7_256x256` macros (two copies of the 16,384 path metrics and 80 steps
of decisions) and about 52,000 synthesized cells. Its decoder core is on a
switched supply, VDD_SW, and a small always-on controller on VDD holds the APB
registers and the four-phase power handshake.

![placed layout](runs/layout.png)

## Status

Not signed off. The design is taken through placement at full size; the
clock tree, routing, GDS and the full sign-off run are open (see
`signoff/pending` and `runs/runs.rst`).

Closed: the RTL at full size (P = 64, 28 macros), the testbench (12 runs, all
pass, 29 of 30 drawn mutants and 20 of 20 in control logic caught), the proof
that the placed netlist equals the RTL, the floorplan and placement with the
power grid of both domains, the early sign-off run of the constraints and taps
in every mode, the floorplan and scan check, and the four-state power-cycle
and reset runs.

Open: the clock tree (trials in `runs/04_clock_tree_trial.rst`, with the early
macro branch of the plan not yet working), routing, fill and GDS, the full
sign-off run (timing at both corners with extracted parasitics, power, static
IR on both rails, DRC and LVS), the scan shift simulation through every chain,
and macro power against its plan. The figures below come from `make ci` at
commit a3702ac (run 3f of `runs/runs.rst`) unless a row says otherwise. The
design is one level, so flat timing across a hierarchy has nothing to join.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.35 GHz | slack >= 0 with 22 ps uncertainty and 5% OCV | WNS -15.5 ps, TNS -45.8 ps after placement, ideal clocks, placement parasitics | `build/pnr/2_place.log` |
| Hold at FF, 8 ps uncertainty | slack >= 0 | not measured: no clock tree yet | open |
| Trellis step | at most 16,384/P + 16 = 272 cycles | 272 cycles (`bench_step_cycles`) | sign-off bench, workload run |
| Throughput | 4.96 Mb/s | 1,350 MHz / 272 = 4.96 Mb/s | sign-off goal `decoded_mbps` |
| ACS units P | 32 to 64 | 64 | `bench_acs_units` |
| SLVT share | at most 28% of cells | 9.2% of 60,209 placed cells | `make check-floorplan` |
| Utilization at the floorplan | 62% | 62.3% (cells, taps and macros over the core) | `make check-floorplan` |
| Outline | 3:1, long side east-west | 647.4 x 218.2 um die, 645.2 x 216.0 um core (2.97:1) | `build/pnr/1_floorplan.log` |
| Static IR drop | at most 2.4% on each rail at the workload | not measured on the design | open |
| Power cycle against the model | no unknown always-on value while off, decoding matches after restart | pass: 135 signals free of unknowns over 20,430 ns off, 15 of 15 bytes after restart | `make powercycle` |
| Reset from unknown state | no control output unknown after reset | pass | `make reset-x` |
| Bench | every run passes | 12 of 12 | sign-off `bench` |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, and 20 of 20 | sign-off `mutants` |
| Equivalence of the placed netlist | proof | proved, replace and two-way jobs, 7,611 points | `make equiv` |
| Size | planned 75,000 instances | 52,169 synthesized cells (11,069 registers), 60,209 placed cells | `build/synth/synth.log` |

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
| `make ci` | the test command: model tests, bench and mutants through the sign-off command, synthesis, floorplan and placement at full size, equivalence of the placed netlist with the RTL, the early sign-off run on the placed design, the floorplan and scan check, and the four-state power-cycle and reset runs |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow stage by stage; a stage is redone when the content of its inputs changes |
| `make powercycle`, `make reset-x`, `make scan-shift` | the project's own four-state runs |
| `make model-test` | the reference model's own tests |

`.ci/run` installs pytest and runs `make ci`.
