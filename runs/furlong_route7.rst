Top, seventh layout
===================

This run rebuilds the top from its floorplan with the flow of commit
12ef28b up to the detailed route, then runs the ECO of commit da6e26b,
the Vt ECO of commit 9b9d63f and the finish, GDS and views of commit
5d554f7. Synthesis and the tile were not rebuilt. The stages before the
detailed route ran on 8 threads, the detailed route and the ECO on 14, the
Vt ECO on 8.

Why
---

The sixth layout (``furlong_route6.rst``) met setup and hold, but left one
LVS short (``pixel_in_data[227]`` to VSS), 15 router violations, IR drop on
VDD 0.005 points over its share, port skew on 15 registers and 13 slew
misses at SS.

What changed
------------

* ``pixel_pipe.tcl`` (aba3345): a pixel bit's M7 track keeps from each M7
  supply piece outside the band the spacing that the layer's table gives
  at the piece's width, 72 nm beside the 0.544 um straps instead of the
  32 nm minimum. ``pixel_in_data[227]`` moved from x = 239.936 um, 64 nm
  beside a VSS piece in the channel between the north tile rows, to
  x = 239.104 um.
* ``floorplan.tcl`` (fc8bba3): the two SRAMs of each coordinate and result
  stack stand two rows apart, since the router's wires to the upper SRAM's
  first pin, 48 nm above its lower edge, broke the M4 spacing to the SRAM
  below.
* ``place.tcl`` (aba3345, 12ef28b): every part of a row more than 2.7 um
  beyond the last M5 strap of either rail over it is a placement
  blockage, end caps and taps left out: 20 blockages, 2,828.6 um2. The
  sixth layout's worst VDD drop stood at such a row end, 5.4 um from the
  last VDD strap over its row.
* ``eco.tcl``, ``clock_estimate.tcl`` (6da35f5, da6e26b): a second round of
  clock edits on the estimated nets; a slew margin of 30% in place of 10%;
  and after the repair every signal net of a cell that the repair added
  gets the wire estimate (the platform's signal values), before slew,
  setup and hold are repaired again.
* ``eco_vt.tcl`` (6da35f5, 31238b1, 9b9d63f): flops may take a faster
  flavour for a slew miss at their output and a slower one for a hold miss
  that they launch.
* ``final.tcl`` (5d554f7): fill goes into the placement keep-outs too (see
  below).

Flow
----

Placement made 20 row-end blockages (2,828.6 um2) and stitched the chains
with a median hop of 1.2 um, 31 hops over 20 um and the longest 117.9 um.
The pixel bus lies between x = 200.144 and 285.136 um. The tree stage put
in 25 lockup latches and 8,234 hold buffers and ended at -75.0 ps setup and
-25.5 ps hold on placement parasitics (the sixth layout: -2.8 and +1.0),
its worst setup paths on descriptor inputs behind up to 16 hold buffers.
The global route stage made 44 and 11 clock edits, moved 29 port register
leaves up and delayed 30, put in or took out 17 tile delay buffers,
removed 1,038 buffers in its setup repair, and ended with no overflow at
-20.1 ps setup and -55.2 ps hold on its parasitics (the sixth layout: 181
overflow, +12.4 and -57.0). The detailed route took 56.3 minutes (peak
19.8 GB) and left 158 violations after 20 passes (29 on the sixth
layout), most of them shorts and spacing errors where the west strip's
nets reach the west-edge pins of tiles 3, 4, 11 and 12.

The ECO's extraction read -19.3 ps setup and -67.9 ps hold, with a
register mean of 635.5 ps at SS. It put in or took out 9 tile delay
buffers, split three clock nets, and in its second round, on the estimate,
upsized three upper tree buffers to BUFx16f. On the estimate it read
-72.7 ps setup and -90.4 ps hold. The first repair resized 105 cells and
put in 281 buffers for 345 slew misses within the 30% margin, mended 50
setup endpoints (81 cells resized) and put in 4,417 hold buffers. With
12,248 of the repair's signal nets estimated (13.4 pF), the timing read
-16.8 ps setup and -1.0 ps hold; the second repair put in 7 slew buffers,
mended 22 setup endpoints and put in 90 hold buffers, and ended at +0.4 ps
setup and +20.0 ps hold. The ECO added 7,377 cells, legalized at the first
attempt (farthest move 97.5 um). Its global route had 132 overflow, and its
detailed route left 10 violations after 30 passes in 44.3 minutes (peak
22.7 GB); the whole ECO took 54.4 minutes.

A first ECO on this route also balanced the port registers again on the
extracted tree. It moved 63 leaves up and delayed 50, and on the estimate
the worst slack went from -72.7 ps setup and -90.4 ps hold to -153.4 and
-205.3 ps, which hold repair could not mend within the setup margin
(RSZ-0064: 153 hold buffers for 5,282 endpoints). That run was stopped in
its detailed route, and da6e26b took the balance out of the ECO.

The Vt ECO's extraction read -0.5 ps setup, -11.1 ps hold and 9 slew misses
at SS::

    vt before: setup -0.5 ps, hold -11.1 ps, 9 slew misses
    vt after: setup 7.3 ps, hold 0.3 ps, 6 slew misses; 2 setup, 7 slew and 5 hold swaps on 18 cells

Of the 13 cells that changed flavour, one is a flop made faster for a slew
miss at its output and one a flop made slower for the hold miss that it
launched (-7.5 ps at FF, from ``u_stream_source.stream_data[181]`` into the
scan input of ``stream_data[123]``), which the Vt ECO of 31238b1, without
slower flops, had left. The finish reads +7.3 ps setup and +0.3 ps hold;
the register tree's mean arrival is 656.8 ps at SS with a skew of
206.9 ps.

A first finish of this layout left the row-end blockages without fill, and
sign-off's LVS then failed on 301 n-well pieces that reached no tap, at
the die's east edge (``build/s10b_so_A``). Since 5d554f7 the finish
removes every placement blockage before it fills, and all sign-off runs
below are on that finish.

Sign-off
--------

Three runs on the finished layout, split by check as before
(``build/s10c_so_A``, B and C). Against the sixth layout after its Vt ECO:

=====================  ========================================  ========================================
check                  sixth layout (0c677fc)                    seventh layout (5d554f7)
=====================  ========================================  ========================================
setup                  +4.3 ps at SS, +83.4 at TT, +125.7 at FF  +8.9 ps at SS, +78.1 at TT, +113.9 at FF
hold                   +2.5 ps at FF, +14.6 at TT, +25.7 at SS   +0.3 ps at FF, +5.6 at TT, +17.3 at SS
LVS                    1 short, VSS to ``pixel_in_data[227]``    passes
IR drop                VDD 1.5049%, VSS 1.17%                    passes: VDD 1.365%, VSS 1.037%
routing                15 router violations                      10 router violations
port skew              75.9 ps at SS on 15 of 1,361 registers    66.5 ps at SS on 27 of 1,363 registers
clock pin slew         passes                                    82.0 ps at TT on 4 of 6,867 pins
slew                   13 pins over at SS (worst 414.1 ps)       6 pins over at SS (worst 381.2 ps), 1 at TT
power                  341 mW                                    342.0 mW
cell area              6,092.7 um2                               6,344.7 um2
=====================  ========================================  ========================================

Equiv, rtl, gatesim, power and ir pass in ``build/s10c_so_C``; IR drop on
VDD is now 1.365% at ``u_match_forward.u_macro`` (161.0, 310.0 um), and its
pending row is gone::

    pass drop/VDD 1.365 % (at most 1.5), 9.55 mV at u_match_forward.u_macro (161.018, 309.984)
    pass drop/VSS 1.0371 % (at most 1.5), 7.26 mV at g_tile[13].u_tile (186.828, 60.243)

LVS passes, so its pending row is gone too::

    FAIL  lvs          7 of 8 items passed, 862 s
            fail pending/*: nothing fails under the pending row furlong:lvs: remove the row

Slack passes in both modes at every corner, with hold at FF only 0.3 ps
above zero, on ``pixel_in_data[385]`` into its stage 1 flop::

    figures: ... cell_area_um2=6344.7 wire_length_um=1.1533e+06 period_ns=1 setup_slack_ns=0.008921 hold_slack_ns=0.00032 ...

The router's 10 violations are all in the west strip: five shorts of
``stream_in_data[6434]`` into tile 11 on M2 to M6 at (15.8, 148.0 um), and
five spacing and end-of-line errors at the west edges of tiles 12 and 4,
where the strip's nets reach those tiles' west-edge pins. Sign-off's own
short check finds no short, and the SRAM pins and the pixel bit are clean.

Port skew now misses on more registers, though by less at SS, and the
clock pin slew at TT, which passed, misses on the leaf net
``clknet_leaf_137_core_clk`` (82.0 ps at ``u_stream_source.stream_data[248]``)::

    fail port_skew/func/SS/core_clk: 0.066457 ns (at most 0.05), u_frame_loader.beat_data[250]$_DFF_P_/CLK at 0.7232, mean 0.6568; 27 of 1363 port registers over
    fail port_skew/func/FF/core_clk: 0.069113 ns (at most 0.05), u_frame_loader.beat_data[250]$_DFF_P_/CLK at 0.4759, mean 0.4068; 169 of 1363 port registers over
    fail slew/func/TT: 81.96 ps (at most 60), u_stream_source.stream_data[248]$_DFF_P_/CLK; 4 of 6867 pins over

The ECO's clock edits run on the extraction of the route before it, and its
own route then changes the clock wires too: that leaf net was not over the
limit when the ECO chose its edits. The slew misses left are on the stream
source's data inputs::

    fail slew/func/SS: 6 pins over; worst u_stream_source.stream_data[225]$_DFF_P_/D 0.3812 ns (at most 0.32), _34979_/A 0.3536 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst u_stream_source.stream_data[225]$_DFF_P_/D 0.3319 ns (at most 0.32)

Lock, size, design, structure, crossings, placement, macros, grid,
parasitics, corners, constrained, exceptions, sdc and levels pass.

DRC finds no marker on the 580 of the die's 2,900 windows that the deck
samples (``build/s10c_so_A``, 4,411 s)::

    PASS  drc          3 of 3 items passed, 4411 s

Own checks
----------

On the final netlist: scan shift passes through all 68 chains, every
control output is known after reset in the four-state run, and every pixel
beat leaves exactly three cycles after it entered (454 beats).

Flat timing across both levels (``make check-flat-timing`` with this run's
final netlist and SPEF and the tile's sign-off run) meets setup in both
modes at SS and FF, and hold at SS, but misses hold at FF by 1.6 ps on the
result hop from tile 2 to tile 1; the other 31 hops pass::

    func at SS    setup +8.9 ps,   hold +17.3 ps
    func at FF    setup +113.9 ps, hold -1.6 ps
    shift at SS   setup +646.4 ps, hold +17.3 ps
    shift at FF   setup +792.2 ps, hold -1.6 ps
    FAIL  hop      g_tile[2].u_tile     g_tile[1].u_tile     result      834.0      -1.6

That hop has no cell of the top: tile 2's output buffer drives tile 1's
input hold buffer directly. Tile 2's clock pin is the earliest of the
sixteen at FF (222.5 ps) and tile 1's comes 25.3 ps later (247.8 ps), so
tile 1's capturing flop is clocked 74.6 ps after tile 2's launching one.
The top's timing, which reads the tiles through their Liberty views, has
that hop's hold above its worst of +0.3 ps; the flat run sees the tiles'
own trees.

The layout targets (``make check-layout-targets``) pass utilization (the
band at 48.3% against 52% +- 5) and the SLVT share (4.0% of the top's
cells, 3.7% of the tile's).
The top's clock tree misses its targets, in func mode at SS::

    FAIL  slew       core_clk worst 320.4 ps at clock_split_eco_1/A, limit 60 ps, 53 pins over
    FAIL  skew       core_clk skew 206.9 ps over 6781 registers, goal 50 ps; insertion mean 656.8, 599.3 to 806.2 ps (latest scan_lockup_21)
    FAIL  ports      core_clk 1363 port registers, furthest +66.5 ps from the mean at u_frame_loader.beat_data[250]$_DFF_P_, 483 beyond 30 ps

The worst clock slew is at the input of the buffer that the ECO split off
the level-1 net ``clknet_1_1_1_core_clk``: the split hangs on the driver's
own input net and extends it to the new buffer. The ECO's estimate had
shown 348.8 ps there, and its second round of edits, which upsized that
net's driver to the largest buffer, could not mend it. Sign-off's clock
pin slew reads only the registers' clock pins.

What is left
------------

* Routing: the 10 router violations all lie where the west strip's nets
  reach the west-edge pins of tiles 11, 12 and 4. The strip is 15 um wide
  and carries the chain turns from tile 3 to tile 4 and from tile 11 to
  tile 12, whose stream pins stand 0.192 um apart on M4 under the tile's
  obstruction of M1 to M6; the router reaches some of them through vias
  over the tile's edge.
* Port skew and clock pin slew: the ECO chooses its clock edits on the
  extraction of the route before it, and its own route changes the clock
  wires again, so a leaf net that was within the limit (``clknet_leaf_137``)
  came out at 82.0 ps at TT. Its splits of upper tree nets stretch the
  driver's input net (320.4 ps at ``clock_split_eco_1/A`` in the own
  check); a split should be kept only where the parent's slew on the
  estimate stays within the limit, and leaf nets only.
* Slew: 6 pins at SS and 1 at TT on the stream source's data inputs, on
  nets that the ECO's route changed after its repair.
* Hold: +0.3 ps at FF in sign-off, and -1.6 ps in flat timing on the result
  hop from tile 2 to tile 1, where the tree lands tile 1's clock pin 25.3 ps
  after tile 2's at FF. The tile pins are balanced at SS only; the chain
  neighbours' pins need to be balanced at FF too, or the hop's inputs need
  more hold margin inside the tile.
* The descriptor SRAM clock pins land up to 84 ps after the register mean
  at SS, against the 50 ps ahead of design review B3; hold is met.
