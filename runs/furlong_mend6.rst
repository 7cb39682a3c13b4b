Top, seventh layout: mend round 6 trials, repeaters on the long clock wires
==========================================================================

After ``furlong_mend5.rst`` the top was signed off, but the project's own
clock check (``scripts/check_clocks.tcl``) still found 44 clock tree pins
over the SDC's 60 ps at SS. Round 6 (``flow/furlong/mend_clock.tcl``)
puts repeaters on the long upper nets of the tree. It runs after round 5
with ``TOP_MEND_CLOCK=1`` and is not part of the default flow yet, because
its routed results have not been signed off. This record covers the runs of
round 6 from round 5's database (``make mend-top`` while the round was
part of the flow, then ``make gds-top TOP_MEND_CLOCK=1``), the Vt ECO and
the finish on their results, sign-off's timing group and the project's
clock and flat timing checks on the last one. No whole sign-off run was
made on them.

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

That version (commit 02f211e, ``make gds-top TOP_MEND_CLOCK=1``) placed 12
repeaters. The one for ``clock_split_eco_2`` took a point off the paths
and was legalized 18 um from it, beside the other repeater of its driver,
so its output wire is 104 um long. The route of 139 nets (the repeaters'
20 and 119 crossing nets) went 1,118, 43, 11 and 0 violations, and the
round took 37 minutes, peak 19.8 GB. The Vt ECO found nothing to do::

    vt before: setup 5.8 ps, hold 4.0 ps, 0 slew misses

The clock check on the finish's database and SPEF, func mode:

=======================  =====================  =====================  =====================
item                     SS                     TT                     FF
=======================  =====================  =====================  =====================
pins over 60 ps          1 (66.1 ps)            1 (62.9 ps)            1 (61.9 ps)
skew                     153.3 ps               99.3 ps                77.7 ps
ports beyond 30 ps       21 (+33.8 ps)          0 (+27.9 ps)           0 (+28.4 ps)
=======================  =====================  =====================  =====================

The pin over 60 ps is ``clock_split_eco_2/A``, at the end of its
repeater's 104 um wire. The descriptor SRAMs' clock pins still land 1.0 to
26.2 ps after the registers around them at SS.

Sign-off's timing group on that layout (``signoff run --only timing``,
8 jobs, 24 minutes, ``build/s14_timing``) passes, 8 of 8 checks::

    setup/func/SS | 0.005785 ns (at least 0), u_sequencer.state[0]$_SDFFE_PN0P_/QN to u_homography_output.homography_data[11]$_DFFE_PP_/D
    hold/func/FF | 0.004029 ns (at least 0), u_descriptor_bank1_even.read_data[125]$_DFF_P_/QN to u_descriptor_bank1_even.read_data[127]$_DFF_P_/SI
    slew/func/TT | 47.195 ps (at most 60), u_frame_loader.beat_data[269]$_DFF_P_/CLK; 0 of 6867 pins over
    port_skew/func/SS/core_clk | 0.03379 ns (at most 0.05), u_pixel_pipe.stage1_data[369]$_DFF_P_/CLK at 0.6736, mean 0.6398; 0 of 1363 port registers over

=========================  =========================  =========================
figure                     signed off (round 5)       round 6, second version
=========================  =========================  =========================
setup, SS func             +2.6 ps                    +5.8 ps
hold, FF                   +8.1 ps                    +4.0 ps
port skew SS / TT / FF     32.3 / 41.2 / 46.5 ps      33.8 / 27.9 / 28.4 ps
clock pin slew, TT         49.1 ps                    47.2 ps
data slew, SS              294.3 ps                   294.3 ps
=========================  =========================  =========================

The project's clock check on the same run's parasitics
(``make sta-clocks-furlong-func-SS ... STA_TOP_RUN=build/s14_timing``)
gives the figures of the table above to the tenth of a picosecond.
Flat timing across both levels (``make check-flat-timing
STA_TOP_RUN=build/s14_timing``) meets setup and hold in both modes at SS
and FF: setup +5.8 ps at SS in func mode, hold +4.0 ps at FF (+2.8 ps on
the signed-off layout), and the tightest chain hop at FF is the stream hop
from tile 2 to tile 3 at +12.0 ps.

Back to the default
-------------------

``make gds-top views-top`` without ``TOP_MEND_CLOCK`` then copied round 5's
database again and rebuilt the Vt ECO, the finish, the GDS and the views,
and the Vt ECO read the signed-off run's figures again::

    vt before: setup 1.6 ps, hold 8.1 ps, 0 slew misses

Left open
---------

* The last pin over the limit, ``clock_split_eco_2/A``: the SRAM between
  its driver and it leaves no row on the way, and its repeater stands
  beside the driver.
* 21 port registers beyond 30 ps of the mean at SS (1 on the signed-off
  layout), and a register skew of 153.3 ps at SS against the 50 ps goal.
* No whole sign-off run on round 6's result, so the default flow keeps
  round 5's database.
* The router's exception with hand-made guides was not reduced to a case.
