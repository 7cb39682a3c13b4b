First synthesis and the number of query lanes
=============================================

The first ORFS synthesis of both levels (settings in ``doc/flow.rst``) gave
these counts, from ``build/furlong_tile/1_synth_stat.txt`` and the top's
statistics, with the tile as a black box at the top.

==============================================  ==========  ================
netlist                                         all cells   without buffers
==============================================  ==========  ================
tile, first synthesis (``QUERY_LANES`` = 2)     50,554      46,825
tile, engine before the area work                47,599      44,048
tile, after the area work (commit 7733c49)       47,208
top, first synthesis                             25,468      23,904
top, commit 7733c49                              25,826      24,200
==============================================  ==========  ================

A hierarchical synthesis beside the flat one gave 6,950 cells for one query
lane (its own logic 3,488, two popcount trees of 1,730 each and its clock
gate), and about 32,700 for the hypothesis engine before the area work. So
one lane gives a tile of about 41,000 cells, two about 47,600 and three
about 54,300. None comes near the 28,000 of the plan.

``QUERY_LANES`` stays at 2. One lane is nearest to 28,000 but still 47%
over, and it doubles the passes of a direction (8,192 cycles), which breaks
the 4,200-cycle goal on ``match_cycles``. The excess is in the hypothesis
engine, planned at 16,500 cells. Its four 24-bit multipliers alone take
about 12,000, and the first matrix store held a multiplexer on each of its
1,728 flops. The area work on the engine (commit 7733c49) replaced that store
by a shifting ring with three write slots and narrowed the reciprocal, which
took the engine from about 38,500 to 29,900 cells by module count, bit-exact
on 71,336 engine cases and on the bench. The top carries 1,539 cells of pixel
pipe and 1,408 of SRAM capture registers that the estimate of 13,000 left out,
and stays under its ceiling of 26,000.

Open: the tile is 69% over its planned size, which makes the die about
491 x 578 um in place of 380 x 458 um.
