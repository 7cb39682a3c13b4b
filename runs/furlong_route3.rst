Top, third route
================

This run rebuilds the top from its floorplan with the fixes that the second
route called for (``furlong_route2.rst``) and takes it to GDS and views.
The flow is that of commit 7589a27, with the tile of commit b16edd7. Every
stage ran on 8 threads, and the detailed route on 14.

What changed
------------

* The tile tree's pins are measured again on the global routes and balanced
  there with the tree stage's BUFx4 delay buffers (``balance_tile_pins``).
  In the second route the global routes had already shown tiles 1 and 6
  about 50 ps after their neighbours, and the routed layout 64 to 66 ps.
* The trunk nets of the clock trees route on M6 and M7 alone. On M4 to M7
  the router had put the north-west branch of the tile tree (117 um) on M4
  and the south-east one on M6.
* Placement blockages cover the channels between tile columns, between the
  row end caps, and 1.7 um of each strip beside a tile's pin edge.
* Each strip gets a full-height M9 strap of the rail that its bumped strap
  lacks: VDD at x = 4 um in the west strip and VSS at x = 479 um in the
  east one. pdngen's channel repair had put VDD there only in pieces, and
  none at the strip's north and south ends.
* Setup is repaired at global route in two rounds, each followed by a new
  global route of the whole design.

Trials that were dropped
------------------------

* Clock trunks on M5 to M7: the first global route had 1,001 overflow
  against 275, and the latest register clock came 178 ps after the mean at
  FF against 137 ps.
* Global routing after the clock edits with ``global_route
  -start_incremental`` and ``-end_incremental``: the incremental route
  stopped after 25 minutes on one thread with GRT-0232 (congestion too
  high). Setup repair inside an incremental global route had not finished
  its first iteration after 15 minutes.
* Setup repair right after the clock edits and a new global route stopped
  with EST-0104 (inconsistent parasitics state). An estimate on placement
  between the edits and the route cured it.
* An ECO on the second routed database that kept the wires of untouched
  nets (see ``doc/flow.rst``): 1,849 hold buffers and 62 slew buffers went
  in, 3,239 nets were routed again globally, and the detailed router
  counted 1.46 million violations 60% of the way through its first pass, so
  the run was stopped. ``eco.tcl`` stays as committed, with a whole new
  route, and was not run.

Clock tree and global route
---------------------------

Placement kept 20 blockages (12 channels and 8 strip edges) and ended at
+81.1 ps of setup on ideal clocks. The tree stage put 3,957 hold buffers
(3,864 before); on its own estimate setup is +14.6 ps and hold +7.0 ps, the
register tree has a mean of 703.9 ps at SS with 146.3 ps of skew (213.6 ps
before), and the tile pins land between 425.4 and 434.2 ps.

On the first global route the tile pins spread from 399.9 to 438.8 ps at SS
(433.5 to 490.5 ps in the second route), with tiles 1 and 6, which hang on
the north column buffer at x = 303 um, 23 to 31 ps after the others of
their rows. Twelve delay buffers of 31.6 ps were added or taken out. After
the two repair rounds and their routes, the stage's last report gives::

    corner   registers   mean_ps    min_ps    max_ps   skew_ps
    slow          7030     711.3     656.6     891.9     235.4
    fast          7030     436.4     394.5     574.8     180.2

and tile pins from 419.6 to 441.3 ps at SS and from 263.9 to 273.7 ps at FF,
so neighbours in a chain are at most 7 ps apart at FF. Overflow went from
275 on the first route to 246 on the last, 211 of it on M6, now at
the band's east end over the descriptor SRAMs (x = 410 to 450 um) where
long scan hops of the stream source cross, and no longer in the channel
mouths. Setup on the global routes is -27.7 ps (TNS -143.0 ps), from lockup
latches to scan data pins in func mode, and hold at FF -81.1 ps at the
descriptor port registers, whose clocks come 180 ps after the SDC's
reference register on these routes.

Detailed route
--------------

20 passes took 51 minutes on 14 threads (peak 18.8 GB), from 16,176
violations after the first pass to 2,484, 234 and 49 after the last
(16,069, 2,669 and 123 in the second route)::

    [INFO DRT-0199]   Number of violations = 16176.
    [INFO DRT-0199]   Number of violations = 2484.
    [INFO DRT-0199]   Number of violations = 234.
    [INFO DRT-0199]   Number of violations = 49.

The 49 are 39 shorts, 8 end-of-line keep-outs and 2 M4 spacing errors
between SRAM pins that every route has had, on nine nets. 30 name a tile.
They lie where a net still reaches past the keep-outs: at the west strip
beside tiles 4, 11 and 12 (chain turn pins), at the channel between columns
3 and 4 just outside the band (``descriptor_write_data[234]`` at y = 351 um,
a repeater net at y = 228 um), and at tile 6's west edge, where
``pixel_in_data[281]`` meets a chain hop pin. The channel mouths, which held
82 of the second route's violations, now hold 20.

The finish's own extraction gives tile pins from 385.9 to 430.7 ps at SS and
from 242.3 to 269.8 ps at FF, so the routed tree again spreads more than the
global routes said. Neighbours in a chain now differ by up to 20.0 ps at FF
(stream hop from tile 13 to 14) and 21.3 ps (result hop from tile 10 to 9),
against 64 and 66 ps in the second route.

Sign-off
--------

Three runs, split by check (``--only``), read the routed top of this build
and the tile's passing run: drc and lvs on 8 cores (70 minutes), the
layout, timing and clock checks on 4 (46 minutes), and equiv, rtl,
gatesim, power and ir on 3 (14 minutes).

=====================  ========================================  ========================================
check                  second route (033dfc5)                    third route (this run)
=====================  ========================================  ========================================
routing                123 router violations                     49 router violations on nine nets
LVS                    7 shorts (VDD to VSS among them)          4 shorts (VDD to VSS among them)
DRC                    17 markers in 5 rules                     7 markers in 3 rules
IR drop VDD / VSS      1.85% / passes (limit 1.5%)               1.64% / passes
setup at SS            -8.3 ps, 1 endpoint                       -58.5 ps, 20 endpoints
output setup at SS     passes                                    passes (+94.4 ps at pixel_out)
hold at FF             -36.0 ps, 617 endpoints                   -55.8 ps, 563 endpoints
hold at TT             -20.1 ps                                  -28.7 ps, 257 endpoints
hold at SS             -4.0 ps                                   passes (+2.4 ps)
port skew at SS        109.9 ps, 1 register over 50              108.3 ps, 243 registers over 50
clock pin slew at TT   60.4 ps on 8 pins                         119.9 ps on 37 pins
slew at SS             100 pins over 320 ps                      174 pins over, worst 475.7 ps
power                  340.8 mW                                  340.8 mW
=====================  ========================================  ========================================

Lock, design, size, structure, crossings, placement, macros, grid,
parasitics, corners, sdc, constrained, exceptions, levels, equiv, rtl,
gatesim (24 runs) and power pass. The top's own cells take 5,685.2 um2.

The DRC deck ran on 580 of the die's 2,900 windows. Its 7 markers, M5 and M6 bends
and one V5 spacing error, all lie where ``descriptor_write_data[234]``
crosses the channel between tile columns 3 and 4 at y = 351 um::

    fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (357.30, 351.11) in furlong, ...
    fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (365.70, 351.13)

The tile hops are fixed: none of the 563 hold misses at FF is a chain
input of a tile (457 were before). They are now the top's own port
registers (266 descriptor, 114 pixel) and the stream source (60), whose
clocks the routed tree brings up to 108 ps after the register mean. The
tree stage puts them within 20 ps on its placement estimate, and the
global routes already showed the descriptor registers about 130 ps late
at FF, so the next step is to measure the port registers on the global
routes too and move their leaves there, as this run does for the tile
pins. The worst clock pin slew, 119.9 ps at TT, is at a descriptor read
register in the same east end (``u_descriptor_bank1_odd.read_data[213]``).
The setup misses are 4 scan data pins behind lockup latches in func mode
(worst -58.5 ps), 11 paths from the result collector's input register
``in_data[0][37]`` and 5 from ``homography_ready``.

The drop on VDD fell from 12.9 to 11.5 mV at the west strip's north end,
less than hoped, and the cause of what remains there was not traced. The
band west of the pixel column reads 10.2 mV, against the
limit of 10.5 mV.

Own checks
----------

On the final netlists and layouts of this build:

* scan shift passes through all 68 chains (136 s), the four-state reset
  check passes on the top (135 s), and the pixel bus passes with 454 beats;
* flat timing across both levels misses setup by 58.5 ps at SS in func
  mode, as the sign-off run does, and hold by 55.8 ps at FF in both modes.
  Of the 32 chain hops, 29 pass hold at FF. Tile 13 to 14 misses by 4.4 ps,
  and the result hops from tiles 0 and 8 into the band by 27.0 and 1.8 ps
  (in the second route: tile 5 to 6 by 36.6 ps and tile 2 to 1 by 31.3 ps);
* layout targets: band utilization 46.8% against 52%, SLVT 3.0%; at SS,
  177 clock pins over 60 ps of slew (worst 258.3 ps at
  ``clkbuf_leaf_218_core_clk/A``), register skew 243.3 ps, and 855 port
  registers beyond 30 ps of the mean (worst +108.3 ps).

Not run
-------

The ECO stage was not run. The tile was not rebuilt; its passing run of
commit b16edd7 stands. No whole ``signoff run`` of the top was made, only
the three split runs above.
