Routing the tile
================

The tile went from the placed database (``3_place.odb``, 46,995 cells, worst
setup slack +33.8 ps with ideal clocks) through the clock tree, global and
detailed routing, filler and GDS with the stages ``cts.tcl``, ``grt.tcl``,
``route.tcl`` and ``final.tcl``, on 8 threads. The views for the top were then
written from the routed and extracted tile. Timing is at SS for setup and FF
for hold, on propagated clocks, with 5% derates and the specified
uncertainty. After ``final.tcl`` it is on OpenRCX parasitics, which the
whole sign-off run (both modes, three corners) reproduced to the picosecond.

Clock tree
----------

The tree is LVT BUFx12 and BUFx8, estimated on M5. The three clock gates
hang from the root, and the builder balanced them against the free branch
with three delay buffers. The flops' insertion delay on the extracted
layout is the figure that the top needs for the tile's clock pin:

======  ==========  =========  =========  =========
corner  mean (ps)   min (ps)   max (ps)   skew (ps)
======  ==========  =========  =========  =========
SS      261.7       228.8      274.2      45.3
FF      154.4       137.9      162.6      24.7
======  ==========  =========  =========  =========

The worst clock pin slew at SS is 48.0 ps against the 60 ps limit, and sign-off
read 39.9 ps at TT and a port skew of 8.9 ps. Hold repair after the tree
inserted 1,895 buffers for 1,431 endpoints, most of them scan shift paths
(QN to SI of the next flop) and chain inputs with their 25 ps margin. The
chains cross between gated and free branches, but the hold buffers mended
every crossing, so no lockup latch was added.

Routing
-------

Global routing had no overflow with the stock adjustment of 0.25 on every
layer, so that was kept::

    M2   315229   142206   45.11%   0 / 0 / 0
    M3   450059   200121   44.47%   0 / 0 / 0
    M4   344269   113554   32.98%   0 / 0 / 0
    M5   332226    37852   11.39%   0 / 0 / 0
    M6   210849     4432    2.10%   0 / 0 / 0

On routed parasitics setup first read -27.9 ps (TNS -717 ps on 131
endpoints), and repair brought it to +6.0 ps with 45 buffers and 33 resized
cells. The detailed router took 38 minutes (peak 16.8 GB) and went from
14,942 violations after the first pass to 0 after the seventh, most of the
early ones end-of-line keep-outs on M2. ASAP7's LEF has no antenna rules,
so the antenna checks find nothing.

The first sign-off run failed only the Liberty slew limit (320 ps) on 36
pins at FF and 9 at SS, all loads of two high-fanout nets from placement
buffers::

    fail slew/func/FF: 36 pins over; worst _76548_/B2 0.3376 ns (at most 0.32)

The global route had estimated 263 ps at that pin, so the extracted slew
came out 28% above the estimate. A 10% slew margin in ``repair_design`` at
global route changed nothing. With 30%, the stage buffered 25 nets with 36
buffers and the tile was routed again.

Results
-------

=============  ============  ========  ========  ==========  ========  ======  =====  ========  ==========
run            stage         WNS (ps)  TNS (ps)  worst       hold      ovfl    DRC    area      runtime
                                                 setup (ps)  (ps)                     (um2)
=============  ============  ========  ========  ==========  ========  ======  =====  ========  ==========
first          clock tree    0         0         +14.8       +8.8      -       -      7,214     1 min
first          global route  0         0         +6.0        +8.1      0       -      7,218     4 min
first          detail route  -         -         -           -         -       0      7,218     38 min
first          final (RCX)   0         0         +14.7       +5.8      -       0      7,218     2 min
slew margin    global route  0         0         +5.7        +8.1      0       -      7,228     5 min
slew margin    detail route  -         -         -           -         -       0      7,228     38 min
slew margin    final (RCX)   0         0         +18.7       +6.3      -       0      7,228     2 min
=============  ============  ========  ========  ==========  ========  ======  =====  ========  ==========

The first run's sign-off passed every check that it could judge except the
slew limit, on 50,195 placed cells (57.4% of the core) and 294,632 um of
wire. It matched the flow's own figures, setup +14.7 ps (SS, func) and
hold +5.8 ps (FF, both modes). The worst setup path runs from the engine's
schedule counter ``engine.tick[0]`` to the matrix store
(``engine.u_store.ring[13][50]``), and the worst hold path runs between
neighbouring entries of the same store.

The second route went from 15,145 violations after the first pass to 0 after
the seventh, in 38 minutes (peak 17.0 GB). Its whole sign-off run read a
worst slew of 288 ps at FF, setup +18.7 ps and hold +6.3 ps, and gave SIGNOFF
PASS (``runs/furlong_tile_signoff.rst``). The views for the top come from
this run.

Failed or not checked
---------------------

* In the first run ``power`` and ``ir`` did not run. Verilator was killed
  (signal 9) while it built the gate-level bench, with the machine's 47 GB
  nearly used by the run's parallel jobs and other work. Both pass on the
  second routed tile.
* ``eco.tcl`` was tried once on the first routed tile to mend the slew. It
  found and buffered the two nets, but the detailed router routed every net
  again from its guide with the old wires left in place, and had about a
  million shorts halfway through its first pass, so the run was stopped.
  The script now removes every signal wire before the detailed route. That
  version has not been run.
