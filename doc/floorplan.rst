Furlong-ME top floorplan
========================

The top level ``furlong`` is two arrays of eight hardened ``furlong_tile``
macros, north and south, with a band between them that holds the nine SRAMs
and the top's own logic. Every size below follows from the tile's LEF
abstract, so the outline moves with the tile. The figures in this page are
for the routed tile's abstract of 110.484 x 118.260 um. The floorplan script
``flow/furlong/floorplan.tcl`` reads the abstract and derives the same sizes,
and ``scripts/check_floorplan.tcl`` holds a placed database to them.

Outline
-------

Each array is one chain of eight tiles. It starts next to the band at the east
end, runs west along the inner row, turns in a strip along the west edge and
runs east along the outer row. The stream climbs from the band to the first
tile's east edge in a strip along the east edge. So the die is four tile
columns wide with three channels and two strips, and four tile rows tall with
two channels and the band.

==========================  ==========  =============================================
size                        um          derivation
==========================  ==========  =============================================
tile                        110.484 x   from the abstract
                            118.260
channel between tiles       6.03 to     6 um on the site and row grids and the
                            6.27        tile pins' tracks, 12 um at most
strip, west and east        15.024      602 vertical nets, see below
die width                   490.158     2 strips + 4 tiles + 3 channels
band height                 90.456      84 um SRAM + 2 x 3 um, on the row grid
die height                  576.450     4 tiles + 2 channels + band + 2 edge rows
==========================  ==========  =============================================

The rows stop one row (0.27 um) short of the north and south edges so that
the outermost rails lie inside the die and get their vias. The outer tile
rows sit on that core edge.

A strip carries one chain turn or entry, which is the 560 nets of the stream
(512 data bits, the 32-bit query field and the 16-bit header) and the 42 nets
of the result chain. In 15 um the vertical layers have 416 tracks on M3, 312
on M5 and 234 on M7. The power straps take about 5% of M5 and 12% of M7, so
about 918 tracks remain, and 70% of them (643) covers the 602 nets. The
channels between tile columns carry only pin-to-pin hops of a few microns
and take no cells (see Placement below). Hold buffers that the ECO puts on
those hops are legalized into the channels between tile rows or the band,
up to 119 um away at the die's north and south edges.

Tile arrays
-----------

Rows are mirrored so that each tile's stream and result pins meet its
neighbour's across a channel at the same height. The stream enters a tile on
the west edge of its abstract and leaves on the east edge. A row that runs
west is therefore mirrored about the y axis, and the south array is the north
array mirrored about the band, which turns the clock, reset and scan pins of
the inner rows towards the band.

=============  ===========  ===========  ==============================
row            orientation  tiles        stream direction
=============  ===========  ===========  ==============================
north outer    R0           4 to 7       west to east
north inner    MY           0 to 3       east to west
south inner    R180         8 to 11      east to west
south outer    MX           12 to 15     west to east
=============  ===========  ===========  ==============================

The script takes each tile's number from the tie cells on its
``tile_index`` pins and checks that every tile takes its stream from the one
before it. A tile is placed at the lowest corner that puts its pins on the
routing tracks in its orientation. A mirrored copy needs its own offset,
which is why the inner columns sit 24 nm east of the outer ones.

Band
----

The descriptor SRAMs and the stream source are at the east end, near
descriptor-in and the chain entries. The coordinate, result and
correspondence SRAMs are west of the centre, and the register bridge and
control fill the free rows towards the west edge. Every SRAM has its pins on
one edge (M4), and the pairs are mirrored so that both pin edges of a pair
face one logic channel between them.

=====================================  ================  ===========  ==================
instances                              macro             orientation  pin edge faces
=====================================  ================  ===========  ==================
coordinate banks 0 and 1 (stacked)     fakeram_256x64    MY           channel, east
match results 0 and 1 (stacked)        fakeram_256x64    R0           channel, west
correspondences                        fakeram_256x128   MY           channel, east
descriptors, even, bank 0              fakeram7_256x256  MY           channel, east
descriptors, even, bank 1              fakeram7_256x256  R0           channel, west
descriptors, odd, bank 0               fakeram7_256x256  MY           channel, east
descriptors, odd, bank 1               fakeram7_256x256  R0           channel, west
=====================================  ================  ===========  ==================

A descriptor pair holds one keypoint parity of both banks. The bank select of
a reference word is then made inside the pair's channel, and only 256 bits of
each pair have to cross the other SRAMs to the stream source, where a pairing
by bank would send 512. Over an SRAM only M6 runs horizontally, so this
crossing is the band's tightest spot.

A logic channel is 14 um wide. A 256x256 macro has 267 inputs and 256 outputs
on its 84 um pin edge. Its read capture register is 256 scan flops of
0.365 um2, and the inputs may need up to five BUFx2 hold buffers each
(0.073 um2), so a pair needs about 380 um2 of cells in the channel. At 50%
that is 9 um, and we keep 14 um because both macros' 1,046 pin wires also fan
out there on M4. The blank edges of neighbouring pairs are 2 um apart.
The two SRAMs of a stack stand two rows (0.54 um) apart: an SRAM's first pin
lies 48 nm above its lower edge, and with the stacks abutting, the sixth
routed top had two spacing violations between the wires to that pin and the
SRAM below.

The pixel pipe has a column of its own at the centre of the band, 86 um wide
and free of macros. The bus crosses the tile arrays on M7, and over a tile
no horizontal layer is free, so every bit must run straight from its pin to
its flops. Its pins therefore take only the M7 tracks that no power strap
covers over the tiles, two tracks apart, 513 of them centred on the die.
With straps on about 12% of the tracks the bus spans about 82 um.

The stage flops are found from the ports: stage 1 takes ``pixel_in``,
stage 3 drives ``pixel_out`` and stage 2 lies between them. Each stage is a
block of slots across the bus, and bit ``i`` takes the slot under its pin. A
slot is 2.052 um, an SDFHx1 and half as much again for the inverter on QN
and the port buffer, so a stage is about 40 slots by 17 rows (4.6 um). Stage 1
sits at the north edge of the band, stage 2 in its middle and stage 3 at its
south edge. The input buffer ahead of stage 1 and the output buffer after
stage 3 are placed beside their flops, and they and the flops are held while
the rest is placed. The floorplan places the bus on every other track, and
placement moves it to the free tracks once the power grid exists.

A segment between a port and its stage crosses two tiles, about 240 um of
M7, which is too far for the cells' 320 ps slew limit and for the
``pixel_out`` budget. Each bit therefore has a BUFx4 repeater in the channel
between the two tile rows that its segment crosses, north for ``pixel_in``
and south for ``pixel_out``, at the bit's own x, and the output buffers after
stage 3 are BUFx4 too. The 513 repeaters of each channel stand in four rows
of slots.

Pins
----

==================  ====  ======  ==============================================
interface           edge  layer   place
==================  ====  ======  ==============================================
pixel_in_*          N     M7      at the centre, bit by bit on free tracks
pixel_out_*         S     M7      at the same x as the matching pixel_in bit
desc_*              E     M4      within the band
homography_*        E     M4      within the band
reg_*               W     M4      within the band
clocks, resets      W     M4      within the band
scan_*              W     M4      within the band
==================  ====  ======  ==============================================

Every pixel bit runs straight from its north pin through its three flops to
its south pin. Outside the band a bit's track keeps from each M7 supply
piece the spacing that the layer's table gives at the piece's width (72 nm
beside the 0.544 um straps, 32 nm beside a minimum wire). The sixth routed
top took the minimum everywhere, and ``pixel_in_data[227]`` then ran 64 nm
from a VSS piece in the channel between the north tile rows; the router left
its track over tile 5 and shorted it to the tile and to VSS. The other pins are placed by the pin placer within their edge
once the cells have been placed. They stay off M6, where the first route
put pins beside the band's M6 power straps and broke their spacing.

Power grid
----------

The grid runs from the M1 and M2 rails to M9. M8 and M9 carry nothing but
power. Each tile's power pins are M6 straps, and an M8 strap of the same width
lies over every one of them. M7 straps across the tile join the two by stacked
vias where they cross, so the vias stand only at the crossings and M7 stays
free between the straps for the pixel bus. A via stack along the whole of an
M6 strap would leave M7 walled off every 2.7 um. The script reads the strap
pattern from the abstract and sets it up once for the upright rows and once
for the rows flipped about the x axis.

A tile's VDD and VSS pin straps come in pairs only 0.096 um apart, so the M8
straps right above them cannot be wider than the pins. With those alone the
first routed top had 2.18% of static drop, most of it along the thin M8 over
the tiles and along M9 between bumps. Each gap between two pairs therefore
also takes a 1.6 um M8 strap, VDD and VSS in turn, which the M7 straps join
to the pins. A second set of M9 straps, without bumps, lies halfway between
the bumped ones. Wider M9 straps were tried first, and left channels between
the tiles that pdngen could not repair.

Each strip holds one bumped M9 strap, VSS in the west strip and VDD in the
east one. In the second routed top the west strip's cells reached VDD only
down M7 from the band, and the drop rose with the distance from it to
12.9 mV at the strip's north end, against 10.5 mV for 1.5%. So each strip also
gets a full-height M9 strap of the other rail, 6 um inside the bumped one
(VDD at x = 4 and VSS at x = 479).

pdngen ends the core grid's M8 straps at the last M7 strap of their own rail,
which in the west strip left the VDD straps as stubs to x = 7.7 um, while
the M8 straps over the tiles start at x = 21.7 um. The strip's VDD then
reached the M8 mesh only down M7 from the band, and the third routed top
read 1.64% of drop at the strip's north end. After pdngen, ``pdn.tcl``
closes every gap of up to 20 um between two M8 straps of one rail that
overlap in y, with a piece of the y range of the strap that it extends.
A piece is left out where it would come within 0.2 um of another M8 shape
that it does not touch. The first version checked only the other rail's
straps, and pieces stood 19 nm from straps of their own rail, which broke
M8 spacing (``runs/furlong_route4.rst``). On this floorplan 369 pieces are
added, in both strips and in the channels between tile columns.

=====  ======  =========  ====================================================
layer  width   pitch      use
=====  ======  =========  ====================================================
M1/M2  0.018   0.54       rails along the rows
M5     0.12    5.4        straps, also over the SRAMs' M4 pins
M6     0.288   5.4        straps between the tiles and in the band
M7     0.544   10.8       straps everywhere, over the tiles on their own grid
M8     1.6     10.8       straps outside the tiles
M8     0.288   5.4        over each tile's M6 straps
M8     1.6     10.8       over the tiles, between the pin strap pairs
M9     1.6     50         each rail every 50 um, at the bump sites; block pins
M9     1.6     50         each rail every 50 um, halfway between, no bumps
M9     1.6     -          the other rail in each strip, no bumps
=====  ======  =========  ====================================================

The pitch is that of one rail. On the bumped M9 straps VSS lies at
x = 10 + 50i and VDD at x = 35 + 50i, and the others add VDD at 22.5 + 50i
and VSS at 47.5 + 50i. The connects from M6 to M7 use a cut pitch
of 0.078 um and those from M8 to M9 one of 0.114 um, because pdngen's default
arrays break the V6 and V8 spacing. M8 and M9 get the resistances of the
extraction rules (8.4e-3 and 8.9e-3 kohm/um), which the platform leaves out.

Placement
---------

The tiles and SRAMs are fixed. The top's own cells are placed at a target
density of 62%, after a first pass that gives the scan flops their rough
places for stitching. Chains 64 to 66 take the ``core_clk`` flops and chain 67
the ``cfg_clk`` flops, and no chain ends on a synchronizer's first stage. The
flops are ordered along a Hilbert curve, in squares as tall as the flops'
spread laid one after another along the band, and the chains are stitched
again in that order once the full placement has put every register in the
band. The first stitch only guides that placement. A snake over rows of the
whole band had given hops of up to 350 um where a row crossed the SRAMs,
each with a lockup latch and a long buffered wire behind it, and the three
setup misses of the fourth routed top lay on such hops. The second stitch
ends each chain at the pin below any buffer that also drives other loads,
and it stops with an error if a pin outside the scan path changes its
source, because a walk through such a buffer once rewired five functional
pins (``runs/furlong_route5.rst``).

Synthesis leaves one tie cell of each kind, so each load gets its own.

The channels between tile columns carry the chain hops from pin to pin on M4
and M6, and take no cells. In the second routed top, legalization had moved
repeaters from the crowded east end of the band into the channel between
columns 3 and 4, and 99 of the router's 123 violations were shorts to the
tiles beside them. Placement blockages now cover every such channel between
its row end caps, and 1.7 um of each strip beside a tile's pin edge, where
the router reaches the stream pins of the chain turn and entry.

A row's cells reach the supplies through the M5 straps that cross it, a
strap of each rail every 5.4 um, so that no cell in the open rows stands
more than 2.7 um along a rail from a strap of each rail. Where a row ends
beside an SRAM or a tile, its last strap of one rail can stand beyond its
end with no via to the rails: the rows of the channel between the
coordinate and match stacks ended at the edge of a VDD strap, 5.4 um from
the last VDD strap over them, and their east ends had the sixth layout's
worst VDD drop (1.5049% against 1.1% 2.7 um further west). Every part of a
row more than 2.7 um beyond the last strap of either rail over it is a
placement blockage, leaving its end caps and taps out; on the current
floorplan that is 20 blockages and 2,829 um2, mostly 1 um strips at the
die's east edge and beside the tiles, and 2.6 um at the east end of that
channel.

The flow then repairs slew, capacitance and setup and legalizes. Timing is reported at SS with the functional constraints, which
carry the 5% derates and the real clock uncertainty.

Placed result
-------------

The figures below come from a placement with the tile's placed abstract and
the synthesized top of 25,851 cells. They rest on the tile's SS view and the
SRAMs' typical-only views, and the clocks are still ideal, so they are
estimates.

==================================  ==========================================
figure                              value
==================================  ==========================================
cells (taps aside)                  31,030, of which 6,660 buffers
cell area                           5,149 um2
utilization of the band             45.4% (target 52%)
setup at SS, worst slack            +35.0 ps, no failing endpoint
setup between registers             +75.1 ps
hold at SS, worst slack             +14.1 ps
slew, capacitance, fanout           no violation
pixel bus                           202.3 to 284.4 um, stages of 41 by 17
scan chains 64 to 67                2,252, 2,252, 2,252 and 86 flops
==================================  ==========================================

The worst setup path is a ``pixel_out`` bit: stage 3, its inverter, the
output buffer and four repeaters over the 244 um to the south edge. The worst
path between registers is the tile reset pipeline's last stage
(``u_reset_pipe.tile_reset_n[0]``) to the reset pin of tile 7 at the far
corner of the north array. Synthesis merges the sixteen equal registers of
that stage into one, which then drives every tile's reset. Keeping them apart
would give this path its margin back.

Two points of the placed top have since been settled. The routed tile has all
its east and west pins on M4, so every orientation puts them on their tracks.
The overflow of the trial global route came from the router, which takes the
layer above a macro's top obstruction as blocked too, and from repeaters that
placement put on pixel segments. The global route stage works around the
first and placement no longer buffers the segments (see ``flow.rst``). The
band is still 490 um wide instead of the planned 380 um, because the tile came
out at 110 x 118 um instead of 83 x 89 um, so its utilization stays below the
52% target.

Floorplan check
---------------

``make check-floorplan`` runs the check on the placed top and the placed tile,
and then on ``tests/cases/floorplan_bad_settings.tcl``, which it must reject.
The check reads the database and the level's settings file and holds them to
these targets:

* utilization: the top's cells and SRAMs over the band at 52%, the tile's
  cells over its core at 58%, each within 5 points;
* keep-outs: no cell within 1 um of a tile or an SRAM;
* pin sides per interface, as in the table above for the top, and for the tile
  the stream in on the west, out on the east, the result chain the other way
  and the rest on the south, with each stream and result bit at one height on
  both edges;
* orientations: tile rows R0, MY, R180 and MX from the north, and SRAM pin
  edges facing at least 10 um of channel;
* strips of at least 15 um and channels of 6 to 12 um;
* chains: when stitched, every scan flop on one chain of one clock, and
  before that the count of scan flops, with no flop left without scan;
* routing layers: pins and signal wires up to M7 at the top and M6 in the
  tile, and the tile's abstract within M6.

The check takes the level, the database and the settings file from
``FLOORPLAN_LEVEL``, ``FLOORPLAN_DB`` and ``FLOORPLAN_SETTINGS``, because
OpenROAD passes no arguments to a script. It exits with 1 when a target is
missed and with 2 when it cannot read an input.
