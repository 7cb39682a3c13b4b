Top, fourth layout
==================

This run rebuilds the top from its floorplan with the flow of commit
5eef8ef: the power grid, placement, clock tree, global route, detailed
route, ECO, finish, GDS and views. The tile and synthesis were not rebuilt.
The stages before the detailed route ran on 8 threads, the detailed route
and the ECO on 14.

Why
---

The first ECO (``furlong_eco.rst``) left the port registers at the band's
east end about 90 ps after the mean, because the clock nets that it split
there had no wires during the ECO and came out of its route nearly as slow
as before. Its sign-off runs also missed the top's 1.5% share of static IR
drop on VDD (1.64%), at the west strip's north end, where the strip's VDD
straps met M8 only in stubs that ended at x = 7.7 um, while the M8 straps
over the tiles start at x = 21.7 um.

What changed
------------

* ``pdn.tcl`` closes every gap of up to 20 um between two M8 straps of one
  rail that overlap in y, unless a strap of the other rail lies in the way.
  That added 454 pieces of M8, in both strips and in the channels between
  tile columns. This rule broke M8 spacing and has since been changed
  (see Sign-off).
* ``grt.tcl`` mends the clock tree on the global routes in three rounds,
  each followed by a new global route of the whole design. The first two
  split or upsize every clock net over 60 ps at SS (12 splits and 21 upsizes,
  then 6 and 2), among them ``clknet_3_7_1_core_clk``, whose 21 far pins of
  28 went to a new buffer. The second round also brought the port registers'
  leaves towards the mean (20 leaves moved up, 42 delayed), and the third
  balanced the tile pins (25 delay buffers added or taken out).
* ``eco.tcl`` balances the tile pins on the extracted tree ahead of its own
  clock edits.
* ``balance_port_registers`` (``clock_edits.tcl``) takes out a delay buffer
  that a moved leaf leaves without loads. The first start of this run
  stopped in the detailed router on such a buffer::

      [ERROR DRT-0222] Pin clock_port_delay_cts_0_2/Y is not visited by any guide

  and the tree and global route stages were run again with the fix.

Flow
----

The tree stage put in 3,943 hold buffers and ended at +14.6 ps of setup and
+6.9 ps of hold on placement parasitics. The global route stage's routes
had 210, 205, 318, 1,018, 244 and 252 overflow, and it ended at -16.3 ps of
setup and -39.3 ps of hold on their parasitics (-122.6 and -40.4 ps on the
previous run of this stage). Its register mean was 689.9 ps at SS.

The detailed route took 49 minutes (peak 21.6 GB) and ended after 20
passes with 132 violations (107 shorts, 22 end-of-line keep-outs, 3 metal
spacing errors).

The ECO's extraction read -75.3 ps of setup and -43.6 ps of hold, and a
register mean of 645.8 ps at SS, 44 ps earlier than the global routes had
given. The tile pins were 22 to 74 ps late against their target, that mean
less the tile's insertion delay of 262.7 ps, and 24 delay buffers came out,
which left them within 20 ps of it. It then split four clock nets and
upsized one trunk buffer, and repair added 150 slew buffers and 57 resized
cells for slew, 9 cells swapped or resized for setup and 1,350 hold buffers
(2,153 in the first ECO), and ended at 0.0 ps of setup and +10.0 ps of hold
on its own parasitics. Its new global route had 337 overflow, and the
detailed route ended after 30 passes with 73 violations (68 shorts, 3
end-of-line keep-outs, 2 metal spacing errors), in 42 minutes. The finish's
own extraction gives -54.7 ps of setup at SS and -36.9 ps of hold at FF, a
register mean of 648.7 ps at SS and 234.7 ps of skew.

Sign-off
--------

Three runs, split by check as before (``build/s7_so_A``, B and C).

=====================  ========================================  ========================================
check                  first ECO (1754830)                       this run (5eef8ef)
=====================  ========================================  ========================================
routing                68 router violations                      73 router violations, 11 shorts
LVS                    8 shorts (VDD to VSS among them)          8 shorts (VDD to VSS among them)
DRC                    2 markers in 1 rule                       85 markers in 3 rules
IR drop VDD / VSS      1.64% / passes (limit 1.5%)               1.49% / 1.03%, passes
setup at SS            -39.4 ps, 14 endpoints                    -54.7 ps, 3 endpoints
hold at FF             -70.2 ps, 480 endpoints                   -36.9 ps, 235 endpoints
hold at TT             -64.4 ps, 30 endpoints                    -23.9 ps, 25 endpoints
hold at SS             -51.4 ps, 10 endpoints                    -13.4 ps, 2 endpoints
port skew at SS        95.1 ps, 240 registers over 50            76.0 ps, 24 registers over 50
clock pin slew at TT   123.6 ps on 4 pins                        passes
slew at SS             71 pins over 320 ps, worst 504.7 ps       82 pins over, worst 485.2 ps
power                  341.3 mW                                  341.3 mW
=====================  ========================================  ========================================

Lock, size, design, structure, crossings, grid, parasitics, corners,
placement, exceptions, constrained, sdc, macros, levels, equiv, power, rtl,
gatesim (24 runs) and now ir pass. The top's own cells take 5,806.1 um2.
The IR check reads::

    Worstcase IR drop: 1.04e-02 V
    Percentage drop  : 1.49 %

on VDD, now worst in the band at (150.8, 299.7) um rather than in the west
strip, and 1.03% on VSS. It passes by 0.01 point, so any later change to
the band's grid or power must be checked against it.

The port registers are the clearest gain. The worst is now
``u_sampler.sample_entries[143]`` at +76.0 ps, and 24 registers are over
50 ps (240 before). Only 5 of the 235 hold misses at FF are descriptor port
registers (254 before). 102 are pixel stage 2 registers, 98 of them from
stage 1, up to 19.9 ps. The other 133 lie in the stream source, the
sequencer and the descriptor read registers, 19 of them beyond 20 ps. The three setup misses are scan data pins of
``u_frame_loader.beat_data`` behind the lockup latches ``scan_lockup_109``,
``_100`` and ``_99``. Their scan hops cross the band from
``u_frame_loader.held_coordinates``, and the worst has a latch that borrows
151.5 ps and then 157 ps on its last wire::

    scan_lockup_109/Q to u_frame_loader.beat_data[283]$_DFF_P_/SI
    -0.0547 ns; 3 of 25064 endpoints miss

The DRC deck, on 580 of the die's 2,900 windows, finds 85 markers in three
rules that stock blocks do not break::

    fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm'
      at (357.51, 351.25) in furlong, (365.62, 351.21) in furlong
    fail rule/M6.AUX.3: 9 of 'M6 may not bend' at (354.80, 351.11) in furlong, ...
    fail rule/M8.S.1: 74 of 'Min. spacing between two M8' edges, when both edges
      are >= 80 nm : 40nm' at (250.10, 6.87) in furlong, (363.29, 104.07) ...

The M3 and M6 markers lie at the router's shorts at the channel mouth. The
M8 markers are new and come from the M8 bridges: a bridge keeps the y range
of the strap that it extends, and where two straps of one rail end 19 nm
apart in y, their two bridges run side by side 19 nm apart (for example
VDD at y = 5.251 to 6.851 um and 6.870 to 8.470 um near x = 250 um). The
bridging in ``pdn.tcl`` has since been changed to keep every new piece
0.2 um from any M8 shape that it does not touch. On this floorplan that
leaves 369 pieces of the 454, 19 of the 21 in the west strip's VDD, and a
count of our own over the grid's M8 shapes finds no two within 40 nm that
do not touch, against 107 such pairs with the first bridging. The top has
not been rebuilt with it, so its effect on the IR drop is not measured.

LVS still finds 8 shorts at the router's shorts, among them VDD to VSS to
``clknet_3_6_0_core_clk`` to ``net13317`` at the mouth of the channel
between tile columns 3 and 4 beside the band (about 356 to 367 um by 346
to 357 um), pixel bus bits 280 and 282 against stream chain nets on M4
at the pixel column's north and south ends, and ``net13284`` against a
stream chain net at tile 8's edge, as on the third route. The router's other shorts lie
along the west strip beside tile 12 (x = 15 um) and at the SRAM pins of the
coordinate and match banks.

Own checks
----------

On the final netlists and layouts of this build:

* scan shift passes through all 68 chains (121 s), the four-state reset
  check passes on the top (126 s), and the pixel bus passes with 454 beats;
* flat timing across both levels misses setup by 54.7 ps at SS in func
  mode and hold by 13.4 ps at SS and 36.9 ps at FF in both modes, as the
  sign-off run does. All 32 chain hops pass at SS and FF in both modes,
  the worst by +3.5 ps at FF (tile 6 to 7), and the result hop from tile 0
  into the band now passes with +38.2 ps at FF (-35.3 ps before);
* layout targets: band utilization 47.1% against 52%, SLVT 3.0%; at SS,
  21 clock pins over 60 ps of slew (64 before), worst 181.5 ps at
  ``clkbuf_3_6_1_core_clk/A``, whose input net is the clock net that the
  router shorted at the channel mouth; register skew 234.7 ps (253.5 ps
  before); 465 port registers beyond 30 ps of the mean (983 before), the
  furthest +76.0 ps (+95.1 ps before). The top misses its clock targets in
  all six sessions.

What is left
------------

The clock tree at the band's east end is fixed far enough that the port
skew and hold misses halved, but three causes remain. The router leaves
shorts where the channel between tile columns 3 and 4 meets the band, at
the pixel column's ends and along the west strip, which is where the
global routes overflow. The scan hops of chains 64 to 66 that cross the
band put long wires behind lockup latches. And hold misses that the ECO's
repair had met on its own parasitics (+10.0 ps) come back after its new
route, up to 19.9 ps at the pixel stage 2 registers and 36.9 ps elsewhere.
We take the cause to be that the clock nets that it split and the repair's
own nets had no wires while it ran, but this was not traced path by path.

Not run
-------

No whole ``signoff run`` of the top was made, only the three split runs
above. The tile was not rebuilt; its passing run of commit b16edd7 stands.
