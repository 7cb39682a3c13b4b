Gate-level simulation checks
============================

``flow/sim_checks.mk`` runs three checks of our own on the netlists, driven
by ``scripts/sim_check.py``: scan shift through every chain (Verilator), a
four-state reset run in which no control output may stay unknown (Icarus),
and the pixel bus's three cycles through core resets (Icarus). The top's
final netlist did not exist yet, so the top was run on a netlist written
from its clock-tree database (with 246 lockup latches), and the tile on its
routed ``6_final.v``.

==================  =====================================  ===============================================  =====
check               netlists                               result                                           time
==================  =====================================  ===============================================  =====
scan, tile          tile 6_final.v                         4 chains of 1,722 flops, not inverted             49 s
scan, top           top after the clock tree, tile         chains 0 to 63 of 1,722, 64 to 66 of 2,252,       146 s
                                                           67 of 86, none inverted
reset, tile         tile 6_final.v                         headers known from the 7th edge                  9 s
reset, top          flat top with 16 tile netlists         outputs known from the 8th edge, pixel_out_valid  142 s
                                                           three edges after pixel_in_valid is known
pixel bus           top with idle tiles                    454 beats, 0 mismatches, 123 across resets        19 s
==================  =====================================  ===============================================  =====

The kit's flop models race in a zero-delay simulation behind a clock gate,
which showed the tile's chains at about 870 flops. The checks therefore use
their own flop, latch and clock-gate models (``tb/gate/models/``), in which
a clock that goes to X turns a flop X unless its data is unchanged.

``make test-sim-checks`` makes six bad netlists with
``tests/cases/sim_bad_netlists.py`` (a cut chain, two scan cells swapped
between chains, a tile and a top output held at X, a fourth pixel stage and
a skipped one), and each check failed on its own, as it must (848 s in all).

On the top's final netlist (``build/furlong/6_final.v`` of the first routed
top, 1.55 million instances with filler), with the tile's final netlist:

==================  ===============================================  =====
check               result                                           time
==================  ===============================================  =====
scan, top           PASS: chains 0 to 63 of 1,722, 64 to 66 of       247 s
                    2,252, 67 of 86, none inverted
reset, top          not judged: Icarus was killed while building     87 s
                    (exit 137, 9.8 GB), with two sign-off runs
                    sharing the memory
pixel bus           PASS: 454 beats, 0 mismatches, 123 across         48 s
                    resets
==================  ===============================================  =====

The scan check is two-state and does not see X on a scan path.
