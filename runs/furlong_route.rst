Top, clock tree to routing
==========================

These runs take the placed top through the clock tree, global and detailed
routing to the finish, GDS and views. The top reads the routed tile's views (110.484 x 118.260 um, mean
insertion delay 262.7 ps at SS and 155.2 ps at FF from the tile's clock
report after its second route). Timing is at SS for setup and FF for hold,
with 5% derates and the specified uncertainty, on wires estimated from the
placement (clock tree) or from the global route.

Global route overflow over the tiles
------------------------------------

A trial global route of the placed top ended with 287,111 overflow, 181,240
of it on M3 and 73,528 on M5 over the tile arrays::

    M3             2076078        601097           28.95%             0 /  5 / 181240
    M5             1677567        432232           25.77%             0 /  12 / 73528
    Total          9464215       2013797           21.28%            15 / 25 / 287111

Routing only the 1,026 pixel segments gave the same picture (92,936
overflow), with every vertical gcell over a tile at capacity 0, although M7
is free there. A two-tile test design showed the cause: the global router
blocks the layer above a macro's top obstruction, so an abstract that blocks
M1 to M6 also blocks M7. The global route stage now gives the tiles a copy of
their abstract without the M6 obstruction, blocks M6 over them by a region
adjustment, and swaps the real abstract back before writing. Placement also
leaves the pixel port nets alone (``dont_touch``), because its repeaters had
been legalized into the channels beside the bus column. The next route ended
with 198 overflow.

Clock tree
----------

The tree builder put the tiles' tree root on a leaf of the register tree and
balanced the register tree against the insertion delay in the tile's view.
The stage now builds the register tree alone (``-no_insertion_delay``) and
hangs the tiles and SRAMs on afterwards. The first version fed the tiles from
one net that ``repair_design -max_wire_length 100`` buffered, which also put
3,125 repeaters on data nets, and it ended with a register skew of 164 ps at
SS. The arrival of every register showed two causes:

* The timing-driven placer had pulled 128 of the result collector's input
  registers up to 200 um into the channels and the east strip, towards the
  tile pins, and the register tree spread over the whole die. Placement now
  moves every register of the top back into the band.
* The descriptor registers at the east edge came out up to 65 ps late on
  the long branches there, and pixel stage 1 up to 30 ps early.

The tiles now get a hand-built H-tree of BUFx12 from the port (trunk to the
band's centre, then the band's edges, column pairs, columns and one leaf per
tile pin). It lands the sixteen pins within 7.5 ps of each other at about
424 ps at SS. The register tree alone has a mean of 436 ps, so eleven BUFx4
at its root bring it to about 715 ps, 262.7 ps after the tile pins. Leaves
of late port registers move up one level and early ones get a BUFx4, and the
tree is legalized before anything is measured, because legalization alone
made some east leaves 50 ps later.

The SRAM clock pins land 22 to 41 ps ahead of the registers that drive their
inputs (design review B3), and hold repair put 82 buffers ahead of the 1,498
SRAM input pins. Most of the 4,430 hold buffers sit on port inputs, whose
hold budget is 0 ps at the mean arrival against about 45 ps of derate on a
450 ps tree at FF.

================  =========  =========  =========  =========
clock tree, SS    mean (ps)  min (ps)   max (ps)   skew (ps)
================  =========  =========  =========  =========
first version     696.4      659.4      823.1      163.7
this version      718.5      688.0      841.2      153.2
================  =========  =========  =========  =========

The figures are from the stage's own clock report, on wires estimated from
the placement.

Long nets
---------

Without the data-net repeaters of the first clock tree stage, the global
route overflowed by 50,339, 41,063 of it on M5, and the overflow listed over
the tiles was on long nets that the router took across them. Repeating the
route of the same database after ``repair_design -max_wire_length 100``
(3,128 buffers on 2,311 nets) left 319. Placement now repairs long wires
itself, so the clock tree stage no longer needs to.

Pixel input slew
----------------

The placed top broke the cells' 320 ps slew limit on all 513 ``pixel_in``
input buffers, at up to 448 ps at SS, because the SoC's driver reaches them
over about 240 um of M7. Each bit now has a BUFx4 in the channel between the
north tile rows, at its own x, and no slew limit is broken after the tree.

Runs
----

=====================  ========  ========  ========  ========  ========  ========
run                    stage     setup     hold      ovfl      hold      time
                                 WNS (ps)  WNS (ps)            buffers   (min)
=====================  ========  ========  ========  ========  ========  ========
trial route            5_1       -         -         287,111   -         4
M6 copy, repeaters     5_1       -         -         42,668    -         3
no pixel repeaters     5_1       -204.3    -108.6    198       3,800     10
tile H-tree            4_cts     +15.7     +15.0     -         4,867     8
  same                 5_1       0         -         50,339    -         25
  long-net repeaters   5_1       -         -         319       -         8
this version           4_cts     +25.1     +14.6     -         4,430     9
  same                 5_1       +26.0     -39.1     298       -         6
=====================  ========  ========  ========  ========  ========  ========

The setup figures are worst slacks. At the global route of this version,
setup is met without repair and hold misses by up to 39.1 ps on 627
endpoints at FF. The worst run from the descriptor read registers to the
stream source, whose clock arrives 135 ps later than the launching
register's on the global route's parasitics. Hold repair on the global route's parasitics
had not finished its first iteration after 25 minutes, twice, so it was
stopped, and hold goes to the ECO on the extracted layout.

The remaining 298 overflow lies on M6 (258) and M4 (27), along the band's
north and south edges between the descriptor SRAMs and the tiles, and on 44
nets that the router took sideways over tiles 1 and 9 next to the channel
between columns 2 and 3. The strips are clear (design review B2).

Detailed route
--------------

``route.tcl`` ran 20 passes on 8 threads in 125 minutes (peak 17.7 GB). The
router went from 17,783 violations after the first pass to 3,911, 2,354 and
982, and then only slowly, to 452 after the last::

    [INFO DRT-0199]   Number of violations = 17783.
    [INFO DRT-0199]   Number of violations = 3911.
    [INFO DRT-0199]   Number of violations = 982.
    [INFO DRT-0199]   Number of violations = 518.
    [INFO DRT-0199]   Number of violations = 452.

Of the 452, 388 are shorts, 46 end-of-line keep-outs and 18 metal spacing.
327 of them name a tile as one side, and 358 lie within 1.3 um of a tile's
edge. The tile's abstract covers the whole tile with one obstruction on M1 to
M6, its edge pins included, while the global route stage leaves M6 open in a
1.2 um band inside each tile's west and east edges (``tile_edge_access``), so
the guides put wires there that short to the obstruction. A global route of
the same clock tree database with that band closed had 254 overflow against
298, so the chain pins stay reachable. Its detailed route was started and
then stopped after 10 minutes to give the machine to the sign-off runs, so
whether it removes the shorts is not known yet. The global route stage now
closes the band (``flow/furlong/tile_routing_copy.tcl``).

Finish
------

``final.tcl`` at first stopped on ``DPL-0050 No fillers found for RVTN``:
hold repair uses RVT buffers, and only LVT fillers were listed. The stage now
fills with the fillers of every Vt. On the extracted layout the top reads::

    worst slack max -75.9
    worst slack min -38.1
    tns max -2347.2

All ten failing setup endpoints are ``pixel_out`` ports. Stage 3 reaches
them through a BUFx2 output buffer and about 240 um of M7, 62 fF, which take
410 ps and give 1,254 ps of slew at the port, so design review B1 is missed
by 76 ps. The same output buffers break the 320 ps slew limit at their
outputs (226 of the 368 slew misses in the stage report, up to 483 ps). The
output side needs what the input side got: a repeater in the south channel
at each bit's x, and a stronger output buffer, since placement does not
size the ``dont_touch`` pixel nets' drivers.

The worst hold misses (-38.1 ps at FF) are the descriptor input registers at
the east edge, whose clock comes later on the routed tree than the
reference register's. Hold repair after the tree had mended them on the
placement estimate. The ECO stage, which repairs on the extracted layout
and routes the whole top again, has not been run.

The GDS (253 MB) merges the tile's GDS sixteen times, and the views were
written in one session a corner.

=====================  ========  ========  ========  ========  ========  ========
run                    stage     setup     hold      ovfl      router    time
                                 WNS (ps)  WNS (ps)            viol.     (min)
=====================  ========  ========  ========  ========  ========  ========
this version           5_2       -         -         -         452       125
this version           6_final   -75.9     -38.1     -         452       8
=====================  ========  ========  ========  ========  ========  ========

Pixel output repeaters
----------------------

Placement now puts a BUFx4 repeater in the south channel on each
``pixel_out`` bit as well, and the output buffers after stage 3 become BUFx4.
A placement of the same floorplan with that change, in a scratch folder,
read worst setup +41.9 ps and hold +15.3 ps on ideal clocks and no slew
miss, where the first version of the change, with BUFx2 output buffers, had
one (348 ps at the south repeater of bit 0). The routed top above was built
before this change.

Sign-off runs of the routed top
-------------------------------

Two ``signoff run`` invocations read the routed top of commit 066351a
without the DRC deck: the layout and timing checks into
``build/signoff_top`` (6 jobs) and the function, LVS, power and IR checks
into ``build/signoff_top_rest`` (4 jobs, 30 minutes, peak 20 GB). Both read
the pending rows of the time, so a check that passed failed on its row. The
tool's own lines::

  fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[64], scan_out[65], scan_out[66], scan_out[67]
  fail synth/test=workload: fails from ones: %Error: furlong_tile.sv:293: Assertion failed in furlong_tb.dut.u_g_tile[15].u_tile: 'assert' failed.
  fail shorts: 14 shorts: VDD to VSS to _04065_ to _06728_, pixel_in_data[282] to stream_in_data[3488], ...
  fail drop/VDD: 2.1774 % (at most 1.5), 15.2 mV at wire11331 (13.608, 503.82)
  fail drop/VSS: 1.9733 % (at most 1.5), 13.8 mV at g_tile[13].u_tile (186.828, 60.243)

=================  ====================================================
check              result
=================  ====================================================
lock, design,      pass
size, grid
equiv, rtl         pass (scan_en = 0)
bench, coverage,   pass
mutants
power              pass, 340 mW (each tile with its own run's 16.58 mW)
antenna            the kit has no antenna rules
structure          the tie buffers of scan_out[64] to [67] stay beside
                   the stitched chain ends
gatesim            fails from the all-ones start on the tiles'
                   sequencing assertion, in all 24 runs
lvs                14 shorts, from the router's violations
ir                 2.18% on VDD, 1.97% on VSS, against 1.5%
=================  ====================================================

The layout and timing run reported later (about 42 minutes for its
timing checks). Placement, macros, parasitics, corners, sdc, constrained
and exceptions pass. It reads, on the sign-off's own extraction::

  fail setup/func/SS: -0.006498 ns (at least 0), pixel_in_data[327] to u_pixel_pipe.stage1_data[327]$_DFF_P_/D; 2 of 25052 endpoints miss
  fail output_setup/func/SS: -0.051752 ns (at least 0), u_pixel_pipe.out_data[343]$_DFF_P_/QN to pixel_out_data[343]; 45 of 649 endpoints miss
  fail hold/func/FF: -0.028731 ns (at least 0), u_stream_source.stream_data[111]$_DFF_P_/QN to u_stream_source.stream_query[23]$_SDFF_PN0_/SI; 242 of 25048 endpoints miss
  fail port_skew/func/SS/core_clk: 0.074359 ns (at most 0.05), u_result_collector.in_data[0][25]$_DFF_P_/CLK at 0.7481, mean 0.6737; 106 of 1364 port registers over
  fail slew/func/TT: 87.129 ps (at most 60), u_descriptor_bank1_odd.read_data[109]$_DFF_P_/CLK; 30 of 7104 pins over
  fail slew/func/SS: 368 pins over; worst place7875/A 0.5429 ns (at most 0.32), output1421/Y 0.488 ns (at most 0.32)
  fail unlisted/func: 81 crossings with no [[crossing]] entry

The routing check and the DRC deck had not reported when this record was
written.

