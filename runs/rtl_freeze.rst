RTL freeze
==========

The RTL is frozen at the state of commit 7733c49, the last commit that
changed ``rtl/``. Both levels have since gone through every stage to GDS on
it, the tile to SIGNOFF PASS (``runs/furlong_tile_signoff.rst``) and the top
to a routed and extracted layout (``runs/furlong_route.rst``). None of those
runs calls for an RTL change. From here on an RTL change needs a reason from
a report, a review or a failing test, and the flow rebuilds both levels from
it.

Cell areas
----------

=====================================  ==============  ====================================
item                                   area (um2)      run
=====================================  ==============  ====================================
tile cells, routed (50,234 cells)      7,177.6         tile sign-off, ``signoff/furlong_tile.toml``
top's own cells, routed                6,308           top finish at 066351a, less tiles and SRAMs
SRAMs (4 x 256x256, 4 x 256x64,        15,385.4        the kit's LEF sizes
1 x 256x128)
=====================================  ==============  ====================================

Outline
-------

The tile's target of 58% of its core gives a core of 7,177.6 / 0.58 =
12,375 um2. The tile has 12,576 um2 (108.324 x 116.100 um), 57.1% by this
count and 57.5% by the sign-off's, inside a die of 110.484 x 118.260 um.

The top's outline follows from the tile. Four tile columns, three 6 um
channels and two 15 um strips make the die 490.158 um wide. Four tile rows,
two channels, the band and two edge rows make it 576.450 um tall. The band
must hold the 84 um SRAMs with 3 um to the tiles on each side, so it is
90.456 um tall, and its 44,338 um2 hold 15,385 um2 of SRAM and 5,317 um2
of the top's cells (the rest are repeaters and clock buffers in the channels
and strips), 46.7% against the 52% target (``make sta-layout-furlong``).
A band that met 52% would be narrower than the tile columns above it, so
the tiles set the outline, not the top's target.

=======================  ===============================
outline item             value
=======================  ===============================
tile die                 110.484 x 118.260 um
tile core                108.324 x 116.100 um
band                     490.158 x 90.456 um
die                      490.158 x 576.450 um
die area                 282,552 um2
height / width           1.18
=======================  ===============================

Changes after the freeze
------------------------

``rtl/furlong_tile.sv`` (commit b16edd7). The top's gate-level runs in the
sign-off's ``gatesim`` check failed at the first clock edge of every run from
the all-ones and the random start states, on the tile's sequencing
assertion::

    [1000] %Error: furlong_tile.sv:293: Assertion failed in furlong_tb.dut.u_g_tile[15].u_tile: 'assert' failed.

A tile sees its reset four edges after the top's reset pin, through the
synchronizer and the reset pipeline, and until then its flops hold their
start state, in which a correspondence can be valid while the engine is
solving. The two assertions now wait for the tile's first reset, in code
that synthesis does not read (``ifndef SYNTHESIS``). The tile's synthesized
netlist is byte for byte the same as before, so no stage after synthesis
changes. ``signoff run --only gatesim`` on the top then passed every run
from ones and three random starts, on the synthesized and the routed
netlist, and the tile's whole sign-off run passed again.
