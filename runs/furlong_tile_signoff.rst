Whole sign-off runs of the tile
==============================

The first run
-------------

``make signoff-tile`` ran ``signoff run signoff/furlong_tile.toml -j 8 --out
build/signoff_tile`` on the first routed tile of commit f26d0f3, with the
bench cases for the tile's mutant survivors that were in the tree at the
time (``streams_ratio_groups`` and ``solver_winners_tiny``). It took about
25 minutes. The verdict was SIGNOFF FAIL, but every check that judges the
design passed apart from the slew limit, and most of the failures were
pending rows that no longer fail.

Figures of the first run
~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~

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

The second run: SIGNOFF PASS
----------------------------

The tile was routed again from a global route that repairs slew with a 30%
margin (``runs/furlong_tile_route.rst``), and finished, streamed and given
new views. ``make signoff-tile`` (6 jobs, 26 minutes) then failed only on the
pending rows of the first run, each with "nothing fails under the pending
row", so the rows were removed and the run was repeated with ``--record``,
which wrote the tile's row of ``runs/signoff.csv``::

  SIGNOFF PASS furlong_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The power run had the machine's memory to itself this time, next to a
4-thread placement of the top. The design and the bench were those of the
commit that adds this record.

=================================  ===========================  ===========================  ===========
item                               first run                    second run                   limit
=================================  ===========================  ===========================  ===========
setup, func, SS                    +14.7 ps                     +18.7 ps                     >= 0
hold, func, FF                     +5.8 ps                      +6.3 ps                      >= 0
setup, shift, SS                   +4,809 ps                    +4,809 ps                    >= 0
worst slew, FF                     337.6 ps (36 pins over)      288.2 ps                     320 ps
clock latency, SS                  262 ps                       263 ps
clock skew, SS                     45.3 ps                      44.9 ps
port register skew, SS             8.9 ps                       8.9 ps                       50 ps
clock slew, TT                     39.9 ps                      40.7 ps                      60 ps
placed cells                       50,195                       50,234
utilization                        57.4%                        57.5%                        58%
router violations, DRC deck        0, 0                         0, 0
LVS                                clean                        clean, 0 of 50,317 nets open
power (workload, TT)               not run                      16.6 mW
static IR drop, VDD and VSS        not run                      0.35%, 0.21%                 0.5%
mutants, all and control           26 of 30, 16 of 20           26 of 30, 16 of 20           85%, 70%
coverage, lines and branches       99.7%, 99.6%                 99.7%, 99.6%                 90%
=================================  ===========================  ===========================  ===========

The worst slew is now on ``_71589_/A`` at FF, 288 ps. The IR drop is against
the tile's share of 0.5% of the 2% per rail.

