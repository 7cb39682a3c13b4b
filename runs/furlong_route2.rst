Top, second route
=================

This run rebuilds the top from its floorplan with the fixes that the first
route called for (``furlong_route.rst``) and takes it to GDS, views and
sign-off. The flow is that of commit 033dfc5, with the tile of commit
b16edd7, whose netlist and views are those of its passing sign-off run.
Every stage ran on 8 threads. The sign-off runs were split by check into
three runs of 4 cores each (``--only``), so none of them is a whole
sign-off run.

What changed
------------

* Global routing blocks M6 over the whole tile. The first route left M6
  open in a 1.2 um band inside each tile's edges, and the guides there took
  wires into the tile's obstruction.
* Pixel outputs get repeaters in the south channel and BUFx4 output
  buffers, as the pixel inputs already had in the north channel.
* Edge pins are placed on M4 alone. On M6 they had met the band's M6 power
  straps at the east edge.
* The power grid gets a 1.6 um M8 strap in every gap between a tile's pin
  strap pairs, and a second set of M9 straps without bumps. Straps of 6 um
  on M9 were tried first, and pdngen could not repair the channels between
  the tiles with them (PDN-0179).
* The clock tree moves each leaf buffer to the middle of its flops, and the
  port input registers, the stream source and the descriptor read registers
  were meant to get 20 ps more hold margin during repair. The stage set
  their clock pins' hold uncertainty to 0.028, which is 0.028 ps in this
  flow's units, so in this run and every later one up to commit 828ae7c
  they got about 8 ps less margin than the rest, not 20 ps more. A 30 ps
  margin everywhere was tried first and took 13,782 hold buffers, so it was
  dropped. A trial that
  placed each SRAM's clock buffer beside the tree net it taps, instead of at
  the SRAM, gave 112 ps of slew at the SRAM clock pin and was dropped too.
* The scan stitch removes the RTL's tie buffers on ``scan_out[64..67]``.

Clock tree and global route
---------------------------

The stage put 3,864 hold buffers (4,430 before). On its own placement
estimate, setup is +24.5 ps and hold +7.0 ps. The register tree has a mean
of 697.7 ps at SS, the tile pins land between 425.9 and 435.1 ps, and the
SRAM clock pins between 630.4 and 674.9 ps, 23 to 67 ps ahead of the mean.

Global routing ended with 151 overflow (298 before), 119 of it on M6 and 31
on M4, nearly all of it at the ends of the channel between tile columns 3
and 4 next to the band (x 350 to 365 um)::

    M4             1756431        271580           15.46%             1 /  0 / 31
    M6             1398390        252360           18.05%             2 /  0 / 119
    Total         14464744       2038286           14.09%             4 /  0 / 151

Detailed route
--------------

20 passes took 96 minutes on 8 threads (peak 17.1 GB), from 16,069
violations after the first pass to 2,669, 423 and 123 after the last::

    [INFO DRT-0199]   Number of violations = 16069.
    [INFO DRT-0199]   Number of violations = 2669.
    [INFO DRT-0199]   Number of violations = 423.
    [INFO DRT-0199]   Number of violations = 123.

Of the 123, 117 are shorts, 99 name a tile as one side and 13 a supply
net. They lie at the west edge of tile column 0 (x = 15 um, 36), at both
sides of the channel between columns 3 and 4 (x = 355 to 365 um, 82) and at
the east edge of column 4 (3). In the channel, repeaters that placement put
there (``place8151``, ``wire11196``) join the band to nets further north or
south, and the router drops via stacks into the tiles' obstruction beside
them. The next step is to keep the top's cells out of the first and last
few microns of that channel next to the band, or to widen it towards the
12 um that the specification allows.

Sign-off
--------

The three runs read the routed top of this build (``build/furlong``) and
the tile's passing run.

=====================  ========================================  ========================================
check                  first route (066351a)                     second route (this run)
=====================  ========================================  ========================================
routing                452 router violations                     123 router violations, 18 shorts traced
LVS                    14 shorts                                 7 shorts (VDD to VSS among them)
DRC                    not run                                   17 markers beyond a stock block's rules
IR drop VDD / VSS      2.18% / 1.97%                             1.85% / passes (limit 1.5%)
setup at SS            -6.5 ps (pixel_in)                        -8.3 ps, one scan hop in func mode
output setup at SS     -51.8 ps (pixel_out, 45 ports)            passes
hold at FF             -28.7 ps, 242 endpoints                   -36.0 ps, 617 endpoints
port skew at SS        74.4 ps                                   109.9 ps, one register over 50
clock pin slew at TT   87.1 ps                                   60.4 ps on 8 pins
slew at SS             368 pins over 320 ps                      100 pins over, worst 506 ps
structure              scan_out tie buffers                      passes
crossings              81 unlisted                               passes
gatesim                fails from ones                           passes (24 runs, each from four starts)
power                  340 mW                                    340.8 mW
=====================  ========================================  ========================================

The DRC deck ran on 580 of the die's 2,900 windows, which it draws at
random (132 minutes on 4 cores). It finds 17 markers in five rules that
stock blocks do not break, M6 and M5 bends, M3 corner spacing and V4 and V5
spacing, all at the router violations beside the channel between tile
columns 3 and 4::

    fail rule/M6.AUX.3: 12 of 'M6 may not bend' at (357.50, 230.14) in furlong, ...
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (357.51, 225.21)

The drop on VDD is worst in the west strip (12.9 mV at 13.6, 503.8 um),
which has no VDD strap on M9, and reaches 11 mV in the band west of the
SRAMs. VSS, which has a bumped M9 strap in the strip, stays below 8.4 mV.
The tiles themselves are at about 8 mV, against 12 to 14 mV before, so the
wide M8 straps did what they were for.

Hold at FF got worse, and for a new reason. 425 of the 617 misses are the
chain inputs of tile 6 (``stream_in_*``, from tile 5) and 32 those of tile 1
(``result_in_data``, from tile 2). On the routed clock the tile pins spread
over 75 ps at SS (357.5 to 432.2 ps), against 9 ps on the clock tree
stage's estimate, and tiles 6 and 1 come 64 and 66 ps after the
neighbours that launch into them, more than the 25 ps hold margin of the
tile's chain inputs covers (design review B4)::

    g_tile[5].u_tile/core_clk                              357.5     229.5
    g_tile[6].u_tile/core_clk                              421.8     281.3
    g_tile[2].u_tile/core_clk                              366.4     228.8
    g_tile[1].u_tile/core_clk                              432.2     282.3

The hand-built tile tree is balanced on wires estimated on M5, and the
router takes its long branches elsewhere. The tile tree should be balanced
again on the global route's parasitics, or its nets held to the layers of
the estimate. Most other misses end in the stream source (92), whose
leaves come 100 to 150 ps after the register mean, and 26 on descriptor
port registers. No SRAM input misses hold (worst +8.5 ps).

Trials not kept
---------------

Two trials on this build's databases looked for the cause of the slew
misses, which the global route shows at 38 pins over 320 ps at SS where the
placement estimate had none. Slew repair on the global route's parasitics,
followed by a new global route, fixed 74 nets with 127 buffers, but the new
route had 233 overflow and still 27 pins over. A 30% slew margin in
placement and clock tree repair gave 40 pins over at the global route.
Neither went into the flow. The misses sit on long nets that the router
takes round the tiles, such as scan hops and the placement's wire
repeaters at the east end of the band.

Own checks on the final netlists
--------------------------------

Scan shift passes through all 68 chains (lengths 86 to 2,252, 128 s), the
pixel bus passes (454 beats, every beat three cycles, through two core
resets), and the four-state reset check now passes on the top's final
netlist (151 s, 7.6 GB), since the netlist leaves out the fillers.

Flat timing across both levels (each level's netlist and SPEF from its
sign-off run) misses hold on the chain hops into tiles 6 and 1 (-36.6 ps
and -31.3 ps at FF, -10.9 ps at SS), and setup only on the scan hop above
(-8.3 ps at SS). The layout target check gives 46.6% of the band (20,665 of
44,338 um2 with the SRAMs) against 52%, and SLVT 2.8% of 37,978 cells. On
its own clock check at SS, 169 clock pins are over 60 ps of slew (worst
192 ps at ``clkbuf_leaf_216_core_clk/A``), the register skew is 237.2 ps
(mean insertion 646.0 ps) and 187 port registers lie more than 30 ps from
the mean, the worst at +109.9 ps. The sign-off's own clock check, which
reads slew at TT and port skew against 50 ps, finds 8 pins and one
register over.

The top's cell area is 5,642.8 um2 by the sign-off's figure
(``cell_area_um2``).

