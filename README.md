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
shift, and flags an update that ran an intercept out of range
(`STATUS.saturated`). The block is built on ASAP7 at 1.122 GHz (0.891 ns at
SS) as a hardened tile that the top places sixteen times. Both levels carry
spare cells, so that a small logic fix can be made in the metal layers alone.

Release 3.0 halves the block's power. A tile's pipeline ranks load only when
the word that reaches them is a hit, through clock gates that drive their
registers directly as the leaves of the tile's clock tree, and the delay line
is a circular buffer that writes each hit word once. The held registers of
the bus and register units load through gates as well. The saturation flag,
which release 2.1 added as a metal-only ECO, is in the RTL.

![routed top with its sixteen tiles](doc/images/twc_top_routed.png)

A derivative top, `twc_top_8x2`, puts the same RTL and release 3.0's routed
tile in two rows of eight for a chip that gives the block a strip slot of at
most 590 x 160 um. The same flow builds both tops from their own settings,
and its clock pin is the one pin that moves, to the south edge. It is signed
off on main but is in no release yet (section Derivative twc_top_8x2).

![routed derivative twc_top_8x2](doc/images/twc_top_8x2_routed.png)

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
| 2.0 | the damped step in the RTL (frozen again at `4a986fb`), spare cells in the tile and the top, both levels rebuilt and signed off | `b936812` | clean-6 | `make release-2.0` |
| 2.1 | superseded by 2.1.1: the floorplan and scan check of its commit fails the ECO'd top on its used spares, so the commit does not build the release, and its build was finished by hand | `5d5b0a8` (with the check script of `f53b9ae`) | clean-7 | not buildable |
| 2.1.1 | release 2.0 with `STATUS.saturated` added as a metal-only ECO on the routed top, with 10 of its spare cells (no cell added, removed, resized or moved), the same layout as 2.1, from one `make release` of one commit | `635741c` | clean-8 | `make release-2.1.1` |
| 3.0 | clock gating of the tile's ranks, a circular buffer for the delay line, gated bus and register units, and `STATUS.saturated` in the RTL (frozen at `0444377`); both levels rebuilt and signed off | `210c30b` | clean-9 | `make release-3.0` |

`make release-1.0` to `make release-3.0` check out the release's commit in
a work tree under `build/releases/` and run that commit's own `make release`
there (`-layout` targets stop after the layout). Each was rebuilt through its
layout from a fresh clone, and every routed DEF came out byte for byte as in
its release build (runs rebuild-1.0, rebuild-1.1, rebuild-2.0, rebuild-2.1.1
and rebuild-3.0). For release 2.1.1 the layout target also extracts the
routed top, because the ECO's plan times its taps on those parasitics, and
then makes the ECO. `make release-3.0-layout` took 4 minutes 51 seconds from
a fresh clone. `make release` on main now builds the tile and both tops, and
release 3.1 is to be cut from it.

## Status

Release 3.0 comes from clean build clean-9: one uninterrupted `make release`
on a fresh clone of commit `210c30b` with an empty build folder and an empty
home folder, in 161 minutes. It built the tile and the top from the RTL
to GDS, proved the routed top equal to its RTL, gave SIGNOFF PASS for the
tile (28 checks) and the top (30), and then, with the release bars, SIGNOFF
PASS again for the tile (29) and the top (31). Beside those
runs it passed the own checks, among them the gating check and the failing
cases of the gating check, the flag's runs and the proof, and it ended with
the power breakdown, the power in a window with no hits, and the views,
written and read back. No step was run by hand, and no file came from another
commit. The pending list is empty (there is no `tb/pending` or
`signoff/pending`). Every figure below comes from clean-9 unless the table
says otherwise.

| exit criterion | result | run |
|---|---|---|
| SIGNOFF PASS at every level from one clean build, flat timing clean | tile 28 checks, top 30; with `--release` tile 29, top 31; flat timing of the top passes in both modes at SS and FF, setup +47.6 ps at SS and hold +8.8 ps at FF in func (own check) | clean-9 |
| power goals of revision 3.0 (sign-off `goals`) | tile 3.626 mW against at most 6.2 mW, block 62.62 mW against at most 105 mW, on the workload at TT | clean-9 |
| clock gating: every gate clocks only for a hit or a write | all 265 gates of the routed tile pulse in exactly the cycles their rule allows (241,350 pulses); the check fails with one enable tied high, which the bench passes, and with one tied low (`make check-gating`, `make test-check-gating`) | clean-9 |
| planted faults of the gating | a rank enabled by the next rank's hit, a gate stuck shut, rank 28 gated and the tap registers gated each fail the tile bench, and a gated `csr_rdata` fails the top bench (sign-off `faults`) | clean-9 |
| flow's own proof | the routed top against its RTL, EQUIVALENT; fails on a planted gate | clean-9 |
| fixed latency and bit-exact output on RTL and on every netlist | the benches on the RTL (`bench`) and on the synthesized and routed netlists from random starts (`gatesim`), every output word checked against the reference, latency 28 cycles for every hit, at the tile and the top; the testbench equal to the locked copy (`lock`) | clean-9 |
| random starts | the top's resets run from 12 random starts, and the resets and saturated runs with the flag's define, all passing; six planted faults of the flag fail the saturated run | clean-9 |
| stage-balance and clone-list scripts | lowest arithmetic rank 628.9 ps against 490 ps; no cloned register, the unused spare flops listed | clean-9 |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and spare list of the tile and the top, with a manifest; both levels' views load in a fresh session and match the routed levels at their ports within 5 ps | clean-9 |

RTL freeze was first declared at commit `e6391ee`, again at `4a986fb`, where
the damped step of release 1.1 entered the RTL, and for revision 3.0 at
`0444377`, with the power breakdown of release 2.1 (run power-1) as the
reason. From there on, an RTL change needs a reason from a report, a review or
a failing test. The outlines are fixed and locked: the tile die is 63.45 x
63.45 um (4,026 um2) and the top die 295.0 x 305.37 um (90,085 um2).

Release 3.0 against release 2.1.1 (clean-8 for release 2.1.1's tile and
ECO'd top, clean-9 for 3.0):

| figure | release 2.1.1 | release 3.0 |
|---|---|---|
| power, workload at TT (sign-off) | tile 7.260 mW, block 121.78 mW | tile 3.626 mW, block 62.62 mW |
| power with no hits at TT (simulated, `make power-idle`) | tile 5.50 mW, block 91.0 mW (run idle-1) | tile 1.157 mW, block 20.32 mW |
| tile clock network at TT | 3.92 mW: tree 1.77, register clock pins 2.06, gates 0.08 | 1.94 mW: tree 0.79, register clock pins 0.82, gates 0.33 |
| setup slack at SS, func (sign-off) | tile +28.3 ps, top +74.4 ps (ECO'd top +78.9) | tile +47.6 ps, top +73.9 ps |
| hold slack at FF (sign-off) | tile +6.0 ps, top +7.9 ps (ECO'd top +7.5) | tile +11.1 ps, top +8.8 ps |
| tile clock tree | 120 buffers, stock settings | 48 buffers; 265 gates, 85 of them new, each a leaf driver of at most 24 registers |
| tile clock skew at SS and clock-pin slew at TT (sign-off) | 19.7 ps, 26.7 ps | 21.3 ps, 54.0 ps (limit 60) |
| flat insertion and skew at SS (own check) | 476.5 ps, 31.5 ps | 471.7 ps, 46.1 ps |
| static IR drop, worst rail | tile 0.25%, top 1.63% | tile 0.21%, top 0.82% |
| tile utilisation (routed, spares included) | 58.8% | 59.5% |
| cells at synthesis | tile 9,884, top 5,962 | tile 9,895, top 5,626 |
| SLVT share, block | 8.5% | 10.8% |
| spare cells used | 10 of the top's 168 | none |

The top's setup margin ends 0.5 ps below release 2.1.1's top. Its worst path
is of the same kind, a pixel input through the channel repeaters into a
tile's pin (`pix_data[392]` into tile 13). The tile's clock now reaches its
registers about 19 ps earlier, so its view gives 5.7 ps less setup credit at
the pin, and a faster data path gives 4.1 ps of it back (run paths-2). The
tile's hold margin had ended at 5.7 ps in an earlier layout, and the hold
repair now keeps 8 ps in hand (run gating-5).

| item | state |
|---|---|
| tile and top, whole sign-off | closed, SIGNOFF PASS, also with the release bars (clean-9) |
| power goals of revision 3.0 | met: tile 3.626 mW (goal 6.2), block 62.62 mW (goal 105); the goals stand in each level's sign-off configuration |
| plan of revision 3.0 and its review | specification section Clock gating; review findings P1 to P5 and Y1 to Y6 in `doc/design_review.rst`, each with its test or run |
| clock gating of the tile: hit-gated ranks 1 to 14, circular buffer for ranks 15 to 27, gated tile bus | closed; the gating check and the five planted faults (clean-9, runs gating-check-1 and faults-1); picture of the gates in `doc/images/twc_tile_gates.png` |
| gated register and bus units of the top | closed; both benches, coverage and mutants pass (clean-9) |
| leaf level of the tile's clock tree | the gates drive their registers directly, the tree is built on the root net and balances the delay behind each gate; group size of 24 registers from the sign-off's 60 ps clock-pin slew (runs gating-1 to gating-4) |
| `STATUS.saturated` in the RTL | closed; the `saturated` run on the RTL and both netlists, random starts, six planted faults, and the `STATUS` read after each reset on the routed top (`make check-status-reset`) |
| power breakdown before and after | integration notes section Consumption, run power-2 (`make power-breakdown`) |
| power with no hits | measured by simulation of each routed netlist for releases 2.1.1 and 3.0 (runs idle-1 and idle-2, `make power-idle`) |
| tap timing of an ECO plan on the built tree (finding M7) | closed; `make eco-tap-timing` gives run paths-1's 144.8 and 21.0 ps on release 2.1.1's rebuilt layout and fails on ideal clocks (run taps-1) |
| releases 1.0 to 2.1.1 buildable | `make release-1.0`, `make release-1.1`, `make release-2.0`, `make release-2.1.1`, each tried through its layout (runs rebuild-1.0 to rebuild-2.1.1) |
| own checks: scan shift, reset from X, insertion and skew, SLVT, stage balance, clones, flat timing, floorplan and scan | pass (clean-9) |
| hand-off views of the tile and the top, read back and compared at the ports | `make views`, `doc/integration.rst` (clean-9) |

Open points and known weaknesses:

* The tile's clock-pin slew at TT is 54.0 ps against the sign-off's 60 ps.
  The gates drive their registers directly, so a gate of more than about 24
  registers, or a group spread over the tile, would break the limit (run
  gating-2 reached 75 ps with 31 registers). The group size is set in the
  RTL.
* The routed tile is at 59.5%, 0.5 points inside the 2% that the floorplan
  check allows around 58%. The hold repair's 8 ps margin and the circular
  buffer's mux took most of the room.
* The flat skew at SS rose from 31.5 to 46.1 ps, because the tile's clock
  now reaches its registers earlier (mean 167 against 186 ps at SS) while the
  spine's registers behind their own gates spread as before. It stays under
  the 100 ps limit.
* The second mutant draw at the top (`--seed 2`) catches 29 of 30 (the bar
  is 26) and 20 of 20 (run bench-7). The survivor inverts the clock of one
  coefficient gate. It loads the same word half a cycle early, which a hit
  can see only at the word's write edge, where the interface note allows
  either value, so no test at the ports can see it (reasoning and a
  simulation of 400 writes in run bench-7). The inverted decode of tile 15's
  intercept writes, which survived release 3.0's locked bench, fails the
  `registers` run since the bench writes each intercept and at once the
  slope of the same word and reads both back. The first draw and both draws
  at the tile catch every mutant.
* The power with no hits is measured from random coefficient words, since
  the window writes none (run idle-2). It depends on them.
* The top bench's ten runs take about 30 s back to back on a quiet machine
  and longer under a release build's load, against the aim of 30 s. Register
  accesses set the floor (run bench-5). The test added for the intercept
  decode adds 1.1% of cycles (run bench-7), and it was timed only under
  load (56 to 66 s for all runs).
* Three runs of the top bench (`strobe`, `resets`, `calibration`) hit pixels
  whose coefficients they never write, and check only the fields that do not
  depend on coefficients for those hits (run bench-5).
* The model's quiet window after a calibration update is 10 crossings (280
  cycles), set from the longest update measured (182 cycles), not from a
  derived worst case (run bench-5).
* The flag's set edge lies inside the update's read-modify-write, where no
  register-port access is performed, so the bench can place it only between
  that read-modify-write and the next access (run bench-3).
* A saturation that falls between a `STATUS` read and the clearing write is
  lost, as the interface note states. Software that must see every one
  clears the flag while the loop is disabled.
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

## Derivative twc_top_8x2

`twc_top_8x2` is release 3.0's RTL and routed tile in two rows of eight
tiles, for a strip slot of at most 590 x 160 um. It replaces two targets of
the requirements, the near-square 4 x 4 array and the base's outline, by the
slot, whose area its locked limits hold (`signoff/twc_top_8x2.limits.toml`).
Every other target stands as for the base. Its plan is the specification's
section "Derivative twc_top_8x2", reviewed in `doc/design_review.rst`
(findings S1 to S5, D1 to D3), and its integration notes are the section
"Derivative twc_top_8x2" of `doc/integration.rst`. The top's flow builds it
from its own settings (`flow/settings/twc_top_8x2.tcl`, `make derivative`,
or any top target with `TOP_LEVEL=twc_top_8x2`), and the base's routed DEF
stays byte for byte clean-9's (runs array-1 and strip-2).

The figures below come from run strip-2 on main's build at commit
`bbc52a9` (layout) with the GDS streamed at `a3cca05`, not from a clean build. It is in
no release yet.

| target | limit | measured (strip-2) |
|---|---|---|
| die area (slot) | 94,400 um2, within 590 x 160 um | 581.85 x 156.33 um, 90,961 um2 |
| core clock, SS, setup | 0.891 ns | +109.4 ps (sign-off, extracted) |
| hold at FF | 0 ps | +9.8 ps (sign-off, extracted) |
| clock insertion, pin to any flop | 590 ps | 509.5 ps at SS, 367.7 at TT, 288.4 at FF, flat, both modes (own check) |
| clock skew | 100 ps | 55.4 ps at SS, 50.1 at TT, 47.6 at FF, flat, both modes (own check) |
| flat timing, func | setup and hold 0 ps | setup +47.6 ps at SS, hold +9.8 ps at FF (own check) |
| flat timing, shift | setup and hold 0 ps | setup +4,308.9 ps at SS, hold +14.1 ps at FF (own check) |
| static IR drop at the top | 2.0% | 0.93% (6.53 mV) |
| SLVT share | 28% of cells | tile 10.69%, top 9.91%, block 10.65% (own check) |
| plain channels | 12 um | 8.26 um wide |
| routing layers | top to M7, M8 and M9 for power | M2 to M7, grid on M8 and M9 |
| scan | 68 chains | 68 chains shifted with 0 wrong bits, spare flops included (own check) |
| reset from X | no control output unknown | 0 unknown samples (own check) |
| clones and spares | listed, on their chains | no cloned register; 24 spare flops on chains; 24 spare groups, 288 cells, every spine point within 19.47 um of a group (own check) |
| latency, throughput | 28 cycles, 256 hits per crossing | 28, 256 (sign-off bench) |
| power, workload at TT | project goal 66 mW | 61.22 mW: the tiles 58.02 mW, the top's own 3.20 mW (62.62 mW for the base) |

| item | state |
|---|---|
| whole sign-off of `twc_top_8x2` | closed on main: SIGNOFF PASS, 30 checks, with `--record` (run strip-2); not yet run with `--release`, which the release runs |
| plan before the layout, its review | specification section and runs strip-plan-1; review S1 to S5 and D1 to D3 |
| floorplan and scan check on the slot, with its failing cases | passes on the placed and routed derivative; fails on an outline 160.65 um high and on `clk` on the west edge (`make own-checks-8x2`, and in CI) |
| own checks of the top on the derivative | pass, `make own-checks-8x2` (run strip-2) |
| proof of the routed derivative against its RTL | EQUIVALENT, and NOT-EQUIVALENT with a planted gate (run strip-2) |
| power by part against the base, workload and no hits | workload 61.22 mW against the base top's 62.62 mW (repeaters and buffers -1.43 mW, clock tree -0.00, the top's own logic +0.03); no hits 20.28 mW against 20.32 mW (`make power-8x2`, run strip-2) |
| hand-off views in their own folder, read back, ports within 5 ps | `make views-8x2` into `build/handoff_twc_top_8x2` with its own manifest, the cell still `twc_top`; read back, 14,544 port checks at the derivative and 1,728 at the tile, none outside 5 ps (largest 1.93 ps at SS); its abstract fails the base top's pin sides on `clk` alone (run strip-2) |
| release 3.1 from one clean build of the tile and both tops | open: `make release` builds it, not yet run from a fresh clone |

Open points and known weaknesses of the derivative:

* The tile clock pins see the edge 29 to 43 ps later than the plan
  estimated, and the flat skew at SS is 55.4 ps against the base's 46.1 ps.
  The tree's east half arrives later than its west half on routed wires
  (review finding S1).
* The top's delay chain stands at its tree's root near the spine's centre,
  so the `clk` pin's net runs about 74 um up the channel (review finding
  S2). Placing the chain beside the pin was proposed and not tried.
* No sign-off mode times `scan_en`, which reaches the west end's flops about
  1 ns after the east pin (review finding S3). The integration notes give
  the tester that settling time. No own check bounds it yet.
* The static IR drop of 0.93% is above the plan's estimate of about 0.83%,
  which scaled the base's drop (review finding S5).

## Targets and results

Figures come from run clean-9 (commit `210c30b`). The records are in
`runs/README.rst`.

| target | limit | measured |
|---|---|---|
| core clock, SS, setup | 0.891 ns | tile +47.6 ps, top +73.9 ps (sign-off, extracted) |
| hold at FF | 0 ps | tile +11.1 ps, top +8.8 ps (sign-off, extracted) |
| latency, input to output register | exactly 28 cycles | 28 min, 28 max (all benches) |
| throughput | 256 hits per crossing | 256 |
| clock insertion, pin to any flop | 590 ps | 471.7 ps at SS, 333.8 at TT, 263.7 at FF, flat, both modes (own check) |
| clock skew | 100 ps | 46.1 ps at SS, 24.1 at TT, 28.5 at FF, flat, both modes (own check) |
| SLVT share | 28% of cells | tile 10.7%, top 12.3%, block 10.8% (own check) |
| tile utilisation | 58% | 59.5% routed, spares included (own check) |
| outlines | tile 4,026 um2, top 90,085 um2 | 4,025.9 um2, 90,084.8 um2 |
| plain channels | 12 um | 8.26 um wide, 9.99 um tall |
| routing layers | tile M1 to M5, top to M7 | tile M2 to M5, top to M7 |
| static IR drop per rail | tile 1.0%, top 2.0% | tile 0.21%, top 0.82% |
| stage balance, each arithmetic rank | 490 ps (55%) | lowest rank 628.9 ps (own check) |
| cloned registers | on their chains, listed | none; 16 and 14 spare flops listed, each on a chain with its data input tied (own check) |
| spare cells | about 1% of each level's cell area | tile 0.96%, top 1.00% of the other cells; every point of the tile core within 14.42 um of a group (15.3 um planned), of the spine within 20.76 um (21.9 um); none used |
| cells | 40,000 a tile, 24,000 at the top (locked ceilings) | tile 9,895, top 5,626 at synthesis |
| power, workload at TT | goals of revision 3.0: tile 6.2 mW, block 105 mW | tile 3.626 mW, block 62.62 mW: 16 tiles of 3.626 mW and 4.60 mW in the top's own logic (sign-off, run power-2) |
| flat timing, func | setup and hold 0 ps | setup +47.6 ps at SS, hold +8.8 ps at FF (own check) |
| flat timing, shift | setup and hold 0 ps | setup +4,537.6 ps at SS, hold +8.8 ps at FF (own check) |
| scan | four chains a tile, four at the top | 68 chains shifted with 0 wrong bits, spare flops included (own check) |
| reset from X | no control output unknown | 0 unknown samples at either level (own check) |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's unit tests, the sign-off command's function
checks (lock, design, bench, coverage and mutants) on the tile and the top,
the tile's flow through placement with its checks, the equivalence of the
stitched tile netlist with the RTL, the floorplan and scan check on the
stitched tile and the placed top with its failing case, the early
constraint checks of both levels, for which the tile is routed and its views
are written so that the top can be synthesized and placed, and for the
derivative its placement, its floorplan check with the failing cases of an
outline past the slot and of `clk` on the west edge, and its early sign-off
on the placed DEF. The two levels' function checks run side by side on 5
cores each, beside the rest. From a fresh clone of commit `840227c` with an
empty build folder and an empty home folder, `.ci/run` passed in 15 minutes
44 seconds on an otherwise quiet machine (run ci-4), and in 17 minutes 56
seconds from `74a4ca9` with the derivative's sign-off and own checks
running beside it (run ci-3).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the tile and both tops from RTL to GDS, the proof of each routed top against the RTL, the whole sign-off of the three levels (recording all figures in `runs/signoff.csv`), and the own checks of the base and the derivative |
| `make release` | the same, then the three sign-offs with the release bars beside the own checks, then `make power-breakdown`, `make power-idle`, `make power-8x2`, `make views` and `make views-8x2` |
| `make derivative`, `make derivative-pictures` | the derivative `twc_top_8x2` from RTL to GDS on the built tile (the same as `make top TOP_LEVEL=twc_top_8x2`), and its pictures in `doc/images` |
| `make release-1.0` to `make release-3.0` | those releases from their own commits, in work trees under `build/releases/` (`-layout` for the layout alone) |
| `make views` | the hand-off views of the tile and the top in `build/handoff`, with their spare lists and a manifest, read back and compared at the ports (`make compare-views`) |
| `make views-8x2` | the same for the derivative `twc_top_8x2` and its tile in `build/handoff_twc_top_8x2`, with the cell still named `twc_top`. Its abstract must fail the base top's pin sides on `clk` alone (`make test-check-views-8x2`) |
| `make tile`, `make top` | each level from RTL to GDS, with its reports and pictures |
| `make pictures` | the layout pictures in `doc/images`, among them the tile's clock gates (`make tile-gate-picture`) and the spares (`make tile-spare-picture`, `make top-spare-picture`) |
| `make equivalence-top` | the routed top proved equal to the RTL (`make test-equivalence-top` shows a planted gate failing) |
| `make checks` | the project's own checks on the tile and the top (floorplan and scan with the spares, SLVT share, stage balance, clones, scan shift, reset from X, insertion and skew, flat timing) |
| `make checks-top` | the own checks that read the top, on the level that `TOP_LEVEL` selects (scan shift through all 68 chains, reset from X, flat timing and insertion, SLVT share, clones and spares, floorplan and scan placed and routed, `STATUS` after each reset), with the proof and its failing case |
| `make own-checks-8x2` | `make checks-top` on the derivative `twc_top_8x2`, logged in `build/checks/twc_top_8x2`, with the floorplan check's failing cases on an outline past the slot and on `clk` moved to the west edge (`make test-check-floorplan-slot`, `make test-check-floorplan-clock-edge`) |
| `make check-gating` | each clock gate's pulses on the routed tile against the hits and writes that its rule allows, on the bench's workload and bus runs (`make test-check-gating` ties one enable high and one low) |
| `make check-status-reset` | `STATUS` read after each reset on the routed top from random flop values (`make test-check-status-reset` ties the flag's reset off) |
| `make power-breakdown` | the TT power of the tile and the top split by cell kind, Vt and unit, from the sign-off runs of any built tree (`POWER_BUILD`) |
| `make power-idle` | the TT power of each level in a window with no hits, from a simulation of its routed netlist (`POWER_BUILD`), with the 16 tile copies side by side under `make -j` |
| `make power-8x2` | the power breakdown and no-hit power of the derivative `twc_top_8x2` in `build/power/twc_top_8x2`, and its difference from the base top by part (`make power-compare`), once both tops have been measured |
| `make eco-tap-timing` | the tap nets of release 2.1.1's fix timed on the built tree of its rebuilt layout (`make test-eco-tap-timing` runs it on ideal clocks, which must fail) |
| `make bench-random-start`, `make bench-random-start-saturated` | the top bench's resets run from twelve random starts, and with the flag's define the resets and `saturated` runs (`make test-bench-random-start` shows release 1.0's RTL failing, `make test-bench-saturated-rtl` six planted faults of the flag) |
| `make test-checks`, `make test-check-floorplan`, `make test-check-views`, `make test-compare-views` | each own check on the inputs that it must reject |

Each stage saves a database and is redone only when the content of its inputs
changes. The ECO scripts of releases 1.1 and 2.1 (`flow/eco_layout.tcl`,
`scripts/eco_cones.py`, `flow/eco_rewire.tcl`, `flow/eco_route.tcl`,
`flow/eco_tap_timing.tcl` and the plan's scripts) stay for a later fix.

The project needs the sign-off command `signoff`, which judges the tile, the
top and the derivative (`signoff/twc_tile.toml`, `signoff/twc_top.toml`,
`signoff/twc_top_8x2.toml`). Only its SIGNOFF
PASS counts as signed off. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are listed in
`tools/README.rst`.
