# Arvika-EC

Arvika-EC is the decision-directed backreflection echo canceller of one lane
of a 50G single-wavelength bidirectional PAM4 optical DSP. Every cycle of its
1.0625 GHz clock it takes 25 received samples and the 25 symbols that the lane
transmits, and returns 25 cleaned samples and 25 decisions (26.5625 GBd). It
is built on ASAP7 as twelve instances of one logic-only tile (`ec_tile`,
three taps each) in an east-west row and a control top (`arvika_ec`) with the
decision pipeline and an AHB-Lite slave at the east end.

![Arvika-EC, routed top with its twelve tiles](doc/images/arvika_ec_routed.png)

Both levels are signed off: the sign-off command `signoff` gave
SIGNOFF PASS on the tile (run tile-route-3-s) and on the top with its twelve
tiles (run top-signoff-2-b), on the layouts that commits 5271c7a (tile) and
3420cbe (top) build. One own check, the tile's utilization, is missed and
listed in `signoff/pending`; see Status.

The RTL is frozen at commit 8654d22 (specification, section 10).

## Targets and results

Each target of the specification against the figure measured on the final
layouts, with the run that measured it and the commit whose files build
that layout. The sign-off runs are whole runs of `signoff`;
their figures are also in `runs/signoff.csv`. Run records are in `runs/`.
The tile's layout is built by commit 5271c7a and the top's by commit
3420cbe (same tile).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sign-off verdict, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | tile-route-3-s, 5271c7a |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | top-signoff-2-b, 3420cbe |
| throughput | 25 symbols per cycle | 25 (sign-off bench, `test=workload`) | tile-route-3-s and top-signoff-2-b |
| results against the reference model | bit-exact | every output bit in every cycle of the bench's runs | sign-off bench, top-signoff-2-b, 3420cbe |
| adaptation loop | at most 8 cycles | 5 cycles (by design, checked by the model comparison) | specification 2.5 |
| lead of the nearest echo | 32 cycles | 32 (tile 11 at 800 symbols cancels) | bench `test=windows`, top-signoff-2-b |
| compute clock, tile | 941 ps at SS with OCV | setup +0.22 ps, hold +2.6 ps (FF) | tile-route-3-s, 5271c7a |
| compute clock, top (tile by its views) | 941 ps at SS with OCV | setup +8.2 ps (SS), hold +9.5 ps (FF), port register skew 5.5 ps | top-signoff-2-b, 3420cbe |
| flat timing, whole block | 0 ps, func and shift, SS and FF | setup +7.5 ps (SS), hold +6.1 ps (FF) | own-checks-2, 3420cbe |
| port register skew, tile | 47.05 ps (5% of the period) | 38.9 ps | tile-route-3-s, 5271c7a |
| clock insertion, both levels | at most 595 ps | 556.2 ps | own-checks-2, 3420cbe |
| clock skew, both levels | at most 100 ps | 80.9 ps | own-checks-2, 3420cbe |
| static IR drop, tile | 1.0% | 0.75% VDD, 0.71% VSS | tile-route-3-s, 5271c7a |
| static IR drop, top | 2.0% | 1.10% VDD, 1.97% VSS | top-signoff-2-b, 3420cbe |
| power (TT, workload) | none set | 22.59 mW a tile, 289.1 mW the block | tile-route-3-s, top-signoff-2-b |
| tile size | 27,000 cells (estimate) | 28,127 cells at TAPS = 3, registers kept | tile-route-3-s, 5271c7a |
| top size | 14,000 cells (estimate) | 13,050 cells | top-signoff-2-b, 3420cbe |
| tile utilization | 52%, within 3 points | 58.4%, **missed** (pending) | own-checks-2, 5271c7a |
| register file region | at most 50% of the tile | 23.6% | own-checks-2, 5271c7a |
| channels between tiles | at most 10 um | 4.05 um | own-checks-2, 3420cbe |
| SLVT share | at most 32% of cells | 0% tile, 0.1% top | own-checks-2, 3420cbe |
| scan chains | every chain shifts | 8 x 683 (tile), 8 x 8,595 or 8,596 and 1 x 80 (top) | own-checks-2, 3420cbe |
| control outputs after reset | none unknown | none, RTL and netlist | own-checks-2, 3420cbe |
| mutants caught, tile | 85% and 70% | 30 of 30 and 20 of 20 | tile-route-3-s, 5271c7a |
| mutants caught, top | 85% and 70% | 28 of 30 and 19 of 20 (survivors listed in the review table) | top-signoff-2-b, 3420cbe |
| coverage, tile | 90% of lines and branches | 100%, 100% | tile-route-3-s, 5271c7a |
| coverage, top | 90% of lines and branches | 98.5% of lines, 97.3% of branches | top-signoff-2-b, 3420cbe |

The figures of the flow's own timer per stage are in `runs/runs.csv`.

## Test

```
make ci
```

runs, from a clean checkout, the model's self-test, the unit tests, the
sign-off command's lock, design, bench, mutant and coverage checks of both
levels, the tile's flow through global placement with its constraint, supply
and floorplan checks and the equivalence of the placed netlist with the RTL,
the top's synthesis, and the early constraint checks of both levels. It ends
with one line `ci: N passed, N failed`. `.ci/run` calls it. It takes about
13 minutes on 15 cores.

## Build and sign-off

Every result is rebuilt from the committed files; `build/` starts empty.

| Target | Builds |
|---|---|
| `make tile-views` | tile from synthesis to fill, its GDS, LEF, Liberty views (SS, TT, FF, one session each), netlist and SPEF |
| `make top-handoff` | top on the tile's views, from synthesis to the routed change, its GDS with the tile's merged, netlist, SPEF and SDC per mode |
| `make signoff` | both of the above, `signoff run` on the tile and then on the top, and the own checks |
| `make own-checks` | the project's own checks on the final results (scan shift, insertion and skew, flat timing, floorplan targets, four-state reset test) |
| `make tile-picture top-picture` | the layout pictures in `doc/images/` |

On 15 cores the tile takes about 4 minutes to its views, the top about
3 minutes, the tile's sign-off about 15 minutes, the top's about 20 and the
own checks about 10.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. Synthesis,
layout, simulation and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), which also gives their versions and the
step that each one runs. Pictures use OpenROAD, the GDS merge KLayout, and
the ASAP7 kit comes from the installed flow.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: function, formats, pipeline, resets, floorplan, clocking, power, scan, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, register map, bus responses, requests that meet |
| [doc/integration.rst](doc/integration.rst) | port budgets, drivers and loads, clock arrival required of the neighbours, supply bumps |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their tests and runs |
| [runs/](runs) | table of runs (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |

## Status

Closed: the specification, the reference model, the full RTL of both levels
(frozen), the testbench, the constraints of both modes, both levels routed
to GDS with their hand-off views, the tile's whole sign-off (SIGNOFF PASS),
the top's whole sign-off (SIGNOFF PASS), and the own checks but one. One
`make signoff` from a clean clone of commit 645cc49 rebuilt both levels
with the same sign-off figures (run record *Make signoff 1*).

Open and weak points:

- Tile utilization is 58.4% against 52% within 3 points (`signoff/pending`,
  own check): the hold, repair and port buffers that the flow adds fill the
  outline that the specification sizes at 52% of the synthesized cells.
- The top's long nets (the error broadcast from the middle of the row to
  tile 11, and the compute reset to the west read-back links) take nearly
  the whole cycle. Small changes in the repairs took them 150 ps past it in
  three builds (run record *Top route 2*); the final build meets setup by
  8 ps.
- The top's `VSS` drop is 1.97% against 2.0%.
- The plan's segment budgets of clock skew are exceeded inside the tile
  (55.5 ps against 50 ps) and among the top's registers (80.9 ps against
  40 ps, by the broadcast registers' deliberate advance); the limits of the
  specification (595 ps, 100 ps) hold.
- The tile setup slack is 0.22 ps and its hold slack 2.6 ps at sign-off.
- Sign-off's design rule deck runs on a sample of windows (36 of 96 in the
  tile, 292 of 1,456 in the top).
- Three mutants of the top's draw survive; the review table gives for each
  why no test can show it at the specification's clock ratio and formats.
