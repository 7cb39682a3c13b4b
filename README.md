# Furlong-ME

Furlong-ME matches binary keypoint descriptors between consecutive video
frames and estimates the homography between them by RANSAC, for the video
stabilization path of the SoC. It is one block, `furlong`, on ASAP7 at
1.0 GHz: sixteen copies of a hardened tile, `furlong_tile`, with two query
lanes and a fixed-point hypothesis engine each, nine SRAM macros, and the
top's own loader, correspondence builder, sampler and control. The pixel bus
from the ISP to the encoder passes through the block in exactly three
register stages.

![Routed top level](runs/furlong_route7.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The flow is described in
[doc/flow.rst](doc/flow.rst) and the top's floorplan in
[doc/floorplan.rst](doc/floorplan.rst). The runs and their records are in
[runs/](runs/index.rst).

## Status

The design is **not signed off**. The tile is signed off: its whole
`signoff run` gives SIGNOFF PASS on the routed tile, again on the RTL of
commit b16edd7 (`runs/furlong_tile_signoff.rst`). The top goes through
every stage to GDS and views. Its seventh layout, rebuilt from the
floorplan, meets setup and hold at every corner in both modes, passes LVS,
DRC on the windows that the deck samples and IR drop, and its netlist
passes equivalence, the RTL and gate-level runs and power. It still misses
routing (10 router violations in the west strip), port skew (27 registers
at SS) and clock pin slew at TT (4 pins on one leaf net), and slew at SS
(6 pins) and TT (1 pin) (`runs/furlong_route7.rst`). One whole
`signoff run` of the top on that layout gives SIGNOFF OPEN with 26 checks
passed, coverage and mutants among them, and routing, clocks, electrical
and the record open (`runs/furlong_mend.rst`). A mend stage that routes
only the nets of its own last edits (`make ... TOP_MEND=1`) brought the
port skew and clock slew within the limits and the flat hold to +3.4 ps,
but left 224 corner spacing violations, so the flow leaves it out for now.
The RTL is frozen (`runs/rtl_freeze.rst`); one later change moved only the
tile's assertions.

The tile's figures come from its passing sign-off run on the RTL of commit
b16edd7, whose layout is that of commit 5d817a6. The top's routed figures
come from its seventh layout, built from the floorplan to the detailed
route with the flow of commit 12ef28b, the ECO of da6e26b, the Vt ECO of
9b9d63f and the finish of 5d554f7, from three sign-off runs on it, split
by check, from one whole sign-off run on it, and from the project's own
checks. Commit 1554a38 rebuilt that finish from the same ECO database
with the Vt ECO reading its input by name, and the Vt ECO made the same
18 swaps (+7.3 ps setup, +0.3 ps hold). The mend trial's figures come
from commit f5b0711; commit db2d915 reorganized the mend's DEF helper,
whose output on that run's files stays byte for byte the same, and later
commits change records only. The global route stage has not repeated
exactly between runs of the same inputs, so a clean `make signoff` may not
reproduce these figures
exactly.
Bench figures come from the tile's sign-off run, which runs the whole bench.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk at SS, tile | 1.0 GHz, WNS >= 0 | +18.7 ps, routed and extracted | tile sign-off, b16edd7 |
| hold, tile at FF | >= 0 | +6.3 ps, routed and extracted | tile sign-off, b16edd7 |
| scan shift, tile | 100 MHz | setup +4.8 ns, hold +6.3 ps | tile sign-off, b16edd7 |
| core_clk at SS, top | 1.0 GHz, WNS >= 0 | +8.9 ps in func mode, +646.4 ps in shift mode, routed and extracted; met at TT and FF too | top sign-off, seventh layout 5d554f7 |
| hold, top at FF | >= 0 | +0.3 ps in both modes; +5.6 ps at TT, +17.3 ps at SS | top sign-off, seventh layout 5d554f7 |
| match_cycles | <= 4,200 | 4,155 | tile sign-off bench, b16edd7 |
| round_cycles (512 correspondences) | <= 2,400 | 2,384 | tile sign-off bench, b16edd7 |
| results bit-exact against the model | every word | every bench run passes, and the top's gate-level runs from four start states | tile sign-off bench; top gatesim, seventh layout 5d554f7 |
| mutants caught, top | 85% of 30, 70% of 20 | 86.7%, 80% | CI, dc797c5 |
| mutants caught, tile | 85% of 30, 70% of 20 | 86.7%, 80% | tile sign-off, b16edd7 |
| coverage, tile | 90% lines and branches | 99.7%, 99.6% | tile sign-off, b16edd7 |
| tile cells | about 28,000 (ceiling 56,000) | 47,208 synthesized, 50,234 placed | tile sign-off, b16edd7 |
| top's own cells | about 13,000 (ceiling 26,000) | 25,826 synthesized | synthesis, 7733c49 |
| utilization, tile | 58% | 57.5% routed | tile sign-off, b16edd7 |
| utilization, top band | 52% | 48.3% | layout targets, seventh layout 5d554f7, within the check's 5 points but below the target |
| SLVT share | <= 28% | 4.0% top, 3.7% tile | layout targets, seventh layout 5d554f7 |
| clock, tile | slew <= 60 ps | 263 ps insertion, 45 ps skew, 40.7 ps slew | tile sign-off, 5d817a6 |
| clock, top | slew <= 60 ps, port registers within 50 ps | 656.8 ps mean insertion at SS; clock pin slew 82.0 ps at TT on 4 registers of one leaf net (sign-off), and 53 clock tree pins over 60 ps at SS (own check, worst 320.4 ps at a buffer that the ECO split off); port skew 66.5 ps at SS on 27 registers, missed | top sign-off and layout targets, seventh layout 5d554f7 |
| outline | about 1.2 tall by 1 wide | 490 x 576 um (1.18) | 7589a27 |
| pixel bus | exactly three stages | three stages in every bench run and on the final netlist (454 beats) | seventh layout 5d554f7 |
| DRC, LVS, tile | clean | 0 DRC, LVS clean | tile sign-off, 5d817a6 |
| DRC, LVS, top | clean | DRC no marker on the 580 windows that the deck samples, LVS clean; 10 router violations in the west strip, missed | top sign-off, seventh layout 5d554f7 |
| static IR drop | 0.5% tile, 1.5% top | 0.35% VDD, 0.21% VSS tile; top 1.365% VDD, 1.037% VSS | tile sign-off 5d817a6, top sign-off seventh layout 5d554f7 |

RTL freeze is declared at commit 7733c49. The measured cell areas are
7,177.6 um2 for the tile, 6,308 um2 for the top's own cells and 15,385 um2
for the nine SRAMs. The outline that they and the utilization targets give
is a tile of 110.484 x 118.260 um (core 108.324 x 116.100 um), a band of
490.158 x 90.456 um, and a die of 490.158 x 576.450 um (282,552 um2), set by
the tile columns rather than by the band's 52% (`runs/rtl_freeze.rst`).
After the freeze, commit b16edd7 made the tile's sequencing assertions wait
for its first reset, because the top's gate-level runs failed on them from
their power-up state. Synthesis does not read that code, and the tile's
netlist is unchanged.

## Closed and open

Closed: the specification, interface and review table; the reference
model and its cases; the whole RTL at full size with `QUERY_LANES` = 2, now
frozen; the self-checking bench; constraints of both levels in both modes;
every flow stage of both levels from synthesis to GDS and views; the tile's
sign-off; the floorplan check and the placement checks of CI, each seen to
fail on a bad input. CI runs coverage at both levels. On the top's seventh
layout these sign-off checks pass: lock, design, size, structure,
crossings, placement, macros, grid, parasitics, corners, slack, sdc,
constrained, exceptions, levels, equiv, rtl, gatesim, power, ir and lvs,
and DRC on the windows that it samples, and in its one whole sign-off run
also bench, coverage and mutants. Scan shift through all 68 chains,
the pixel bus and the four-state reset check pass on the top's final
netlist. In flat timing across both levels (each level's final netlist and
SPEF) setup is met in func and shift mode at SS and FF, and hold at SS.

Open, each listed in `signoff/pending` where `signoff` judges it:

- The ECO's detailed route ends with 10 router violations, all where the
  west strip's nets reach the west-edge pins of tiles 11, 12 and 4: five
  shorts of one stream bit into tile 11 and five spacing and end-of-line
  errors at the tile edge. Sign-off's own short check and LVS find no
  short there (`runs/furlong_route7.rst`).
- 27 port registers are up to 66.5 ps from the mean at SS against 50 ps
  (the worst a descriptor input register), 78 at TT and 169 at FF; and 4
  clock pins on one leaf net see 82.0 ps of slew at TT against 60 ps. The
  ECO chooses its clock edits on the route before it, and its own route
  changes the clock wires again. The project's own clock check finds 53
  clock tree pins over 60 ps at SS, the worst 320.4 ps at the input of a
  buffer that the ECO split off a level-1 net, and a register skew of
  206.9 ps.
- 6 pins miss the 320 ps slew limit at SS (worst 381.2 ps) and 1 at TT, on
  the stream source's data inputs. They are long nets that the router took
  round the descriptor SRAMs; repair on extracted parasitics buffers them
  without a gain, because the extracted wire stays on the old net.
- The mend (`TOP_MEND=1`) routes the nets of its own edits in a scratch
  session with every other net held as special wiring. That router does
  not appear to check corner spacing against the held wires: on the
  seventh layout it left 224 corner spacing violations that sign-off's
  routing check and DRC found (`runs/furlong_mend.rst`).
- Hold at FF is met by 0.3 ps only in sign-off, on a pixel bit into its
  stage 1 flop. Flat timing across both levels misses hold at FF by 1.6 ps
  on the result hop from tile 2 to tile 1, whose clock pins the tree lands
  25 ps apart at FF; the other 31 hops pass (design review B4).
- The top's band utilization is 48.3% against 52%, because the tiles
  set the outline.
- The tile is 47,208 cells against an estimate of 28,000, mostly in the
  hypothesis engine (about 30,000 against 16,500). One query lane would come
  nearer 28,000 but breaks the 4,200-cycle matching goal, so two are kept
  (`runs/synthesis_cell_counts.rst`). The larger tile makes the die
  490 x 576 um and leaves the top's band below 52%.
- Synthesis merges the sixteen per-tile reset registers into one.
- Four of 30 and four of 20 mutants survive at each level;
  `runs/mutants.rst` gives a reading of each, which no proof has confirmed.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff lock`, the bench and mutant checks of both levels, the
tile's flow through global placement with the placement checks, the early
sign-off of both levels and the floorplan check. `make signoff` builds both
levels to GDS with their views, runs the whole sign-off of each and the
project's own checks.
`python3 model/gen_cases.py` rewrites the bench's cases in `tests/cases/`
from the reference model, and `python3 model/test_model.py` runs the
model's own tests.

The project needs these tools, as installed on the chip machine image:

| tool | use |
| --- | --- |
| `signoff` (1.6d) | the project's sign-off: bench, coverage, mutants, equivalence, timing, layout, DRC and LVS; only `SIGNOFF PASS` is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | synthesis |
| OpenROAD | floorplan, power grid, placement, clock tree, routing, extraction and views |
| Yosys with `read_slang` | synthesis and RTL reading |
| Verilator 5 | the bench, through `signoff` |
| Python 3.11 | the reference model and the case generator (standard library only) |
| KLayout | GDS from the routed DEF, and the layout pictures in `runs/` |

The build folder `build/` is created by the Makefile. Every stage depends on
a stamp that hashes its inputs, so a stage is redone when their content
changes.
