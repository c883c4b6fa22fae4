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
when a calibration update has run an intercept out of range.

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
| 2.1 | release 2.0 with `STATUS.saturated` added as a metal-only ECO on the routed top, with 10 of its spare cells (no cell added, removed, resized or moved) | `5d5b0a8` (with the check script of `f53b9ae`) | clean-7 | `make release` |

`make release-1.0`, `make release-1.1` and `make release-2.0` check out the
release's commit in a work tree under `build/releases/` and run that commit's
own `make release` there (`-layout` targets stop after the layout). Each was
rebuilt through its layout from a fresh clone, and every routed DEF came out
byte for byte as in its release build (runs rebuild-1.0, rebuild-1.1 and
rebuild-2.0). Release 2.1 is what `make release` builds on main: release
2.0's tile and top from the frozen RTL, then the ECO on the routed top from
the patch `eco/eco2.patch`, which make applies to a copy of the RTL.

## Status

Release 2.1 comes from clean build clean-7: `make release` on a fresh clone
of commit `5d5b0a8` with an empty build folder and an empty home folder
built the tile and release 2.0's top from RTL to GDS, proved that top equal
to its RTL, gave SIGNOFF PASS for the tile (27 checks) and the top (29),
made the metal-only ECO on the routed top from its plan, gave SIGNOFF PASS
for the ECO'd top with its frozen table and goals (30), and passed the tile
again with the release bars (28), in 97 minutes. The build then stopped by
mistake during the top's run with the release bars, and the rest was run by
hand in the same build, one sign-off at a time: the top and the ECO'd top with the release bars (30 and 31 checks), the own checks of the ECO'd top and the views of the tile and the ECO'd top, all passing. So release 2.1 did
not come out of one uninterrupted `make release`. The own checks of release
2.0's top were not completed in clean-7 (clean-6 holds them on the same
databases). One file differs from `5d5b0a8` in that build: the floorplan and
scan check's script was taken from `f53b9ae` before the own checks ran,
because the check at `5d5b0a8` failed the ECO'd top on the tie nets that its
used spares no longer have. Later commits add the top bench's tests for
review findings X1 and X2 (run bench-4; the ECO netlist passed the
gate-level runs with them in the working build), documents and run records.
The pending list is empty (there is no `signoff/pending`). Every figure
below comes from clean-7 unless the table says otherwise.

| exit criterion | result | run |
|---|---|---|
| SIGNOFF PASS at every level from one clean build, flat timing clean | tile 27 checks, top 29, ECO'd top 30; with `--release` tile 28, top 30, ECO'd top 31; flat timing of the ECO'd top passes in both modes at SS and FF, setup +28.3 ps at SS and hold +6.0 ps at FF in func (own check) | clean-7 |
| metal-only ECO within its goals | no cell added, removed, resized or moved, 22 nets rerouted against a goal of 22, M5 to M9 and V4 to V8 held with the base layers, placement, clock tree, ports, pins and outline (sign-off `frozen` and `goals`) | clean-7 |
| fixed latency and bit-exact output on RTL and on every netlist | the benches on the RTL (`bench`) and on the synthesized and routed netlists (`gatesim`), every output word checked against the reference, latency 28 cycles for every hit, at the tile, the top and the ECO'd top | clean-7 |
| stage-balance and clone-list scripts | lowest arithmetic rank 637.0 ps against 490 ps; no cloned register, the used spare flop taken as the flag's register and the unused spare flops listed | clean-7 |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and spare list of the tile and the ECO'd top, with a manifest; both levels' views load in a fresh session and match the routed levels at their ports within 5 ps | clean-7 |

RTL freeze was first declared at commit `e6391ee` and is declared again at
`4a986fb`, where the damped step of release 1.1 entered the RTL. From there
on, an RTL change needs a reason from a report, a review or a failing test.
The tile's RTL has not changed since the first freeze. The outlines are fixed
and locked: the tile die is 63.45 x 63.45 um (4,026 um2) and the top die
295.0 x 305.37 um (90,085 um2).

The ECO'd top of release 2.1 against release 2.0's top, both from clean-7
(release 2.0's figures equal clean-6's):

| figure | release 2.0 top | release 2.1 ECO'd top |
|---|---|---|
| setup slack at SS, func (sign-off) | +74.4 ps | +78.9 ps |
| hold slack at FF (sign-off) | +7.9 ps | +7.5 ps |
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
| top bench | 9 runs, 133,709 cycles | 10 runs, 141,604 cycles (143,900 after run bench-4) |

The flag, its set edge and its clear are in the interface note (sections
Register map, Requests that meet and Resets). The fix's plan, with its tap
nets, spares, path estimates, nets and layers, is in the specification's
section Spare cells ("Fix for release 2.1: saturation flag"). The review
findings M1 to M6 and X1 to X10 are in `doc/design_review.rst`.

| item | state |
|---|---|
| tile, release 2.0's top and the ECO'd top, whole sign-off | closed, SIGNOFF PASS, also with the release bars (clean-7) |
| metal-only ECO: plan, spares by query, rewiring, routing with every other net held, GDS | `make eco2` (`eco2-plan`, `eco2-layout`, `eco2-picture`); the plan in the specification; picture of the patched area in `doc/images/twc_top_eco2_fix.png` (clean-7) |
| release 2.0's top proved equal to its RTL | by the flow's own step (`make equivalence-top`, failing case `make test-equivalence-top`) and by the sign-off's `equiv` and `rtl` (clean-7) |
| ECO'd top proved equal to the patched RTL | by the sign-off's `equiv` (against the patched RTL's synthesis) and `rtl` (clean-7); the flow's own step `make equivalence-eco2` ends undecided (open, finding M6) |
| spare cells of both levels | as in release 2.0; the ECO'd top's list marks the 10 used spares (`fix` column), and both checks fail on a used spare left unmarked (`make test-check-floorplan-marks`, `make test-check-clones-marks`, and the ECO'd top's list with its marks removed, run eco2-1) |
| floorplan and scan check on both levels and the ECO'd top | passes, the used flop on `clk` and chain 64 at its place, every spare and chain as in release 2.0 (clean-7); fails on a marked `cfg_clk` flop fed from `clk` registers (`make test-check-floorplan-marks`) |
| `STATUS` read after each reset, ECO netlist from random flop values | passes from 8 seeds (`make check-status-reset`); fails with the flag's reset input tied off (`make test-check-status-reset`) |
| testbenches on RTL and netlists, coverage and mutants | closed at every level (clean-7); the new run `saturated` on the patched design only, release 2.0's runs unchanged; planted faults of the flag fail it (`make test-bench-saturated`, runs bench-3 and bench-4) |
| own checks: scan shift, reset from X, insertion and skew, SLVT, stage balance, clones, flat timing | pass on the ECO'd top (clean-7) and on release 2.0's top (clean-6, the same databases) |
| hand-off views of the tile and the ECO'd top, read back and compared at the ports | `make views`, `doc/integration.rst` (clean-7) |
| releases 1.0, 1.1 and 2.0 buildable | `make release-1.0`, `make release-1.1`, `make release-2.0`, tried through their layouts (runs rebuild-1.0, rebuild-1.1, rebuild-2.0) |

Open points and known weaknesses:

* The flow's own proof of the ECO netlist against the patched RTL ends
  undecided (exit status 2): the synthesis stages that lead the checker from
  RTL to netlist describe release 2.0, and no variant that we tried decided
  it (run eco2-1). The sign-off's `equiv` and `rtl` prove that netlist, and
  the verdict of `make equivalence-eco2` is printed in every sign-off build.
  Its failing case (`make test-equivalence-eco2`) cannot show a difference
  while the proof itself is undecided.
* The top bench's runs take about 40 s: 41 s for the ECO'd top's ten runs
  in clean-7 and 42 s for release 2.0's nine at a load of 15 (run bench-4),
  over the 40 s figure that the sign-off command notes, on a loaded machine.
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

Figures come from run clean-7 (commit `5d5b0a8`): the tile and release
2.0's top, whose databases equal clean-6's, and the ECO'd top of release 2.1
where it differs. The records are in `runs/README.rst`.

| target | limit | measured |
|---|---|---|
| core clock, SS, setup | 0.891 ns | tile +28.3 ps, top +74.4 ps, ECO'd top +78.9 ps (sign-off, extracted) |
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
| power, workload at TT | none | 121.8 mW |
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
cores each, beside the rest. From a fresh clone of commit `c6aef4c` with
an empty build folder and an empty home folder, `.ci/run` passed in 31
minutes at a lower priority than the clean build of clean-7, whose release
runs, own checks and views kept the load at 15 to 25. Its time on a quiet
machine, where CI runs, was not measured for this layout of the jobs (13
minutes 38 seconds before the ECO's function checks joined, at `1feda37`).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, the proof of the routed top against the RTL, the whole sign-off of the tile and the top, the metal-only ECO on the routed top, its proof (printed, undecided) and its whole sign-off (recording all figures in `runs/signoff.csv`), and the own checks on both tops |
| `make release` | the same, then the three sign-offs with the release bars beside the own checks, then `make views` |
| `make release-1.0`, `make release-1.1`, `make release-2.0` | those releases from their own commits, in work trees under `build/releases/` (`-layout` for the layout alone) |
| `make eco2` | the ECO of release 2.1 on the routed top: `eco2-rtl` (patched copy of the RTL), `eco2-synth` (its synthesis, the sign-off's reference), `eco2-plan` (the fix mapped onto the spare kinds, tap slacks, spares by query, plan report), `eco2-layout` (rewiring, routing with the other nets held, GDS, timing), `eco2-picture` |
| `make views` | the hand-off views of the tile and the ECO'd top in `build/handoff`, with their spare lists and a manifest, read back and compared at the ports (`make compare-views`) |
| `make tile`, `make top` | each level from RTL to GDS, with its reports and pictures |
| `make tile-spare-picture`, `make top-spare-picture` | the routed level's placement with the spares picked out (`doc/images/twc_*_spares.png`) |
| `make equivalence-top` | the routed top proved equal to the RTL (`make test-equivalence-top` shows a planted gate failing) |
| `make checks`, `make checks-eco2` | the project's own checks on release 2.0's top and on the ECO'd top (floorplan and scan with the spares and their marks, SLVT share, stage balance, clones, scan shift, reset from X, the `STATUS` read after each reset at the ECO'd top, insertion and skew, flat timing) |
| `make equivalence-eco2` | the flow's own proof of the ECO'd top against the patched RTL, which ends undecided (`make test-equivalence-eco2` ties a used spare input back) |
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
