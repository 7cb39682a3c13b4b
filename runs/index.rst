Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% derates and the specified uncertainty, on ideal clocks and placement
parasitics, so every figure is an estimate until the routed sign-off. Hold is
the worst hold slack, at FF for the tile and at SS for the top. Overflow and DRC count need global
and detailed routing, which have not been run (``-``). Area is the placed
cell area without taps.

========================  =========  ============  ========  ========  ========  ========  =====  ===========  =======
run                       commit     stage         WNS (ps)  TNS (ps)  worst     hold      ovfl   DRC          area
                                                                       setup     (ps)                          (um2)
========================  =========  ============  ========  ========  ========  ========  =====  ===========  =======
tile, first placement     3cf60d7    placement     0         0         +15.6     +4.8      -      -            6,822
tile, smaller engine      7733c49    placement     0         0         +9.9      -         -      -            6,803
top, first placement      15c4300    placement     0         0         +35.0     +14.1     -      -            5,149
tile, M4 pins             4ca8977    placement     0         0         +33.8     +4.4      -      -            6,802
top, M4 tile pins         4ca8977    placement     0         0         +22.0     +15.0     -      -            5,172
========================  =========  ============  ========  ========  ========  ========  =====  ===========  =======

Records:

* ``synthesis_cell_counts.rst``: cell counts of the first synthesis and the
  choice of ``QUERY_LANES``.
* ``mutants.rst``: the mutant scores and the survivors.
* ``yosys_reading.rst``: the RTL as Yosys reads it, and the fix that let
  the mutant check start.
* ``placement.rst``: the placed tile and top, their worst paths and the
  floorplan check.

Pictures: ``furlong_tile_place.png`` and ``furlong_place.png`` (cells
coloured by unit where synthesis kept the name, other logic grey, macros
outlined), made by ``scripts/dump_placement.tcl`` and
``scripts/layout_picture.py``.
