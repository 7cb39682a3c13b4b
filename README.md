# Furlong-ME

Furlong-ME matches binary keypoint descriptors between consecutive video
frames and estimates the homography between them by RANSAC, for the video
stabilization path of the SoC. It is one block, `furlong`, on ASAP7 at
1.0 GHz: sixteen copies of a hardened tile, `furlong_tile`, with two query
lanes and a fixed-point hypothesis engine each, nine SRAM macros, and the
top's own loader, correspondence builder, sampler and control. The pixel bus
from the ISP to the encoder passes through the block in exactly three
register stages.

![Routed top level](runs/furlong_mend5.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The flow is described in
[doc/flow.rst](doc/flow.rst) and the top's floorplan in
[doc/floorplan.rst](doc/floorplan.rst). The runs and their records are in
[runs/](runs/index.rst).

## Status

The tile is signed off by `signoff`. Its whole `signoff run` gives SIGNOFF
PASS on the routed tile, on the RTL of commit b16edd7
(`runs/furlong_tile_signoff.rst`), and again on the same layout rebuilt
from a clean build folder at commit 0b0f188 (`runs/furlong_route8.rst`).

The top is not signed off with the current flow. Its last whole `signoff
run`, SIGNOFF PASS, is of its seventh layout, made with the flow of commit
0f1e7fd (`runs/furlong_mend5.rst`, recorded in `runs/signoff.csv`). In
that flow the clock tree stage gave the port input registers, the stream
source and the descriptor read registers 0.028 ps of hold uncertainty
during its hold repair where 28 ps was meant, so these registers got less
hold margin than the rest, and only the later ECO, mend and Vt ECO rounds
brought their hold to the figures below. Since commit 828ae7c the stage
applies 28 ps. The top rebuilt with it, its eighth layout, has been taken
through its ECO and mend rounds 1 to 4. Round 4's detailed route stopped
twice on DRT-1231 (a held net's pin without access point); with those two
nets routed as well it ended with 13 router violations after 30 passes (`runs/furlong_route8.rst`).
Round 5 and everything after it, and a sign-off run, have not yet run on
this layout. The project's own clock
check of the top also misses (below). The RTL is frozen
(`runs/rtl_freeze.rst`); one later change moved only the tile's assertions.

The SRAM macros' Liberty views hold one typical condition (0.7 V, 25 C),
which the flow and sign-off read at every corner with a 10% derate. Every
timing figure of the top that includes a path starting or ending at one of
the nine SRAMs is therefore an estimate, and so are the top's hand-off
Liberty views. The top's figures in the table below mark this. The worst
slack of the SRAM paths alone has not yet been read from a sign-off run;
`make check-flat-timing` prints it for each mode and corner.

The tile's figures come from its passing sign-off run on the RTL of commit
b16edd7, whose layout is that of commit 5d817a6. The top's routed figures
come from its seventh layout, built from the floorplan to the detailed
route with the flow of commit 12ef28b and the ECO of da6e26b, then mended:
rounds 1 to 3 with the flow files of commit 73435aa (their database byte
for byte that of the earlier run at f5b0711), round 4 at commit 43e9f68
(`runs/furlong_mend4.rst`), and round 5, the Vt ECO, the finish, the GDS
and the views at commit 0f1e7fd, from the passing sign-off run on that
result and the project's own checks (`runs/furlong_mend5.rst`). Later
commits change documents and records, add a round 6 that runs only with
`TOP_MEND_CLOCK=1` (`runs/furlong_mend6.rst`), and from 828ae7c on change
the clock tree stage and the stage reports, so these figures belong to the
flow files of 0f1e7fd and not to the current flow. The global route stage
has not repeated exactly between runs of the same inputs, so a clean
`make signoff` may not reproduce these figures exactly.
Bench figures come from the tile's sign-off run, which runs the whole bench.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk at SS, tile | 1.0 GHz, WNS >= 0 | +18.7 ps, routed and extracted | tile sign-off, b16edd7 |
| hold, tile at FF | >= 0 | +6.3 ps, routed and extracted | tile sign-off, b16edd7 |
| scan shift, tile | 100 MHz | setup +4.8 ns, hold +6.3 ps | tile sign-off, b16edd7 |
| core_clk at SS, top | 1.0 GHz, WNS >= 0 | +2.6 ps in func mode, +646.3 ps in shift mode, routed and extracted; met at TT and FF too; an estimate, since the SRAM paths are timed with typical-only SRAM views | top sign-off, mend round 5, 0f1e7fd |
| hold, top at FF | >= 0 | +8.1 ps in both modes; +13.0 ps at TT, +16.6 ps at SS; an estimate, since the SRAM paths are timed with typical-only SRAM views | top sign-off, mend round 5, 0f1e7fd |
| match_cycles | <= 4,200 | 4,155 | tile sign-off bench, b16edd7 |
| round_cycles (512 correspondences) | <= 2,400 | 2,384 | tile sign-off bench, b16edd7 |
| results bit-exact against the model | every word | every bench run passes, and the top's gate-level runs from four start states | tile sign-off bench; top gatesim, mend round 5, 0f1e7fd |
| mutants caught, top | 85% of 30, 70% of 20 | 86.7%, 80% | CI, dc797c5 |
| mutants caught, tile | 85% of 30, 70% of 20 | 86.7%, 80% | tile sign-off, b16edd7 |
| coverage, tile | 90% lines and branches | 99.7%, 99.6% | tile sign-off, b16edd7 |
| tile cells | about 28,000 (ceiling 56,000) | 47,208 synthesized, 50,234 placed | tile sign-off, b16edd7 |
| top's own cells | about 13,000 (ceiling 26,000) | 25,826 synthesized | synthesis, 7733c49 |
| utilization, tile | 58% | 57.5% routed | tile sign-off, b16edd7 |
| utilization, top band | 52% | 48.3% | layout targets, mend round 5, 0f1e7fd, within the check's 5 points but below the target |
| SLVT share | <= 28% | 4.1% top, 3.7% tile | layout targets, mend round 5, 0f1e7fd |
| clock, tile | slew <= 60 ps | 263 ps insertion, 45 ps skew, 40.7 ps slew | tile sign-off, 5d817a6 |
| clock, top | slew <= 60 ps, port registers within 50 ps | clock pin slew 49.1 ps at TT, port skew 32.3 / 41.2 / 46.5 ps at SS / TT / FF, 0 of 1,363 port registers over (sign-off); own check: 44 clock tree pins over 60 ps at SS (worst 125.0 ps), register skew 157.7 ps against the 50 ps goal, 1 port register beyond 30 ps at SS and 13 at FF, missed | top sign-off and layout targets, mend round 5, 0f1e7fd |
| outline | about 1.2 tall by 1 wide | 490 x 576 um (1.18) | 7589a27 |
| pixel bus | exactly three stages | three stages in every bench run and on the final netlist | mend round 5, 0f1e7fd |
| DRC, LVS, tile | clean | 0 DRC, LVS clean | tile sign-off, 5d817a6 |
| DRC, LVS, top | clean | DRC no marker on the 580 of 2,900 windows that the deck samples, LVS clean, no router violation | top sign-off, mend round 5, 0f1e7fd |
| static IR drop | 0.5% tile, 1.5% top | 0.35% VDD, 0.21% VSS tile; top 1.365% VDD, 1.037% VSS | tile sign-off 5d817a6, top sign-off, mend round 5, 0f1e7fd |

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
fail on a bad input. CI runs coverage at both levels. On the seventh
layout (flow of 0f1e7fd) the top's whole sign-off passed, with its record
row: lock, design, size, structure, bench, coverage, mutants, equiv, rtl,
gatesim, crossings, placement, macros, grid, routing, power, ir, drc (on
the windows that it samples), lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, levels and goals; scan shift
through all 68 chains, the pixel bus and the four-state reset check passed
on its final netlist, and flat timing across both levels (each level's
final netlist and SPEF) met setup and hold in func and shift mode at SS and
FF, every one of the 32 hops between tiles included (design review B4).

Open, each listed in `signoff/pending` where `signoff` judges it:

- The top's eighth layout, the first with 28 ps of hold uncertainty on the
  late registers during the tree's hold repair, has been taken through its
  ECO (9 router violations left) and mend rounds 1 to 3 (5 left). Round
  1's extraction of the ECO's database read -35.6 ps setup and -76.8 ps
  hold at FF; round 2's of round 1's, -48.6 and -36.4 ps, with port
  register leaves from -68.7 to +70.1 ps of the mean at SS, so the mend
  rounds are still needed on this layout. Round 4's detailed route stopped
  on DRT-1231 at `u_descriptor_bank0_odd.read_data[41]$_DFF_P_/SI` and, with
  that net routed too, at `u_pixel_pipe.stage2_data[426]$_DFF_P_/SE`; with
  both nets routed (`flow/furlong/mend_4_access.txt`) it ended with
  13 router violations after 30 passes. Round 5, the Vt ECO, the finish, its whole sign-off and the
  project's own checks have not run (`runs/furlong_route8.rst`). Until they pass, the top is not signed off
  with the current flow. From the ECO to sign-off the top takes about nine
  hours on the machine of this run.
- The worst setup and hold slack of the SRAM paths alone, at SS, TT and FF,
  has not been read from a sign-off run of the top.

- The project's own clock check of the top misses: 44 clock tree pins over
  60 ps at SS (worst 125.0 ps at the input of `clock_split_eco_2`, a
  buffer that the ECO split off a level-1 net), a register skew of
  157.7 ps against the 50 ps goal, and 1 port register beyond 30 ps of the
  mean at SS (+32.3 ps), 3 at TT and 13 at FF. Sign-off's clock checks,
  which judge clock pin slew at TT and port registers within 50 ps, pass.
  The slew is made in the wires of eight upper nets of 120 to 240 um. Mend
  round 6 (`mend_clock.tcl`, only with `TOP_MEND_CLOCK=1`) puts repeaters
  on them. Its second routed result (commit 02f211e) passes sign-off's
  timing group (setup +5.8 ps, hold +4.0 ps, port skew 33.8 / 27.9 /
  28.4 ps at SS / TT / FF) and flat timing, and leaves one clock pin over
  60 ps (66.1 ps at SS at `clock_split_eco_2/A`), a register skew of
  153.3 ps at SS and 21 port registers beyond 30 ps at SS. It has had no
  whole sign-off run, so the default flow still ends with round 5
  (`runs/furlong_mend6.rst`).
- 48 output ports of the pixel bus see more than 300 ps of slew at SS
  into the SDC's 4 fF (up to 410.5 ps at `pixel_out_data[16]`, before the
  Vt ECO); no check judges a port's slew, and the mend's round 5 takes
  load pins only. Round 5 with the output ports counted as loads (59 nets)
  ran out of the machine's 48 GB in its detailed route on 14 threads and
  was reverted (`runs/furlong_mend5.rst`).
- The mend's rounds 4 and 5 route in the database itself and need 33- and
  35-minute detailed routes; its scratch rounds 1 to 3 do not check corner
  spacing against the wires that they hold, and leave that to round 4.
- Hold at FF is met by 8.1 ps in sign-off and by 2.8 ps in flat timing, on
  the stream hop from tile 9 to tile 10. On the mend's round-1 database
  the tiles' views read about 13 ps more hold on that hop than flat timing
  did (`runs/furlong_mend.rst`).
- `make signoff` has not been run from a clean checkout; the whole
  sign-off runs of both levels were made from the kept build.
- The top's band utilization is 48.3% against 52%, because the tiles
  set the outline.
- The tile is 47,208 cells against an estimate of 28,000, mostly in the
  hypothesis engine (about 30,000 against 16,500). One query lane would come
  nearer 28,000 but breaks the 4,200-cycle matching goal, so two are kept
  (`runs/synthesis_cell_counts.rst`). The larger tile makes the die
  490 x 576 um and leaves the top's band below 52%.
- `mend_clock.tcl` repeats the routing steps of `mend_route_all.tcl`
  (global route of the unwired nets, guides kept for the listed nets only,
  non-default rules off) and the wire check of `mend_slew.tcl`. Sharing
  them in one file would change the stamps of rounds 4 and 5 and rerun
  them (about 80 minutes).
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
