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

Release 3.1 mends four faults of release 3.0's register port. A histogram
read has a read path of its own, so tap hits in every cycle no longer hold it
off. The core acknowledges only the access that it took, so an access after
a register-port reset is no longer answered with the old access's data, and
it keeps its acknowledge through a core reset until the front end has taken
it, so the read data no longer changes under the front end's sampling edge.
It takes no request while `cfg_rst_n` is low, so it no longer acts on the
front end's power-up state when it leaves reset first.

![routed top with its sixteen tiles](doc/images/twc_top_routed.png)

A derivative top, `twc_top_8x2`, puts the same RTL and release 3.0's routed
tile in two rows of eight for a chip that gives the block a strip slot of at
most 590 x 160 um. The same flow builds both tops from their own settings,
and its clock pin is the one pin that moves, to the south edge. It is part
of release 3.1 (section Derivative twc_top_8x2).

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
| 3.1 | the register port mended in the RTL (frozen at `afd4354`), and the derivative `twc_top_8x2`; the tile and both tops built and signed off from one `make release` | `e5378cc` | clean-10 | `make release-3.1` |

`make release-1.0` to `make release-3.1` check out the release's commit in
a work tree under `build/releases/` and run that commit's own `make release`
there (`-layout` targets stop after the layout). Each was rebuilt through its
layout from a fresh clone, and every routed DEF came out byte for byte as in
its release build (runs rebuild-1.0, rebuild-1.1, rebuild-2.0, rebuild-2.1.1,
rebuild-3.0 and rebuild-3.1). For release 2.1.1 the layout target also extracts the
routed top, because the ECO's plan times its taps on those parasitics, and
then makes the ECO. `make release-3.0-layout` took 4 minutes 51 seconds from
a fresh clone, and `make release-3.1-layout`, which builds the tile and both
tops, 4 minutes 44 seconds.

## Status

Release 3.1 comes from clean build clean-10: one uninterrupted `make release`
on a fresh clone of commit `e5378cc` with an empty build folder and an empty
home folder, in 143 minutes. It built the tile and both tops from
the RTL to GDS, proved both routed tops equal to their RTL, gave SIGNOFF PASS
for the tile (27 checks), the top (29) and the derivative
(30), and then, with the release bars, SIGNOFF PASS again for
the tile (29), the top (31) and the
derivative (31). The sign-off compares the lock only where
the locked limits' folder lies beside the checkout. A link to it was put
beside the clone while the top's first run was going, so the tile's and the
top's first runs give the lock as not applicable, and the derivative's run
and the three release runs passed it (`signoff lock` on main: LOCK PASS). Beside the release runs it
passed the own checks of both tops, among them the bench's probes of the
register port and their failing case, and it ended with the power breakdown,
the power in a window with no hits, the derivative's power against the
base's, and the views of both tops, written and read back. No step was run
by hand, and no file came from another commit. The pending list is empty
(there is no `tb/pending` or `signoff/pending`). Every figure below comes
from clean-10 unless the table says otherwise.

| exit criterion | result | run |
|---|---|---|
| SIGNOFF PASS at every level from one clean build, flat timing clean | tile 27 checks, top 29, derivative 30; with `--release` tile 29, top 31, derivative 31; flat timing of both tops passes in both modes at SS and FF, setup +47.6 ps at SS and hold +8.8 ps at FF in func at the base (own check) | clean-10 |
| register port: histogram read under hits, handshake across each reset, read data under a core reset, no access before the front end's reset | every access within 4 `cfg_clk` plus 30 `clk` cycles (longest 30.0 ns against 66.7 ns), every access after a register-port reset performed with its own data, the read data held for one `clk` period before every sampling edge, no core access before the master's first request (`port_resets` run, `make bench-probes`); release 3.0's RTL fails them (`make test-bench-probes`) | clean-10 |
| reset from X with register accesses | both resets at their minimum lengths, released in each order from X, then a read, a write and a read-back of `CAL_REFERENCE`: 0 unknown samples, 3 of 3 accesses, on both routed tops; fails with the core's `cfg_rst_n` synchroniser tied off | clean-10 |
| power goals of revision 3.0 (sign-off `goals`) | tile 3.626 mW against at most 6.2 mW, block 62.97 mW against at most 105 mW, on the workload at TT | clean-10 |
| clock gating: every gate clocks only for a hit or a write | all 265 gates of the routed tile pulse in exactly the cycles their rule allows; the check fails with one enable tied high, which the bench passes, and with one tied low (`make check-gating`, `make test-check-gating`) | clean-10 |
| planted faults of the gating | a rank enabled by the next rank's hit, a gate stuck shut, rank 28 gated and the tap registers gated each fail the tile bench, and a gated `csr_rdata` fails the top bench (sign-off `faults`) | clean-10 |
| flow's own proof | each routed top against its RTL, EQUIVALENT; fails on a planted gate | clean-10 |
| fixed latency and bit-exact output on RTL and on every netlist | the benches on the RTL (`bench`) and on the synthesized and routed netlists from random starts (`gatesim`), every output word checked against the reference, latency 28 cycles for every hit, at the tile and both tops | clean-10 |
| random starts | the top's resets run from 12 random starts and 64 power-ups at the minimum reset lengths, and the resets and saturated runs with the flag's define, all passing; six planted faults of the flag fail the saturated run | clean-10 |
| stage-balance and clone-list scripts | lowest arithmetic rank 628.9 ps against 490 ps; no cloned register, the unused spare flops listed | clean-10 |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and spare list of the tile, the top and the derivative, with a manifest for each top; every level's views load in a fresh session and match the routed levels at their ports within 5 ps | clean-10 |

RTL freeze was first declared at commit `e6391ee`, again at `4a986fb`, where
the damped step of release 1.1 entered the RTL, and for revision 3.0 at
`0444377`, with the power breakdown of release 2.1 (run power-1) as the
reason. It was declared again at `afd4354` for release 3.1, with the four
faults of the register port (review findings H1 to H4) as the reason. From
there on, an RTL change needs a reason from a report, a review or a failing
test. The outlines are fixed and locked: the tile die is 63.45 x
63.45 um (4,026 um2) and the top die 295.0 x 305.37 um (90,085 um2).

Release 3.1 against release 3.0 (clean-9 for 3.0, clean-10 for 3.1). The
tile did not change, and its routed DEF is clean-9's.

| figure | release 3.0 | release 3.1 |
|---|---|---|
| cells at synthesis, top | 5,626 | 6,894 |
| top's own cell area (sign-off) | 1,863.2 um2 | 2,185.6 um2 |
| wire, top (sign-off) | 344,105 um | 405,370 um |
| setup slack at SS, func (sign-off) | top +73.9 ps | top +80.3 ps |
| hold slack at FF (sign-off) | top +8.8 ps | top +8.8 ps |
| power, workload at TT (sign-off) | block 62.62 mW, the top's own 4.60 mW | block 62.97 mW, the top's own 4.94 mW |
| static IR drop, worst rail, top | 0.82% | 0.87% |
| flat insertion and skew at SS (own check) | 471.7 ps, 46.1 ps | 476.0 ps, 36.7 ps |
| SLVT share, top and block (own check) | 12.3%, 10.8% | 13.41%, 10.89% |
| longest register access outside resets | 367 `cfg_clk` cycles with a hit in every cycle | 4 `cfg_clk` plus 30 `clk` cycles (66.7 ns) by derivation, 30.0 ns measured |

The second histogram read costs most of the added cells and wire and about
0.35 mW. Its 160-to-1 mux reads the same 1,920 counter bits as the counting
read.

| item | state |
|---|---|
| tile, top and derivative, whole sign-off | closed, SIGNOFF PASS, also with the release bars (clean-10) |
| register port: histogram read held off by hits, the handshake across a register-port reset, the read data under a core reset, the core before the front end's reset | closed in the RTL (`afd4354`); review findings H1 to H4 with their tests, which fail on release 3.0's RTL (run port-1); the longest access is stated in the interface note |
| reset-from-X check with register accesses | closed; the check releases the resets in each order and reads, writes and reads back a register (finding H5, runs port-1 and clean-10) |
| interface note: the strobes ignored after a core reset, `cal_time`, a count of 0, `cfg_clk` stopping between accesses, `STATUS.collecting` after a clear, `reg_ack` at the start of a register-port reset | stated |
| power goals of revision 3.0 | met: tile 3.626 mW (goal 6.2), block 62.97 mW (goal 105); the goals stand in each level's sign-off configuration |
| plan of revision 3.0 and its review | specification section Clock gating; review findings P1 to P5 and Y1 to Y6 in `doc/design_review.rst`, each with its test or run |
| clock gating of the tile: hit-gated ranks 1 to 14, circular buffer for ranks 15 to 27, gated tile bus | closed; the gating check and the five planted faults (clean-9, runs gating-check-1 and faults-1); picture of the gates in `doc/images/twc_tile_gates.png` |
| gated register and bus units of the top | closed; both benches, coverage and mutants pass (clean-10) |
| leaf level of the tile's clock tree | the gates drive their registers directly, the tree is built on the root net and balances the delay behind each gate; group size of 24 registers from the sign-off's 60 ps clock-pin slew (runs gating-1 to gating-4) |
| `STATUS.saturated` in the RTL | closed; the `saturated` run on the RTL and both netlists, random starts, six planted faults, and the `STATUS` read after each reset on the routed top (`make check-status-reset`) |
| power breakdown before and after | integration notes section Consumption, run power-2 (`make power-breakdown`) |
| power with no hits | measured by simulation of each routed netlist for releases 2.1.1 and 3.0 (runs idle-1 and idle-2, `make power-idle`) |
| tap timing of an ECO plan on the built tree (finding M7) | closed; `make eco-tap-timing` gives run paths-1's 144.8 and 21.0 ps on release 2.1.1's rebuilt layout and fails on ideal clocks (run taps-1) |
| releases 1.0 to 3.1 buildable | `make release-1.0` to `make release-3.1`, each tried through its layout (runs rebuild-1.0 to rebuild-3.1) |
| own checks: scan shift, reset from X, insertion and skew, SLVT, stage balance, clones, flat timing, floorplan and scan, the bench's probes | pass on both tops (clean-10) |
| hand-off views of the tile and both tops, read back and compared at the ports | `make views`, `make views-8x2`, `doc/integration.rst` (clean-10) |

Open points and known weaknesses:

* The tile's clock-pin slew at TT is 54.0 ps against the sign-off's 60 ps.
  The gates drive their registers directly, so a gate of more than about 24
  registers, or a group spread over the tile, would break the limit (run
  gating-2 reached 75 ps with 31 registers). The group size is set in the
  RTL.
* The routed tile is at 59.5%, 0.5 points inside the 2% that the floorplan
  check allows around 58%. The hold repair's 8 ps margin and the circular
  buffer's mux took most of the room.
* The flat skew at SS is 36.7 ps (46.1 ps in release 3.0) against the
  100 ps limit. The tile's clock reaches its registers earlier than release
  2.1.1's, and the spine's registers behind their own gates spread around it.
* The second mutant draw at the top (`--seed 2`) catches 29 of 30 (the bar
  is 26) and 20 of 20, on release 3.0's RTL (run bench-7) and on the mended
  register port (run port-1). The survivor inverts the clock of one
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
* The top bench's eleven runs take 53 s in all on a quiet machine, by the
  sign-off's own count, over the 40 s above which it warns that gatesim and
  mutants run slow. Release 3.0's ten runs took 43 s by the same count, so
  the earlier figure of about 30 s was low. The `port_resets` run adds about
  10 s, most of it the core reset at every half `clk` cycle of a read with
  `cfg_clk` at its signed-off 10 ns, and register accesses set the floor of
  the others (runs bench-5 and port-1).
* The longest register access is derived, 26 `clk` cycles to the core's
  acknowledge and 4 `cfg_clk` edges after it, and the probes check the
  interface note's bound of 4 `cfg_clk` plus 30 `clk` cycles on every access
  of every run, but no run produces the worst case (a port access that waits
  behind an intercept read-modify-write, with metastability on both
  synchronisers). The longest measured is 30.0 ns against 66.7 ns (review
  H7).
* The probes of the register port look inside the design, which the
  sign-off's bench may not, so they run only in the project's own RTL runs
  (`make bench-probes`, CI and the own checks), not on the netlists.
* The power-up fault of the register port shows in about one power-up in
  sixteen, so the bench's case rests on 64 random power-ups, beside the
  reset-from-X check, which covers every power-up state at once (review
  H8). The filed register-port reset into a held read runs with `cfg_clk`
  at 2.3 ns to keep the run short (review H9).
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

`twc_top_8x2` is the top's RTL and routed tile in two rows of eight
tiles, for a strip slot of at most 590 x 160 um. It replaces two targets of
the requirements, the near-square 4 x 4 array and the base's outline, by the
slot, whose area its locked limits hold (`signoff/twc_top_8x2.limits.toml`).
Every other target stands as for the base. Its plan is the specification's
section "Derivative twc_top_8x2", reviewed in `doc/design_review.rst`
(findings S1 to S5, D1 to D3), and its integration notes are the section
"Derivative twc_top_8x2" of `doc/integration.rst`. The top's flow builds it
from its own settings (`flow/settings/twc_top_8x2.tcl`, `make derivative`,
or any top target with `TOP_LEVEL=twc_top_8x2`). It was first laid out on
release 3.0's RTL (run strip-2) and is part of release 3.1, with the mended
register port. The figures below come from clean-10, and the column for
strip-2 shows what the register port's second histogram read changed.

| target | limit | measured (clean-10) | strip-2 (release 3.0's RTL) |
|---|---|---|---|
| die area (slot) | 94,400 um2, within 590 x 160 um | 581.85 x 156.33 um, 90,961 um2 | the same |
| core clock, SS, setup | 0.891 ns | +70.1 ps (sign-off, extracted) | +109.4 ps |
| hold at FF | 0 ps | +9.2 ps (sign-off, extracted) | +9.8 ps |
| clock insertion, pin to any flop | 590 ps | 535.8 ps at SS, 390.7 at TT, 309.1 at FF, flat, both modes (own check) | 509.5, 367.7, 288.4 ps |
| clock skew | 100 ps | 79.0 ps at SS, 73.0 at TT, 69.6 at FF, flat, both modes (own check) | 55.4, 50.1, 47.6 ps |
| flat timing, func | setup and hold 0 ps | setup +47.6 ps at SS, hold +9.2 ps at FF (own check) | +47.6, +9.8 ps |
| flat timing, shift | setup and hold 0 ps | setup +4,237.2 ps at SS, hold +10.3 ps at FF (own check) | +4,308.9, +14.1 ps |
| static IR drop at the top | 2.0% | 0.93% (6.53 mV) | 0.93% |
| SLVT share | 28% of cells | tile 10.69%, top 11.29%, block 10.74% (own check) | top 9.91%, block 10.65% |
| plain channels | 12 um | 8.26 um wide | the same |
| routing layers | top to M7, M8 and M9 for power | M2 to M7, grid on M8 and M9 | the same |
| scan | 68 chains | 68 chains shifted with 0 wrong bits, spare flops included (own check) | the same |
| reset from X | no control output unknown | 0 unknown samples, 3 of 3 register accesses in each release order (own check) | 0, without accesses |
| clones and spares | listed, on their chains | no cloned register; 24 spare flops on chains; 24 spare groups, 288 cells, every spine point within 19.47 um of a group (own check) | the same |
| latency, throughput | 28 cycles, 256 hits per crossing | 28, 256 (sign-off bench) | the same |
| power, workload at TT | project goal 66 mW | 61.47 mW: the tiles 58.02 mW, the top's own 3.45 mW (62.97 mW for the base) | 61.22 mW |

| item | state |
|---|---|
| whole sign-off of `twc_top_8x2` | closed: SIGNOFF PASS, 30 checks, and with the release bars 31 (clean-10) |
| plan before the layout, its review | specification section and runs strip-plan-1; review S1 to S5 and D1 to D3 |
| floorplan and scan check on the slot, with its failing cases | passes on the placed and routed derivative; fails on an outline 160.65 um high and on `clk` on the west edge (`make own-checks-8x2`, and in CI) |
| own checks of the top on the derivative | pass, `make own-checks-8x2` (clean-10) |
| proof of the routed derivative against its RTL | EQUIVALENT, and NOT-EQUIVALENT with a planted gate (clean-10) |
| power by part against the base, workload and no hits | workload 61.47 mW against the base top's 62.97 mW (repeaters and buffers -1.58 mW, clock tree +0.05, the top's own logic +0.04); no hits 20.40 mW against 20.39 mW (`make power-8x2`, clean-10) |
| hand-off views in their own folder, read back, ports within 5 ps | `make views-8x2` into `build/handoff_twc_top_8x2` with its own manifest, the cell still `twc_top`; read back, 14,544 port checks at the derivative and 1,728 at the tile, none outside 5 ps (largest 1.93 ps at SS); its abstract fails the base top's pin sides on `clk` alone (clean-10) |
| release 3.1 from one clean build of the tile and both tops | closed (clean-10) |

Open points and known weaknesses of the derivative:

* The flat skew at SS is 79.0 ps against the limit of 100 ps, and the flat
  insertion 535.8 ps against 590 ps. With the register port's second
  histogram read in the spine, the tile clock pins spread over 61 ps on
  routed wires (460.9 to 521.9 ps at SS, 39.4 ps in strip-2) and the
  spine's own registers over 66 ps (459.3 to 525.3 ps, 26 ps in strip-2).
  The latest register is in tile 5 and the earliest a counter of the
  calibration loop. The tile clock pins already saw the edge 29 to 43 ps
  later than the plan estimated, with the tree's east half later than its
  west half (review finding S1). The tree was not reworked for release
  3.1.
* The top's delay chain stands at its tree's root near the spine's centre,
  so the `clk` pin's net runs about 74 um up the channel (review finding
  S2). Placing the chain beside the pin was proposed and not tried.
* No sign-off mode times `scan_en`, which reaches the west end's flops about
  1 ns after the east pin (review finding S3). The integration notes give
  the tester that settling time. No own check bounds it yet.
* The static IR drop of 0.93% is above the plan's estimate of about 0.83%,
  which scaled the base's drop (review finding S5).

## Targets and results

Figures come from run clean-10 (commit `e5378cc`), for the tile and the base
top. The derivative's are in its own section. The records are in
`runs/README.rst`.

| target | limit | measured |
|---|---|---|
| core clock, SS, setup | 0.891 ns | tile +47.6 ps, top +80.3 ps (sign-off, extracted) |
| hold at FF | 0 ps | tile +11.1 ps, top +8.8 ps (sign-off, extracted) |
| latency, input to output register | exactly 28 cycles | 28 min, 28 max (all benches) |
| throughput | 256 hits per crossing | 256 |
| clock insertion, pin to any flop | 590 ps | 476.0 ps at SS, 348.8 at TT, 276.7 at FF, flat, both modes (own check) |
| clock skew | 100 ps | 36.7 ps at SS, 39.0 at TT, 43.6 at FF, flat, both modes (own check) |
| SLVT share | 28% of cells | tile 10.69%, top 13.41%, block 10.89% (own check) |
| tile utilisation | 58% | 59.5% routed, spares included (own check) |
| outlines | tile 4,026 um2, top 90,085 um2 | 4,025.9 um2, 90,084.8 um2 |
| plain channels | 12 um | 8.26 um wide, 9.99 um tall |
| routing layers | tile M1 to M5, top to M7 | tile M2 to M5, top to M7 |
| static IR drop per rail | tile 1.0%, top 2.0% | tile 0.21%, top 0.87% |
| stage balance, each arithmetic rank | 490 ps (55%) | lowest rank 628.9 ps (own check) |
| cloned registers | on their chains, listed | none; 16 and 14 spare flops listed, each on a chain with its data input tied (own check) |
| spare cells | about 1% of each level's cell area | tile 0.96%, top 0.85% of the other cells; every point of the tile core within 14.42 um of a group (15.3 um planned), of the spine within 20.76 um (21.9 um); none used |
| cells | 40,000 a tile, 24,000 at the top (locked ceilings) | tile 9,895, top 6,894 at synthesis |
| power, workload at TT | goals of revision 3.0: tile 6.2 mW, block 105 mW | tile 3.626 mW, block 62.97 mW: 16 tiles of 3.626 mW and 4.94 mW in the top's own logic (sign-off) |
| flat timing, func | setup and hold 0 ps | setup +47.6 ps at SS, hold +8.8 ps at FF (own check) |
| flat timing, shift | setup and hold 0 ps | setup +4,486.4 ps at SS, hold +8.8 ps at FF (own check) |
| scan | four chains a tile, four at the top | 68 chains shifted with 0 wrong bits, spare flops included (own check) |
| reset from X | no control output unknown | 0 unknown samples at either level, and 3 of 3 register accesses at the top in each release order of the resets (own check) |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's unit tests, the sign-off command's function
checks (lock, design, bench, coverage and mutants) on the tile and the top,
the top bench's runs on the RTL with the probes of the register port,
the tile's flow through placement with its checks, the equivalence of the
stitched tile netlist with the RTL, the floorplan and scan check on the
stitched tile and the placed top with its failing case, the early
constraint checks of both levels, for which the tile is routed and its views
are written so that the top can be synthesized and placed, and for the
derivative its placement, its floorplan check with the failing cases of an
outline past the slot and of `clk` on the west edge, and its early sign-off
on the placed DEF. The two levels' function checks run side by side on 5
cores each, beside the rest. From a fresh clone of commit `511d050` (release
3.1's code) with an empty build folder and an empty home folder, `.ci/run`
passed in 15 minutes 12 seconds on an otherwise quiet machine (run ci-5).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the tile and both tops from RTL to GDS, the proof of each routed top against the RTL, the whole sign-off of the three levels (recording all figures in `runs/signoff.csv`), and the own checks of the base and the derivative |
| `make release` | the same, then the three sign-offs with the release bars beside the own checks, then `make power-breakdown`, `make power-idle`, `make power-8x2`, `make views` and `make views-8x2` |
| `make derivative`, `make derivative-pictures` | the derivative `twc_top_8x2` from RTL to GDS on the built tile (the same as `make top TOP_LEVEL=twc_top_8x2`), and its pictures in `doc/images` |
| `make release-1.0` to `make release-3.1` | those releases from their own commits, in work trees under `build/releases/` (`-layout` for the layout alone) |
| `make bench-probes`, `make test-bench-probes` | the top bench's runs on the RTL with the probes inside the register port (access time, the read data's window, no access before the master's first request), which the sign-off's bench may not have; the failing case runs them on release 3.0's RTL |
| `make views` | the hand-off views of the tile and the top in `build/handoff`, with their spare lists and a manifest, read back and compared at the ports (`make compare-views`) |
| `make views-8x2` | the same for the derivative `twc_top_8x2` and its tile in `build/handoff_twc_top_8x2`, with the cell still named `twc_top`. Its abstract must fail the base top's pin sides on `clk` alone (`make test-check-views-8x2`) |
| `make tile`, `make top` | each level from RTL to GDS, with its reports and pictures |
| `make pictures` | the layout pictures in `doc/images`, among them the tile's clock gates (`make tile-gate-picture`) and the spares (`make tile-spare-picture`, `make top-spare-picture`) |
| `make equivalence-top` | the routed top proved equal to the RTL (`make test-equivalence-top` shows a planted gate failing) |
| `make checks` | the project's own checks on the tile and the top (floorplan and scan with the spares, SLVT share, stage balance, clones, scan shift, reset from X with register accesses at the top, insertion and skew, flat timing) |
| `make checks-top` | the own checks that read the top, on the level that `TOP_LEVEL` selects (scan shift through all 68 chains, reset from X, flat timing and insertion, SLVT share, clones and spares, floorplan and scan placed and routed, `STATUS` after each reset), with the proof and its failing case |
| `make own-checks-8x2` | `make checks-top` on the derivative `twc_top_8x2`, logged in `build/checks/twc_top_8x2`, with the floorplan check's failing cases on an outline past the slot and on `clk` moved to the west edge (`make test-check-floorplan-slot`, `make test-check-floorplan-clock-edge`) |
| `make check-gating` | each clock gate's pulses on the routed tile against the hits and writes that its rule allows, on the bench's workload and bus runs (`make test-check-gating` ties one enable high and one low) |
| `make check-status-reset` | `STATUS` read after each reset on the routed top from random flop values (`make test-check-status-reset` ties the flag's reset off) |
| `make power-breakdown` | the TT power of the tile and the top split by cell kind, Vt and unit, from the sign-off runs of any built tree (`POWER_BUILD`) |
| `make power-idle` | the TT power of each level in a window with no hits, from a simulation of its routed netlist (`POWER_BUILD`), with the 16 tile copies side by side under `make -j` |
| `make power-8x2` | the power breakdown and no-hit power of the derivative `twc_top_8x2` in `build/power/twc_top_8x2`, and its difference from the base top by part (`make power-compare`), once both tops have been measured |
| `make eco-tap-timing` | the tap nets of release 2.1.1's fix timed on the built tree of its rebuilt layout (`make test-eco-tap-timing` runs it on ideal clocks, which must fail) |
| `make bench-random-start`, `make bench-random-start-saturated` | the top bench's resets run from twelve random starts and 64 power-ups with both resets at their minimum lengths, and with the flag's define the resets and `saturated` runs (`make test-bench-random-start` shows release 1.0's RTL failing, `make test-bench-saturated-rtl` six planted faults of the flag) |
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
