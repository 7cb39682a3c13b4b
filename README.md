# Furlong-ME

Furlong-ME matches binary keypoint descriptors between consecutive video
frames and estimates the homography between them by RANSAC, for the video
stabilization path of the SoC. It is one block, `furlong`, on ASAP7 at
1.0 GHz: sixteen copies of a hardened tile, `furlong_tile`, with two query
lanes and a fixed-point hypothesis engine each, nine SRAM macros, and the
top's own loader, correspondence builder, sampler and control. The pixel bus
from the ISP to the encoder passes through the block in exactly three
register stages.

![Routed top level](runs/furlong_eco.png)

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
every stage to GDS and views, and its ECO stage has now run once, on the
third route's database. Its setup, hold, clock skew and slew, IR drop,
routing, DRC and LVS are not met (`runs/furlong_eco.rst`). The ECO lowered
the setup and slew misses, but it left the port registers at the band's
east end late, so hold is worse there than on the third route
(`runs/furlong_route3.rst`), which also had fewer router violations and
LVS shorts.
The RTL is frozen (`runs/rtl_freeze.rst`); one later change moved only the
tile's assertions.

The tile's figures come from its passing sign-off run on the RTL of commit
b16edd7, whose layout is that of commit 5d817a6. The top's routed figures
come from its first ECO (flow of commit 1754830) on the routed database of
its third route (flow of commit 7589a27), from three sign-off runs on it,
split by check, and from the project's own checks. A global route stage run
again on the third route's tree database did not give that route's
figures, so a clean `make signoff` would not reproduce them exactly.
Bench figures come from the tile's sign-off run, which runs the whole bench.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk at SS, tile | 1.0 GHz, WNS >= 0 | +18.7 ps, routed and extracted | tile sign-off, b16edd7 |
| hold, tile at FF | >= 0 | +6.3 ps, routed and extracted | tile sign-off, b16edd7 |
| scan shift, tile | 100 MHz | setup +4.8 ns, hold +6.3 ps | tile sign-off, b16edd7 |
| core_clk at SS, top | 1.0 GHz, WNS >= 0 | -39.4 ps on 14 endpoints in func mode (scan data pins behind lockup latches, result collector, one pixel input); pixel outputs met, missed | top sign-off, ECO 1754830 |
| hold, top at FF | >= 0 | -70.2 ps on 480 endpoints (254 descriptor and 107 pixel stage 2 registers), none at a tile; -51.4 ps on 10 at SS, missed | top sign-off, ECO 1754830 |
| match_cycles | <= 4,200 | 4,155 | tile sign-off bench, b16edd7 |
| round_cycles (512 correspondences) | <= 2,400 | 2,384 | tile sign-off bench, b16edd7 |
| results bit-exact against the model | every word | every bench run passes, and the top's gate-level runs from four start states | tile sign-off bench; top gatesim, ECO 1754830 |
| mutants caught, top | 85% of 30, 70% of 20 | 86.7%, 80% | CI, dc797c5 |
| mutants caught, tile | 85% of 30, 70% of 20 | 86.7%, 80% | tile sign-off, b16edd7 |
| coverage, tile | 90% lines and branches | 99.7%, 99.6% | tile sign-off, b16edd7 |
| tile cells | about 28,000 (ceiling 56,000) | 47,208 synthesized, 50,234 placed | tile sign-off, b16edd7 |
| top's own cells | about 13,000 (ceiling 26,000) | 25,826 synthesized | synthesis, 7733c49 |
| utilization, tile | 58% | 57.5% routed | tile sign-off, b16edd7 |
| utilization, top band | 52% | 47.2% | layout targets, ECO 1754830, below the target |
| SLVT share | <= 28% | 2.9% top, 3.7% tile | layout targets, ECO 1754830 |
| clock, tile | slew <= 60 ps | 263 ps insertion, 45 ps skew, 40.7 ps slew | tile sign-off, 5d817a6 |
| clock, top | slew <= 60 ps, port registers within 50 ps | 662 ps mean insertion at SS (finish report), 123.6 ps slew at TT on 4 pins, port skew 95.1 ps on 240 registers, missed | top sign-off, ECO 1754830 |
| outline | about 1.2 tall by 1 wide | 490 x 576 um (1.18) | 7589a27 |
| pixel bus | exactly three stages | three stages in every bench run and on the final netlist (454 beats) | ECO 1754830 |
| DRC, LVS, tile | clean | 0 DRC, LVS clean | tile sign-off, 5d817a6 |
| DRC, LVS, top | clean | 68 router violations, 8 LVS shorts, DRC 2 markers of one rule beyond a stock block's, missed | top sign-off, ECO 1754830 |
| static IR drop | 0.5% tile, 1.5% top | 0.35% VDD, 0.21% VSS tile; top 1.64% VDD, missed, VSS within 1.5% | tile sign-off 5d817a6, top sign-off ECO 1754830 |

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
fail on a bad input. CI runs coverage at both levels. After the top's
first ECO, these sign-off checks pass: lock, design, size, structure,
crossings, placement, macros, grid, parasitics, corners, sdc, constrained,
exceptions, levels, equiv, rtl, gatesim and power. Scan shift through all
68 chains, the pixel bus and the four-state reset check pass on the top's
final netlist. No chain input of a tile misses hold in the sign-off run,
and in flat timing across both levels every hop between tiles passes; the
result hop from tile 0 into the band misses hold (design review B4).

Open, each listed in `signoff/pending` where `signoff` judges it:

- The top's ECO ends its detailed route with 68 router violations, at
  tile 8's edge, the west strip, the pixel column's ends and the channel
  between tile columns 3 and 4. LVS finds 8 shorts, VDD to VSS and a clock
  net among them. The DRC deck, on 580 of the die's 2,900 windows, finds 2
  markers of one rule that stock blocks do not break (M6 bends), at the
  first of those shorts.
- Hold misses by 70.2 ps at FF on 480 endpoints and by 51.4 ps at SS on
  10. At FF, 254 are descriptor port registers at the band's east end and
  107 are pixel stage 2 registers (up to 26.1 ps, from stage 1). The ECO
  split the clock nets at the east end that broke
  the slew limit, but their new wires are as long as the old, so those
  registers' clocks still come about 90 ps after the mean (240 port
  registers beyond the 50 ps limit), and the ECO's hold repair, which saw
  the new nets without wires, repaired too little. Setup misses by 39.4 ps
  on 14 endpoints in func mode: scan data pins behind lockup latches and
  result collector paths. The next step is to make these clock edits on
  the global routes, where every net has a wire estimate
  (`runs/furlong_eco.rst`).
- The top's static IR drop is 1.64% on VDD against its share of 1.5%,
  worst at the west strip's north end, where the strip's VDD straps meet
  no M8 strap towards the tiles; VSS is within it.
- 71 pins miss the 320 ps slew limit at SS (worst 505 ps), and 4 clock
  pins have up to 123.6 ps of slew at TT against 60.
- The top's band utilization is 47.2% against 52%, because the tiles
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
