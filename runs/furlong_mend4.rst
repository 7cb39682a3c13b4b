Top, seventh layout: mend with the router's own check (round 4)
================================================================

The mend of ``furlong_mend.rst`` left 224 corner spacing violations
between the nets that its scratch router routed and the nets that it held
as special wiring. A fourth round now follows the first three
(``mend_check.tcl`` and ``mend_route_all.tcl``, ``doc/flow.rst``). This
record is the run of the whole flow from the seventh layout's ECO database
with it: ``make build/furlong/5_3_mend_3.odb`` (rounds 1 to 3, flow files
as at commit 73435aa) and then ``make gds-top views-top TOP_MEND=1`` at
commit 43e9f68 (round 4, the Vt ECO, the finish, the GDS and the views),
and the whole ``signoff run`` on the result (``build/s12_whole9``, 8 jobs).
Synthesis, the tile and the stages up to the ECO were not rebuilt. Commit
9749513 and later change documents only, and make ``TOP_MEND=1`` the
default, under which ``make gds-top views-top`` then found every stamp
unchanged.

.. image:: furlong_mend4.png

The picture is the final GDS (``flow/furlong/route_picture.py``).

Rounds 1 to 3 again
-------------------

Rounds 1 to 3 ran again on 8 threads from the same ECO database. Their
database came out byte for byte as in the run of ``furlong_mend.rst``
(md5 of ``5_3_mend_3.odb`` equal, dbbf1aa4...), so their figures there
stand.

Round 4
-------

The router's checker (``drt::check_drc``) read the whole mended database
in about 4 minutes::

    mend: router check 1041 markers, 296 between two nets, 285 nets to route again

745 of the markers name one net alone; sign-off's routing check had listed
none of those on the same layout. On the extracted parasitics, 54 data
nets had a load over 290 ps at SS or FF. The four that a cell drives were
split at their middle; the pixel repeater nets, which are dont_touch, had
45 drivers sized up two steps; the rest are driven by ports::

    slew split: net7058, worst 411.42 ps, 1 of 1 loads on BUFx4_ASAP7_75t_L slew_split_mend_0 at (367.9, 302.3)
    slew split: net12649, worst 383.74 ps, 7 of 7 loads on BUFx8_ASAP7_75t_L slew_split_mend_1 at (361.1, 310.1)
    mend: 54 data nets over 290 ps, 4 split, 45 drivers upsized
    mend: 49 cells added, resized or moved, 382 nets to route

The 382 nets were routed in the database itself, with every other net's
wires kept and no guides but theirs (33.3 minutes on 14 threads, 31.1 of
them in the detailed router)::

    Start 0th optimization iteration. Number of violations = 7300.
    Start 1st optimization iteration. Number of violations = 216.
    Start 2nd optimization iteration. Number of violations = 90.
    Start 3rd guides tiles iteration. Number of violations = 4.
    Start 4th guides tiles iteration. Number of violations = 4.
    Start 5th stubborn tiles iteration. Number of violations = 0.

A first version of round 4 held the nets near the listed ones' guides as
ordinary nets in a scratch DEF and the rest as special wiring; its first
pass took 21 minutes and ended at 13,534 violations, and it was stopped
(``doc/flow.rst``).

The Vt ECO then read +1.6 ps setup, +8.1 ps hold and 6 slew misses on its
own extraction and made 6 swaps for slew, which left 5. The finish reads
+1.6 ps setup and +8.1 ps hold.

Sign-off
--------

The whole ``signoff run`` (8 jobs, about 85 minutes, DRC 4,745 s)::

    SIGNOFF FAIL furlong (not signed off): 26 passed; failed: routing, clocks; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Routing and clocks fail only on their stale pending rows (``nothing fails
under the pending row furlong:routing: remove the row``, and the same for
clocks); every other item of both passes, and the rows are now removed.
The router's check finds no violation, DRC finds no marker on the windows
that it samples, and the clock items pass::

    FAIL  routing      6 of 7 items passed, 3779 s
            fail pending/*: nothing fails under the pending row furlong:routing: remove the row
    PASS  drc          3 of 3 items passed, 4745 s
            note: the deck ran on 580 of the die's 2900 windows; --seed draws others
    port_skew/func/SS/core_clk 0.032297 ns (at most 0.05) ... 0 of 1363 port registers over
    port_skew/func/FF/core_clk 0.046522 ns (at most 0.05) ... 0 of 1363 port registers over
    slew/func/TT 49.099 ps (at most 60), u_frame_loader.beat_data[269]$_DFF_P_/CLK; 0 of 6867 pins over

Setup is +2.6 ps at SS (``desc_data[227]`` to its loader register) and
hold +8.1 ps at FF. LVS, IR drop, equiv, gatesim, power (342.0 mW),
coverage and mutants pass. Cell area is 6,358.9 um2, wire length
1,152,300 um.

Electrical stays open, on new pins: the four nets that were split pass,
and the misses are now inputs of pixel repeaters::

    pixel_repeater_south_20/A               0.320000    0.388222   -0.068222 (VIOLATED)
    pixel_repeater_south_22/A               0.320000    0.387625   -0.067625 (VIOLATED)
    pixel_repeater_south_36/A               0.320000    0.386991   -0.066991 (VIOLATED)
    pixel_repeater_south_432/A              0.320000    0.350955   -0.030955 (VIOLATED)
    input814/A                              0.320000    0.338326   -0.018326 (VIOLATED)

5 at SS, 5 at TT (worst 366.6 ps) and 4 at FF (354.5 ps). Round 4 routed
three of those nets again (``pixel_repeater_south_20_net``, ``_36_net`` and
``pixel_repeater_north_416_net``, which feeds ``input814``), because the
router's check put each in a corner spacing marker with a net that no
earlier round had routed (``pixel_out_data[16]``, ``pixel_out_data[32]``
and ``_05087_``), so both nets of the marker were listed; none of the three
was over 290 ps before. In the final DEF
``pixel_repeater_south_20_net`` has 209 um of wire (79 um on M4 and 121 um
on M5) between a driver and a load 129 um apart, and
``pixel_repeater_north_416_net`` has 122 um on M3. The new routes took a
detour and the thinner layers; the global route of round 4 saw only the 382
nets, and how it weighed the kept wires was not examined.

========================  ==============================  ==============================
check                     mend (furlong_mend.rst)          mend with round 4
========================  ==============================  ==============================
setup, SS func            +0.4 ps                         +2.6 ps
hold, FF                  +7.8 ps                         +8.1 ps
port skew SS / TT / FF    32.2 / 41.1 / 46.4 ps           32.3 / 41.2 / 46.5 ps
clock pin slew, TT        49.2 ps                         49.1 ps
slew misses SS/TT/FF      7 / 5 / 6                       5 / 5 / 4
router violations         224 corner spacing              none
DRC                       209 corner spacing              pass
flat hold at FF           +3.4 ps                         +2.8 ps
========================  ==============================  ==============================

Own checks
----------

On the final netlists: scan shift through all 68 chains (lengths 86 to
2,252), the four-state reset run and the pixel bus (three cycles for every
beat) pass. Flat timing across both levels meets setup and hold in both
modes at SS and FF: setup +2.6 ps at SS in func mode, hold +2.8 ps at FF in
both modes, on the stream hop from tile 9 to tile 10; the result hop from
tile 6 to tile 5 holds +7.7 ps. Band utilization 48.3% and SLVT 4.1% pass.
The project's own clock check of the top misses as after the mend trial:
at SS 44 clock tree pins over 60 ps (worst 125.0 ps at
``clock_split_eco_2/A``), register skew 157.7 ps against the 50 ps goal,
and 1 port register beyond 30 ps (+32.3 ps), 3 at TT and 13 at FF
(+46.5 ps). The tile's clock check passes at every corner (worst slew
48.7 ps, skew 44.9 ps at SS).

Left open
---------

* The slew misses on the pixel repeater nets that round 4 routed again.
  Next: keep such nets' layers in round 4's global route, or leave the
  pixel repeater nets out of it where no marker names them.
* The top's upper clock tree, by the project's own check (above).
* The record row of sign-off, after a passing run.
* ``make signoff`` from a clean checkout has not been run.
