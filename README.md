# Furlong-ME

Furlong-ME matches binary keypoint descriptors between consecutive video
frames and estimates the homography between them by RANSAC, for the video
stabilization path of the SoC. It is one block, `furlong`, on ASAP7 at
1.0 GHz: sixteen copies of a hardened tile, `furlong_tile`, with two query
lanes and a fixed-point hypothesis engine each, nine SRAM macros, and the
top's own loader, correspondence builder, sampler and control. The pixel bus
from the ISP to the encoder passes through the block in exactly three
register stages.

![Routed top level](runs/furlong_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The flow is described in
[doc/flow.rst](doc/flow.rst) and the top's floorplan in
[doc/floorplan.rst](doc/floorplan.rst). The runs and their records are in
[runs/](runs/index.rst).

## Status

The design is **not signed off**. The tile is signed off: its whole
`signoff run` gives SIGNOFF PASS on the routed tile
(`runs/furlong_tile_signoff.rst`). The top goes through every stage to GDS
and views, but its detailed route ends with 452 router violations, most of
them shorts to the tiles' obstruction near the tile edges, so it is not
clean (`runs/furlong_route.rst`). The RTL is frozen (`runs/rtl_freeze.rst`).

The tile's figures come from its passing sign-off run at commit 5d817a6. The
top's routed figures come from its sign-off runs on the routed top of
commit 066351a, without the DRC deck, and from the layout target check. Bench figures come from the
tile's sign-off run, which runs the whole bench.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk at SS, tile | 1.0 GHz, WNS >= 0 | +18.7 ps, routed and extracted | tile sign-off, 5d817a6 |
| hold, tile at FF | >= 0 | +6.3 ps, routed and extracted | tile sign-off, 5d817a6 |
| scan shift, tile | 100 MHz | setup +4.8 ns, hold +6.3 ps | tile sign-off, 5d817a6 |
| core_clk at SS, top | 1.0 GHz, WNS >= 0 | -6.5 ps (`pixel_in`), output setup -51.8 ps (`pixel_out`), missed | top sign-off, 066351a |
| hold, top at FF | >= 0 | -28.7 ps, 242 endpoints, missed | top sign-off, 066351a |
| match_cycles | <= 4,200 | 4,155 | tile sign-off bench, 5d817a6 |
| round_cycles (512 correspondences) | <= 2,400 | 2,384 | tile sign-off bench, 5d817a6 |
| results bit-exact against the model | every word | every bench run passes | tile sign-off bench, 5d817a6 |
| mutants caught, top | 85% of 30, 70% of 20 | 86.7%, 80% | CI, dc797c5 |
| mutants caught, tile | 85% of 30, 70% of 20 | 86.7%, 80% | tile sign-off, 5d817a6 |
| coverage, tile | 90% lines and branches | 99.7%, 99.6% | tile sign-off, 5d817a6 |
| tile cells | about 28,000 (ceiling 56,000) | 47,208 synthesized, 50,234 placed | tile sign-off, 5d817a6 |
| top's own cells | about 13,000 (ceiling 26,000) | 25,826 synthesized | synthesis, 7733c49 |
| utilization, tile | 58% | 57.5% routed | tile sign-off, 5d817a6 |
| utilization, top band | 52% | 46.7% | top finish, 066351a, missed |
| SLVT share | <= 28% | 2.8% top, 3.7% tile | 066351a |
| clock, tile | slew <= 60 ps | 263 ps insertion, 45 ps skew, 40.7 ps slew | tile sign-off, 5d817a6 |
| clock, top | slew <= 60 ps, port registers within 50 ps | 674 ps insertion, 87 ps slew at TT, port skew 74 ps, missed | top sign-off, 066351a |
| outline | about 1.2 tall by 1 wide | 490 x 576 um (1.18) | 066351a |
| pixel bus | exactly three stages | three stages in every bench run and on the final netlist (454 beats) | 066351a |
| DRC, LVS, tile | clean | 0 DRC, LVS clean | tile sign-off, 5d817a6 |
| DRC, LVS, top | clean | 452 router violations, 14 LVS shorts, DRC deck not run, missed | 066351a |
| static IR drop | 0.5% tile, 1.5% top | 0.35% VDD, 0.21% VSS tile; top 2.18% VDD, 1.97% VSS, missed | tile sign-off 5d817a6, top sign-off 066351a |

RTL freeze is declared at commit 7733c49, the last change to `rtl/`. The
measured cell areas are 7,177.6 um2 for the tile, 6,308 um2 for the top's
own cells and 15,385 um2 for the nine SRAMs. The outline that they and the
utilization targets give is a tile of 110.484 x 118.260 um (core 108.324 x
116.100 um), a band of 490.158 x 90.456 um, and a die of 490.158 x 576.450 um
(282,552 um2), set by the tile columns rather than by the band's 52%
(`runs/rtl_freeze.rst`).

## Closed and open

Closed: the specification, interface and review table; the reference
model and its cases; the whole RTL at full size with `QUERY_LANES` = 2, now
frozen; the self-checking bench; constraints of both levels in both modes;
every flow stage of both levels from synthesis to GDS and views; the tile's
sign-off; the floorplan check and the placement checks of CI, each seen to
fail on a bad input. CI runs coverage at both levels.

Open, each listed in `signoff/pending` where `signoff` judges it:

- The top's detailed route ends with 452 router violations, mostly shorts to
  the tiles' obstruction within 1.3 um of their edges, where the global route
  stage left M6 open, and LVS finds 14 shorts, VDD to VSS among them. The
  stage now blocks M6 over the whole tile (a global route with it had 254
  overflow against 298); the top has not been routed again with it.
- Top timing on the flow's extraction: `pixel_out` misses setup by 75.9 ps,
  because each BUFx2 output buffer drove about 240 um of M7 to the south edge
  (design review B1). Placement now adds repeaters in the south channel and
  BUFx4 output buffers, which a placed trial met with +41.9 ps. Hold misses
  by 38.1 ps at FF on the descriptor inputs at the east edge. The sign-off
  run reads output setup -51.8 ps, setup -6.5 ps and hold -28.7 ps on 242
  endpoints, port skew 74 ps against 50 and clock pin slew 87 ps against 60
  at TT. The ECO stage,
  which repairs on the extracted layout and routes the top again, has not
  been run.
- The top's gate-level bench fails from the all-ones start on the tiles'
  sequencing assertion in every run, probably because the pipelined tile
  reset starts deasserted; that is not confirmed yet.
- The top's static IR drop is 2.18% on VDD and 1.97% on VSS against its
  share of 1.5%, at 340 mW for the whole block.
- The top's register skew is 198 ps at SS on the flow's clock report, against
  the 50 ps goal of `check-layout-targets`, and its band utilization is 46.7%
  against 52%.
- `scan_out[64]` to `scan_out[67]` keep the RTL's tie-low buffer beside the
  stitched chain end, which the written netlist shows as a second driver.
- The top's configuration has no `[[crossing]]` entries yet (81 crossings
  unlisted). The routing check of the top's sign-off run had not reported at
  this commit, and the DRC deck was left out. Scan shift passes through all 68 chains of the top's
  final netlist, and the pixel bus check passes on it. The four-state reset
  check was killed on it for memory (Icarus, exit 137), and flat timing has
  not been run on the routed top.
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
