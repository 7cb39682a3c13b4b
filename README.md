# Furlong-ME

Furlong-ME matches binary keypoint descriptors between consecutive video
frames and estimates the homography between them by RANSAC, for the video
stabilization path of the SoC. It is one block, `furlong`, on ASAP7 at
1.0 GHz: sixteen copies of a hardened tile, `furlong_tile`, with two query
lanes and a fixed-point hypothesis engine each, nine SRAM macros, and the
top's own loader, correspondence builder, sampler and control. The pixel bus
from the ISP to the encoder passes through the block in exactly three
register stages.

![Routed top level, eighth layout](runs/furlong_route8.png)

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
run` with SIGNOFF PASS is of its seventh layout, made with the flow of
commit 0f1e7fd (`runs/furlong_mend5.rst`, recorded in `runs/signoff.csv`).
In that flow the clock tree stage gave the port input registers, the
stream source and the descriptor read registers 0.028 ps of hold
uncertainty during its hold repair where 28 ps was meant; since commit
828ae7c the stage applies 28 ps. The top rebuilt with it, its eighth
layout, has been taken through the ECO, mend rounds 1 to 5, a new mend
round 7 (hold repair at FF and the router's leftover markers, commit
8570db8), the Vt ECO, the finish, the GDS and the views. Its whole
`signoff run` (`build/signoff_top8`) fails, among the checks that had
reported when these figures were written, on `lvs`: two shorts on M3
between nets that round 7 held and its router moved (`_13040_` to
`net27497`, `net7367` to `net7369`; `routing` fails on the same two), and
on `clocks`: one clock pin at 61.1 ps of slew at TT against 60. Its `drc`,
`levels` and `goals` had not finished when the run was stopped at the end of the working session
(`runs/furlong_route8.rst`). Since commit 638569d round 7 routes such held
nets too in a further attempt, starting from the 13 that the eighth
layout's passes named (`flow/furlong/mend_7_access.txt`); that has not yet
run. The project's own clock check of the top also misses (below). The
RTL is frozen (`runs/rtl_freeze.rst`); one later change moved only the
tile's assertions.

The SRAM macros' Liberty views hold one typical condition (0.7 V, 25 C),
which the flow and sign-off read at every corner with a 10% derate. Every
timing figure of the top that includes a path starting or ending at one of
the nine SRAMs is therefore an estimate, and so are the top's hand-off
Liberty views. The top's figures in the table below mark this. On the
eighth layout, `make check-flat-timing` on the sign-off run's netlists
and SPEF (`build/signoff_top8`) reads the SRAM paths' worst slack apart,
all estimates: in func mode, setup to the SRAM inputs 131.8 / 371.9 /
486.2 ps and hold 74.8 / 38.7 / 17.6 ps at SS / TT / FF, setup from the
SRAM outputs 641.8 / 659.4 / 669.1 ps and hold 7.5 / 29.5 / 41.1 ps.

The tile's figures come from its passing sign-off run on the RTL of commit
b16edd7, whose layout is that of commit 5d817a6. The top's routed figures
come from its eighth layout, built in a clean build folder from the
floorplan through the ECO and mend rounds 1 to 3 with the flow files of
commit 0b0f188, mend rounds 4 and 5 with those of 6407e1f, and round 7, the Vt ECO, the finish, the GDS and the views at
8570db8, and from the whole sign-off run on that result and the project's
own checks (`runs/furlong_route8.rst`). Later commits (638569d and after)
change round 7's further attempts and the documents, so a rebuild at the
current commit reruns round 7 and what follows it. Where a row names the
seventh layout (flow of 0f1e7fd), its figure comes from that layout's
passing sign-off run (`runs/furlong_mend5.rst`).
Bench figures come from the tile's sign-off run, which runs the whole bench.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk at SS, tile | 1.0 GHz, WNS >= 0 | +18.7 ps, routed and extracted | tile sign-off, b16edd7 |
| hold, tile at FF | >= 0 | +6.3 ps, routed and extracted | tile sign-off, b16edd7 |
| scan shift, tile | 100 MHz | setup +4.8 ns, hold +6.3 ps | tile sign-off, b16edd7 |
| core_clk at SS, top | 1.0 GHz, WNS >= 0 | +7.9 ps in func mode, +640.8 ps in shift mode, routed and extracted; met at TT and FF too; an estimate, since the SRAM paths are timed with typical-only SRAM views | top sign-off run, eighth layout, 8570db8 (not signed off) |
| hold, top at FF | >= 0 | +5.0 ps in both modes; +7.6 ps at TT, +7.5 ps at SS; flat timing +2.5 ps at FF; an estimate, since the SRAM paths are timed with typical-only SRAM views | top sign-off run and flat timing, eighth layout, 8570db8 |
| match_cycles | <= 4,200 | 4,155 | tile sign-off bench, b16edd7 |
| round_cycles (512 correspondences) | <= 2,400 | 2,384 | tile sign-off bench, b16edd7 |
| results bit-exact against the model | every word | every bench run passes, and the top's gate-level runs from four start states | tile sign-off bench; top gatesim, eighth layout, 8570db8 |
| mutants caught, top | 85% of 30, 70% of 20 | 86.7%, 80% | CI, dc797c5 |
| mutants caught, tile | 85% of 30, 70% of 20 | 86.7%, 80% | tile sign-off, b16edd7 |
| coverage, tile | 90% lines and branches | 99.7%, 99.6% | tile sign-off, b16edd7 |
| tile cells | about 28,000 (ceiling 56,000) | 47,208 synthesized, 50,234 placed | tile sign-off, b16edd7 |
| top's own cells | about 13,000 (ceiling 26,000) | 25,826 synthesized | synthesis, 7733c49 |
| utilization, tile | 58% | 57.5% routed | tile sign-off, b16edd7 |
| utilization, top band | 52% | 49.0% | layout targets, eighth layout, 8570db8, within the check's 5 points but below the target |
| SLVT share | <= 28% | 3.5% top, 3.7% tile | layout targets, eighth layout, 8570db8 |
| clock, tile | slew <= 60 ps | 263 ps insertion, 45 ps skew, 40.7 ps slew | tile sign-off, 5d817a6 |
| clock, top | slew <= 60 ps, port registers within 50 ps | sign-off: clock pin slew 61.1 ps at TT at one of 6,867 register clock pins, missed; the rest of `clocks` passes; own check: 66 clock tree pins over 60 ps at SS (worst 229.9 ps at `clock_split_grt1_2/A`), register skew 309.5 / 254.0 / 226.2 ps at SS / TT / FF in func mode against the 50 ps goal, 58 port registers beyond 30 ps of the mean at SS and 8 at FF (furthest +47.7 ps), missed | top sign-off run and layout targets, eighth layout, 8570db8 |
| outline | about 1.2 tall by 1 wide | 490 x 576 um (1.18) | 7589a27 |
| pixel bus | exactly three stages | three stages in every bench run and on the final netlist | eighth layout, 8570db8 |
| DRC, LVS, tile | clean | 0 DRC, LVS clean | tile sign-off, 5d817a6 |
| DRC, LVS, top | clean | LVS: 2 shorts on M3, missed; DRC not finished when the run was stopped (478 of 580 windows read); router check: the same 2 shorts; seventh layout: DRC no marker on its 580 windows, LVS clean | top sign-off run, eighth layout, 8570db8; seventh layout, 0f1e7fd |
| static IR drop | 0.5% tile, 1.5% top | 0.35% VDD, 0.21% VSS tile; top `ir` passes on the eighth layout (its figures are written only at the run's end, which was not reached); seventh layout 1.365% VDD, 1.037% VSS | tile sign-off 5d817a6; top sign-off run, eighth layout, 8570db8; seventh layout, 0f1e7fd |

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
  late registers during the tree's hold repair, fails its whole sign-off
  run (flow of 8570db8, `runs/furlong_route8.rst`) on `lvs`: 2 shorts on
  M3 between held nets that mend round 7's router moved (`_13040_` to
  `net27497`, `net7367` to `net7369`), and on `clocks`: 61.1 ps of clock
  slew at TT at `u_descriptor_bank1_even.read_data[75]$_DFF_P_/CLK`
  against 60 ps, on a BUFx12 net of 78 um; `routing` fails on the same
  two shorts. Its `drc` (478 of 580 windows read), `levels` and `goals`
  had not finished when the run was stopped at the session's end. Round 7 with its further
  attempt (638569d and after, starting from `mend_7_access.txt`) and mend
  round 6 for the clock net have not run; until the top passes, it is not
  signed off with the current flow. From the ECO to sign-off the top takes
  about eleven hours on the machine of this run.
- The project's own clock check of the top misses on the eighth layout
  (`make check-layout-targets` on its sign-off run): 66 clock tree pins
  over 60 ps at SS (worst 229.9 ps at `clock_split_grt1_2/A`), register
  skew 309.5 ps at SS against the 50 ps goal, and 58 port registers beyond
  30 ps of the mean at SS (8 at TT and FF, furthest +47.7 ps).
- It missed on the seventh layout too: 44 clock tree pins over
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
- Output ports of the pixel bus see more than 300 ps of slew at SS
  into the SDC's 4 fF (seventh layout: 48, up to 410.5 ps at
  `pixel_out_data[16]`; eighth layout, on round 4's extraction: 46, up to
  441.25 ps at `pixel_out_data[497]`); no check judges a port's slew, and the mend's round 5 takes
  load pins only. Round 5 with the output ports counted as loads (59 nets)
  ran out of the machine's 48 GB in its detailed route on 14 threads and
  was reverted (`runs/furlong_mend5.rst`).
- The mend's rounds 4 and 5 route in the database itself and need 33- and
  35-minute detailed routes; its scratch rounds 1 to 3 do not check corner
  spacing against the wires that they hold, and leave that to round 4.
- Hold at FF is met by 5.0 ps in the eighth layout's sign-off run and by
  2.5 ps in flat timing (seventh layout: 8.1 and 2.8 ps, on the stream hop
  from tile 9 to tile 10). On the mend's round-1 database of the seventh
  layout the tiles' views read about 13 ps more hold on that hop than flat
  timing did (`runs/furlong_mend.rst`).
- `make signoff` has not been run from a clean checkout; the whole
  sign-off runs of both levels were made from the kept build.
- The top's band utilization is 48.3% against 52%, because the tiles
  set the outline.
- The tile is 47,208 cells against an estimate of 28,000, mostly in the
  hypothesis engine (about 30,000 against 16,500). One query lane would come
  nearer 28,000 but breaks the 4,200-cycle matching goal, so two are kept
  (`runs/synthesis_cell_counts.rst`). The larger tile makes the die
  490 x 576 um and leaves the top's band below 52%.
- `mend_clock.tcl` and `mend_markers.tcl` repeat the routing steps of
  `mend_route_all.tcl` (global route of the unwired nets, guides kept for
  the listed nets only, non-default rules off, the DRT-1231 handling) and
  the wire check of `mend_slew.tcl`. Sharing them in one file would change
  the stamps of rounds 4 and 5 and rerun them (about 160 minutes on the
  eighth layout).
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
