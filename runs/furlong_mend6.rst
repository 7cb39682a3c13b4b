Top, seventh layout: mend round 6 trials, repeaters on the long clock wires
==========================================================================

After ``furlong_mend5.rst`` the top was signed off, but the project's own
clock check (``scripts/check_clocks.tcl``) still found 44 clock tree pins
over the SDC's 60 ps at SS. Round 6 (``flow/furlong/mend_clock.tcl``)
puts repeaters on the long upper nets of the tree. It runs after round 5
with ``TOP_MEND_CLOCK=1`` and is not part of the default flow yet, because
its routed results have not been signed off. This record covers the runs of
``make gds-top TOP_MEND_CLOCK=1`` from round 5's database, the Vt ECO and
the finish on their results, and the clock check on the finish's own
extraction. No whole sign-off run was made on them.

The cause
---------

On the signed-off layout, read in one STA session with sign-off's SS
parasitics (a probe, not in the repository), every pin over the limit
hangs on one of eight nets of the upper tree, or behind one
(``clock_split_grt1_3``, whose input is on one of them). Their drivers are
BUFx16f, and the slew is made in the wire:

====================================  ======  =====  ===========  ==========
net                                   wire    loads  driver (ps)  worst load
                                      (um)                        (ps)
====================================  ======  =====  ===========  ==========
``clock_tile_trunk_2_net``            118     1      24.1         63.6
``clock_tile_north_net``              223     2      47.7         98.6
``clock_tile_south_net``              237     2      48.7         93.7
``clknet_1_1_0_core_clk``             154     2      30.5         86.5
``clknet_2_2_0_core_clk``             120     3      29.8         125.0
``clknet_3_5_0_core_clk``             138     12     38.1         124.0
``clknet_5_17_0_core_clk``            124     6      30.9         86.3
``clknet_5_26_0_core_clk``            152     13     34.5         76.1
====================================  ======  =====  ===========  ==========

Over 90% of each wire is on M6 and M7. From ``clock_tile_north/Y`` to
``clock_tile_north_east/A``, 113 um apart, the wire takes 28.5 ps at SS
and 27.5 ps at FF, about 20 ohm/um by an Elmore estimate with the load's
pin. A larger driver does not shorten that wire, and neither does a clone
of the driver beside it. A repeater halfway should cut each half's wire
delay to about a quarter, so that it costs about as much delay as it
saves.

The round
---------

On a fresh extraction of round 5's database, a clock net is mended where a
load is over 56 ps at SS and the wire adds more than 15 ps to the driver's
own slew. Loads within 40 um of each other form a group, and each group
over the limit and at least 40 um from the driver gets a repeater of the
driver's size, on a row, at the point of the way where its input wire and
its longest output wire are about equally long. The nets whose wires on
M1 to M3 cross a repeater lose their wires, and all the listed nets get a
global route and are routed in the database as in round 4.

Trials stopped before routing
-----------------------------

- Three passes, each judged on ``clock_estimate.tcl``'s wire estimates,
  with each repeater at its computed point: 17 repeaters. One stood on an
  SRAM and was legalized 45 um away, and the later passes put two more
  beside it, on nets of 0.2 fF. On the estimates, setup was -12.9 ps and
  hold -27.2 ps, and the tiles' clock pins came 27 to 33 ps later at SS.
  The estimates lump each wire: they put 58.9 ps on two repeaters 45 um
  from a BUFx16f, where the extraction gives 62.2 ps at 72 um from that
  driver. The round now makes one pass, on the extracted wires.
- Points 2 um clear of the macros: no point for the four repeaters of
  ``clock_tile_north_net`` and ``clock_tile_south_net``, which run along
  the band's edges, where the tree's own buffers stand 0.3 um from the
  tiles.
- Points 0.3 um clear of the macros, with and without a test of the cell
  area near them: one repeater was still legalized 35 um away. The round
  now takes its points on the rows, which stop at the macros' halos.

Routed trials
-------------

The first routed version placed 11 repeaters, 10 of them within 2.4 um
of their points and one 12.1 um away, and gave each repeater's nets
hand-made guides as round 5 does (an M6 and M7 corridor and every layer
over each pin). On 10 threads its detailed route went 371, 27 and 19
violations over three passes, then stopped with an exception
(``vector<bool>::_M_fill_insert``) after 62 minutes, peak 38.5 GB. The
same version with the 113 nets whose M1 to M3 wires cross a repeater
rerouted as well went 1,261, 46 and 19, and stopped the same way. The
router's checker (``drt::check_drc``) on the database before the route
found no marker within 2 um of a repeater, so the 19 violations were not
examined further; the round now gives the repeaters' nets global routes as
well.

That version (commit 1a4816c) routed 132 nets
(1,064, 32, 7, 1, 1 and 0 violations) in 42 minutes, peak 19.9 GB, with
11 repeaters. The group of ``clock_split_eco_2``, 84 um from its driver
across an SRAM, found no free point on either path and kept its wire. The
Vt ECO and the finish followed::

    vt before: setup -15.1 ps, hold -10.7 ps, 0 slew misses
    vt after: setup 6.0 ps, hold -2.0 ps, 0 slew misses; 3 setup, 0 slew and 16 hold swaps on 18 cells

The clock check on the finish's database and SPEF (``6_final.spef``, the
finish's own extraction, one file for both corners, not sign-off's):

=======================  =================================  =================================
item, func mode          signed off (sign-off's SPEF)       first routed round 6
=======================  =================================  =================================
pins over 60 ps, SS      44 (worst 125.0 ps)                0 (worst 57.9 ps)
pins over 60 ps, FF      35 (worst 123.3 ps)                0 (worst 50.8 ps)
skew, SS / FF            157.7 / 104.8 ps                   164.1 / 82.7 ps
ports beyond 30 ps, SS   1 (+32.3 ps)                       22 (+34.2 ps)
ports beyond 30 ps, FF   13 (+46.5 ps)                      1 (+33.3 ps)
=======================  =================================  =================================

The finish missed hold at FF on three scan hops (-2.0, -1.0 and -0.8 ps).
In both databases, on their own extractions, the launching registers hang
below ``clock_split_eco_2`` and the capturing ones below
``clkbuf_3_4_0_core_clk``, both on ``clknet_2_2_0_core_clk``. The second
branch got a repeater and the first did not, and the first branch's
registers came 30 ps earlier at FF (``read_data[97]`` 419.5 -> 389.2 ps,
``stream_data[265]`` 413.2 -> 383.1 ps), with sharper edges at
``clkbuf_1_1_1_core_clk`` and a lighter ``clknet_2_2_0_core_clk``, while
the second came 6 ps earlier (431.3 -> 424.9 ps). The round now takes the
free point nearest the ideal one, within 30 um and at most 40 um longer,
where an SRAM fills both paths.

SECOND
