# Furlong-ME

Furlong-ME matches binary keypoint descriptors between consecutive video
frames and estimates the homography between them by RANSAC, for the video
stabilization path of the SoC. It is one block, `furlong`, on ASAP7 at
1.0 GHz: sixteen copies of a hardened tile, `furlong_tile`, with two query
lanes and a fixed-point hypothesis engine each, nine SRAM macros, and the
top's own loader, correspondence builder, sampler and control. The pixel bus
from the ISP to the encoder passes through the block in exactly three
register stages.

![Placed top level](runs/furlong_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The flow is described in
[doc/flow.rst](doc/flow.rst) and the top's floorplan in
[doc/floorplan.rst](doc/floorplan.rst). The runs and their records are in
[runs/](runs/index.rst).

## Status

The design is **not signed off**. The tile is routed to GDS, and its first
whole sign-off run passed every check of the design except the slew limit
on 36 pins, with the power and IR runs still to be done
(`runs/furlong_tile_signoff.rst`). The top is placed; its clock tree,
routing and GDS are not done yet.

Figures of the tile come from its whole sign-off run on the routed tile of
commit f26d0f3 (extracted parasitics). The top's figures come from
placement at commit 4ca8977 on ideal clocks, so they are estimates. Bench
figures are from commit 369b4eb and were measured again in the tile's run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk at SS, tile | 1.0 GHz, WNS >= 0 | +14.7 ps, routed and extracted | tile sign-off, f26d0f3 |
| hold, tile at FF | >= 0 | +5.8 ps, routed and extracted | tile sign-off, f26d0f3 |
| scan shift, tile | 100 MHz | setup +4.8 ns, hold +5.8 ps | tile sign-off, f26d0f3 |
| core_clk at SS, top | 1.0 GHz, WNS >= 0 | WNS 0, worst +22.0 ps (placed) | top placement, 4ca8977 |
| match_cycles | <= 4,200 | 4,155 | bench `test=workload`, 369b4eb |
| round_cycles (512 correspondences) | <= 2,400 | 2,384 | bench `test=workload`, 369b4eb |
| results bit-exact against the model | every word | 12 of 12 runs pass | `signoff --only bench`, 369b4eb |
| mutants caught, top | 85% of 30, 70% of 20 | 86.7%, 80% | `signoff --only mutants`, 369b4eb |
| mutants caught, tile | 85% of 30, 70% of 20 | 86.7%, 80% | tile sign-off, f26d0f3 |
| coverage, tile | 90% lines and branches | 99.7%, 99.6% | tile sign-off, f26d0f3 |
| tile cells | about 28,000 (ceiling 56,000) | 47,208 synthesized, 50,195 placed | tile sign-off, f26d0f3 |
| top's own cells | about 13,000 (ceiling 26,000) | 25,826 synthesized | synthesis, 7733c49 |
| utilization, tile | 58% | 57.4% routed | tile sign-off, f26d0f3 |
| utilization, top band | 52% | 45.5% | 4ca8977, missed |
| SLVT share | <= 28% | 3.6% tile, 3.5% top (placed) | 4ca8977 |
| clock, tile | slew <= 60 ps | 262 ps insertion, 45 ps skew, 39.9 ps slew | tile sign-off, f26d0f3 |
| outline | about 1.2 tall by 1 wide | 491 x 578 um (1.18) | 4ca8977 |
| pixel bus | exactly three stages | three stages, checked in every bench run | bench, 369b4eb |
| DRC, LVS, tile | clean | 0 DRC, LVS clean | tile sign-off, f26d0f3 |
| static IR drop | 0.5% tile, 1.5% top | not run | |
| top: routed timing, DRC, LVS, power | clean | not run | |


## Closed and open

Closed: the specification, interface and review table; the reference
model and its cases; the whole RTL at full size with `QUERY_LANES` = 2; the
self-checking bench; constraints of both levels in both modes; synthesis,
floorplan, power grid, scan stitching and placement of both levels; the
tile's clock tree, routing, GDS and hand-off views; the floorplan check and
the placement checks of CI, each seen to fail on a bad input. CI runs
coverage at both levels.

Open, each listed in `signoff/pending` where `signoff` judges it:

- The tile: 36 pins over the 320 ps slew limit at FF (an ECO on the routed
  tile is to repair them), the power and IR runs, and the run record.
- The top: clock tree, routing, extraction, GDS, views and every sign-off
  check that reads them. The flow ends at placement.
- The scan shift, four-state reset and pixel bus checks (`make check-sim`,
  `runs/sim_checks.rst`) pass on the tile's routed netlist and on the top's
  netlist after the clock tree, but the top's final netlist does not exist
  yet. The flat timing and layout target checks (`flow/sta_checks.mk`) pass
  on the routed tile; the top's tree, before routing, fails clock slew
  (128 ps against 60) and skew (164 ps at SS).
- The RTL is not frozen, because the top has not been routed.
- The tile is 47,208 cells against an estimate of 28,000, mostly in the
  hypothesis engine (about 30,000 against 16,500). One query lane would come
  nearer 28,000 but breaks the 4,200-cycle matching goal, so two are kept
  (`runs/synthesis_cell_counts.rst`). The larger tile makes the die
  491 x 578 um and leaves the top's band at 45.5% against 52%.
- A trial global route of the top overflowed on pixel-bus nets over the
  tiles; the routing stage must keep the bus on M7 there.
- Synthesis merges the sixteen per-tile reset registers into one, which is
  the top's worst register-to-register path so far.
- Four of 30 and four of 20 mutants survive at each level;
  `runs/mutants.rst` gives a reading of each, which no proof has confirmed.


## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff lock`, the bench and mutant checks of both levels, the
tile's flow through global placement with the placement checks, the early
sign-off of both levels and the floorplan check. `make signoff` builds the tile to GDS with its views and whole sign-off
run, and the top as far as its flow goes today.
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
