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
`doc/design_review.rst`. The runs that decided something are recorded in
`runs/README.rst`.

## Status

Both levels are signed off: the whole sign-off run gives SIGNOFF PASS for the
tile (run tile-route-1) and for the top with its sixteen tiles (run
top-route-4), on commit `e6391ee`'s RTL, and the project's own checks pass on
the routed block.

RTL freeze is declared at commit `e6391ee`. From there on, an RTL change needs
a reason from a report, a review or a failing test. The outlines are fixed:
the tile die is 63.45 x 63.45 um (4,026 um2) and the top die 295.0 x 305.37 um
(90,085 um2).

| item | state |
|---|---|
| tile, RTL to GDS and whole sign-off | closed, SIGNOFF PASS (run tile-route-1, repeated on `e6391ee`) |
| top, RTL to GDS | closed (run top-route-3) |
| top, whole sign-off | closed, SIGNOFF PASS (run top-route-4) |
| testbenches on RTL and both netlists, coverage and mutants | closed at both levels (runs tile-route-1, top-route-3) |
| own checks: scan shift, reset from X, insertion and skew, SLVT, stage balance, clones | pass (runs tile-route-1, top-route-3) |
| flat timing across the hierarchy | passes in both modes at SS and FF (run top-route-3, own check) |
| RTL freeze and outlines | declared at `e6391ee` |

## Targets and results

Figures name the run that produced them; the records are in
`runs/README.rst`. They come from commit `e6391ee` and the runs on it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS, setup | 0.891 ns | tile +22.2 ps, top +112.7 ps (sign-off, extracted) | tile-route-1, top-route-3 |
| hold at FF | 0 ps | tile +7.1 ps, top +5.4 ps (sign-off, extracted) | tile-route-1, top-route-3 |
| latency, input to output register | exactly 28 cycles | 28 min, 28 max (both benches) | tile-route-1, top-route-3 |
| throughput | 256 hits per crossing | 256 | top-route-3 |
| clock insertion, pin to any flop | 590 ps | 514.0 ps at SS on the flat design | top-route-3 (own check) |
| clock skew | 100 ps | 81.4 ps at SS on the flat design | top-route-3 (own check) |
| SLVT share | 28% of cells | tile 5.7%, top 22.1%, block 6.9% | top-route-3 (own check) |
| tile utilisation | 58% | 58.1% | tile-route-1 |
| plain channels | 12 um | 8.26 um wide, 9.99 um tall | top-route-3 |
| routing layers | tile M1 to M5, top to M7 | tile M2 to M5, top to M7 | tile-route-1, top-route-3 |
| static IR drop per rail | tile 1.0%, top 2.0% | tile 0.28%, top 1.60% | tile-route-1, top-route-4 |
| stage balance, each arithmetic rank | 490 ps (55%) | lowest rank 645.8 ps | own check on the routed tile |
| cells | 40,000 a tile, 24,000 at the top (locked ceilings) | tile 9,884, top 5,971 at synthesis; 164,030 in both levels | tile-route-1, top-route-3 |
| power, workload at TT | none | 119.5 mW | top-route-4 |
| flat timing, func | setup and hold 0 ps | setup +22.2 ps at SS, hold +5.4 ps at FF | top-route-3 (own check) |
| flat timing, shift | setup and hold 0 ps | setup +4,469 ps at SS, hold +5.4 ps at FF | top-route-3 (own check) |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's unit tests, the sign-off command's function
checks on both levels (design, bench, coverage and mutants at the tile;
design, bench and mutants at the top), the tile's flow through placement with
its checks, the equivalence of the stitched tile netlist with the RTL, the
floorplan and scan target check with its failing case, and the early
constraint checks of both levels. It takes about 40 minutes on 15 cores,
mostly the top's mutants, which repeat a 104 s bench some fifty times.

Other targets:

| target | what it does |
|---|---|
| `make tile` | the tile from RTL to GDS, with its reports and pictures |
| `make top` | the top from the tile's views to GDS, with its reports, pictures and bump feed points |
| `make checks` | the project's own checks (SLVT share, stage balance, clones, scan shift, reset from X, insertion and skew, flat timing) |
| `make test-checks` | each own check on the input that it must reject |

Each stage saves a database and is redone only when the content of its inputs
changes.

The project needs the sign-off command `signoff`, which judges both levels
(`signoff/twc_tile.toml`, `signoff/twc_top.toml`). Only its SIGNOFF PASS counts
as signed off. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in `tools/README.rst`.
