Top, fifth layout
=================

This run rebuilds the top from its power grid with the flow of commit
f9abe94 (placement and tree stages as of fede037): the power grid,
placement, clock tree, global route, detailed route, ECO, finish, GDS and
views. The floorplan, the tile and synthesis
were not rebuilt. The stages before the detailed route ran on 8 threads,
the detailed route and the ECO on 14.

Why
---

The fourth layout (``furlong_route4.rst``) missed setup on three scan data
pins behind lockup latches whose hops crossed the band, broke M8 spacing
at 74 of the power grid's new M8 bridges, and missed hold at FF on 235
endpoints after the ECO's route. Tracing those hold misses on its final
layout and parasitics (``report_checks`` at FF in an OpenROAD session on
the sign-off run's database and SPEF) gave two causes:

* 194 of the 235 misses, all 102 at pixel stage 2 among them, capture
  through ``clkbuf_3_6_1_core_clk``. Its input net ``clknet_3_6_0_core_clk``
  runs about 110 um from a level-3 buffer in the strip above the SRAMs at
  the mouth of the channel between tile columns 3 and 4 (368.3, 331.3 um)
  to that buffer at (286.1, 302.4 um), and the buffer's stage takes
  93.5 ps at FF. Pixel stage 1 and stage 2 clocks differ by 142 ps there::

      clkbuf_3_6_1_core_clk/Y (BUFx12_ASAP7_75t_L)   93.5   436.4 ^
      u_pixel_pipe.stage2_data[487]$_DFF_P_/D         -19.9 (VIOLATED)

* only 23 of the 235 misses capture through a clock net that the ECO had
  split, so the ECO's own clock edits were not the main cause, as the
  fourth layout's record had assumed. The other misses away from the pixel
  pipe are small (74 of 133 within 10 ps) and come from the new route
  after a repair with 10 ps of margin.

The scan hops were long because the chains were stitched on the rough
placement that precedes the full one, which then moved the registers
(``u_frame_loader.held_coordinates`` to x = 141 um, ``beat_data`` to
x = 465 um). 274 hops were over 20 um, up to 350 um.

What changed
------------

* ``pdn.tcl`` (2a3a1cf) leaves out an M8 bridge that would come within
  0.2 um of an M8 shape that it does not touch: 369 bridges instead of 454.
* ``scan_stitch.tcl`` orders the flops of each clock along a Hilbert curve,
  in squares as tall as the flops' spread laid one after another along the
  band, and ``place.tcl`` stitches the chains again in that order after the
  full placement, keeping the port buffers at the chains' ends. On this
  placement the hops have a median of 1.2 um and 27 are over 20 um (the
  longest 72.9 um), and the tree stage puts in 33 lockup latches.
* ``eco.tcl`` repairs hold with 20 ps of margin rather than 10.

Starts that failed
------------------

We also put placement keep-outs over the strips between the SRAM rows and
the inner tile rows, to keep clock buffers out of the channel mouth. Three
starts of placement and the tree stage went wrong with them, and they were
dropped:

* A keep-out over whole strips covered 84 taps, and placement stopped::

      [WARNING DPL-0004] Placed in rows check failed (84).
      [ERROR DPL-0033] detailed placement checks failed.

  The keep-outs were then laid row by row between the taps.
* The tree stage then stopped in legalization after hold repair::

      [INFO DPL-0034] Detailed placement failed on the following 111 instances:
      [ERROR DPL-0036] Detailed placement failed.

  Its database, now written on such a failure, showed all 111 hold buffers
  on the result hop from tile 6 to tile 5, in the channel keep-out between
  them at the die's north edge. The tile tree's column buffer for tiles 2
  and 5 stands by design in the strip above the correspondence SRAM, and
  legalization had moved it out of the keep-out, so tile 5's pin came
  497.1 ps at SS against about 430 for the others.
* With 4 um left free beside the tile tree's buffers, the tree stage
  legalized, but leaf buffers had been moved away from their registers at
  the band's east end. The descriptor port registers came up to 156 ps
  after the mean at FF, hold repair put up to 17 buffers on a descriptor
  input, and the stage ended at -69.8 ps setup and -28.2 ps hold, against
  +14.6 and +6.9 on the fourth layout. A trial of the same stage without the
  keep-outs ended with setup and hold met, so they were taken out.

Flow
----

Placement stitched the chains again with a median hop of 1.2 um (27 hops
over 20 um, the longest 72.9 um), and the tree stage put in 33 lockup
latches and 4,433 hold buffers. It ended at +25.8 ps setup and +6.6 ps hold
on placement parasitics, with the tile pins between 431.6 and 451.5 ps at
SS. The global route stage's routes had 199, 43 and then no overflow, after
33 and 6 clock edits and 8 tile delay buffers, and it ended at +10.7 ps of
setup and -108.3 ps of hold on its parasitics, the hold miss between the
sampler and the stream source, whose clocks differ by 207 ps at FF there.
The fourth layout's stage had ended with 252 overflow.

The detailed route took 38 minutes (peak 17.4 GB) and ended after 20
passes with 42 violations (132 on the fourth layout). Its extraction read
-7.9 ps of setup and -96.8 ps of hold. The ECO made 7 clock edits (3 splits
and 4 upsizes). At 20 ps of hold margin it had 4,164 endpoints to mend, and
its first start stopped at the 5% buffer limit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

With a limit of 10% it added 117 slew buffers and 5,634 hold buffers and
ended at +7.2 ps setup and +20.0 ps hold on its own parasitics. Its new
global route had 152 overflow (337 on the fourth layout), and its detailed
route ended after 30 passes with 25 violations (73 before) in 46 minutes.
The channel mouth between tile columns 3 and 4 has none of them now. They
lie along the west strip at tiles 4, 11 and 12 (x = 15 um), where pixel
bits 280, 281 and 321 drop from M7 at x = 248.1 to 248.5 um on the west
edge of tiles 6 and 14, and at two SRAM pins (coordinate and match banks at
y = 288.2 um).

The finish reads -19.8 ps of setup at SS on ``desc_data[237]`` and -38.1 ps
of hold at FF, a register mean of 637.6 ps at SS and a skew of 178.9 ps
(234.7 ps on the fourth layout). The worst hold misses are scan hops among
``u_descriptor_bank1_odd.read_data`` with no hold buffer, whose capture clock
passes two buffers that the ECO added (``clock_split_eco_0`` and ``_1``).

Sign-off
--------

Three runs, split by check as before (``build/s8_so_A``, B and C). The
netlist of this layout is wrong, and sign-off shows it::

    FAIL  equiv        5 of 6 items passed
          fail registers: 5 of 6842 registers' next states differ from the
          synthesised netlist: u_frame_loader.bank_count[7],
          u_pixel_pipe.out_data[7], u_result_collector.arrival_result[0][13],
          u_sequencer.build_count[7], u_sequencer.reference_count[7]
    FAIL  gatesim      12 of 24 items passed
          fail final/test=workload: ... pixel_out valid 0 data 0000000000000080,
          expected valid 0 data 0000000000000000
    FAIL  rtl          4 of 6 items passed
    ERROR power, ir    the workload test fails on the final netlist

The second stitch found each chain's end by walking back from the scan
output through buffers. Where the timing-driven placement had put a buffer
on the old last flop's output that also drove that flop's own loads, the
stitch moved the buffer's input to the new last flop, and those loads with
it. Five pins were rewired so, among them the inverter ahead of
``u_pixel_pipe.out_data[7]``, which then took
``u_result_collector.best_coefficients[152]``. The stitch now stops at the
pin below such a buffer, and it compares the source of every pin outside
the scan path before and after and stops with an error on any change. On
the placement of this run, saved just ahead of the second stitch, the guard
reports the five pins with the old rule::

    Scan stitch: _29802_/A now from u_result_collector.best_coefficients\[152\]$_DFFE_PP_/QN
    Error: scan stitch: 5 pins outside the scan path changed their source

and passes all 72,989 pins with the new one.

The physical checks still read this layout as built, since its wires and
cells are what the flow would give, apart from the five pins:

=====================  ========================================  ========================================
check                  fourth layout (5eef8ef)                   fifth layout (f9abe94)
=====================  ========================================  ========================================
routing                73 router violations                      25 router violations, 4 shorts
LVS                    8 shorts (VDD to VSS among them)          4 shorts, all between signal nets
DRC                    85 markers in 3 rules                     1 marker in 1 rule
setup at SS            -54.7 ps, 3 endpoints                     -19.9 ps, 2 endpoints (``desc_data[237]``)
hold at FF             -36.9 ps, 235 endpoints                   -37.0 ps, 54 endpoints
hold at TT             -23.9 ps, 25 endpoints                    -37.8 ps, 9 endpoints
hold at SS             -13.4 ps, 2 endpoints                     -38.1 ps, 7 endpoints
port skew at SS        76.0 ps, 24 registers over 50             passes
clock pin slew at TT   passes                                    60.2 ps on 3 pins (limit 60)
slew at SS             82 pins over 320 ps, worst 485.2 ps       30 pins over, worst 416.6 ps
cell area              5,806.1 um2                               5,985.3 um2
=====================  ========================================  ========================================

LVS finds 4 shorts, all at the router's shorts: ``pixel_out_data[280]`` and
``[321]`` to stream chain nets at tile 14's west edge, and two pairs of
nets in the west strip at tiles 11 and 12. No supply or clock net is among
them (VDD, VSS and a clock net were on the fourth layout).

The DRC deck, on 580 of the die's 2,900 windows, finds one marker in a
rule that stock blocks do not break, at the router's cut spacing violation
on ``pixel_in_data[281]``::

    fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (248.50, 460.50)

The 74 markers of M8 spacing are gone with the new bridges.

Lock, size, design, structure, crossings, placement, grid, parasitics,
corners, macros, exceptions, constrained, sdc and levels pass. Equiv, rtl,
gatesim, power and ir fail on the rewired pins, as above, so IR drop with
the new M8 bridges is not measured.

The hold misses are now scan hops among ``u_descriptor_bank1_odd.read_data``
and from it into ``u_stream_source.stream_data`` at every corner. 21 of the
54 misses at FF capture through a clock net that the ECO split, whose wires
the ECO's hold repair could not see (it met hold with +20.0 ps on its own
parasitics). At SS they are the worst of the run::

    u_descriptor_bank1_odd.read_data[251]$_DFF_P_/QN to
    u_stream_source.stream_data[218]$_DFF_P_/SI: -0.038119 ns; 7 endpoints

Own checks
----------

None was run on this layout, since its netlist is wrong: the pixel bus and
the scan and reset simulations would read the rewired pins, and flat timing
would repeat the sign-off run's slack.

What is left
------------

The new scan order and the ECO's larger hold margin did what they were for
on the physical side: no overflow at the end of the global route stage, 25
router violations instead of 73, none at the channel mouth, port skew met,
and hold misses down from 235 to 54 at FF. The stitch fault must be proved
gone on a full rebuild, and the guard now stops the flow if it comes back.
Three things remain for the next layout:

* The ECO's clock splits still have no wires while it repairs hold, and 21
  of the 54 misses at FF, up to 38 ps, capture through them.
  Hold repair on a split net's loads needs that net's wire delay, for
  example by routing the edits before the repair.
* The pixel bits whose M7 tracks lie at x = 248.1 to 248.5 um drop to their
  repeaters at the west edge of tiles 6 and 14 and short to them, and the
  west strip keeps shorts at tiles 4, 11 and 12.
* ``desc_data[237]`` misses setup by 19.9 ps through its hold buffers.

Not run
-------

No whole ``signoff run`` of the top was made, only the three split runs
above. The own checks were not run on this layout. A rebuild with the
fixed stitch (8304e28) was started from placement. Its placement passed the
guard (72,989 pins keep their sources), its tree stage ended at -2.8 ps
setup and +1.0 ps hold, and its global route stage at +12.4 ps setup and
-57.0 ps hold with 181 overflow, on their own parasitics. It had not
finished the detailed route when this record was written.
