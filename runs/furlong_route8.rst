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
    EOL on M4 at (328.93, 277.63) um: clknet_leaf_188_core_clk and net20678 (4)
    EOL on M3 at (475.56, 221.21) um: source_data[192] and source_data[97] (3)
    Short on M2 and M3 at (350.6, 332.2) um: net7015, net32084, net32167 (2)
    Short on M3 at (475.60, 226.90) um: source_data[149] and source_data[86] (1)
    Short on M6, spacing on M4 at x = 475.1 um: g_tile[8].u_tile and source_data[97] (3)

None of these nets was on the round's list, so the router held them
without guides.

Round 5
-------

Round 5 (flow of 6407e1f, ``make -j2 gds-top views-top``, 14 threads)
read round 4's extraction and routed again the 15 data nets whose loads
saw more than 300 ps at SS or FF, from 468.4 ps
(``pixel_repeater_south_36_net``) down to 301.5 ps (``net7492``); 13 of
them are pixel repeater nets of about 126 um. The same log lists 46 output
ports of the pixel bus over 300 ps, up to 441.25 ps at
``pixel_out_data[497]``, which the round leaves, as before (it takes load
pins only). The router's passes::

    81, 42, 48, 13, 13, 13, 13, 13, 13, 13, 10, 10, 10, 10, 10, 10, 10, 9, 9, 9, 9

in 72.8 minutes (4,368.6 s, peak 39.4 GB). The 9 left are round 4's
markers less the two source_data pairs, plus one new short on M3 at
(475.63, 233.56) um between net10318 and ``source_data[192]``: 4 shorts
(net7015 / net32084, net32084 / net32167, net10318 / source_data[192],
g_tile[8].u_tile / source_data[97]), 4 EOL markers between
``clknet_leaf_188_core_clk`` and net20678 and one spacing marker at tile 8.
Every net in them was held without guides.

The Vt ECO then ran on round 5's database and made no swap::

    vt before: setup 8.6 ps, hold -6.4 ps, 0 slew misses
    vt hold: u_descriptor_bank1_even.read_data[188]$_DFF_P_/D at -6.4 ps
    vt hold: u_descriptor_bank1_even.read_data[169]$_DFF_P_/D at -5.0 ps
    vt after: setup 8.6 ps, hold -6.4 ps, 0 slew misses; 0 setup, 0 slew and 0 hold swaps on 0 cells

Both registers take their data from an SRAM output with no cell between,
so there is no cell to swap (the flops keep their flavour). The finish
that followed was stopped, since it would have carried both the 9 markers
and this hold miss into sign-off.

Round 7
-------

Round 7 (``mend_markers.tcl``, commits c4f0106 and 8570db8) is new with
this layout. It repairs hold at FF on a fresh extraction of round 5's
database and routes again, in the database, the nets that the repair
changed and the data nets of round 5's markers (the clock net of a marker
keeps its wires). On round 5's database::

    mend: 9 markers in build/furlong/reports/5_3_mend_5_drc.rpt name 7 data nets: net7015 net32084 net32167 net10318 source_data\[192\] source_data\[97\] net20678
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -6.449 | -11.472 | u_descriptor_bank1_even.read_data[188]$_DFF_P_/D
    final |       0 |       8 |            0 |    +0.0% |   5.003 |   0.000 | u_result_collector.best_coefficients[74]$_DFFE_PP_/SI
    late registers: 2625, worst hold 5.4 ps at FF
    worst slack max 8.6
    worst slack min 5.0
    mend: hold repair added 8 cells and changed the connections of 16 nets; 23 nets to route

The router took 23 nets with guides (8 clock non-default rules off) and
ran 23 passes on 14 threads::

    296, 15, 13, 12, 12, 2, 2, 2, 2, 2, 2, 2, 6, 6, 6, 6, 6, 5, 5, 2, 2, 2, 2

in 88.9 minutes (5,333.1 s, peak 22.1 GB). Round 5's 9 markers and the
new nets' markers are gone, but 2 shorts remain on M3, both between nets
that the round held without guides, about 3 um apart::

    Short on M3 at (284.724, 285.499) um: _13040_ and net27497
    Short on M3 at (285.552, 282.283) um: net7369 and net7367

Neither pair was in round 5's markers. The first pass's 15 markers had
``_13040_`` in 4 shorts against ``net32258``, the net of a new hold
buffer; the router then moved the held net ``_13040_`` (and, nearby,
``net7369`` or ``net7367``) to clear them, and left it shorted to another
held net: a net without guides can be ripped up, but the router has no
guide to route it again within. Round 7 as committed routes only the nets of the markers
it reads, so these two stay for the sign-off to judge.

Finish
------

The Vt ECO on round 7's database made no swap (``vt before: setup 8.7 ps,
hold 5.0 ps, 0 slew misses``). The finish (``6_final.log``) read on its own
extraction::

    late registers: 2625, worst hold 5.5 ps at FF
    worst slack max 8.7
    worst slack min 5.0
    Design area 231755 um^2 82% utilization.

The late registers' worst hold path at FF after routing
(``reports/6_final_late_hold_ff.rpt``), with the SDC's 8 ps of
uncertainty::

    Startpoint: u_descriptor_bank0_odd.read_data[97]$_DFF_P_
    Endpoint: u_descriptor_bank0_odd.read_data[90]$_DFF_P_
      8.0  518.8   clock uncertainty
              5.5   slack (MET)

The GDS merge read the tile's ``6_final.gds`` (``in_files`` of
``6_gds.log``), and the views were written one corner a session. The
layout picture is ``runs/furlong_route8.png``.

Sign-off
--------

The whole ``signoff run signoff/furlong.toml --out build/signoff_top8
-j8`` started at 01:13 on the finish of commit 8570db8's flow. Its lines,
as printed up to the time this record was written (2 h 35 min in)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  bench        16 of 16 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  crossings    7 of 7 items passed, 278 s
    PASS  gatesim      24 of 24 items passed, 418 s
    PASS  placement    4 of 4 items passed, 1223 s
    PASS  rtl          6 of 6 items passed, 1339 s
    PASS  mutants      2 of 2 items passed, 1636 s
    FAIL  lvs          6 of 7 items passed, 2618 s
            fail shorts: 2 shorts: _13040_ to net27497, net7367 to net7369
    PASS  parasitics   3 of 3 items passed, 3645 s
    PASS  electrical   13 of 13 items passed, 3646 s
    PASS  slack        36 of 36 items passed, 3648 s
    PASS  corners      11 of 11 items passed, 3648 s
    PASS  power        4 of 4 items passed, 3967 s
    PASS  grid         7 of 7 items passed, 5200 s
    PASS  exceptions   3 of 3 items passed, 6166 s
    FAIL  clocks       14 of 16 items passed, 6166 s
            fail slew/func/TT: 61.117 ps (at most 60), u_descriptor_bank1_even.read_data[75]$_DFF_P_/CLK; 1 of 6867 pins over
            fail slew/shift/TT: 61.117 ps (at most 60), u_descriptor_bank1_even.read_data[75]$_DFF_P_/CLK; 1 of 6867 pins over
    PASS  constrained  19 of 19 items passed, 6167 s
    PASS  sdc          21 of 21 items passed, 6169 s
    PASS  ir           2 of 2 items passed, 7142 s
    FAIL  routing      4 of 6 items passed, 8002 s
            fail rules/Short/M3: 2 in .../routing/violations.txt: _13040_ and net27497 at 284.733 285.510 um, net7367 and net7369 at 285.561 282.303 um
            fail shorts: 2 shorts: _13040_ to net27497 on M3 at 284.733 285.512 um, net7367 to net7369 on M3 at 285.561 282.313 um
    PASS  macros       19 of 19 items passed, 8066 s

DRC, levels and goals had not reported: DRC had read 478 of its 580
windows after 2 h 35 min, at about three windows a minute, so the run
could not end before this session's stop, which ends it. ``routing``,
``macros``, ``levels`` and ``goals`` were also started in a run of their
own (``--only``, ``build/signoff_top8b``), which had not reported either.
The verdict of this layout is therefore not known in full, and it is not
signed off: ``lvs``, ``routing`` (the same 2 shorts) and ``clocks``
fail.

The worst slack in the run's timing reports (``timing/MODE/CORNER``), all
estimates where a path touches an SRAM:

=====  =============  =============  =============
mode   SS setup/hold  TT setup/hold  FF setup/hold
=====  =============  =============  =============
func   +7.9 / +7.5    +98.3 / +7.6   +138.0 / +5.0
shift  +640.8 / +7.5  +739.2 / +7.6  +789.5 / +5.0
=====  =============  =============  =============

Setup at SS is on ``homography_ready`` to
``u_homography_output.homography_data[14]$_SDFFCE_PP0P_``, hold at FF on
the scan hop from ``u_result_collector.best_coefficients[50]`` to
``[74]``, the endpoint that round 7's repair ended on.

The clock slew miss is on ``clock_split_grt1_9_out25479``: a BUFx12 at
(409.05, 257.58) um drives 10 registers of ``u_descriptor_bank1_even`` up
to 78 um away, 76.8 um of it on M6; the farthest register's clock pin sees
61.1 ps at TT. Mend round 6 (``TOP_MEND_CLOCK=1``) puts repeaters on such
nets; it has not run on this layout.

The project's own checks on this finish (``make -k check-scan-top
check-reset-x-top check-pixel-bus THREADS=3``, on ``6_final.v``)::

    PASS  scan-top: 68 chains shift through, lengths 86 to 2252 (196 s)
    PASS  reset-x-top: every control output known after reset (208 s)
    PASS  pixel-bus: every pixel beat leaves exactly three cycles after it entered (27 s)

Flat timing across both levels (``make -k check-flat-timing
check-layout-targets STA_TOP_RUN=build/signoff_top8
STA_TILE_RUN=build/signoff_tile THREADS=3``), each level's sign-off
netlist and SPEF, with the SRAM paths apart (estimates)::

    func SS  setup +7.9 ps, hold +7.5 ps; SRAM: to inputs 131.8 / 74.8 ps, from outputs 641.8 / 7.5 ps
    func TT  setup +98.3 ps, hold +7.6 ps; SRAM: to inputs 371.9 / 38.7 ps, from outputs 659.4 / 29.5 ps
    func FF  setup +138.0 ps, hold +2.5 ps; SRAM: to inputs 486.2 / 17.6 ps, from outputs 669.1 / 41.1 ps
    shift SS setup +640.8 ps, hold +7.5 ps
    shift TT setup +739.2 ps, hold +7.6 ps
    shift FF setup +789.5 ps, hold +2.5 ps

(setup / hold for the SRAM pairs). Every session met setup and hold, the 32
hops between tiles included.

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
mend round 4            74.7, 73.9 (stopped), 84.2 (attempt 5)
mend round 5            73.4 (extraction 0.6)
Vt ECO                  2.5 (on round 5), 2.9 (on round 7)
mend round 7            89.5 (extraction 0.6)
finish                  4.3
GDS, views              1.0, 2.9
whole sign-off          over 155 (stopped in DRC)
======================  ============

From the ECO to the whole sign-off the top takes about eleven hours here,
more than a working session; each stage keeps its database, and the next
run starts from the last one written.

Left open
---------

* ``lvs``: the 2 shorts of round 7. Since 638569d a route that ends with
  markers names the held data nets of every pass's markers for a further
  attempt, and ``flow/furlong/mend_7_access.txt`` starts the list with the
  13 that this layout's passes named (``_13040_``, ``_13113_``,
  ``_13168_``, ``_13274_``, ``_17888_``, ``net27497``, ``net31587``,
  ``net7367``, ``net7369``, ``net7423``, ``net8593``, ``net9735``,
  ``net9768``). That has not run; ``make -j2 gds-top views-top`` reruns
  round 7 from round 5's database.
* ``clocks``: 61.1 ps at one clock pin at TT. Round 6
  (``TOP_MEND_CLOCK=1``) has not run on this layout; with it, round 7
  reads round 6's markers.
* ``drc``, ``levels`` and ``goals``, which had not reported when the run
  was stopped.
* The project's clock check (``make check-layout-targets``, on the sign-off
  run's database and SPEF) misses at every corner: at SS 66 clock tree
  pins over 60 ps (worst 229.9 ps at ``clock_split_grt1_2/A``), register
  skew 309.5 ps in func mode against the 50 ps goal (254.0 at TT, 226.2 at
  FF), and 58 port registers beyond 30 ps of the mean at SS (8 at TT and
  FF, furthest +47.7 ps at ``u_frame_loader.beat_data[0]``). Its layout
  targets pass: band utilization 49.0% (6,322 um2 of cells), SLVT 3.5% of
  52,192 cells. The seventh layout's figures were 44 pins, 157.7 ps and 1
  port register at SS.

