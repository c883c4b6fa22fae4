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
times.

![routed top with its sixteen tiles](doc/images/twc_top_routed.png)

The specification is `doc/specification.rst`, the ports, registers and
ordering rules are in `doc/interface.rst`, and the review of the plan is in
`doc/design_review.rst`. How to place and use the block in a chip is in
`doc/integration.rst`. The runs that decided something are recorded in
`runs/README.rst`.

## Status

Release 1.0 is the commit that carries this README. It is signed off from one
clean build: `make release` on a fresh clone of commit `e06d1cf` with an empty
build folder (run clean-3) built the tile and the top from RTL to GDS, gave
SIGNOFF PASS for the tile and for the top with its sixteen tiles, passed the
project's own checks, passed both levels again with the release bars
(`signoff run --release`), and wrote and read back the hand-off views. Later
commits change documents only. The pending list is empty (there is no
`signoff/pending`). Every figure below comes from that run unless the table
says otherwise.

| exit criterion | result | run |
|---|---|---|
| SIGNOFF PASS for the tile and the top from one clean build, flat timing clean | tile 27 checks, top 29 checks; with `--release` 28 and 30, the figures compared with `runs/signoff.csv`; flat timing passes in both modes at SS and FF | clean-3 |
| fixed latency and bit-exact output on RTL and on both netlists | both benches on the RTL (`bench`) and on the synthesized and routed netlists from three random starts and all ones (`gatesim`), every output word checked against the reference, latency 28 cycles for every hit | clean-3 |
| stage-balance and clone-list scripts | lowest arithmetic rank 633.4 ps against 490 ps; no cloned register | clean-3 |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, with a manifest; the top's views load in a fresh session | clean-3 |

RTL freeze is declared at commit `e6391ee`. From there on, an RTL change needs
a reason from a report, a review or a failing test. The outlines are fixed and
locked: the tile die is 63.45 x 63.45 um (4,026 um2) and the top die 295.0 x
305.37 um (90,085 um2).

| item | state |
|---|---|
| tile, RTL to GDS and whole sign-off | closed, SIGNOFF PASS, also with the release bars (clean-3) |
| top, RTL to GDS and whole sign-off | closed, SIGNOFF PASS, 29 checks, also with the release bars (clean-3) |
| testbenches on RTL and both netlists, coverage and mutants | closed at both levels (clean-3) |
| own checks: scan shift, reset from X, insertion and skew, SLVT, stage balance, clones | pass (clean-3) |
| flat timing across the hierarchy | passes in both modes at SS and FF (clean-3, own check) |
| figures repeat between builds | flat clock figures equal in four builds of the same layout code (top-route-5, clean-1, clean-2, clean-3), sign-off slack, skew and IR figures equal in the three clean builds |
| hand-off views and integration notes | `make views`, `doc/integration.rst` (clean-3) |
| RTL freeze and outlines | declared at `e6391ee`, outlines in the locked limits |

Open points and known weaknesses:

* An RTL assertion of the tile bus hub (`select_one_hot`) is not held off
  until the first reset. It was seen to fire at time 0 in a bench run of the
  RTL from random register values. The sign-off's RTL runs pass, and its
  netlist runs from random starts carry no assertions, so no sign-off run
  fails on it. The RTL is frozen and the assertion is left as it is.
* Which client wins when the register port and a calibration update arrive at
  the arbiter in the same cycle cannot be seen at the pins. The bench checks
  only that the outcome is one that the interface note allows.
* The top's eight bench runs took 30 s together on a quiet machine and 42 s
  with a layout running beside them, against the 40 s that the sign-off
  command asks for.

## Targets and results

Figures come from run clean-3 (commit `e06d1cf`) unless named otherwise.
The records are in `runs/README.rst`.

| target | limit | measured |
|---|---|---|
| core clock, SS, setup | 0.891 ns | tile +22.2 ps, top +36.2 ps (sign-off, extracted) |
| hold at FF | 0 ps | tile +7.1 ps, top +6.3 ps (sign-off, extracted) |
| latency, input to output register | exactly 28 cycles | 28 min, 28 max (both benches) |
| throughput | 256 hits per crossing | 256 |
| clock insertion, pin to any flop | 590 ps | 496.0 ps at SS, 356.1 at TT, 277.3 at FF, flat, both modes (own check) |
| clock skew | 100 ps | 29.2 ps at SS, 34.4 at TT, 37.3 at FF, flat, both modes (own check) |
| SLVT share | 28% of cells | tile 5.7%, top 19.5%, block 6.7% (own check) |
| tile utilisation | 58% | 58.1% |
| outlines | tile 4,026 um2, top 90,085 um2 | 4,025.9 um2, 90,084.8 um2 |
| plain channels | 12 um | 8.26 um wide, 9.99 um tall |
| routing layers | tile M1 to M5, top to M7 | tile M2 to M5, top to M7 |
| static IR drop per rail | tile 1.0%, top 2.0% | tile 0.28%, top 1.60% |
| stage balance, each arithmetic rank | 490 ps (55%) | lowest rank 633.4 ps (own check) |
| cloned registers | on their chains, listed | none (own check) |
| cells | 40,000 a tile, 24,000 at the top (locked ceilings) | tile 9,884, top 5,971 at synthesis; 164,030 in both levels |
| power, workload at TT | none | 119.1 mW |
| flat timing, func | setup and hold 0 ps | setup +22.2 ps at SS, hold +6.3 ps at FF (own check) |
| flat timing, shift | setup and hold 0 ps | setup +4,492.9 ps at SS, hold +6.3 ps at FF (own check) |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's unit tests, the sign-off command's function
checks on both levels (lock, design, bench, coverage and mutants), the tile's
flow through placement with its checks, the equivalence of the stitched tile
netlist with the RTL, the floorplan and scan target check with its failing
case, and the early constraint checks of both levels, for which the tile is
routed and its views are written so that the top can be synthesized. From a
fresh clone with an empty build folder and an empty home folder, `.ci/run`
took 12 minutes 53 seconds on this machine's 15 cores (commit `20e6d2a`, with
four threads of another build's checks running beside it).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, the whole sign-off of each (recording its figures in `runs/signoff.csv`), and the own checks |
| `make release` | `make signoff`, then both levels' sign-off with the release bars, then `make views` |
| `make views` | the hand-off views of both levels in `build/handoff`, with a manifest, and the read-back of the top's views |
| `make tile` | the tile from RTL to GDS, with its reports and pictures |
| `make top` | the top from the tile's views to GDS, with its reports, pictures and bump feed points |
| `make checks` | the project's own checks (SLVT share, stage balance, clones, scan shift, reset from X, insertion and skew, flat timing) |
| `make test-checks`, `make test-check-views` | each own check on the input that it must reject |

Each stage saves a database and is redone only when the content of its inputs
changes.

The project needs the sign-off command `signoff`, which judges both levels
(`signoff/twc_tile.toml`, `signoff/twc_top.toml`). Only its SIGNOFF PASS counts
as signed off. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in `tools/README.rst`.
