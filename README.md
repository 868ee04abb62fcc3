# Arvika-EC

Arvika-EC is the decision-directed backreflection echo canceller of one lane
of a 50G single-wavelength bidirectional PAM4 optical DSP. Every cycle of its
1.0625 GHz clock it takes 25 received samples and the 25 symbols that the lane
transmits, and returns 25 cleaned samples and 25 decisions (26.5625 GBd). It
is built on ASAP7 as twelve instances of one logic-only tile (`ec_tile`,
three taps each) in an east-west row and a control top (`arvika_ec`) with the
decision pipeline and an AHB-Lite slave at the east end. Release 1.3 is the
same block with four taps in every tile (`ec_tile_t4`).

![Arvika-EC, routed top with its twelve tiles](doc/images/arvika_ec_routed.png)

## Release 1.3

Release 1.3 is a derivative of release 1.2 with four taps in every tile
(`ec_tile_t4`), so each of the twelve echo clusters spans four symbols and
the block covers 48 taps (specification, section 12). The released design
is not edited: the derivative's patches in `t4/` set `TAPS = 4` and rename
the tile module, and make applies them after those of release 1.2 to a
copy under `build/t4/src`. The flow takes the tile's name from `TILE_NAME`
and runs the released rules on `build/t4`; two settings of the top differ,
each a switch of the released scripts that is off for release 1.2 (run
record *Release 1.3*, `runs/release-1-3.rst`, section 4).

A clean clone of commit a25592a, with an empty build folder and an empty
HOME, ran `make signoff SIGNOFF_ARGS=--release` (run `release-1-3`, 23:30
to 02:40, 190 minutes, exit 0): releases 1.1, 1.2 and 1.3 rebuilt from
synthesis, with **SIGNOFF PASS** under the release bars from the sign-off
command `signoff` on all six configurations, the four-tap tile
(`signoff/ec_tile_t4.toml`) and the four-tap top (`signoff/arvika_ec_t4.toml`)
among them, each run's figures equal to the record in `runs/signoff.csv`,
and every own check of that commit passing on the results of all three
releases; its clock check took the derates out. `signoff/pending` was
empty then. In the same clone, pulled to commit 737bef2, which mends the
hand-off rule and changes nothing that the sign-off runs read, `make
t4-handoff HANDOFF_RUN=release-1-3` wrote the derivative's hand-off (25
files, the model with four taps by default among them, every stand-alone
SDC file within 0.05 ps of sign-off's port slacks) and exited 0. The derivative's layouts in
that clone equal those of the runs `t4-tile-1` and `t4-top-1` byte for
byte (run record *Release 1.3*, sections 4 and 5).

Clock insertion and skew through both levels are now measured with the
on-chip variation that the specification names: insertion is the latest
arrival with the 5% late derate, and skew the worst pair of registers with
the derates on and the common path's pessimism removed (commit 8d0252b).
On the layouts of all three releases, rebuilt by make from commit d02b6a6
(run `clock-ocv-1`, run record *Clock OCV 1*), the own check fails:
**skew is missed in every release** (118.5 ps, 118.2 ps and 139.5 ps
against 100 ps), and **release 1.3 also misses insertion** (616.4 ps against
595 ps). The four misses are listed in `signoff/pending` and in the
integration notes' known limitations, and they stay listed until they are
met; while they stand, `make own-checks`, its ECO and derivative forms and
`make signoff` exit 1. Every other own check passes on the three releases.

![Release 1.3, routed top with its twelve four-tap tiles (make t4-top-picture, run t4-top-1)](doc/images/arvika_ec_t4_routed.png)

Each figure is from the run named in its row: `release-1-3` is the release
run (commit a25592a); `t4-synthesis-1` (commit 097afb1), `t4-function-1`
(commit 47b9e9c) and the layouts' runs are in the run record *Release 1.3*,
which also compares the derivative with release 1.2 figure by figure
(section 6). `clock-ocv-1` is the own checks' run on the layouts of all
three releases, rebuilt from commit d02b6a6, with the clock check of
commit 8d0252b (run record *Clock OCV 1*, `runs/clock-ocv-1.rst`).

| Target | Limit | Release 1.3 | Run |
|---|---|---|---|
| sign-off verdict, tile (`ec_tile_t4`) | SIGNOFF PASS | SIGNOFF PASS, release bars, 27 checks passed | release-1-3 |
| sign-off verdict, top (`arvika_ec_t4`) | SIGNOFF PASS | SIGNOFF PASS, release bars, 29 checks passed | release-1-3 |
| own checks on the derivative's results | all pass | 10 of 11 pass; clock insertion and skew **missed** (below) | clock-ocv-1 |
| first synthesis, tile | plan about 31,950 cells | 32,577 cells, 5,757 flip-flops, 4,949.5 um2 | t4-synthesis-1 |
| tile die | at most 12,500 um2 | 11,839 um2 (88.938 um x 133.110 um) | release-1-3 |
| top die | at most 178,000 um2 | 169,004 um2 (1,157.004 um x 146.070 um) | release-1-3 |
| cells, tile and top | at most 64,000 and 28,000 | 32,577 and 13,199 (sign-off's count) | release-1-3 |
| throughput | 25 symbols per cycle | 25 (sign-off bench, 20,603 cycles) | release-1-3 |
| compute clock, tile | 941 ps at SS with OCV | setup +7.7 ps (SS), hold +5.2 ps (FF) | release-1-3 |
| compute clock, top (tiles by their views) | 941 ps at SS with OCV | setup +43.4 ps (SS), hold +7.1 ps (FF) | release-1-3 |
| flat timing, whole block | 0 ps, func and shift, SS and FF | func +14.5 ps (SS), +5.2 ps (FF); shift +395.4 ps, +5.2 ps | release-1-3 |
| `err_phase` paths at the first placement | 420 ps budget | +27.7 ps slack | t4-synthesis-1 |
| port register skew | 47.05 ps | tile 28.3 ps, top 8.4 ps | release-1-3 |
| clock insertion and skew, both levels, with OCV | 595 ps, 100 ps | 616.4 ps, 139.5 ps: both **missed**, listed in `signoff/pending` | clock-ocv-1 |
| static IR drop, worst rail, tile and top | 1.0% and 2.0% | 0.59%, 1.97% | release-1-3 |
| power (TT, workload) | none set | 25.37 mW a tile, 323.5 mW the block | release-1-3 |
| tile utilization | 52%, within 1 point | 51.7% | release-1-3 |
| register file region, channels, SLVT | 50%, 10 um, 32% | 18.0%; 4.05 um; 0% tile, 3.1% top | release-1-3 |
| scan chains | every chain shifts | tile 719 x 3, 720 x 5; block chains 0 to 7 of 9,027 to 9,040, chain 8 of 80 | release-1-3 |
| control outputs after reset | none unknown | none, RTL and netlist | release-1-3 |
| mutants, tile and top | 85% and 70% | 30 of 30, 20 of 20; 29 of 30, 19 of 20 (survivors 25 and 93, design review section 3) | release-1-3 |
| coverage, tile and top | 90% of lines and branches | 100%/100%; 98.84%/98.09% | release-1-3 |
| hand-off SDC files against sign-off | 0.05 ps | 12 of 12 (2,702 to 2,718 port slacks a tile file, 1,169 a top file) | release-1-3 (`make t4-handoff` at commit 737bef2) |

![Release 1.3 tile, routed (make t4-tile-picture, run t4-tile-1)](doc/images/ec_tile_t4_routed.png)

## Release 1.2

Release 1.2 changes one function of release 1.1: the coefficient update's
right shift rounds to nearest, with ties away from zero, in place of
toward minus infinity, so that a tile with no echo in its window no longer
settles with a negative bias (specification, section 11). The change is an
ECO on the routed layouts of release 1.1. The frozen sources are not
edited: the RTL, model and test changes are the patches in `eco/`, which
make applies to a copy under `build/eco/src`. In each tile the fan-in
cones of the 216 accumulator flip-flops were swapped in the routed
database (3,958 cells in with the nine new scan flip-flops
`increments`, 2,932 out), the new flip-flops were stitched into the
chains, the changed nets were routed with every other wire held and kept
one spacing away from the nets of the 37 output ports that are weakest at
the top, the tile was repaired with every released cell locked, released
ends that the change moved below the hold margin got a delay cell, and the
tile was filled. The top was not synthesized or placed again: its released
database was timed again with the changed tile's views and its GDS merged
again (run record *ECO 1*, `runs/eco-1.rst`). The released layout is the
change's third; the first two (runs `release-1-2`, commit a83ce7b, and
`release-1-2b`, commit 56d6bae) missed margins of release 1.1 and are
replaced.

![Release 1.2 tile, the cone cells of the ECO in red (drawn by flow/ec_tile_eco/image.py with make eco-picture, run release-1-2d)](doc/images/ec_tile_eco.png)

A clean clone of commit 844bf13, with an empty build folder and an empty
HOME, ran `make signoff SIGNOFF_ARGS=--release` (run `release-1-2d`, 116
minutes, exit 0): release 1.1 rebuilt from synthesis and then the ECO of
both levels, with **SIGNOFF PASS** under the release bars from the
sign-off command `signoff` on all four configurations, the ECO tile
(`signoff/ec_tile_eco.toml`) and the ECO top (`signoff/arvika_ec_eco.toml`)
among them, and every own check of that commit (whose clock check took the
derates out) passing on the release's and the ECO's results.
`signoff/pending` was empty then. Every margin of release 1.1 is met:
flat setup at func SS is +22.4 ps against +20.8 ps, tile hold +5.7 ps
against +5.0 ps (see the table below). This third layout uses the smaller increment (the first bit out
decoded from the leading one and the step), setup repairs aimed at the
change's paths with area recovery, and a stage that gives released ends
that the change moved below the hold margin a delay cell (run record *ECO
1*, section 16). In the same clone, `make handoff HANDOFF_RUN=release-1-2d`
wrote the hand-off (25 files, every stand-alone SDC file within 0.05 ps of
sign-off's port slacks) and exited 0, `make eco-lec` proved the shipped ECO
tile netlist EQUIVALENT to the patched RTL, and `make eco-picture` drew the
picture above. The command does not take `--release` and `--record`
together, so a second clean clone of 844bf13 ran `make signoff
SIGNOFF_ARGS=--record` (run `release-1-2e`) from 17:50 to 19:38 (108 minutes), also with SIGNOFF PASS on all four
configurations and every own check passing, and exited 0. The record that
it wrote, `runs/signoff.csv`, equals the committed one byte for byte.

## Release 1.1

Release 1.1 is the layout that commit 265fd4b builds: the tile of release
1.0, unchanged, and the top with the error broadcast's repeater chains on
single-width wires and a chain for the compute reset's hop (run record *Top
route 4*). A clean clone built both levels from synthesis, and `make
signoff SIGNOFF_ARGS=--release` in it, at commit 935bea5 (the same files
with the renewed sign-off figures), ran the sign-off command `signoff` with
the release bars on each level: **SIGNOFF PASS** on the tile (`ec_tile`)
and **SIGNOFF PASS** on the top with its twelve tiles (`arvika_ec`). Every
own check passed, all twelve stand-alone hand-off SDC files gave sign-off's
port slacks, and `signoff/pending` was empty (run record *Release 1.1*,
`runs/release-1-1.rst`). The RTL is frozen at commit 8654d22
(specification, section 10). The later commits change no layout: at
commit 525bbe2, which changed a floorplan script, the top's final DEF and
netlist were rebuilt byte for byte. Release 1.0 (commit 00127ae) is
recorded in `runs/release-1-0.rst`.

## Targets and results

Each target of the specification against the figure of the release run
(`release-1-1`, commit 265fd4b), unless another run is named. The
sign-off figures are also in `runs/signoff.csv`, and the run records are in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off verdict, tile | SIGNOFF PASS | SIGNOFF PASS, release bars, 27 checks passed | release-1-1 |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS, release bars, 29 checks passed | release-1-1 |
| throughput | 25 symbols per cycle | 25 (sign-off bench, `test=workload`) | release-1-1 |
| results against the reference model | bit-exact | every output bit in every cycle of the bench's runs | release-1-1 |
| adaptation loop | at most 8 cycles | 5 cycles (by design, checked by the model comparison) | specification 2.5 |
| compute clock, tile | 941 ps at SS with OCV | setup +4.8 ps (SS), hold +5.0 ps (FF) | release-1-1 |
| compute clock, top (tiles by their views) | 941 ps at SS with OCV | setup +53.2 ps (SS), hold +7.3 ps (FF) | release-1-1 |
| flat timing, whole block | 0 ps, func and shift, SS and FF | setup +20.8 ps (SS), hold +5.1 ps (FF); shift +348.0 ps and +5.1 ps, with the registers behind clock gates timed | release-1-1 |
| port register skew | 47.05 ps (5% of the period) | tile 24.1 ps, top 7.1 ps | release-1-1 |
| clock insertion, both levels, with the late derate | at most 595 ps | 591.9 ps | clock-ocv-1 |
| clock skew, both levels, with OCV | at most 100 ps | 118.5 ps: **missed**, listed in `signoff/pending` | clock-ocv-1 |
| long nets at the top, setup slack at SS | at least 94 ps at global and detailed route, in two builds | error broadcast 99.5 ps and 100.9 ps (102.3 ps at sign-off); compute reset 291.9 and 303.1 ps; read-back links' reset 145.4 and 154.6 ps; configuration 247.3 and 228.1 ps; the same to 1.1 ps with half the M9 straps drawn at fill | release-1-1 (*Top route 4*, builds I2 and J) |
| static IR drop, tile | 1.0% | 0.48% `VDD`, 0.57% `VSS` | release-1-1 |
| static IR drop, top | 2.0% | 1.77% `VDD`, 1.55% `VSS` | release-1-1 |
| power (TT, workload) | none set | 22.16 mW a tile, 284.7 mW the block | release-1-1 |
| tile utilization | 52%, within 1 point | 51.7% | release-1-1 |
| tile die | at most 10,800 um2 | 10,315 um2 (83.052 um x 124.200 um) | release-1-1 |
| top die | at most 156,000 um2 | 149,088 um2 (1086.966 um x 137.160 um) | release-1-1 |
| register file region | at most 50% of the tile | 21.2% | release-1-1 |
| channels between tiles | at most 10 um | 4.10 um | release-1-1 |
| SLVT share | at most 32% of cells | 0% tile, 3.0% top | release-1-1 |
| scan chains | every chain shifts | 8 x 683 (tile), 8 x 8,595 or 8,596 and 1 x 80 (top) | release-1-1 |
| control outputs after reset | none unknown | none, RTL and netlist | release-1-1 |
| tile's timing views against the routed tile | within the flat timing's margin | flatter by at most 0.36 ps (SS) and 0.47 ps (FF), after the raise of their checks | release-1-1 (`make liberty-check`) |
| stand-alone hand-off SDC | sign-off's port slacks within 0.05 ps | 12 of 12 files, every endpoint of sign-off's tables timed (2,725 to 2,744 port slacks a tile file, 1,170 a top file) | release-1-1 (`make handoff`) |
| mutants caught, tile | 85% and 70% | 30 of 30 and 20 of 20 | release-1-1 |
| mutants caught, top | 85% and 70% | 28 of 30 and 19 of 20 (survivors listed in the review table) | release-1-1 |
| coverage, tile | 90% of lines and branches | 100%, 100% | release-1-1 |
| coverage, top | 90% of lines and branches | 98.5% of lines, 97.3% of branches | release-1-1 |

The flow's own timer's figures per stage are in `runs/runs.csv`.

### Release 1.2 against release 1.1

Each figure of release 1.2 is from run `release-1-2d`, `make signoff
SIGNOFF_ARGS=--release` in a clean clone of commit 844bf13 (run record *ECO
1*, section 18), unless another run is named. The margins of release 1.1
are the bars of the change (specification, section 11.5). Figures of the
release's own levels in that run equal release 1.1's. Where a figure moved
against run `release-1-2c` (the same layout, recorded before the release
bars were applied), the row says so.

| Target | Limit or bar | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|
| sign-off verdict, ECO tile (`ec_tile_eco`) | SIGNOFF PASS | - | SIGNOFF PASS, release bars, 28 checks passed | release-1-2d |
| sign-off verdict, ECO top (`arvika_ec_eco`) | SIGNOFF PASS | - | SIGNOFF PASS, release bars, 30 checks passed | release-1-2d |
| own checks on the ECO's results | all pass | 10 of 11 pass; skew **missed** | 10 of 11 pass; skew **missed** | clock-ocv-1 |
| tile setup (SS) and hold (FF) | at least +4.8 ps and +5.0 ps | +4.8 ps, +5.0 ps | +5.3 ps, +5.7 ps | release-1-2d |
| top setup (SS) and hold (FF) | at least +53.2 ps and +7.3 ps | +53.2 ps, +7.3 ps | +55.5 ps, +7.3 ps | release-1-2d |
| flat timing, func, setup (SS) and hold (FF) | at least +20.8 ps and +5.1 ps | +20.8 ps, +5.1 ps | +22.4 ps, +5.8 ps | release-1-2d |
| flat timing, shift, setup (SS) and hold (FF) | at least +348.0 ps and +5.1 ps | +348.0 ps, +5.1 ps | +348.0 ps, +5.8 ps | release-1-2d |
| clock insertion and skew, both levels, with OCV | 595 ps, 100 ps | 591.9 ps, 118.5 ps: skew **missed** | 591.6 ps, 118.2 ps: skew **missed**, listed in `signoff/pending` | clock-ocv-1 |
| U stage setup at SS, trial of the increment there | +20.8 ps aimed | +20.8 ps | +12.4 ps, so the increment is formed in the G stage | *ECO 1*, section 1 |
| frozen figures, tile | goals of the configuration | - | 4,277 cells added (at most 4,600), 2,932 removed (3,151), 0 moved, 0 resized, 9,014 nets rerouted (9,400); ports, pins, outline, clock tree and placement kept | release-1-2d |
| frozen figures, top | ports, netlist, clock tree kept; 0 cells added, removed or resized | - | as the bar | release-1-2d |
| tile cell area and utilization | 52%, within 1 point | 5,213 um2, 51.7% | 5,345 um2, 52.97% (the own check prints 53.0%) | release-1-2d |
| power (TT, workload) | none set | 22.16 mW a tile, 284.7 mW the block | 22.46 mW a tile, 288.3 mW the block | release-1-2d |
| static IR drop, worst rail, tile and top | 1.0% and 2.0% | 0.57%, 1.77% | 0.57%, 1.79% | release-1-2d |
| SLVT share, register file region | 32%, 50% | 0% tile, 3.0% top; 21.2% | 0% tile, 3.0% top; 21.2% | release-1-2d |
| scan chains | every chain shifts | 8 x 683 (tile) | 683 x 6, 691, 684 (tile); 8,595 x 4, 8,596 x 2, 8,691, 8,608 and 80 (top); the second layout had 692 and 683 in the tile | release-1-2d |
| mutants caught, tile | 85% and 70% | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 in the release run (survivor 2, the leading one inside the increment's first-bit position); 30 of 30, 20 of 20 with the extended rounding test | release-1-2d; mutants-1-2f |
| mutants caught, top | 85% and 70% | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 in the release run (release 1.1's survivors and survivor 5, the same line in tile 8); 28 of 30, 19 of 20 with the extended rounding test | release-1-2d; mutants-1-2f |
| coverage, tile and top | 90% of lines and branches | 100%/100%, 98.5%/97.3% | 100%/100%, 98.55%/97.45% | release-1-2d |
| pair test `e`, `-e` (2,000 pairs, steps 0, 7, 15) | exact return | fails at steps 0 and 7 | passes, 54,054 checks | *ECO 1*, section 7 |
| equivalence, ECO tile netlist with the patched RTL | proved | - | sign-off `equiv` and `rtl` pass; `make eco-lec` EQUIVALENT on the shipped netlist, in the same build | release-1-2d |
| hand-off SDC files against sign-off | 0.05 ps | 12 of 12 | 12 of 12 (2,724 to 2,736 port slacks a tile file, 1,170 a top file) | release-1-2d (`make handoff`) |

## Test

```
make ci
```

runs, from a clean checkout, two groups side by side, each with half of
the cores for its sign-off runs. The released block's group runs the
model's self-test, the unit tests, the sign-off command's lock, design,
bench, mutant and coverage checks of both levels, the same for release 1.2
(its patched sources, unit tests, model self-test and the function checks of
both ECO configurations), the tile's flow through global placement with its
constraint, supply and floorplan checks and the equivalence of the placed
netlist with the RTL, the copies of the sequential libraries that the own
timing checks read, the top's synthesis, and the early constraint checks of
both levels. The derivative's group (release 1.3) runs its patched sources,
unit tests and model self-test at four taps, the function checks of
`ec_tile_t4` and `arvika_ec_t4`, its tile's flow through global placement
with the same checks and equivalence, and its tile's early check. Each step
prints its time, and the run ends with a table of step times and one line
`ci: N passed, N failed`. `.ci/run` calls it. In a clean clone of commit
3f4f210 with an empty HOME, on 15 cores with nothing else running, it took
24 minutes (1,450 s; 21 passed, 0 failed). The longest steps were the
derivative's top function checks (557 s), the ECO top's (477 s) and the
released top's (476 s). A clean clone of commit c5ad8df took 40 minutes
(2,377 s) beside the release run of release 1.3, which held the machine's
load at about 25. On the machine of run `clock-ocv-1`, a clean clone of
commit 3a18b34 took 42 minutes (2,510 s; 21 passed, 0 failed) beside that
run's own checks, and one of commit c600b22 41 minutes (2,482 s; 21
passed, 0 failed) with nothing else running: there the function checks
take longer (788 s for the released top against 476 s above, 953 s for
the derivative's top). A clean clone of commit 4b9903f with an empty HOME,
nothing else running, took 39 minutes (2,313 s; 21 passed, 0 failed).

## Build and sign-off

Every result is rebuilt from the committed files; `build/` starts empty.

| Target | Builds |
|---|---|
| `make tile-views` | tile from synthesis to fill, its GDS, LEF, netlist, SPEF with via resistance, and Liberty views (SS, TT, FF, one session each, checks raised to the routed tile's) |
| `make top-handoff` | top on the tile's views, from synthesis to the routed change, its GDS with the tiles merged, netlist, SPEF with via resistance and SDC per mode |
| `make eco-tile-views` | release 1.2's tile: the patched synthesis, the cone swap on the released routed tile, placement, held route, repair and fill (stages 13 to 18 in `build/eco/ec_tile`), and its views |
| `make eco-top` | release 1.2's top: the released top timed again with the ECO tile's views, its GDS merged again, netlist, SPEF and SDC |
| `make eco-lec` | the equivalence job of the ECO tile's final netlist with the patched RTL |
| `make signoff` | release 1.1's levels, then release 1.2's, then release 1.3's from its own synthesis, `signoff run` on the six configurations one after another, and the own checks on the results of all three releases; `SIGNOFF_ARGS` passes options such as `--release`. It exits 1 while the clock misses in `signoff/pending` stand |
| `make signoff-t4` | release 1.3 alone: its tile and top built and run through the sign-off command, and its own checks |
| `make own-checks` | the project's own checks on the final results (scan shift, insertion and skew with OCV, flat timing, floorplan targets, four-state reset test) |
| `make integration-timing` | the integration notes' figures from the whole block on the final results: the top's mean register arrival at SS, TT and FF, the worst setup and hold slack of each port group in both modes at SS and FF, and the settling of `scan_en` |
| `make eco-check-NAME`, `make t4-check-NAME` | one own check, or `integration-timing`, on release 1.2's or release 1.3's results (`eco-check-clock-insertion`, say) |
| `make handoff` | release 1.2's hand-off (`build/eco/handoff`, with the patched model; `make release-1-1-handoff` gives release 1.1's in `build/handoff`): the stand-alone SDC of each level, mode and corner checked against the sign-off runs, and the manifest (after `make signoff`; `HANDOFF_RUN` names the run) |
| `make liberty-check` | the tile's Liberty views against the routed tile, port by port |
| `make gate-libraries` | copies of the kit's sequential libraries whose clock gates pass the clock with the test enable held, which every own timing check reads (in `build/liberty`) |
| `make integration-tables` | the layout tables of the integration notes, from the routed DEFs |
| `make tile-picture top-picture` | the layout pictures in `doc/images/` |
| `make t4-sources t4-unit-tests t4-model-selftest` | release 1.3's patched copy in `build/t4/src`, its unit tests and model self-test at four taps |
| `make t4-tile-route t4-tile-views t4-tile-signoff` | release 1.3's tile `ec_tile_t4` through the released rules in `build/t4`, its views and its sign-off |
| `make t4-tile-ci t4-tile-early` | the derivative tile's checks after global placement, equivalence and early check, as in CI |
| `make t4-top-handoff t4-top-signoff` | release 1.3's top on the four-tap tile's views, from synthesis to its merged GDS, netlist, SPEF and SDC, and its sign-off (`signoff/arvika_ec_t4.toml`) |
| `make t4-own-checks` | the own checks on release 1.3's results of both levels, in `build/t4/checks` |
| `make t4-handoff` | release 1.3's hand-off in `build/t4/handoff`, with the patched model whose default is four taps (after its sign-off runs) |
| `make t4-tile-picture t4-top-picture t4-integration-tables` | release 1.3's pictures and the layout tables of its section of the integration notes |

The times of each step on this machine are in the release record.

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

Released, not signed off: the clock check with on-chip variation fails on
all three releases (run `clock-ocv-1`), and its four misses stand in
`signoff/pending`. A release is signed off only when the sign-off command
gives SIGNOFF PASS at every level and every own check passes.

Released: the specification, the reference model, the RTL of both levels
(frozen), the testbench, the constraints of both modes, and both levels
routed to GDS with their hand-off views and notes. The sign-off command
gives SIGNOFF PASS under the release bars on each level of release 1.1 (run
`release-1-1`). Release 1.2 adds the rounding change as an ECO on both
levels, with SIGNOFF PASS under the release bars on both ECO configurations
(run `release-1-2d`). Release 1.3, the four-tap derivative, is built from
its own synthesis by `make signoff` beside the two, with SIGNOFF PASS under
the release bars on its tile and its top (run `release-1-3`), its own
hand-off with the four-tap model, its section of the integration notes and
its layout pictures. Every own check but the clock check passes on the
results of all three releases.

Open and weak points:

- Missed targets, listed in `signoff/pending`: clock skew through both
  levels with OCV is 118.5 ps in release 1.1, 118.2 ps in release 1.2 and
  139.5 ps in release 1.3, against 100 ps; release 1.3's clock insertion
  with the late derate is 616.4 ps against 595 ps (run `clock-ocv-1`).
  The worst pair is a broadcast register of the north channel, which the
  top clocks about 90 ps early on purpose (specification, section 7), and
  a register of a far tile; the timer's own skew report over the register
  pairs that a path joins gives 103.3 ps for hold in release 1.1, without
  its uncertainty. Meeting the limits needs a new clock plan of the top,
  which no release has yet.

- Release 1.3's thinnest margin: the top's static `VDD` drop is 1.97%
  against its 2.0% share (integration notes, section 11.5). Its flat
  setup at func SS, +14.5 ps on the rounding's increment path, is below
  release 1.2's +22.4 ps; release 1.2's margins are bars of its ECO only,
  and the flat setup meets its limit of 0 ps.
- The four-tap bench's runs take 71 s, over the sign-off command's advice
  of 40 s, which slows its gate simulation and mutant checks.
- Of the derivative top's two settings, the one that takes repair buffers
  off a broadcast chain changed nothing in the final build; it stays as a
  guard for a build in which the placement's repair buffers that net.
  In one build of the derivative's top, a scan chain ended on a broadcast
  register and sign-off's port skew check failed once; the final build
  passes it (8.4 ps), but the flow does not prevent it.
- Release 1.2 (run `release-1-2d`) meets every margin of release 1.1; the
  earlier layouts and trials that missed them are in run record *ECO 1*.
- Timing margins are thin: the tile keeps +5.3 ps of setup and +5.7 ps of
  hold at sign-off in release 1.2 (+4.8 and +5.0 ps in release 1.1), the
  top +55.5 ps and +7.3 ps (+53.2 and +7.3 ps). In the trials a change of
  the ECO's route alone moved the tile's figures by up to 3 ps.
- The tile's Liberty views are raised to the routed tile's checks at one
  input slew (20 ps) and load (3 fF). At slews of 5 and 60 ps they flatter
  the routed tile by at most 2.95 ps of setup and 0.47 ps of hold (run
  record *Liberty check 2*); other loads were not compared.
- The plan's segment budgets of clock skew are exceeded among the top's
  registers by the broadcast registers' deliberate advance, which also
  sets the missed skew through both levels above. The trim cell that was to make
  the advance finer moved the broadcast registers by less than 2 ps in the
  routed layout (run record *Top route 4*, section 1).
- The clock trunk's rule of double width and spacing is not realized: the
  detailed router draws nearly all of the trunk's wire at the default width
  (run record *Top route 4*, section 6). The clock figures are those of the
  trunk as routed.
- The kit's Liberty passes no clock edge through a clock gate whose test
  enable is held at 1 in the open timer, so the project's timing checks
  read copies of the sequential libraries without that condition
  (`make gate-libraries`); an integrator's timer must do the same in shift
  (integration notes, section 1.2).
- Sign-off's design rule deck runs on a sample of windows (36 of 117 in the tile, 306 of 1,526 in the top). Further draws with `--seed` passed and put 92 of the tile's windows and 603 of the top's under the deck (run record *DRC windows 1*); the rest were checked only by the router's own checker.
- Three mutants of the top's draw survive (24, 29 and 93, also in the draw on release 1.2's RTL with its extended rounding test; 25 and 93 in the four-tap derivative's draw); the review table gives for each why no test can show it at the specification's clock ratio and formats.
- The ECO's route holds every other wire as special wiring, which keeps no
  non-default spacing; the clock tree's branches and the nets under 10 ps
  of slack get blockages in its place (run record *ECO 1*, section 4).
