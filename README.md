# Gironde-SMU

Gironde-SMU is the shadow-map unit of one shader cluster of an automotive display GPU. Its
depth backend takes 2x2 quads from the rasterizer, tests them against a double-buffered 32x32
tile of D16 depths held in four 1R1W register-file banks and streams every finished tile to the
memory fabric. Its compare sampler takes shadow lookups from the texture pipe, reads four texels
from a direct-mapped cache of the shadow map (four single-port banks), compares them with the
lookup's reference and returns the exact bilinear visibility. The block is one flat level in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with eight SRAM macros and an L-shaped outline, built with
three sampler lanes (`LANES = 3`).

<img src="runs/layout.png" alt="Routed layout of the L-shaped block" width="420">

**Release 1.0, signed off at SIGNOFF PASS.** The figures below come from one run,
`release-1`: `make signoff` on a clean checkout of commit 0953e9d, which rebuilt the block from
the RTL to GDS and gave `SIGNOFF PASS` with the release bars (29 checks passed, none open),
and every one of the project's own checks passed on the same layout. The build reads nothing
that changed after commit b3be866, so every later commit, the release commit among them,
builds the same layout; they change only documents and run records. The RTL is frozen (see
"RTL freeze") and the outline is fixed. The release note (doc/release.rst) lists what is
delivered and its known limits.

## Targets and results

Every figure is from `release-1` unless the row names another run; the runs are recorded in
[runs/](runs/) (table in `runs/runs.csv`).

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup at SS, every mode | met at 1.0 GHz (func), 100 MHz (shift) | +75.3 ps func, +540.5 ps shift | release-1 | met |
| hold at SS and FF, every mode | met | +25.3 ps at SS, +7.0 ps at FF (both modes) | release-1 | met |
| fragments per cycle | 4 | 4.000 | bench `workload` | met |
| lookups per lane and cycle | 1 (rate follows LANES) | 3.000 per cycle at LANES = 3 | bench `workload` | met |
| hit latency, accepted to result | at most 10 cycles | 10 (6 when lanes pair) | bench `workload` | met, no margin |
| SLVT share of cells | at most 25% | 0.00% | `make checks` | met |
| flops behind clock gates | at least 90% | 96.00% | `make checks` | met |
| idle standard-cell power | at most 15% of full load | 13.9% (1.87 of 13.47 mW) | `make checks` | met |
| depth-only standard-cell power | at most 50% of full load | 41.1% (5.53 of 13.47 mW) | `make checks` | met |
| operand isolation | no converter or multiplier input toggles without a valid operand | none found | `make checks` | met |
| static IR drop | at most 3% per rail | 2.67% on VDD (18.7 mV), 2.42% on VSS, SRAMs at their views' power plus 3 mW each | release-1 | met (estimate) |
| utilization of the L | 52% at the floorplan | 52.13% at the floorplan (held to 50 to 54%), 52.73% placed | `make check-floorplan` | met |
| outline | L, 1.6:1 box, notch 40% x 45% at the north-east, fixed at RTL freeze | 174.096 x 108.810 um box (18,943 um2, at most 18,950), notch corner at (104.544, 59.940) um | floorplan settings | met |
| signal and supply layers | signals M1 to M7, supplies M8 and M9 | signals M2 to M7, supply pins on M9 | release-1 | met |
| size | about 19,500 synthesized and 23,000 placed cells, corrected by the trial synthesis (first estimate 50,000 placed); at most 40,000 synthesized | 19,470 synthesized, 23,692 placed, at LANES = 3 | release-1 | met |
| clock insertion and skew | port registers within 30 ps of the mean | insertion 207.8 ps at SS, 152.3 at TT, 121.3 at FF; skew 27.7, 23.6, 23.3 ps; furthest port register 15.0 ps from the mean (15.2 by sign-off) | `make clock-report` | met |
| coverage | 90% of lines and branches | 100% and 100% | release-1 | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 (28 of 30 where the command sets mutant 29 aside, as in record-1) | release-1 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks | release-1 | met |

The records in `runs/` give the paths and reasons behind these figures:
[release-1](runs/release-1.rst) (this run, with an excerpt in `runs/release-1.txt`),
[eco-parasitics](runs/eco-parasitics.rst) (the ECO round timed with wires, and its margins),
[mutant-tests](runs/mutant-tests.rst) (the survivors and their tests),
[clock-report](runs/clock-report.rst) (the clock report against the sign-off),
[handoff-readback](runs/handoff-readback.rst) (the views read back as integration would),
[synth-lanes](runs/synth-lanes.rst) (cells per unit and the choice of LANES),
[input-hold](runs/input-hold.rst) (the idle-power fix) and [checks](runs/checks.rst) (the own
checks).

Open and weak points:

- Mutants 3, 14, 29 and 96 survive. They keep a unit clock running or a tile bank reading,
  which changes power only. 8 million cycles of differential simulation showed no port
  difference, but no proof was run. The command sets mutant 29 aside by its own rule in some
  runs and not in others, so the score is 27 or 28 of 30.
- The hit latency sits exactly on its 10-cycle limit at LANES = 3 with lanes that never pair,
  the idle power ratio has 1.1 points of margin, and hold at FF has 7.0 ps of margin.
- The SRAM timing, power and IR figures rest on typical-only views and are estimates.
- The Liberty views read output paths up to 20 ps worse than the block's own timing and do not
  carry the block's crossing exceptions (see doc/integration.rst). LEF cannot draw the L, so
  the abstract's size is the box and the notch is left free of obstructions.
- The Murphi depth model runs with depths 0 and 1 and frees a slot a cycle earlier than the
  RTL (doc/models.rst).
- The committed case files hold 4,952 lines against the 5,000 that the model's tests allow.

## RTL freeze

The RTL was frozen at commit c8922316 (`c8922316307f4260f34efecc9577bbe53163aee9`, "Set LANES to 3 and load the filter fractions only on a hit"),
the last change that the layout and check runs called for. A later RTL change needs a
reason from a report, a review or a failing test, and its commit says which.

## Building

`make ci` is the test command; `.ci/run` calls it on a clean clone. It runs the reference
model's tests and case check, the testbench, coverage and mutants through the sign-off command,
and the flow from synthesis through global placement with the equivalence check, the early
sign-off run and the floorplan check. It took 15 minutes on four cores on a clean clone while a sign-off ran beside it.

| target | what it does |
|---|---|
| `make ci` | everything CI runs |
| `make model` | the two Murphi models and their broken variants (needs `rumur`; not in CI) |
| `make model-test` | the reference model's unit tests, and the committed cases against their generator |
| `make bench`, `make function` | the testbench's twelve runs, then coverage and mutants, by the sign-off command |
| `make synth`, `floorplan`, `place` | flow stages; each saves its database and reruns only when its inputs' content changes |
| `make cts`, `global-route`, `route`, `eco`, `gds` | clock tree, routing, fill, the ECO round on the routed database, and the merged GDS |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make readback` | reads the views back through a parent netlist and compares them with the block (a hand-off run, not in CI) |
| `make clock-report` | insertion delay and skew at SS, TT and FF, and the port registers' distance from the mean |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make signoff`, `make release` | rebuild everything to GDS and run the whole sign-off with the release bars, the clock report and the checks |
| `make record` | a sign-off run that writes `runs/signoff.csv`, which release runs compare with |

The sign-off is the installed `signoff` command, configured in `signoff/gironde_smu.toml`; only
`SIGNOFF PASS` signs the block off. The flow also needs Verilator, OpenROAD, KLayout, Python 3
and the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs
each step. `build/` may be a link to a cache folder.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review table, the protocol models, integration notes |
| `rtl/` | the RTL, one module per file; `macros/` behavioural models of the two SRAMs |
| `tb/` | the self-checking testbench; `tests/cases/` its generated cases |
| `model/` | the Python reference model, its case generator and the two Murphi models |
| `constraints/` | SDC by clock and interface, for `func` and `shift` |
| `flow/`, `scripts/`, `mk/` | the layout's scripts, the project's own checks and their make targets |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer: command lines, synthesis script, versions |
