Placement of both levels
========================

Both levels were placed with ``make place-top`` (which builds the tile
first) on commit 4ca8977, with 6 threads, into a build folder of its own.
Timing is at SS with 5% derates, 30 ps setup uncertainty and ideal clocks,
on placement parasitics. The tile's view for the top comes from the same
placed tile.

=============================  ================  ================
figure                         furlong_tile      furlong
=============================  ================  ================
synthesized cells              47,208            25,826
placed cells (taps aside)      46,993            30,943
placed cell area               6,802 um2         5,172 um2
utilization                    54.1% of core     45.5% of band
SLVT share                     3.6%              3.5%
outline                        110.5 x 118.3 um  491 x 578 um
WNS / TNS                      0 / 0             0 / 0
worst setup slack              +33.8 ps          +22.0 ps
worst hold slack               +4.4 ps (FF)      +15.0 ps (SS)
=============================  ================  ================

Worst paths
-----------

Tile: the engine's reciprocal step, ``engine.u_reciprocal.remainder[8]`` to
``remainder[6]``, about 25 levels of majority and AND-OR logic, at +9.9 ps on
commit 7733c49 and +33.8 ps after the pin change moved the placement. The
first engine's worst path, before the area work, ran from the schedule
counter ``engine.tick[0]`` to the matrix store's write enables (+15.6 ps).

Top: ``pixel_out_valid`` from the third pixel stage through five buffers on
the 243 um segment to the south edge::

    u_pixel_pipe.out_valid$_DFF_P_/QN   61.1
    output1642/Y (BUFx2)               141.4
    wire1772/Y (BUFx16f)               436.8
    pixel_out_valid (out)              448.0   required 470.0, slack +22.0

Floorplan check
---------------

``make check-floorplan`` passes every target of the tile (54.5% of its core,
pins by edge, layers to M6, 6,888 scan flops on four chains of 1,722). At the
top it passes pins, orientations, strips, channels, keep-outs, the chain hops
and the chains 64 to 67 (2,252, 2,252, 2,252 and 86 flops), and misses one
target::

    FAIL  utilization    45.5% of the band (490.2 x 90.5 um), target 52% +- 5

The band is as wide as the tile arrays, and the tile came out about
111 x 118 um against the 83 x 89 um of the plan, so the band holds the same
SRAMs and cells in more area. It stays open until the tile's size is settled.

The first run after the pin change failed in the east strip (14.976 um
against 15.0), because the strip was measured from the last orientation of
a column instead of the wider one. The second failed detailed placement on
one repair buffer over a macro (DPL-0036). Both are fixed in commit 4ca8977.

Not run
-------

Clock tree, global and detailed routing, extraction and sign-off timing. A
trial global route of an earlier top placement (a scratch run, not a flow
stage) left about 287,000 overflow, almost all on pixel-bus nets that it
took over the tiles on M3 and M5, which the tile abstract blocks. The strips
were clear. The routing stage will have to keep the bus on M7 over the
tiles.
