Top, seventh layout: whole sign-off and mend
=============================================

Two things were run on the top's seventh layout (``furlong_route7.rst``).
First, the whole ``signoff run`` of the top in one run, on the layout as
recorded there (``build/s11_whole7``). Then a new stage, the mend
(``mend.tcl`` and the scripts beside it, commit f5b0711), took the
seventh layout's ECO database and made the last edits with only the nets
that they touch routed again. The Vt ECO, the finish, the GDS and the views
followed with the flow of that commit (``make gds-top views-top``), and the
whole ``signoff run`` was repeated on the result (``build/s11_whole8``).
Synthesis, the tile and the stages up to the ECO were not rebuilt.

Whole sign-off of the seventh layout
------------------------------------

Until now the top's sign-off had been split into three runs by check. In
one run, with 6 jobs, the checks gave the same results as the split runs,
and DRC took 5,748 s of the run's 96 minutes::

    SIGNOFF OPEN furlong (not signed off): 26 passed; open: routing, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Coverage and mutants, which the split runs had left out, pass at the top.

Why the mend
------------

The ECO routes the whole top again, and that route changes every wire,
clock nets included. On the seventh layout it left 10 router violations
in the west strip, 4 clock pins over the slew limit at TT on a leaf net
that it had not edited, and port registers up to 66.5 ps from the mean at
SS. The clock report of the finished seventh layout (own extraction at SS)
showed where the port registers went late: the 29 leaves behind port
delay buffers of the global route stage came 40 to 66 ps after the mean,
most of them under ``clock_split_grt1_13``, whose input hung on
``clock_split_eco_1``. That split buffer stood 200 um from its level-1
driver and saw 320.4 ps of slew at its input::

    DIAG split clock_split_eco_1  BUFx16f_ASAP7_75t_L A 565.8 Y 623.3 slewA 320.4 in clknet_1_1_0_core_clk
    DIAG delay clock_port_delay_grt_26  A 671.8 Y 706.9 in clock_split_grt1_13_out21316 loads clkbuf_leaf_137_core_clk/A=707.0

A trial on the ECO database routed the four nets of the ten violations in
a scratch session where every other net was held as special wiring. The
router left none after its second pass (50 s), and sign-off's routing
check passed on that database (``build/s11_try``).

The mend
--------

Round 1 routed the four nets again, gave eight clock drivers the next size
and moved the two ECO splits halfway to their drivers::

    clock move: clock_split_eco_1 from (452.6, 302.1) to (369.2, 295.0)
    clock move: clock_split_eco_2 from (452.3, 275.1) to (390.8, 269.5)

Its repair put in 14 slew buffers and 54 hold buffers. 78 cells were
placed anew and 152 nets unrouted; 402 held nets crossed those cells on M1
to M3 and were routed again as well. The router started at 1,904
violations and left 8 after 30 passes (24.8 minutes on 8 threads), at two
places, each between a routed and a held net on M2 away from the new
cells. Round 2 routed those four nets again.

A first trial of that round without the crossing rule (258 violations on
its first pass) stood at 6 from its sixth pass to its 20th and was
stopped. Whether the
rule helps is not settled by these two routes.

Round 2 started from an extraction of round 1 at -38.1 ps setup (the
descriptor input ``desc_data[250]``, whose register the round-1 edits had
brought 38 ps earlier) and +2.9 ps hold. Of the port registers' leaves, 8
lost their port delay buffer and 6 were delayed::

    port registers: clock_split_grt1_3 +52.7/+56.8 ps at SS/FF, delay buffer clock_port_delay_grt_16 out (43.5/26.1 ps)
    port registers: clkbuf_leaf_43_core_clk -37.3/-30.3 ps at SS/FF, delayed
    port registers: 1359, 8 delay buffers out, 6 leaves delayed

Its repair resized 28 cells (25 Vt swaps) and put in 81 hold buffers, and
read +0.3 ps setup and +5.2 ps hold with the new nets at pin loads. 789
nets were routed (553 of them crossing cells that the round placed): 3,428
violations on the first pass, 3 after 30 (21.2 minutes). Round 3 routed the
5 nets of those 3 again and left none (116 s). The whole mend took 52
minutes.

The Vt ECO read +0.4 ps setup and +7.8 ps hold and 10 slew misses at SS on
its extraction, and made 6 swaps on 5 cells, which left 9 misses. The
finish reads +0.4 ps setup and +7.8 ps hold.

Sign-off of the mended layout
-----------------------------

The whole ``signoff run`` on the mended layout (8 jobs, about 75 minutes)::

    SIGNOFF FAIL furlong (not signed off): 25 passed; failed: drc, clocks; open: routing, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Clocks pass every item; the failure is only the stale pending row (``nothing
fails under the pending row furlong:clocks``). Port skew is within 50 ps
at every corner and the clock pin slew at TT is within 60 ps::

    port_skew/func/SS/core_clk: 0.032167 ns (at most 0.05), u_frame_loader.beat_data[269]$_DFF_P_/CLK at 0.6711, mean 0.6389; 0 of 1363 port registers over
    port_skew/func/FF/core_clk: 0.046413 ns (at most 0.05), u_frame_loader.beat_data[269]$_DFF_P_/CLK at 0.4389, mean 0.3925; 0 of 1363 port registers over
    slew/func/TT: 49.163 ps (at most 60), u_frame_loader.beat_data[269]$_DFF_P_/CLK; 0 of 6867 pins over

The west strip's router violations are gone, but the mend's routes brought
224 corner-to-corner spacing violations with them, on M2 (57), M3 (166) and
M4 (1), in the band where the mend routed. 203 of them lie between a net
that the mend routed and one that it held. The scratch router had reported
none of them, and DRC finds them too::

    fail rules/Corner_Spacing/M3: 166 in .../routing/violations.txt: _00038_ and net8560 at 276.975 301.757 um, ...
    fail rule/M3.S.6: 154 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (482.93, 279.07) in furlong, ...

So the router in the scratch session does not appear to check corner
spacing against special wiring, and the held-routing method cannot stand
as it is. Slew at SS got no better (7 pins over, worst 382.1 ps at
``u_stream_source.stream_data[225]$_DFF_P_/D``), and now misses at TT (5)
and FF (6) too. Setup is +0.4 ps at SS and hold +7.8 ps at FF; LVS, IR
drop, equiv, gatesim, power (342.0 mW) and the rest pass. Cell area is
6,356.4 um2.

========================  ==============================  ==============================
check                     seventh layout                  mended
========================  ==============================  ==============================
setup, SS func            +8.9 ps                         +0.4 ps
hold, FF                  +0.3 ps                         +7.8 ps
port skew SS / TT / FF    66.5 / 67.8 / 69.1 ps           32.2 / 41.1 / 46.4 ps
clock pin slew, TT        82.0 ps on 4 pins               49.2 ps
slew misses SS/TT/FF      6 / 1 / 0                       7 / 5 / 6
router violations         10 (west strip)                 224 corner spacing (band)
DRC on sampled windows    pass                            209 corner spacing (M2, M3)
flat hold at FF           -1.6 ps                         +3.4 ps
========================  ==============================  ==============================


Own checks
----------

On the final netlist: scan shift through all 68 chains, the four-state
reset run and the pixel bus (454 beats) pass. Flat timing across both
levels meets setup and hold in both modes at SS and FF (hold +3.4 ps at FF,
+16.4 ps at SS); the result hop from tile 2 to tile 1, which missed by 1.6
ps on the seventh layout, passes. On the database after round 1 the
top's own timing, through the tiles' views, read at least +16.1 ps of hold
at FF on every tile input driven straight from another tile, the least on
the hop from tile 9 to tile 10, where flat timing reads +3.4 ps: the views
hold about 13 ps more than flat timing there (``build/diag``, a session of
its own on that database). The layout targets still miss the clock
tree: at SS 44 clock tree pins over 60 ps (worst 124.4 ps at
``clock_split_eco_2/A``), register skew 157.3 ps, and 1 port register
beyond 30 ps (+32.2 ps; 13 at FF, +46.4 ps). Band utilization (48.3%) and
SLVT (4.1% top) pass.

Since the mend's layout fails DRC, the flow leaves the mend out unless
``TOP_MEND=1`` (commit 1554a38), and the finish comes from the ECO and the
Vt ECO as on the seventh layout. The records of the seventh layout stand.


Not fixed
---------

The slew misses are long nets that the router took round the descriptor
SRAMs: ``u_stream_source.stream_data[225]`` is fed by a BUFx2 77 um away,
and its extracted wire gives 382 ps at SS where the placement estimate
gives 94 ps. On the extracted parasitics, ``repair_design`` buffers such a
net but the extracted wire stays on the old net name, so it sees no gain
and the pin keeps its slew (a trial session on this layout: 6 violations
found, 3 buffers put in, 382 ps before and after). A stronger driver, or a
repeater placed by the mend itself, is the next step.

The upper clock tree still has 44 pins over 60 ps at SS, the worst 124.4 ps
at ``clock_split_eco_2/A``, and a register skew of 157.3 ps (206.9 ps
before).

A second way of holding the other nets was tried on the seventh layout's
ECO database with its four violation nets unrouted (``build/s11_try``):
every net stayed a regular net with its wires, the global router ran, and
every guide except those of the four nets was destroyed before the
detailed route. The router then routed only the four nets (track
assignment took 24 wires), with the held wires as ordinary routes in its
checks. Its first pass over the whole die took about 25 minutes and found
185 violations; it ended after 44.6 minutes with 23, all metal spacing on
clock nets with a non-default rule (``cfg_clk``, ``core_clk`` and upper
tree nets), mostly to the supply nets, and it had routed 8 of those held
clock nets again. Sign-off holds such nets to the LEF's spacing, not the
rule's. This is the next candidate for the mend's scratch session, with
the clock rules left out there and any held net that the router changes
copied back as well.
