# struvite-twc

struvite-twc is the time-walk correction block of a 256-pixel LGAD
timing-layer readout ASIC. Each of its sixteen identical tiles takes one pixel
word per cycle from a group of 16 pixels, turns the TOA and TOT codes into
picoseconds through a pipelined reciprocal of the pixel's calibration code,
subtracts the pixel's delay offset and a walk that is linear in TOT within one
of five TOT bins, and hands a 32-bit word to the latency buffers exactly 28
cycles later. The top holds the register port, the slot sequencer that follows
the bunch-crossing strobe, and a calibration loop that histograms one pixel's
residuals and moves its intercepts by the median, damped by a programmable
shift. The block is built on ASAP7 at 1.122 GHz (0.891 ns at SS) as a
hardened tile that the top places sixteen times. Both levels carry spare
cells, so that a small logic fix can be made in the metal layers alone.
Release 2.1 made one: a sticky flag, `STATUS.saturated`, that tells software
when a calibration update has run an intercept out of range. Release 2.1.1
is that same layout, built with every check from one commit.

![routed top with its sixteen tiles](doc/images/twc_top_routed.png)

The specification is `doc/specification.rst`, the ports, registers and
ordering rules are in `doc/interface.rst`, and the reviews of the plan are in
`doc/design_review.rst`. How to place and use the block in a chip is in
`doc/integration.rst`. The runs that decided something are recorded in
`runs/README.rst`.

## Releases

| release | what it is | commit | run | built by |
|---|---|---|---|---|
| 1.0 | tile and top signed off on the RTL frozen at `e6391ee` | `5ccb76c` (built from `e06d1cf`) | clean-3 | `make release-1.0` |
| 1.1 | release 1.0 with the damped calibration step as a functional ECO on the routed top (179 cells) | `b975341` (built from `d4f5dc3`) | clean-5 | `make release-1.1` |
| 2.0 | the damped step in the RTL (frozen again at `4a986fb`), spare cells in the tile and the top, both levels rebuilt and signed off | `b936812` | clean-6 | `make release` |
| 2.1 | superseded by 2.1.1: the floorplan and scan check of its commit fails the ECO'd top on its used spares, so the commit does not build the release, and its build was finished by hand | `5d5b0a8` (with the check script of `f53b9ae`) | clean-7 | not buildable |
| 2.1.1 | release 2.0 with `STATUS.saturated` added as a metal-only ECO on the routed top, with 10 of its spare cells (no cell added, removed, resized or moved), the same layout as 2.1, from one `make release` of one commit | `635741c` | clean-8 | `make release` |

`make release-1.0`, `make release-1.1` and `make release-2.0` check out the
release's commit in a work tree under `build/releases/` and run that commit's
own `make release` there (`-layout` targets stop after the layout). Each was
rebuilt through its layout from a fresh clone, and every routed DEF came out
byte for byte as in its release build (runs rebuild-1.0, rebuild-1.1 and
rebuild-2.0). `make release-2.0-layout` was run again on main before
release 2.1.1, and rebuilt release 2.0's layout in 3 minutes 23 seconds with
both final DEFs equal to clean-6's.
Release 2.1.1 is what `make release` builds on main: release 2.0's tile and
top from the frozen RTL, then the ECO on the routed top from the patch
`eco/eco2.patch`, which make applies to a copy of the RTL.

## Status

Release 2.1.1 comes from clean build clean-8: one uninterrupted `make
release` on a fresh clone of commit `635741c` with an empty build folder and
an empty home folder, in 167 minutes. It built the tile and release
2.0's top from the frozen RTL to GDS, proved that top equal to its RTL, gave
SIGNOFF PASS for the tile (27 checks) and the top (29), made the
metal-only ECO on the routed top from its plan, proved the ECO'd top equal to
the patched RTL by the flow's own chain of two proofs, gave SIGNOFF PASS for
the ECO'd top with its frozen table and goals (30), and then, with the
release bars, SIGNOFF PASS again for the tile (28), the top (30)
and the ECO'd top (31). Beside those runs it passed the own checks of
both tops and each proof's failing cases, and it ended with the reference-pin
timing of both tops, the power breakdown and the views, written and read
back. No step was run by hand, and no file came from another commit. The
routed DEFs of the tile, release 2.0's top and the ECO'd top are byte for
byte those of clean-7. The pending list is empty (there is no
`signoff/pending`). Every figure below comes from clean-8 unless the table
says otherwise.

| exit criterion | result | run |
|---|---|---|
| SIGNOFF PASS at every level from one clean build, flat timing clean | tile 27 checks, top 29, ECO'd top 30; with `--release` tile 28, top 30, ECO'd top 31; flat timing of both tops passes in both modes at SS and FF, setup +28.3 ps at SS and hold +6.0 ps at FF in func (own check) | clean-8 |
| flow's own proofs | release 2.0's top against its RTL, and the ECO'd top against the patched RTL by a chain of two proofs (the patched RTL against its synthesis, that netlist against the ECO netlist with registers paired by name), all EQUIVALENT; each fails on its planted faults | clean-8 |
| metal-only ECO within its goals | no cell added, removed, resized or moved, 22 nets rerouted against a goal of 22, M5 to M9 and V4 to V8 held with the base layers, placement, clock tree, ports, pins and outline (sign-off `frozen` and `goals`) | clean-8 |
| fixed latency and bit-exact output on RTL and on every netlist | the benches on the RTL (`bench`) and on the synthesized and routed netlists (`gatesim`), every output word checked against the reference, latency 28 cycles for every hit, at the tile, the top and the ECO'd top | clean-8 |
| stage-balance and clone-list scripts | lowest arithmetic rank 637.0 ps against 490 ps; no cloned register, the used spare flop taken as the flag's register and the unused spare flops listed | clean-8 |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and spare list of the tile and the ECO'd top, with a manifest; both levels' views load in a fresh session and match the routed levels at their ports within 5 ps | clean-8 |

RTL freeze was first declared at commit `e6391ee` and is declared again at
`4a986fb`, where the damped step of release 1.1 entered the RTL. From there
on, an RTL change needs a reason from a report, a review or a failing test.
The tile's RTL has not changed since the first freeze. The outlines are fixed
and locked: the tile die is 63.45 x 63.45 um (4,026 um2) and the top die
295.0 x 305.37 um (90,085 um2).

The ECO'd top of release 2.1.1 against release 2.0's top, both from
clean-8. The sign-off takes the port budgets against the register nearest the
mean clock arrival, and each run picks that register again for its own
layout. The two tops' runs picked different registers, so their worst slacks
differ by 4.5 ps of setup and 0.4 ps of hold. Timed against the same
register, the tops agree within 0.11 ps (run paths-1, `make
eco2-reference-timing`).

| figure | release 2.0 top | release 2.1.1 ECO'd top |
|---|---|---|
| setup slack at SS, func (sign-off) | +74.4 ps | +78.9 ps |
| hold slack at FF (sign-off) | +7.9 ps | +7.5 ps |
| setup and hold against release 2.0's reference register (flow's timing) | +74.52 ps, +7.90 ps | +74.41 ps, +7.90 ps |
| setup slack at SS, shift (sign-off) | +4,448.7 ps | +4,453.2 ps |
| cells added, removed, resized, moved | | 0, 0, 0, 0 |
| nets rerouted (goal 22) | | 22: 9 new, 9 tapped, the flag flop's output, 3 tie nets |
| spare cells used | none | 10 of 168 (groups `bus_hub`, `sequencer`, `spine01`) |
| wire length, vias | 350,399 um, 144,279 | 350,534 um, 144,349 |
| layers that changed | | M1 (V1 landing pads) to M4, V1 to V3 |
| static IR drop, worst rail | 1.63% | 1.63% |
| power, workload at TT | 121.78 mW | 121.78 mW |
| clock skew at SS (sign-off) | 28.4 ps | 28.4 ps |
| flat insertion and skew at SS (own check) | 476.5 ps, 31.5 ps | 476.6 ps, 31.5 ps |
| flat timing, func (own check) | setup +28.3 ps at SS, hold +6.0 ps at FF | setup +28.3 ps at SS, hold +6.0 ps at FF |
| top bench | 9 runs, 130,782 cycles, 34.1 s | 10 runs, 140,973 cycles, 38.4 s |

The flag, its set edge and its clear are in the interface note (sections
Register map, Requests that meet and Resets). The fix's plan, with its tap
nets, spares, path estimates, nets and layers, is in the specification's
section Spare cells ("Fix for release 2.1: saturation flag"). The review
findings M1 to M7 and X1 to X10 are in `doc/design_review.rst`.

| item | state |
|---|---|
| tile, release 2.0's top and the ECO'd top, whole sign-off | closed, SIGNOFF PASS, also with the release bars (clean-8) |
| metal-only ECO: plan, spares by query, rewiring, routing with every other net held, GDS | `make eco2` (`eco2-plan`, `eco2-layout`, `eco2-picture`); the plan in the specification; picture of the patched area in `doc/images/twc_top_eco2_fix.png` (clean-7, the same layout as clean-8) |
| release 2.0's top proved equal to its RTL | by the flow's own step (`make equivalence-top`, failing case `make test-equivalence-top`) and by the sign-off's `equiv` and `rtl` (clean-8) |
| ECO'd top proved equal to the patched RTL | closed: by the flow's own chain of two proofs (`make equivalence-eco2`, both EQUIVALENT, exit 0), whose three failing cases end NOT-EQUIVALENT (`make test-equivalence-eco2`: a planted gate, a used spare input tied back, a wrong pair in the register map), and by the sign-off's `equiv` and `rtl` (clean-8, run proof-1, finding M6) |
| spare cells of both levels | as in release 2.0; the ECO'd top's list marks the 10 used spares (`fix` column), and both checks fail on a used spare left unmarked (`make test-check-floorplan-marks`, `make test-check-clones-marks`, and the ECO'd top's list with its marks removed, run eco2-1) |
| floorplan and scan check on both levels and the ECO'd top | passes, the used flop on `clk` and chain 64 at its place, every spare and chain as in release 2.0 (clean-8); fails on a marked `cfg_clk` flop fed from `clk` registers (`make test-check-floorplan-marks`) |
| `STATUS` read after each reset, ECO netlist from random flop values | passes from 8 seeds (`make check-status-reset`); fails with the flag's reset input tied off (`make test-check-status-reset`) |
| testbenches on RTL and netlists, coverage and mutants | closed at every level (clean-8); the top bench 2% shorter with every check, coverage and kill unchanged, both mutant draws on both tops and the tile (run bench-5); the run `saturated` on the patched design only; planted faults of the flag fail it (`make test-bench-saturated`) |
| own checks: scan shift, reset from X, insertion and skew, SLVT, stage balance, clones, flat timing | pass on both tops (clean-8) |
| hand-off views of the tile and the ECO'd top, read back and compared at the ports | `make views`, `doc/integration.rst` (clean-8) |
| worst paths of both tops | read and explained, both tops timed against each run's reference register (`make eco2-reference-timing`, run paths-1) |
| power breakdown at TT | by level, clock network, registers, logic and Vt, and by unit of the tile, with the idle crossing and the reductions the margins allow (`make power-breakdown`, run power-1, integration notes section Consumption) |
| releases 1.0, 1.1 and 2.0 buildable | `make release-1.0`, `make release-1.1`, `make release-2.0`, tried through their layouts (runs rebuild-1.0, rebuild-1.1, rebuild-2.0) |

Open points and known weaknesses:

* The top bench's ten runs on the patched design take about 30 s back to
  back on a quiet machine and 38.4 s in the release build of clean-8,
  against the aim of 30 s at a release build's load. Register accesses set
  the floor: each takes 19 clock cycles through the four-phase handshake,
  and the ten runs make 5,654 of them, about three quarters of their cycles.
  Going lower would drop programmed words or reads (run bench-5).
* Three runs of the top bench (`strobe`, `resets`, `calibration`) hit pixels
  whose coefficients they never write, and check only the fields that do not
  depend on coefficients for those hits (run bench-5).
* The model's quiet window after a calibration update is 10 crossings (280
  cycles), set from the longest update measured (182 cycles), not from a
  derived worst case (run bench-5).
* The plan of the metal-only fix timed the tap nets on ideal clocks. With
  propagated clocks the least tap slacks are 144.8 ps of setup and 21.0 ps of
  hold instead of 151.7 and 24.8 ps. The signed-off fix is unaffected, and
  the next plan must time its taps on the built tree (finding M7, run
  paths-1).
* The power of a crossing with no hits (78 mW for the block) is an estimate
  from the timer's activity propagation, scaled to the workload, and not a
  simulation (run power-1).
* The flag's set edge lies inside the update's read-modify-write, where no
  register-port access is performed, so the bench can place it only between
  that read-modify-write and the next access (run bench-3).
* A saturation that falls between a `STATUS` read and the clearing write is
  lost, as the interface note states. Software that must see every one
  clears the flag while the loop is disabled.
* One survivor of the second mutant draw stays at the top: an inverted clock
  on one coefficient clock gate moves that word's write by half a cycle,
  which the interface note allows a hit at the write edge to see either way.
* Which client wins when the register port and a calibration update arrive at
  the arbiter in the same cycle cannot be seen at the pins. The bench checks
  only that the outcome is one that the interface note allows. The same
  holds for a clear and the hit that completes the count, which an RTL
  assertion covers instead (`clear_beats_completion`).
* The simulator's own two-state random start randomizes the flags that hold
  the tile's assertions off before the first reset, so the random start runs
  through the simulator's Verilator interface (`make bench-random-start`).
* A one-gate fix with the spares costs about 37 to 56 ps at the tile's
  distance bound, so the spares serve paths with about 60 ps of slack or more
  (the specification's section "Spare cells"). Tighter paths need the ECO
  flow.

## Targets and results

Figures come from run clean-8 (commit `635741c`): the tile and release
2.0's top, and the ECO'd top of release 2.1.1 where it differs. The records
are in `runs/README.rst`.

| target | limit | measured |
|---|---|---|
| core clock, SS, setup | 0.891 ns | tile +28.3 ps, top +74.4 ps, ECO'd top +78.9 ps (sign-off, extracted; the tops differ by their port budgets' reference register, run paths-1) |
| hold at FF | 0 ps | tile +6.0 ps, top +7.9 ps, ECO'd top +7.5 ps (sign-off, extracted) |
| latency, input to output register | exactly 28 cycles | 28 min, 28 max (all benches) |
| throughput | 256 hits per crossing | 256 |
| clock insertion, pin to any flop | 590 ps | 476.5 ps at SS, 345.6 at TT, 271.6 at FF, flat, both modes (own check) |
| clock skew | 100 ps | 31.5 ps at SS, 33.3 at TT, 35.0 at FF, flat, both modes (own check) |
| SLVT share | 28% of cells | tile 7.6%, top 20.7%, block 8.5% (own check) |
| tile utilisation | 58% | 58.8% routed, spares included (own check) |
| outlines | tile 4,026 um2, top 90,085 um2 | 4,025.9 um2, 90,084.8 um2 |
| plain channels | 12 um | 8.26 um wide, 9.99 um tall |
| routing layers | tile M1 to M5, top to M7 | tile M2 to M5, top to M7 |
| static IR drop per rail | tile 1.0%, top 2.0% | tile 0.25%, top 1.63% |
| stage balance, each arithmetic rank | 490 ps (55%) | lowest rank 637.0 ps (own check) |
| cloned registers | on their chains, listed | none; 16 and 14 spare flops listed, each on a chain with its data input tied (own check) |
| spare cells | about 1% of each level's cell area | tile 0.96%, top 0.79% of the other cells; every point of the tile core within 14.42 um of a group (15.3 um planned), of the spine within 20.76 um (21.9 um); 10 of the top's 168 used by release 2.1 |
| metal-only ECO | no cell added, removed, resized or moved; rerouted nets at most the plan's 22 | 0, 0, 0, 0; 22 nets, on M1 (landing pads) to M4 and V1 to V3 |
| cells | 40,000 a tile, 24,000 at the top (locked ceilings) | tile 9,884, top 5,962 at synthesis |
| power, workload at TT | none | 121.8 mW: 16 tiles of 7.26 mW and 5.62 mW in the top's own logic; more than half of a tile is its clock network, leakage under 0.3 mW in all (run power-1) |
| flat timing, func | setup and hold 0 ps | setup +28.3 ps at SS, hold +6.0 ps at FF (own check) |
| flat timing, shift | setup and hold 0 ps | setup +4,450.9 ps at SS, hold +8.2 ps at FF (own check) |
| scan | four chains a tile, four at the top | 68 chains shifted with 0 wrong bits, spare flops included (own check) |
| reset from X | no control output unknown | 0 unknown samples at either level (own check) |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's unit tests, the sign-off command's function
checks (lock, design, bench, coverage and mutants) on the tile, release
2.0's top and the patched top of release 2.1, the tile's flow through
placement with its checks, the equivalence of the stitched tile netlist with
the RTL, the floorplan and scan check on the stitched tile and the placed top
with its failing case, and the early constraint checks of both levels, for
which the tile is routed and its views are written so that the top can be
synthesized and placed. The two tops' function checks run side by side on 5
cores each, beside the rest. From a fresh clone of commit `635741c` with
an empty build folder and an empty home folder, `.ci/run` passed in 13
minutes 52 seconds on a quiet machine (run ci-1).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, the proof of the routed top against the RTL, the whole sign-off of the tile and the top, the metal-only ECO on the routed top, its chain of two proofs and its whole sign-off (recording all figures in `runs/signoff.csv`), and the own checks on both tops with each proof's failing cases |
| `make release` | the same, then the three sign-offs with the release bars beside the own checks, then `make eco2-reference-timing`, `make power-breakdown` and `make views` |
| `make release-1.0`, `make release-1.1`, `make release-2.0` | those releases from their own commits, in work trees under `build/releases/` (`-layout` for the layout alone) |
| `make eco2` | the ECO of release 2.1 on the routed top: `eco2-rtl` (patched copy of the RTL), `eco2-synth` (its synthesis, the sign-off's reference), `eco2-plan` (the fix mapped onto the spare kinds, tap slacks, spares by query, plan report), `eco2-layout` (rewiring, routing with the other nets held, GDS, timing), `eco2-picture` |
| `make views` | the hand-off views of the tile and the ECO'd top in `build/handoff`, with their spare lists and a manifest, read back and compared at the ports (`make compare-views`) |
| `make tile`, `make top` | each level from RTL to GDS, with its reports and pictures |
| `make tile-spare-picture`, `make top-spare-picture` | the routed level's placement with the spares picked out (`doc/images/twc_*_spares.png`) |
| `make equivalence-top` | the routed top proved equal to the RTL (`make test-equivalence-top` shows a planted gate failing) |
| `make checks`, `make checks-eco2` | the project's own checks on release 2.0's top and on the ECO'd top (floorplan and scan with the spares and their marks, SLVT share, stage balance, clones, scan shift, reset from X, the `STATUS` read after each reset at the ECO'd top, insertion and skew, flat timing) |
| `make equivalence-eco2` | the flow's own proof of the ECO'd top: the patched RTL against its synthesis (`equivalence-eco2-synthesis`), then that netlist against the ECO netlist with the registers paired by name and the map `eco/eco2_registers.tsv` (`equivalence-eco2-layout`); `make test-equivalence-eco2` runs its three failing cases |
| `make eco2-reference-timing` | both tops' worst setup path at SS and hold path at FF, each timed on its sign-off parasitics against the port-budget reference register of its own run and of the other's |
| `make power-breakdown` | the TT power of the tile and the ECO'd top split by cell kind, Vt and unit, with an idle crossing's estimate, from the sign-off runs of any built tree (`POWER_BUILD`) |
| `make bench-random-start`, `make bench-random-start-eco2` | the top bench's resets run (and the `saturated` run on the patched RTL) from twelve random starts (`make test-bench-random-start` shows release 1.0's RTL failing) |
| `make test-checks`, `make test-check-floorplan`, `make test-check-views`, `make test-compare-views`, `make test-bench-saturated` | each own check, and the `saturated` run, on the inputs that it must reject |

Each stage saves a database and is redone only when the content of its inputs
changes. The functional ECO's scripts of release 1.1 (`flow/eco_layout.tcl`,
`scripts/eco_cones.py`) stay for a later fix that the spares cannot serve.

The project needs the sign-off command `signoff`, which judges the tile, the
top and the ECO'd top (`signoff/twc_tile.toml`, `signoff/twc_top.toml`,
`signoff/twc_top_eco2.toml`). Only its SIGNOFF
PASS counts as signed off. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are listed in
`tools/README.rst`.
