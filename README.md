# Arvika-EC

Arvika-EC is the decision-directed backreflection echo canceller of one lane
of a 50G single-wavelength bidirectional PAM4 optical DSP. Every cycle of its
1.0625 GHz clock it takes 25 received samples and the 25 symbols that the lane
transmits, and returns 25 cleaned samples and 25 decisions (26.5625 GBd). It
is built on ASAP7 as twelve instances of one logic-only tile (`ec_tile`,
three taps each) in an east-west row and a control top (`arvika_ec`) with the
decision pipeline and an AHB-Lite slave at the east end.

![Arvika-EC, routed top with its twelve tiles](doc/images/arvika_ec_routed.png)

The design is **not signed off**: no level has passed the whole sign-off yet.

## Targets and results

The table gives each target of the specification against the figure measured
so far, with the run and commit that produced it. Run records are in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput | 25 symbols per cycle | 25 | bench `test=workload` in CI run ci-1, fd8ef45 |
| results against the reference model | bit-exact | every output bit, every cycle, 5 runs | CI run ci-1, fd8ef45 |
| adaptation loop | at most 8 cycles | 5 cycles (by design, checked by the model comparison) | specification 2.5 |
| lead of the nearest echo | 32 cycles | 32 (tile 11 at 800 symbols cancels) | bench `test=windows`, CI run ci-1, fd8ef45 |
| compute clock, tile | 941 ps at SS with OCV | WNS +17.9 ps at placement | tile-place-2, 8305aff |
| compute clock, top | 941 ps at SS with OCV | WNS +17.2 ps at placement | top-place-1-e, f95435a |
| tile size | 27,000 cells (estimate) | 26,990 cells at TAPS = 3 | tile-synthesis-1, 6009fab |
| top size | 14,000 cells (estimate) | 13,024 cells | tile-synthesis-1, 6009fab |
| tile utilization | 52% | 52% sized, 54.6% after placement repair | tile-place-2, 8305aff |
| register file region | at most 50% of the tile | 23.7% | tile-place-1, 6009fab |
| channels between tiles | at most 10 um | 4.05 um | top-place-1-e, f95435a |
| port budgets, constraints | as locked | early check PARTIAL (no failure) on both levels | CI run ci-1, fd8ef45 |
| mutants caught | 26 of 30 and 14 of 20 | passed, 4 survivors | mutants-1, b9e0eb4 |
| coverage | 90% of lines and branches | passed | mutants-1, b9e0eb4 |
| clock insertion, both levels | at most 595 ps | not measured yet | |
| clock skew, both levels | at most 100 ps | not measured yet | |
| SLVT share | at most 32% of cells | not measured yet | |
| static IR drop | 1.0% tile, 2.0% top | not measured yet | |
| sign-off verdict, tile | SIGNOFF PASS | not run whole yet | |
| sign-off verdict, top | SIGNOFF PASS | not run whole yet | |

## Test

```
make ci
```

runs, from a clean checkout, the model's self-test, the unit tests, the
sign-off command's design, bench and mutant checks of the top, its design
check of the tile, the tile's flow through global placement with its
constraint, supply and floorplan checks and the equivalence of the placed
netlist with the RTL, and the early constraint checks of both levels. It ends
with one line `ci: N passed, N failed`. `.ci/run` calls it. It takes about
10 minutes on 15 cores.

Other targets: `make tile-place` and `make top-place` build each level through
detailed placement, and the later stages are added as they are built.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. Synthesis,
layout, simulation and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), which also gives their versions and the
step that each one runs. Pictures and the KLayout steps use OpenROAD and
KLayout, and the ASAP7 kit comes from the installed flow.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: function, formats, pipeline, resets, floorplan, clocking, power, scan |
| [doc/interface.rst](doc/interface.rst) | ports, register map, bus responses, requests that meet |
| [doc/integration.rst](doc/integration.rst) | port budgets, drivers and loads, clock arrival required of the neighbours |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their tests and runs |
| [runs/](runs) | table of runs (`runs.csv`) and a record of each run that decided something |

## Status

Closed: the specification, the reference model, the full RTL of both levels,
the testbench with five runs, the constraints of both modes, and both levels
placed at 941 ps within the 5% goal.

Open:

- clock trees, routing, GDS and the hand-off views of both levels, and the
  whole sign-off of each;
- the project's own checks (scan shift, insertion and skew, flat timing,
  utilization and region, SLVT share, four-state control outputs);
- four surviving mutants, to be answered with better tests;
- RTL freeze.
