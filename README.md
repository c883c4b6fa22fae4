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

`make release-1.0` and `make release-1.1` check out the release's commit in a
work tree under `build/releases/` and run that commit's own `make release`
there (`-layout` targets stop after the layout). Both were rebuilt through
their layouts from a fresh clone, and every routed DEF came out byte for byte
as in its release build (runs rebuild-1.0 and rebuild-1.1).

## Status

Release 2.0 is cut from one clean build: `make release` on a fresh clone of
commit `b936812` with an empty build folder and an empty home folder (run
clean-6) built both levels from RTL to GDS, proved the routed top equal to
the RTL, gave SIGNOFF PASS for the tile and the top, passed both again with
the release bars, passed the own checks, and wrote, read back and compared
the hand-off views of both levels, with their spare lists, in 102
minutes. Later commits change documents, run records (with the rows that the
run recorded in `runs/signoff.csv`), the layout pictures and the make target
that scales them (`make pictures`). The pending list is empty
(there is no `signoff/pending`). Every figure below comes from clean-6 unless
the table says otherwise.

| exit criterion | result | run |
|---|---|---|
| SIGNOFF PASS at every level from one clean build, flat timing clean | tile 27 checks, top 29; with `--release` 28 and 30, the figures compared with `runs/signoff.csv`; flat timing passes in both modes at SS and FF (own check) | clean-6 |
| fixed latency and bit-exact output on RTL and on both netlists | the benches on the RTL (`bench`) and on the synthesized and routed netlists (`gatesim`), every output word checked against the reference, latency 28 cycles for every hit, at the tile and the top | clean-6 |
| stage-balance and clone-list scripts | lowest arithmetic rank 637.0 ps against 490 ps; no cloned register at either level, and the 16 and 14 spare flops listed, each on a chain with its data input tied | clean-6 |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and spare list of both levels, with a manifest; both levels' views load in a fresh session and match the routed levels at their ports within 5 ps | clean-6 |

RTL freeze was first declared at commit `e6391ee` and is declared again at
`4a986fb`, where the damped step of release 1.1 entered the RTL. From there
on, an RTL change needs a reason from a report, a review or a failing test.
The tile's RTL has not changed since the first freeze. The outlines are fixed
and locked: the tile die is 63.45 x 63.45 um (4,026 um2) and the top die
295.0 x 305.37 um (90,085 um2).

Revision 2.0 against release 1.1 (the released top of 1.1 is 1.0's; its ECO'd
top carried the damped step):

| figure | release 1.1 | release 2.0 | run |
|---|---|---|---|
| setup slack at SS, func (sign-off) | tile +22.2 ps, ECO'd top +26.5 ps | tile +28.3 ps, top +74.4 ps | clean-5, clean-6 |
| hold slack at FF (sign-off) | tile +7.1 ps, top +6.3 ps | tile +6.0 ps, top +7.9 ps | clean-5, clean-6 |
| cells at synthesis | tile 9,884, ECO'd top 5,960 | tile 9,884, top 5,962 | clean-5, clean-6 |
| cell area (sign-off, spares included) | tile 2,161.8 um2, ECO'd top 1,992.5 um2 | tile 2,187.6 um2, top 2,021.5 um2 | clean-5, clean-6 |
| spare cells | none | tile 192 in 16 groups (21.0 um2, 0.96% of the other cells), top 168 in 14 groups (18.4 um2, 0.79%) | clean-6 |
| tile utilisation (routed) | 58.1% | 58.8% | clean-5, clean-6 |
| flat insertion at SS, TT, FF | 495.9, 356.0, 277.3 ps | 476.5, 345.6, 271.6 ps | clean-5, clean-6 |
| flat skew at SS, TT, FF | 28.1, 33.6, 36.6 ps | 31.5, 33.3, 35.0 ps | clean-5, clean-6 |
| static IR drop | tile 0.28%, top 1.60% | tile 0.25%, top 1.63% | clean-5, clean-6 |
| power, workload at TT | 119.1 mW (7.10 mW a tile) | 121.8 mW (7.26 mW a tile) | clean-5, clean-6 |
| scan chains | tile 4 x 885, top 819, 818, 818, 89 | tile 4 x 889, top 822, 823, 823, 90 | clean-5, clean-6 |

| item | state |
|---|---|
| tile and top, RTL to GDS and whole sign-off | closed, SIGNOFF PASS, also with the release bars (clean-6) |
| routed top proved equal to the RTL | by the flow's own step (`make equivalence-top`, failing case `make test-equivalence-top`) and by the sign-off's `equiv` and `rtl` (clean-6) |
| spare cells: plan, review, placement, keep, ties, clock, chains, list | the specification's section "Spare cells"; findings V1 to V5 and W1 to W9 in `doc/design_review.rst`; 16 groups in the tile and 14 at the top, each compared with the flow's list on the routed layout by the flow and by the floorplan and scan check (clean-6); pictures in `doc/images/twc_tile_spares.png` and `doc/images/twc_top_spares.png` |
| floorplan and scan check on both levels, placed and routed | passes (clean-6); fails on the stitched tile without one group (`make test-check-floorplan`) |
| clone check with the spare list | passes, no clone (clean-6); fails on a spare flop left off the list (`make test-check-clones-spares`) |
| testbenches on RTL and both netlists, coverage and mutants | closed at both levels (clean-6); second mutant draw 29 of 30 and 20 of 20 at the top, 30 and 20 at the tile (run bench-2) |
| review finding E2, a core reset into a register write | covered by the top bench's `resets` run, a reset at every cycle of the handshake (run bench-2) |
| own checks: scan shift, reset from X, insertion and skew, SLVT, stage balance, clones, flat timing | pass (clean-6) |
| hand-off views of both levels, read back and compared at the ports | `make views`, `doc/integration.rst` (clean-6) |
| releases 1.0 and 1.1 buildable | `make release-1.0`, `make release-1.1`, tried through their layouts (runs rebuild-1.0 and rebuild-1.1) |

Open points and known weaknesses:

* The top bench's nine runs take about 40 s on a quiet machine and 31 to
  40 s with other jobs beside them, at the 40 s that the sign-off command
  asks for, with no margin that a loaded machine cannot use up. The cycle
  count fell by 17% (run bench-2). The command only notes it.
* One survivor of the second mutant draw stays: an inverted clock on one
  coefficient clock gate moves that word's write by half a cycle, which the
  interface note allows a hit at the write edge to see either way.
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

Figures come from run clean-6 (commit `b936812`). The records are in
`runs/README.rst`.

| target | limit | measured |
|---|---|---|
| core clock, SS, setup | 0.891 ns | tile +28.3 ps, top +74.4 ps (sign-off, extracted) |
| hold at FF | 0 ps | tile +6.0 ps, top +7.9 ps (sign-off, extracted) |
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
| spare cells | about 1% of each level's cell area | tile 0.96%, top 0.79% of the other cells; every point of the tile core within 14.42 um of a group (15.3 um planned), of the spine within 20.76 um (21.9 um) |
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
checks (lock, design, bench, coverage and mutants) on the tile and the top,
the tile's flow through placement with its checks, the equivalence of the
stitched tile netlist with the RTL, the floorplan and scan check on the
stitched tile and the placed top with its failing case, and the early
constraint checks of both levels, for which the tile is routed and its views
are written so that the top can be synthesized and placed.
From a fresh clone with an empty build folder and an empty home folder,
`.ci/run` passed in 13 minutes 38 seconds on this machine's 15 cores (commit
`1feda37`, nothing else running), and in 14 minutes 16 seconds at commit
`b936812` with the release build of clean-6 running beside it.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, the proof of the routed top against the RTL, the whole sign-off of both (recording their figures in `runs/signoff.csv`), and the own checks |
| `make release` | the same, then both sign-offs with the release bars beside the own checks, then `make views` |
| `make release-1.0`, `make release-1.1` | those releases from their own commits, in work trees under `build/releases/` (`-layout` for the layout alone) |
| `make views` | the hand-off views of both levels in `build/handoff`, with their spare lists and a manifest, read back and compared at the ports (`make compare-views`) |
| `make tile`, `make top` | each level from RTL to GDS, with its reports and pictures |
| `make tile-spare-picture`, `make top-spare-picture` | the routed level's placement with the spares picked out (`doc/images/twc_*_spares.png`) |
| `make equivalence-top` | the routed top proved equal to the RTL (`make test-equivalence-top` shows a planted gate failing) |
| `make checks` | the project's own checks (floorplan and scan with the spares, SLVT share, stage balance, clones, scan shift, reset from X, insertion and skew, flat timing) |
| `make bench-random-start` | the top bench's resets run from twelve random starts (`make test-bench-random-start` shows release 1.0's RTL failing) |
| `make test-checks`, `make test-check-floorplan`, `make test-check-views`, `make test-compare-views` | each own check on the input that it must reject |

Each stage saves a database and is redone only when the content of its inputs
changes. The ECO stage's scripts (`flow/eco_layout.tcl`,
`scripts/eco_cones.py`) stay for a later fix that the spares cannot serve;
release 1.1's commit shows them wired to a patch.

The project needs the sign-off command `signoff`, which judges the tile and
the top (`signoff/twc_tile.toml`, `signoff/twc_top.toml`). Only its SIGNOFF
PASS counts as signed off. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are listed in
`tools/README.rst`.
