Top, seventh layout: mend round 5 and the first passing sign-off
================================================================

The mend of ``furlong_mend4.rst`` left 5 slew misses at SS on inputs of
pixel repeaters, whose nets its round 4 had routed again. Round 5
(``mend_slew.tcl``, ``doc/flow.rst``) now follows round 4 in the default
flow. This record is the run of ``make gds-top views-top`` at commit
0f1e7fd from round 4's database of ``furlong_mend4.rst`` (round 5, the Vt
ECO, the finish, the GDS and the views; round 4 and everything before it
found their stamps unchanged), the whole ``signoff run --record`` on the
result (``build/s13_whole1``, 8 jobs) and the project's own checks on it.

.. image:: furlong_mend5.png

The picture is the final GDS (``flow/furlong/route_picture.py``).

The cause
---------

The pixel bus crosses the tiles on M7, each bit on a track of its own, and
the repeaters stand in the channels between tile rows. Before round 4,
``pixel_repeater_south_20_net`` ran on M7 at x = 197.7 um from y = 122.8
to 246.9 um, with short M6 jogs at its ends. Round 4 routed it again, since
the router's check paired it with ``pixel_out_data[16]`` at the repeater's
M4 pin. In the final DEF of ``furlong_mend4.rst`` the net leaves its
driver eastward on M4 for 39 um, runs down a channel between tiles on M5 at
x = 243.9 um, and comes back 40 um on M4: 209 um of wire, 79 um of it on
M4 and 121 um on M5, where the M7 track that it had used was free again.

A larger driver does not mend it. On round 4's own extraction, in one STA
session with the driver swapped::

    output1236 BUFx4_ASAP7_75t_SL   pixel_repeater_south_20/A 388.2 ps
    output1236 BUFx8_ASAP7_75t_SL   pixel_repeater_south_20/A 355.3 ps
    output1236 BUFx16f_ASAP7_75t_SL pixel_repeater_south_20/A 339.5 ps

The global router, asked for the five nets alone with M6 and M7 as their
only layers, still took a channel between tiles at x = 241 to 247 um and
reached it over 35 to 40 um of M6: it sees the M7 tracks over the tiles as
full. Round 5 therefore writes the guides itself (an M6 and M7 corridor
over each net's pins, 10 um wider on every side, and every layer over each
pin) and leaves the tracks to the detailed router.

Round 5
-------

Round 4's database was extracted again (28 s), and 11 data nets had a load
over 300 ps at SS or FF::

    mend: pixel_repeater_south_22_net, 400.9 ps, 2 pins over 1.1 x 127.9 um
    mend: pixel_repeater_south_20_net, 400.8 ps, 2 pins over 2.1 x 127.3 um
    mend: pixel_repeater_south_36_net, 399.8 ps, 2 pins over 1.4 x 127.6 um
    mend: pixel_repeater_south_432_net, 361.3 ps, 2 pins over 2.3 x 129.0 um
    mend: pixel_repeater_north_416_net, 347.6 ps, 2 pins over 0.8 x 122.0 um
    mend: pixel_repeater_south_64_net, 332.4 ps, 2 pins over 0.5 x 126.0 um
    mend: net7495, 318.8 ps, 3 pins over 6.5 x 181.9 um
    mend: pixel_in_data[352], 313.7 ps, 2 pins over 0.2 x 123.3 um
    mend: net7489, 307.7 ps, 3 pins over 6.0 x 178.1 um
    mend: pixel_in_data[347], 306.8 ps, 2 pins over 0.2 x 123.6 um
    mend: pixel_repeater_north_203_net, 306.1 ps, 2 pins over 0.6 x 123.0 um

These are slews before the Vt ECO, which had swapped the drivers of the
first five to SL in ``furlong_mend4.rst``. 48 output ports
(``pixel_out_data``) were over 300 ps too, up to 410.5 ps at
``pixel_out_data[16]``; the round takes load pins only and left them (see
Left open). The detailed router routed the 11 nets with every other wire
kept and checked, in 35.5 minutes on 14 threads (peak 37 GB)::

    Start 0th optimization iteration. Number of violations = 70.
    Start 1st optimization iteration. Number of violations = 47.
    Start 2nd optimization iteration. Number of violations = 47.
    ... Number of violations = 0.

The eight pixel nets came back onto M7 (120 to 126 um of M7 each, under
4 um on any other layer). The two nets of the stream entry in the east
strip (``net7495``, ``net7489``, driven from x = 469 um to two tiles'
``stream_in_data`` pins), where M7 is taken as well, went to M5 (176 um)
and to M3 and M5 (85 and 93 um). On the Vt ECO's extraction of the result,
at SS::

    pixel_repeater_south_20/A   185.8 ps   (388.2 ps in furlong_mend4.rst)
    pixel_repeater_south_22/A   123.8 ps   (387.6)
    pixel_repeater_south_36/A   129.4 ps   (387.0)
    pixel_repeater_south_432/A  146.0 ps   (351.0)
    input814/A                   69.9 ps   (338.3)
    g_tile[0].u_tile/stream_in_data[215]  219.6 ps

After the revert below, ``make gds-top views-top`` ran round 5 again on
14 threads (37.6 minutes): its database came out byte for byte as in this
run (md5 of ``5_3_mend_5.odb`` equal to that of the signed-off
``5_3_mend.odb``, 5c2539e6...), and every later stage found its stamp
unchanged.

The Vt ECO then found nothing to do (``vt before: setup 1.6 ps, hold
8.1 ps, 0 slew misses``) and made no swap.

Sign-off
--------

The whole ``signoff run --record`` (8 jobs, about 103 minutes, DRC
6,199 s)::

    SIGNOFF PASS furlong: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Record is not applicable in a run that writes the record: its 17 figures
went to ``runs/signoff.csv``. Electrical passes at every corner, the worst
slew now on a net that no round touched::

    slew/func/SS | 0 pins over; worst pixel_repeater_south_416/A 0.2943 ns (at most 0.32)
    slew/func/FF | 0 pins over; worst pixel_repeater_south_416/A 0.2688 ns (at most 0.32)

========================  ==============================  ==============================
check                     mend round 4 (furlong_mend4)    mend round 5
========================  ==============================  ==============================
setup, SS func            +2.6 ps                         +2.6 ps
hold, FF                  +8.1 ps                         +8.1 ps
port skew SS / TT / FF    32.3 / 41.2 / 46.5 ps           32.3 / 41.2 / 46.5 ps
clock pin slew, TT        49.1 ps                         49.1 ps
slew misses SS/TT/FF      5 / 5 / 4                       0 / 0 / 0
router violations         none                            none
DRC (580 windows)         pass                            pass
IR drop VDD / VSS         1.365 / 1.037 %                 1.365 / 1.037 %
power, TT                 342.0 mW                        342.0 mW
wire length               1,152,300 um                    1,151,800 um
========================  ==============================  ==============================

Setup +2.6 ps at SS is on ``desc_data[227]`` to its loader register, hold
+8.1 ps at FF on a scan hop inside ``u_descriptor_bank1_odd``. LVS, equiv,
gatesim, coverage (99.7% lines, 99.3% branches), mutants (86.7%, control
80%), crossings, IR and power pass. Cell area is 6,358.9 um2.

Own checks
----------

On the final netlists (``make -k check-scan-top check-reset-x-top
check-pixel-bus`` and ``make -k check-flat-timing check-layout-targets
STA_TOP_RUN=build/s13_whole1``): scan shift through all 68 chains
(lengths 86 to 2,252), the four-state reset run and the pixel bus pass.
Flat timing meets setup and hold in both modes at SS and FF, setup +2.6 ps
at SS in func mode and hold +2.8 ps at FF, on the stream hop from tile 9 to
tile 10, as before. Band utilization 48.3% and SLVT 4.1% pass. The top's
clock check misses as before, since no round touched the tree: 44 clock
tree pins over 60 ps at SS (worst 125.0 ps at ``clock_split_eco_2/A``),
register skew 157.7 ps against the 50 ps goal, 1 port register beyond
30 ps at SS, 3 at TT and 13 at FF. The 44 pins are every load of 8 upper
nets of the tree and 3 registers of one leaf net: 12 on
``clknet_3_5_0_core_clk`` (a BUFx16f driving 12 buffers, 100 to 124 ps),
13 on ``clknet_5_26_0_core_clk`` (61 to 76 ps), 6 on
``clknet_5_17_0_core_clk`` (77 to 86 ps), 3 on ``clknet_2_2_0_core_clk``,
4 on the two tile clock nets, 2 on ``clknet_1_1_0_core_clk``, 1 after the
tile trunk, and 3 on ``clock_split_grt1_3``'s net at 60.1 to 60.4 ps
(listed by a probe, an STA session on the sign-off run's SS parasitics that
is not in the repository). The upper nets' drivers are BUFx16f, the largest buffer
already, so the mend needs more buffers in the tree's upper levels. The
same check lands the coordinate, match and correspondence SRAM clock pins
57.8 to 75.6 ps ahead of the registers around each at SS, and the four
descriptor SRAMs' 5.7 to 29.3 ps after theirs (design review B3 asks for
about 50 ps ahead).

Left open
---------

* The top's own clock check, above.
* 48 output ports of the pixel bus see more than 300 ps at SS into the
  SDC's 4 fF, up to 410.5 ps at ``pixel_out_data[16]`` (round 5's
  extraction, before the Vt ECO). No check judges a port's slew: Liberty
  gives ports no limit, and the SDC limits clock paths only. Round 4 had
  routed 13 ``pixel_out_data`` nets again, ``pixel_out_data[16]`` and
  ``[32]`` among them as the other nets of the markers above; in the final
  DEF ``pixel_out_data[16]`` runs east for about 40 um along both of its
  ends. The other ports were not examined. Round 5 with an output port
  counted as a load (commit 27b306a) listed 59 nets; run through ``make
  gds-top`` on 14 threads, its detailed route went 86 -> 68 -> 68
  violations in three passes and was killed by the kernel's out-of-memory
  reaper in the fourth (peak 49.0 GB of the machine's 48), so that commit
  was reverted (663fa82). The same script on 8 threads, in a scratch build folder,
  reached 86 violations after its first pass (about 25 minutes) and was
  stopped there.
* Round 5 needs a whole-die detailed route, 35 minutes for 11 nets.
