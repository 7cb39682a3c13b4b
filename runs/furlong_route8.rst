Top, eighth layout: hold uncertainty of the late registers in ps
================================================================

This run rebuilds everything from a clean build folder with the flow of
commit 0b0f188: synthesis of both levels, the tile to its views and its
whole sign-off, and the top from its floorplan onwards. The stages ran on
the threads that the Makefile pins (8, the top's detailed route 14).

Why
---

The clock tree stage (``cts.tcl``) is meant to give the port input
registers, the stream source and the descriptor read registers 20 ps more
hold margin than the rest while it repairs hold. It set the hold
uncertainty of their clock pins to 0.028. Every time in the flow is in ps
(the first Liberty file read has ``time_unit : "1ps"``, ``core_clk`` has
``-period 1000``), so that was 0.028 ps, and a pin's own uncertainty
replaces the clock's 8 ps. These registers got about 8 ps less margin than
the rest in every top layout since the second. A two-flop case in ``sta``
with the ASAP7 SS sequential Liberty, a clock uncertainty of 8 ps and a
pin uncertainty on the capturing flop's clock pin, shows::

    0.03    0.03   clock uncertainty        (pin uncertainty 0.028)
   28.00   28.00   clock uncertainty        (pin uncertainty 28)

No other time value in the flow scripts or SDCs of either level has the
same slip.

What changed
------------

* ``cts.tcl`` (828ae7c): 28 ps on the late registers' clock pins during the
  hold repair, and ``reports/4_cts_late_hold.rpt``, their worst hold path
  at FF with that uncertainty, before the repair.
* ``reports.tcl`` (0b0f188): the selection of these registers
  (``late_registers``), and in every stage report their worst hold path at
  FF (``STAGE_late_hold_ff.rpt``) and its slack in the log.
* ``check_flat_timing.tcl`` (8a3534b): sessions at TT as well, and the
  worst setup and hold slack of the SRAM paths apart, marked as estimates.

Tile
----

The tile came out of the clean build with the figures of its signed-off
layout at every stage: 47,208 cells synthesized, +14.8 / +8.8 ps after the
tree, +5.7 / +8.1 ps at global route, +18.7 ps setup and +6.3 ps hold after
the finish, 7,228 um2 with taps. Its detailed route took 65.8 minutes on
this machine (38 on the one that made the signed-off layout). The whole
``signoff run`` of the tile (``build/signoff_tile``, 6 jobs, 41 minutes)::

    SIGNOFF PASS furlong_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top
---

Synthesis gave 25,851 cells. Placement ended at +85.2 ps setup and
+14.1 ps hold on its estimate.

The clock tree stage gave 2,624 clock pins the 28 ps. Its report of their
worst hold path at FF before the repair::

    Startpoint: desc_data[253] (input port clocked by core_clk)
    Endpoint: u_frame_loader.beat_data[253]$_DFF_P_
    Corner: fast
      28.0  580.1   clock uncertainty
       7.8  587.9   library hold time
           -153.0   slack (VIOLATED)

The clock of that register passes ``clkbuf_leaf_137_core_clk``, 170.2 ps at
FF on the placement estimate: the leaf nets at the band's east end are long
until the global route stage splits them (``clknet_leaf_137`` in both of
its rounds). The hold repair found 4,454 endpoints (worst -176.6 ps) and
put in 12,363 hold buffers (8,234 on the seventh layout with 0.028 ps).
After the repair and legalization the stage read -76.7 ps setup, on
descriptor inputs behind up to 17 hold buffers, and +0.5 ps hold at FF,
which is also the late registers' worst.

The global route stage made 40 and 14 clock edits, removed 412 and 217
buffers in its two setup repairs, and ended with 215 overflow (190 of it
on M6), -23.4 ps setup on one endpoint and -85.8 ps hold at FF, from
``u_result_collector.in_data[0][39]`` into the stream source. The register
tree's skew on the global routes is 255.3 ps at SS (mean 700.8 ps) and
179.1 ps at FF. Hold is left to the ECO on the extracted layout, as in
every layout before.

========================  ====================  ====================
stage                     seventh layout        eighth layout
========================  ====================  ====================
hold buffers, tree        8,234                 12,363
tree, setup / hold        -75.0 / -25.5 ps      -76.7 / +0.5 ps
global route overflow     0                     215
global route, setup       -20.1 ps              -23.4 ps
global route, hold        -55.2 ps              -85.8 ps
cell area, global route                         6,129.7 um2
========================  ====================  ====================

The seventh layout's figures are those of ``furlong_route7.rst``. The cell
area is that of the standard cells without taps and fill, read from
``5_1_grt.odb``.

The detailed route (14 threads) took 101.0 minutes, peak 17.9 GB, and
left 25 violations after 20 passes (158 on the seventh layout, in 56.3
minutes on the machine of that run)::

    Viol/Layer          M2     M3     M4     M5     M6     V6
    CutSpcTbl            0      0      0      0      0      1
    EOL                  0      0      0      0      1      0
    Metal Spacing        3      0      2      0      4      0
    Short                1      1      5      3      4      0

======================  ====================  ====================
detailed route          seventh layout        eighth layout
======================  ====================  ====================
violations after 20     158                   25
wire length                                   1,154,879 um
vias                                          503,474
======================  ====================  ====================

The ECO (``eco.tcl``) started on the routed database. Its extraction read
-77.1 ps setup at SS, on one endpoint, and -86.7 ps hold at FF, the late
registers' worst (the seventh layout: -19.3 and -67.9 ps). The setup path
runs from ``u_stream_source.data_word[0]`` through a fanout tree of 79
loads and an OA21x2 that drives 41.3 fF at 277.2 ps of slew, which the
ECO's slew and setup repair is there to mend. The register tree read a mean
of 657.9 ps at SS with 269.8 ps of skew (187.7 ps at FF). The ECO's first
round split five clock nets and upsized three buffers::

    late registers: 2625, worst hold -86.7 ps at FF
    worst slack max -77.1
    worst slack min -86.7
    clock edits: 8

After its second round of clock edits it read -105.9 ps setup and
-97.1 ps hold on the estimate. The first repair put in 329 slew buffers,
resized 9 cells and put in 5,233 hold buffers (4,417 on the seventh
layout); with 10,000 of the repair's nets estimated it read -5.1 ps setup
and -13.8 ps hold, and the second repair put in 13 slew buffers and 103
hold buffers and ended at +0.3 ps setup and +20.0 ps hold (late registers
+20.3 ps at FF), on the estimate. The ECO added 5,688 cells, legalized
with a farthest move of 84.2 um, and its global route had 250 overflow.
In the run that stopped, its detailed route was stopped 33 minutes in, at
90% of its first pass. The ECO was then run again from the start, with the
same flow files, by ``make gds-top views-top`` (the stages before it found
their stamps unchanged). Every figure above came out the same. Its detailed
route (14 threads) took 91.7 minutes, 16,688 violations after the first
pass, 2,576 after the second, and left 9 after its last, all between a
top net and a tile's edge (tiles 0, 4 and 12) or between two top nets::

    Viol/Layer          M4     M5     M6
    EOL                  0      0      2
    Metal Spacing        1      0      2
    Short                2      1      1

The whole ECO took 112.3 minutes (peak 23.5 GB). check_antennas found no
violation.

Mend
----

The mend runs as in the seventh layout (``doc/flow.rst``): rounds 1 and 2
extract the routed database, edit it and route only the nets that their
edits touched, with every other wire held; round 3 routes the nets of
round 2's router violations again; round 4 checks the whole database with
the router's checker and routes the nets that it names; round 5 routes the
data nets over 300 ps of slew again.

Round 1 read the ECO's database on its own extraction::

    late registers: 2625, worst hold -76.8 ps at FF
    worst slack max -35.6
    worst slack min -76.8

so the ECO's whole new route moved hold at FF by about 97 ps from its
estimate, most of it on the descriptor read registers
(``u_descriptor_bank0_odd.read_data[174]``, -72.3 ps after the clock
edits). It routed the 5 nets of the ECO's router violations again, gave 9
clock drivers the next size, moved the ECO's four clock splits towards
their drivers (``clock_split_eco_1`` from (460.2, 300.2) to (373.0,
294.0) um), put in 39 slew buffers, resized 54 cells and put in 860 hold
buffers, and ended at +0.6 ps setup and +5.0 ps hold on its estimate. 899
cells were added and 1,771 nets were to be routed; with the held nets that
cross the new cells, its router took 5,518 nets and left 16 violations
after 105.2 minutes on 8 threads (24.8 minutes for 152 nets in the seventh
layout's round 1, on the machine of that run).

Round 2 read round 1's database on its own extraction::

    late registers: 2625, worst hold -30.0 ps at FF
    worst slack max -48.6
    worst slack min -36.4

and found the port registers' leaves spread from -68.7 ps
(``clkbuf_leaf_198_core_clk``) to +70.1 ps (``clkbuf_leaf_195_core_clk``)
from the mean at SS, which the round's port delay edits are there to mend.
It ended at +2.1 ps setup and +5.1 ps hold on its estimate, with 117 cells
added and 239 nets to route; its router took 1,854 nets and left 9
violations after 87.2 minutes. Round 3 routed the 10 nets of those 9 again
and left 5 after 55.8 minutes.

Round 4's router check read 1,462 markers on round 3's database, 765
between two nets, and named 688 nets to route again; 72 data nets were over
290 ps of slew (9 split, 58 drivers upsized), and the round had 820 nets to
route. The round's own log also lists output ports of the pixel bus over
290 ps (up to 359.7 ps at ``pixel_out_data[194]``), which it leaves, as
before. Its detailed route ran five times on 14 threads; the passes repeat
exactly at that thread count (the last two attempts, with the same inputs,
gave the same violation count after every pass):

==========  ======================================  ==========================  ========
attempt     held nets routed as well                result                      minutes
==========  ======================================  ==========================  ========
1           none (flow of 2b68c4b)                  12,805, 584, then DRT-1231   74.7
2           net17213 (7a3a44c)                      12,844, 598, then DRT-1231   73.9
3           net17213, net12656 (7a3a44c)            13 after 30 passes; no       83.0
                                                    database (below)
4           the same (583573a)                      13 after 30 passes           82.3
5           the same (6407e1f)                      13 after 30 passes           84.2
==========  ======================================  ==========================  ========

Attempts 1 and 2 stopped in the third pass, on a pin of a held net (a net
that the round keeps and that has no guides)::

    [ERROR DRT-1231] Pin u_descriptor_bank0_odd.read_data\[41\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_pixel_pipe.stage2_data\[426\]$_DFF_P_/SE does not have access point

Both are ``SDFHx1_ASAP7_75t_L`` flops in MX orientation, and both pins had
a preferred access point in the database. The router's own ``pin_access``
on round 4's placed database (3 threads, 12.9 minutes) covered 352 unique
instance patterns and left none of the 147,962 signal pins without a
preferred access point, so the stop is not a pin that the router cannot
reach; it comes when a later pass rips up a held net. Since 7a3a44c the
script names the net of such a pin for the next attempt, and since
583573a the held nets of the last finished pass's markers as well;
``flow/furlong/mend_4_access.txt`` (6407e1f) starts the list with the two
nets above, so that a rebuild routes them in its first attempt.

Attempt 3 routed to the end, but the script's file was changed on disk
while it ran; OpenROAD read the changed text after the detailed route and
stopped with a Tcl error, so it wrote no database. Attempt 4 ran the
committed script from a copy and wrote ``5_3_mend_4.odb``; its stamp was
then brought up to date after the database was written, so ``make``
counted the database as stale and its recipe deleted it. Attempt 5 ran the
recipe's steps (extraction, check, route) with the stamp written first.
Its database, ``5_3_mend_4.odb``, is the round's result. Its 13
violations::

    4 Short, 6 Lef58EolKeepOut, 1 Lef58SpacingEndOfLine, 2 Metal Spacing
    Short on M4 at (328.93, 277.63) um: clknet_leaf_188_core_clk and net20678
    M3 at (475.56, 221.21) um: source_data[192] and source_data[97]
    M2 and M3 at (350.6, 332.2) um: net7015, net32084, net32167
    M4 and M6 at x = 475.1 um: g_tile[8].u_tile and source_data[97]

Round 5 routes only the data nets over 300 ps of slew, so these stay for
the sign-off's routing check to judge.

Not run
-------

Round 5, the Vt ECO, the finish, the GDS and the views, the top's whole
sign-off and the project's own checks have not run on this layout, so its
hold at FF after routing, its SRAM paths' slack and its sign-off verdict
are not known. The hold buffer count of the tree stage (12,363) and the
28 ps line of ``4_cts_late_hold.rpt`` above are the stage's own.

Time on this machine
--------------------

======================  ============
stage                   minutes
======================  ============
detailed route          101.0
ECO                     112.3
mend round 1            110.2
mend round 2            92.2
mend round 3            56.3
mend round 4            83.6, stopped; attempt 5: 84.2 in attempt 5
======================  ============

From the ECO to the whole sign-off the top takes about nine hours here,
more than a working session; each stage keeps its database, and the next
run starts from the last one written.
