# Furlong-ME

Furlong-ME matches binary keypoint descriptors between consecutive video
frames and estimates the homography between them by RANSAC, for the video
stabilization path of the SoC. It is one block, `furlong`, on ASAP7 at
1.0 GHz: sixteen copies of a hardened tile, `furlong_tile`, with two query
lanes and a fixed-point hypothesis engine each, nine SRAM macros, and the
top's own loader, correspondence builder, sampler and control. The pixel bus
from the ISP to the encoder passes through the block in exactly three
register stages.

![Routed top level](runs/furlong_route4.png)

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
every stage to GDS and views. Its fourth layout, rebuilt from the
floorplan with the clock tree mended on the global routes and the power
grid's M8 joined across the strips, passes the IR drop check and halves the
port skew and hold misses of the first ECO, but its setup, hold, clock skew
and slew, routing, DRC and LVS are not met (`runs/furlong_route4.rst`).
A fifth layout, with the scan chains stitched again after placement, routed
with far fewer violations, but a fault in that stitch rewired five
functional pins, so its netlist fails equivalence and its figures are not
used below (`runs/furlong_route5.rst`). The fault is fixed and the stitch
now checks every other pin's source, but the top has not been rebuilt to
the end with the fix.
The RTL is frozen (`runs/rtl_freeze.rst`); one later change moved only the
tile's assertions.

The tile's figures come from its passing sign-off run on the RTL of commit
b16edd7, whose layout is that of commit 5d817a6. The top's routed figures
come from its fourth layout, built from the floorplan to views with the
flow of commit 5eef8ef, from three sign-off runs on it, split by check, and
from the project's own checks. The flow has changed since that run (power
grid, scan stitching and ECO hold margin), and no layout with a correct
netlist has been built with the new flow. The global route stage has not repeated
exactly between runs of the same inputs, so a clean `make signoff` may not
reproduce these figures exactly.
Bench figures come from the tile's sign-off run, which runs the whole bench.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk at SS, tile | 1.0 GHz, WNS >= 0 | +18.7 ps, routed and extracted | tile sign-off, b16edd7 |
| hold, tile at FF | >= 0 | +6.3 ps, routed and extracted | tile sign-off, b16edd7 |
| scan shift, tile | 100 MHz | setup +4.8 ns, hold +6.3 ps | tile sign-off, b16edd7 |
| core_clk at SS, top | 1.0 GHz, WNS >= 0 | -54.7 ps on 3 endpoints in func mode (scan data pins behind lockup latches); pixel outputs met, missed | top sign-off, fourth layout 5eef8ef |
| hold, top at FF | >= 0 | -36.9 ps on 235 endpoints (102 pixel stage 2 registers up to 19.9 ps, 5 descriptor port registers), none at a tile or SRAM; -13.4 ps on 2 at SS, missed | top sign-off, fourth layout 5eef8ef |
| match_cycles | <= 4,200 | 4,155 | tile sign-off bench, b16edd7 |
| round_cycles (512 correspondences) | <= 2,400 | 2,384 | tile sign-off bench, b16edd7 |
| results bit-exact against the model | every word | every bench run passes, and the top's gate-level runs from four start states | tile sign-off bench; top gatesim, fourth layout 5eef8ef |
| mutants caught, top | 85% of 30, 70% of 20 | 86.7%, 80% | CI, dc797c5 |
| mutants caught, tile | 85% of 30, 70% of 20 | 86.7%, 80% | tile sign-off, b16edd7 |
| coverage, tile | 90% lines and branches | 99.7%, 99.6% | tile sign-off, b16edd7 |
| tile cells | about 28,000 (ceiling 56,000) | 47,208 synthesized, 50,234 placed | tile sign-off, b16edd7 |
| top's own cells | about 13,000 (ceiling 26,000) | 25,826 synthesized | synthesis, 7733c49 |
| utilization, tile | 58% | 57.5% routed | tile sign-off, b16edd7 |
| utilization, top band | 52% | 47.1% | layout targets, fourth layout 5eef8ef, below the target |
| SLVT share | <= 28% | 3.0% top, 3.7% tile | layout targets, fourth layout 5eef8ef |
| clock, tile | slew <= 60 ps | 263 ps insertion, 45 ps skew, 40.7 ps slew | tile sign-off, 5d817a6 |
| clock, top | slew <= 60 ps, port registers within 50 ps | 649 ps mean insertion at SS (finish report), clock pin slew at TT met, 21 pins over 60 ps at SS (own check), port skew 76.0 ps on 24 registers, missed | top sign-off and layout targets, fourth layout 5eef8ef |
| outline | about 1.2 tall by 1 wide | 490 x 576 um (1.18) | 7589a27 |
| pixel bus | exactly three stages | three stages in every bench run and on the final netlist (454 beats) | fourth layout 5eef8ef |
| DRC, LVS, tile | clean | 0 DRC, LVS clean | tile sign-off, 5d817a6 |
| DRC, LVS, top | clean | 73 router violations, 8 LVS shorts, DRC 85 markers in 3 rules beyond a stock block's (74 of them M8 spacing at the power grid's new M8 pieces), missed | top sign-off, fourth layout 5eef8ef |
| static IR drop | 0.5% tile, 1.5% top | 0.35% VDD, 0.21% VSS tile; top 1.49% VDD, 1.03% VSS | tile sign-off 5d817a6, top sign-off fourth layout 5eef8ef |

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
fail on a bad input. CI runs coverage at both levels. On the top's fourth
layout these sign-off checks pass: lock, design, size, structure,
crossings, placement, macros, grid, parasitics, corners, sdc, constrained,
exceptions, levels, equiv, rtl, gatesim, power and ir. Scan shift through
all 68 chains, the pixel bus and the four-state reset check pass on the
top's final netlist. No chain input of a tile misses hold in the sign-off
run, and in flat timing across both levels every one of the 32 chain hops
passes at SS and FF, the result hops into the band included (design
review B4).

Open, each listed in `signoff/pending` where `signoff` judges it:

- The top has to be rebuilt to the end with the fixed scan stitch. On the
  fifth layout, whose netlist failed equivalence through that fault, the
  router left 25 violations instead of 73 (none at the channel mouth),
  LVS found 4 signal shorts and no supply short, DRC one marker (85
  before, the M8 spacing markers gone with the fixed grid), port skew was
  met, hold missed by 37.0 ps at FF on 54 endpoints and setup
  by 19.9 ps on 2. 21 of those hold misses capture through clock nets that
  the ECO split, whose wires its hold repair could not see
  (`runs/furlong_route5.rst`).

- The top's ECO ends its detailed route with 73 router violations, at the
  mouth of the channel between tile columns 3 and 4 beside the band, the
  west strip beside tile 12, the pixel column's ends, tile 8's edge and
  two SRAM pins, where the global routes overflow (252 at the end of the
  global route stage). LVS finds 8 shorts, VDD to VSS and a clock net
  among them. The DRC deck, on 580 of the die's 2,900 windows, finds 85
markers in three rules that stock blocks do not break: 11 at the router's
shorts beside the band, and 74 of M8 spacing, where pieces of M8 that
join the strips to the tiles' straps stand 19 nm from straps of their own
rail. The power grid script has since been changed to keep those pieces
clear, but the top has not been rebuilt with it.
- Hold misses by 36.9 ps at FF on 235 endpoints and by 13.4 ps at SS on 2.
  At FF, 102 are pixel stage 2 registers (up to 19.9 ps) and only 5 are
  descriptor port registers, since the clock nets at the band's east end
  are now mended on the global routes. The ECO's hold repair met every
  path on its own parasitics, on which its split clock nets and new nets
  had no wires. Setup misses by 54.7 ps on 3 scan data pins behind lockup
  latches, whose scan hops cross the band.
- 24 port registers are up to 76.0 ps from the mean against 50 ps at SS,
  and 21 clock pins have up to 181.5 ps of slew at SS against 60, the
  worst behind a clock net that the router shorted. 82 pins miss the
  320 ps slew limit at SS (worst 485 ps).
- The top's static IR drop on VDD (1.49%) passes its 1.5% share by 0.01
  point, so a later change to the band's grid or power must be checked
  against it.
- The top's band utilization is 47.1% against 52%, because the tiles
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
