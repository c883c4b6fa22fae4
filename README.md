# struvite-twc

struvite-twc is the time-walk correction block of a 256-pixel LGAD
timing-layer readout ASIC. Each of its sixteen identical tiles takes one pixel
word per cycle from a group of 16 pixels, turns the TOA and TOT codes into
picoseconds through a pipelined reciprocal of the pixel's calibration code,
subtracts the pixel's delay offset and a walk that is linear in TOT within one
of five TOT bins, and hands a 32-bit word to the latency buffers exactly 28
cycles later. The top holds the register port, the slot sequencer that follows
the bunch-crossing strobe, and a calibration loop that histograms one pixel's
residuals and moves its intercepts by the median. The block is built on ASAP7
at 1.122 GHz (0.891 ns at SS) as a hardened tile that the top places sixteen
times. Release 1.1 adds a damped calibration step (`CAL_CONTROL.step_shift`)
as a functional ECO on the routed top of release 1.0.

![routed top with its sixteen tiles](doc/images/twc_top_routed.png)

The ECO's cells in the spine (green gates, yellow flops, cyan repair cells;
released cells in outline):

![cells of the damped-step ECO in the spine](doc/images/twc_top_eco1_area.png)

The specification is `doc/specification.rst`, the ports, registers and
ordering rules are in `doc/interface.rst`, and the review of the plan is in
`doc/design_review.rst`. How to place and use the block in a chip is in
`doc/integration.rst`. The runs that decided something are recorded in
`runs/README.rst`.

## Status

Release 1.1 is release 1.0 with one functional ECO, the damped calibration
step. The released tile is reused as it is, the released top is rebuilt bit
for bit from the frozen RTL, and the ECO is a scripted stage on its routed
database (`make eco1`, the patch `eco/eco1.patch`, configuration
`signoff/twc_top_eco1.toml`). Release 1.1 is cut from one clean build:
`make release` on a fresh clone of commit `d4f5dc3` with an empty build folder
(run clean-5) built the tile, the top and the ECO from RTL to GDS, proved the
ECO'd top equal to the patched RTL, gave SIGNOFF PASS for the tile, the
released top and the ECO'd top, passed them again with the release bars,
passed the own checks on both tops, and wrote and read back the hand-off
views of the tile and the ECO'd top, in 178 minutes. Later commits change
documents, run records (with the rows that the run recorded in
`runs/signoff.csv`) and one comment of a test input. The pending list is empty (there is no
`signoff/pending`). Every figure below comes from that run unless the table
says otherwise. Release 1.0 stays buildable by `make release-1.0` (run
clean-3, commit `e06d1cf`).

| exit criterion | result | run |
|---|---|---|
| SIGNOFF PASS at every level from one clean build, flat timing clean | tile 27 checks, released top 29, ECO'd top 30; with `--release` 28, 30 and 31, the figures compared with `runs/signoff.csv`; flat timing of the ECO'd block passes in both modes at SS and FF | clean-5 |
| fixed latency and bit-exact output on RTL and on both netlists | the benches on the RTL (`bench`) and on the synthesized and routed netlists (`gatesim`), every output word checked against the reference, latency 28 cycles for every hit, at the tile, the released top and the ECO'd top | clean-5 |
| stage-balance and clone-list scripts | lowest arithmetic rank 633.4 ps against 490 ps; no cloned register in the tile or either top | clean-5 |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the tile and of the ECO'd top, with a manifest; the top's views load in a fresh session | clean-5 |

The ECO, against the released top:

| figure | release 1.0 | release 1.1 | run |
|---|---|---|---|
| cells added, goal | | 179 of at most 195 (177 cone cells, 2 repair cells) | clean-5 |
| cells removed, resized, moved | | 44 swept gates, 0, 0 | clean-5 |
| nets rerouted, goal | | 379 of at most 400 | clean-5 |
| setup slack at SS, func | +36.2 ps | +26.5 ps | clean-5 |
| hold slack at FF | +6.3 ps | +6.3 ps | clean-5 |
| flat skew at SS, TT, FF | 29.2, 34.4, 37.3 ps | 28.1, 33.6, 36.6 ps | clean-5 |
| IR drop | 1.60% | 1.60% | clean-5 |
| power, workload at TT | 119.1 mW | 119.1 mW | clean-5 |

RTL freeze is declared at commit `e6391ee`. From there on, an RTL change needs
a reason from a report, a review or a failing test. The ECO's RTL change is the
patch, which make applies to a copy. The outlines are fixed and locked: the
tile die is 63.45 x 63.45 um (4,026 um2) and the top die 295.0 x 305.37 um
(90,085 um2).

| item | state |
|---|---|
| tile, RTL to GDS and whole sign-off | closed, SIGNOFF PASS, also with the release bars (clean-5) |
| released top, RTL to GDS and whole sign-off | closed, SIGNOFF PASS, also with the release bars (clean-5) |
| ECO'd top: patch, ECO stage, frozen table, goals, whole sign-off | closed, SIGNOFF PASS, also with the release bars (clean-5) |
| ECO'd top proved equal to the patched RTL | by the flow's own step (`make equivalence-eco1`) and by the sign-off's `equiv` and `rtl` (clean-5) |
| review of the change | seven findings in `doc/design_review.rst`, each with its fix and test; E2 has no bench case yet |
| testbenches on RTL and both netlists, coverage and mutants | closed at every level (clean-5) |
| own checks: scan shift, reset from X, insertion and skew, SLVT, stage balance, clones | pass on both tops (clean-5) |
| flat timing across the hierarchy | passes in both modes at SS and FF on both tops (clean-5, own check) |
| bench from random register values (`make bench-random-start`) | the patched RTL passes the resets run from 12 random starts; release 1.0 fires `select_one_hot` in 4 of them and another assertion in 1 (`make test-bench-random-start`); this closes release 1.0's open point on `select_one_hot` (run random-start-1) |
| hand-off views and integration notes | `make views`, `doc/integration.rst` (clean-5) |

Open points and known weaknesses:

* A core reset that meets a top-register write can leave the register at 0
  or at the written value (review finding E2). The interface note now says
  so, but no bench case drives a reset into a write yet.
* Which client wins when the register port and a calibration update arrive at
  the arbiter in the same cycle cannot be seen at the pins. The bench checks
  only that the outcome is one that the interface note allows. The same
  holds for a clear and the hit that completes the count, which an RTL
  assertion covers instead (`clear_beats_completion`).
* The bench's run time is close to the 40 s that the sign-off command asks
  for. In clean-5 the ECO's nine runs stayed under it with CI running beside
  them, while the released top's eight took 41 s with other jobs beside them
  (30 s on a quiet machine in release 1.0). The command only notes it.
* The simulator's own two-state random start randomizes every register,
  including the flags that hold the frozen tile's assertions off before the
  first reset, so those assertions fire there on both releases. The random
  start therefore runs through the simulator's Verilator interface, which
  keeps declared initial values.
* A second mutant draw (`--seed 2`) on the patched design caught 26 of 30
  and 19 of 20, above the bars. Its five survivors lie in the released tile's
  logic and have no new test yet.
* The ECO added three loads to `u_tile_bus_hub.done`, whose unchanged path to
  `u_calibration.needed` is now the top's worst, about 10 ps below release
  1.0.

## Targets and results

Figures come from run clean-5 (commit `d4f5dc3`). Where the ECO'd top differs
from the released top, both are given. The records are in `runs/README.rst`.

| target | limit | measured |
|---|---|---|
| core clock, SS, setup | 0.891 ns | tile +22.2 ps, released top +36.2 ps, ECO'd top +26.5 ps (sign-off, extracted) |
| hold at FF | 0 ps | tile +7.1 ps, both tops +6.3 ps (sign-off, extracted) |
| latency, input to output register | exactly 28 cycles | 28 min, 28 max (all benches) |
| throughput | 256 hits per crossing | 256 |
| clock insertion, pin to any flop | 590 ps | ECO'd block 495.9 ps at SS, 356.0 at TT, 277.3 at FF, flat, both modes (own check) |
| clock skew | 100 ps | ECO'd block 28.1 ps at SS, 33.6 at TT, 36.6 at FF, flat, both modes (own check) |
| SLVT share | 28% of cells | tile 5.7%, ECO'd top 19.9%, block 6.7% (own check) |
| tile utilisation | 58% | 58.1% |
| outlines | tile 4,026 um2, top 90,085 um2 | 4,025.9 um2, 90,084.8 um2 |
| plain channels | 12 um | 8.26 um wide, 9.99 um tall |
| routing layers | tile M1 to M5, top to M7 | tile M2 to M5, top to M7 |
| static IR drop per rail | tile 1.0%, top 2.0% | tile 0.28%, both tops 1.60% |
| stage balance, each arithmetic rank | 490 ps (55%) | lowest rank 633.4 ps (own check) |
| cloned registers | on their chains, listed | none (own check) |
| cells | 40,000 a tile, 24,000 at the top (locked ceilings) | tile 9,884, released top 5,971, ECO'd top 5,960 at synthesis |
| power, workload at TT | none | 119.1 mW at both tops |
| flat timing, func | setup and hold 0 ps | ECO'd block: setup +22.2 ps at SS, hold +6.3 ps at FF (own check) |
| flat timing, shift | setup and hold 0 ps | ECO'd block: setup +4,495.0 ps at SS, hold +6.3 ps at FF (own check) |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's unit tests, the sign-off command's function
checks (lock, design, bench, coverage and mutants) on the tile, the released
top and the ECO's configuration (on the patched copy of the RTL), the tile's
flow through placement with its checks, the equivalence of the stitched tile
netlist with the RTL, the floorplan and scan target check with its failing
case, and the early constraint checks of both levels, for which the tile is
routed and its views are written so that the top can be synthesized.
From a fresh clone with an empty build folder and an empty home folder,
`.ci/run` passed in 23 minutes 44 seconds on this machine's 15 cores (commit
`1d341ed`), with the release build's sign-off runs (8 threads) and own checks
(4 threads) running beside it. The ECO's function checks added about 9 of
those minutes, most of them in its mutant runs.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the tile, the released top and the ECO from RTL to GDS, the ECO's proof against the patched RTL, the whole sign-off of the three (recording their figures in `runs/signoff.csv`), and the own checks on both tops |
| `make release` | the same, then the three sign-offs with the release bars beside the own checks, then `make views` |
| `make release-1.0`, `make signoff-1.0` | release 1.0's sequence on the tile and the released top |
| `make views` | the hand-off views of the tile and the ECO'd top in `build/handoff`, with a manifest, and the read-back of the top's views |
| `make tile`, `make top` | the tile and the released top from RTL to GDS, with their reports and pictures |
| `make eco1` | the ECO on the released top: patched RTL copy, synthesis, cone size, ECO stage, GDS, reports and pictures |
| `make equivalence-top`, `make equivalence-eco1` | the routed top and the ECO'd top proved equal to their RTL (`make test-equivalence-eco1` shows a planted gate failing) |
| `make checks`, `make checks-eco1` | the project's own checks (SLVT share, stage balance, clones, scan shift, reset from X, insertion and skew, flat timing) on the released block and on the ECO'd block |
| `make bench-random-start` | the top bench's resets run on the patched RTL from twelve random starts (`make test-bench-random-start` shows release 1.0 failing) |
| `make test-checks`, `make test-check-views` | each own check on the input that it must reject |

Each stage saves a database and is redone only when the content of its inputs
changes.

The project needs the sign-off command `signoff`, which judges the tile, the
released top and the ECO'd top (`signoff/twc_tile.toml`,
`signoff/twc_top.toml`, `signoff/twc_top_eco1.toml`). Only its SIGNOFF PASS
counts as signed off. The synthesis, layout, simulation and equivalence tools,
their versions and the step each one runs are listed in `tools/README.rst`.
