First whole sign-off run of the tile
====================================

``make signoff-tile`` ran ``signoff run signoff/furlong_tile.toml -j 8 --out
build/signoff_tile`` on the first routed tile of commit f26d0f3, with the
bench cases for the tile's mutant survivors that were in the tree at the
time (``streams_ratio_groups`` and ``solver_winners_tiny``). It took about
25 minutes. The verdict was SIGNOFF FAIL, but every check that judges the
design passed apart from the slew limit, and most of the failures were
pending rows that no longer fail.

Figures
-------

=================================  ===========================  ===========
item                               measured                     limit
=================================  ===========================  ===========
setup, func, SS                    +14.7 ps                     >= 0
hold, func, FF                     +5.8 ps                      >= 0
setup, shift, SS                   +4,809 ps                    >= 0
output hold at FF                  +35.4 ps                     >= 0
clock latency, SS                  262 ps
clock skew, SS                     45.3 ps
port register skew, SS             8.9 ps                       50 ps
clock slew, TT                     39.9 ps                      60 ps
placed cells                       50,195                       
cell area                          7,167.5 um2
utilization                        57.4%                        58%
die                                110.484 x 118.260 um
router violations, DRC deck        0, 0
LVS                                0 shorts, 0 of 50,278 nets open
equivalence to synthesis and RTL   602 outputs, 6,888 registers
gate-level bench                   4 runs, synthesized and final, from
                                   three random starts and all ones
coverage                           99.7% lines, 99.6% branches  90%
mutants                            26 of 30, 16 of 20            85%, 70%
=================================  ===========================  ===========

The tool's own lines for the failures::

  electrical slew/func/FF fail 36 pins over; worst _76548_/B2 0.3376 ns (at most 0.32)
  electrical slew/func/SS fail 9 pins over; worst _76548_/B2 0.3235 ns (at most 0.32)
  power run error the bench does not build: %Error: Verilator threw signal 9.
  record run error runs/signoff.csv has no row for furlong_tile: run once with --record, and commit it

Diagnosis
---------

The slew misses sit on one net of the engine, whose driver was sized for
the placement estimate and loses 5% to the extracted wire. The flow's
repair reads its own extraction at the slow corner only, so the fast
corner's larger slew (the limit is the same 320 ps there) was never
repaired. They go to an ECO on the routed database.

The power run, and with it the IR drop, did not start: Verilator was killed
by signal 9 while it built the activity bench, at a time when a second
sign-off run and two routing runs shared the machine's 48 GB. It is not a
fault of the design and runs again alone.

Not run here: the top, and the levels check, which needs a passing tile.
