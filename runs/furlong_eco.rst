Top, first ECO
==============

This run is the first of the top's ECO stage (``eco.tcl``). It starts from
the routed database of the third route (``furlong_route3.rst``, flow of
commit 7589a27) and takes it through the ECO, the finish, GDS and views
with the scripts of commit 1754830. The ECO ran on 14
threads, the finish on 8.

Why
---

The third route missed hold at FF on 563 endpoints at the top's port
registers, and port skew by 108 ps. Its extracted clock tree showed the
cause at the band's east end. One level-3 net, ``clknet_3_7_1_core_clk``,
drove 27 buffers from x = 413 um to x = 483 um, with 79 fF on it and up to
258 ps of slew at SS at its far pins. Its far leaf buffers then took about
150 ps each, and the registers below them came 90 to 110 ps after the mean.
A dozen other clock nets had pins over the SDC's 60 ps, among them the
SRAM clock buffers (about 64 ps) and a leaf net whose pins spread over
80 um (136 ps).

The flow's own timing also differed from sign-off's at the port registers:
the finish read the SDC before the parasitics, so the port delays counted
from a mean arrival on unloaded clock nets, and the descriptor inputs'
hold read -82.0 ps at FF against sign-off's -55.8 ps.

What changed
------------

* ``eco.tcl`` reads the extracted parasitics of both corners before the
  SDC. Its first report now gives -58.5 ps of setup and -55.7 ps of hold,
  as sign-off did on the same layout. ``final.tcl`` reads the SDC again
  after its extraction for the same reason.
* ``mend_clock_slew`` (``clock_edits.tcl``) edits every clock net of the
  tree whose pins see more than 60 ps at SS, once, from the timing before
  any edit (see ``doc/flow.rst``). Here it split 11 nets and upsized 15
  drivers, among them the nine SRAM clock buffers (BUFx4 to BUFx8) and the
  three tile trunk buffers (BUFx12 to BUFx16f).
* The ECO then repairs slew, setup and hold (10 ps of hold margin), locks
  the unchanged cells while the others are legalized, and routes the whole
  top again with 30 passes of the detailed router.
* ``make`` now takes the finish from the ECO's database unless
  ``TOP_ECO=0``.

The ECO
-------

From the ECO's log::

    worst slack max -58.5          (extracted, before any edit)
    worst slack min -55.7
    clock edits: 26
    worst slack max -82.3          (edited clock nets without wires)
    worst slack min -107.0
    [INFO RSZ-0038] Inserted 146 buffers in 182 nets.
    [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
    [INFO RSZ-0032] Inserted 2153 hold buffers.
    worst slack max -25.8
    worst slack min 10.0
    eco: 2310 cells added

Legalization moved 2,385 cells, at most 41 um. The new global route had
317 overflow, 282 of it on M6 (246 on the third route, whose global route
stage had run two repair rounds). The detailed route went from 17,328
violations after the first pass to 112 after the 20th and 68 after the
30th (64 shorts, 3 metal spacing errors, 1 end-of-line keep-out), in 75
minutes with a peak of 23 GB. The violations lie at tile 8's edge
(``net13284`` at x = 365 um, y = 219 um, also in the third route), the
west strip, the pixel column's north and south ends and the channel
between tile columns 3 and 4.

The finish's own extraction gives -39.4 ps of setup at SS and -71.1 ps of
hold at FF, with the register tree at a mean of 661.7 ps at SS and
253.5 ps of skew (662.5 and 243.3 ps on the third route).

Sign-off
--------

Three runs, split by check as for the third route (``build/s6_so_A``, B
and C).

=====================  ========================================  ========================================
check                  third route (7589a27)                     ECO (this run)
=====================  ========================================  ========================================
routing                49 router violations                      68 router violations
LVS                    4 shorts (VDD to VSS among them)          8 shorts (VDD to VSS among them)
DRC                    7 markers in 3 rules                      2 markers in 1 rule
IR drop VDD / VSS      1.64% / passes (limit 1.5%)               1.64% / passes
setup at SS            -58.5 ps, 20 endpoints                    -39.4 ps, 14 endpoints
hold at FF             -55.8 ps, 563 endpoints                   -70.2 ps, 480 endpoints
hold at TT             -28.7 ps, 257 endpoints                   -64.4 ps, 30 endpoints
hold at SS             passes (+2.4 ps)                          -51.4 ps, 10 endpoints
port skew at SS        108.3 ps, 243 registers over 50           95.1 ps, 240 registers over 50
clock pin slew at TT   119.9 ps on 37 pins                       123.6 ps on 4 pins
slew at SS             174 pins over 320 ps, worst 475.7 ps      71 pins over, worst 504.7 ps
power                  340.8 mW                                  341.3 mW
=====================  ========================================  ========================================

Lock, size, design, structure, crossings, grid, parasitics, corners,
placement, exceptions, constrained, sdc, macros, levels, equiv, power, rtl
and gatesim (24 runs) pass. The top's own cells take 5,857.9 um2 (5,685.2
before). LVS finds a short from VDD to VSS through ``_04051_`` and
``clknet_3_7_0_core_clk``, which the router left at (366.9, 362.5) and
(418.4, 351.7) um, and three where pixel bus nets meet stream chain nets
on M4 at the pixel column's ends. The DRC deck, on 580 of the
die's 2,900 windows, finds 2 markers of one rule that stock blocks do not
break, at the first of those shorts::

    fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (365.72, 362.50) in furlong,
      (365.72, 362.53) in furlong; stock blocks have none

and LVS reports::

    fail shorts: 8 shorts: VDD to VSS to _04051_ to clknet_3_7_0_core_clk,
      pixel_in_data[282] to stream_in_data[3477], pixel_out_data[280] to
      stream_in_data[7342], pixel_out_data[281] to stream_in_data[7642],
      net9635 to stream_in_data[4628] and 3 more

The ECO is therefore a mixed result. Setup, the slew misses and the clock
pins over 60 ps fell, but the port registers at the band's east end are
still about 90 ps late and hold got worse there, at SS too. The extracted
layout shows why. The new buffer that took the 23 far pins of
``clknet_3_7_1_core_clk`` stands among them, yet they still see up to
161.5 ps at SS, and the net that feeds it from ``clkbuf_3_7_0_core_clk``,
85 um away, has 108.6 ps. The leaf net that spread over 80 um kept two
pins 75 um from its moved driver (136.5 ps). During the ECO these nets had
no wires, so the repair saw those registers' clocks early by their wire
delay, which makes hold on paths that end at them look better than it is.
The descriptor inputs miss by 70.2 ps at FF (``beat_data[275]``), and the
lockup latch ``scan_lockup_96`` by 51.4 ps at SS: its clock stayed on the
late leaf (775.9 ps) while its scan source ``beat_data[247]`` moved to a
new buffer (692.7 ps).

The next step follows from this. The clock edits belong on the global
routes, where every net has a wire estimate, as the tile pins are already
balanced there, and the far pins need a buffer placed among them rather
than one wire from a new driver. The ECO should then only repair setup and
hold on the extracted layout.

A first attempt of this run ended after its detailed route without a
database, because ``eco.tcl`` was changed on disk while the run was still
reading it, so its last lines were never read. The run above was started
again with the same scripts, apart from the 30 passes.

The global route stage does not repeat
--------------------------------------

``clock_edits.tcl`` is an input of the tree and global route stages, so
its change rebuilt both from the third route's placement. The tree stage
repeated the third route's figures (+14.6 ps of setup, +7.0 ps of hold,
mean 703.9 ps), but the global route stage did not: 337 overflow against
246, and -122.6 ps of setup against -27.7 ps. The ECO therefore started
from the third route's routed database, which had been kept. A clean
``make signoff`` would route from the new global route, so its figures
would differ from those above.

Own checks
----------

On the final netlists and layouts of this build:

* scan shift passes through all 68 chains (129 s), the four-state reset
  check passes on the top (169 s), and the pixel bus passes with 454 beats;
* flat timing across both levels misses setup by 39.4 ps at SS in func
  mode, as the sign-off run does, and hold by 51.4 ps at SS and 70.2 ps at
  FF in both modes. Every hop between tiles passes at SS and FF (tile 13 to
  14 missed by 4.4 ps at FF before). The result hop from tile 0 into the
  band misses hold by 3.5 ps at SS and 35.3 ps at FF (27.0 ps before),
  because its capturing registers hang on the late east-end leaves;
* layout targets: band utilization 47.2% against 52%, SLVT 2.9%; at SS,
  64 clock pins over 60 ps of slew (177 before, worst 161.5 ps at
  ``clkbuf_leaf_199_core_clk/A``), register skew 253.5 ps (243.3 ps
  before), and 983 port registers beyond 30 ps of the mean (855 before),
  the furthest +95.1 ps (+108.3 ps before). The top misses its clock
  targets in all six sessions (two modes, three corners).

Not run
-------

No whole ``signoff run`` of the top was made, only the three split runs
above. The tile was not rebuilt; its passing run of commit b16edd7 stands.
