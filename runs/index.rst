Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% derates and the specified uncertainty. Placement rows use ideal
clocks and placement parasitics, so they are estimates. The routed tile's row
comes from its whole sign-off run on extracted parasitics. Hold is the worst
hold slack, at FF for the tile and the top's clock tree and routed rows, and
at SS for the top's placement rows. A dash marks a stage
that the run did not reach. Area is the cell area without taps and filler.

========================  =========  =============  ========  ========  ========  ========  =====  ===========  =======
run                       commit     stage          WNS (ps)  TNS (ps)  worst     hold      ovfl   DRC          area
                                                                        setup     (ps)                          (um2)
========================  =========  =============  ========  ========  ========  ========  =====  ===========  =======
tile, first placement     3cf60d7    placement      0         0         +15.6     +4.8      -      -            6,822
tile, smaller engine      7733c49    placement      0         0         +9.9      -         -      -            6,803
top, first placement      15c4300    placement      0         0         +35.0     +14.1     -      -            5,149
tile, M4 pins             4ca8977    placement      0         0         +33.8     +4.4      -      -            6,802
top, M4 tile pins         4ca8977    placement      0         0         +22.0     +15.0     -      -            5,172
tile, first route         f26d0f3    GDS, signoff   0         0         +14.7     +5.8      0      0            7,168
tile, slew margin route   5d817a6    GDS, PASS      0         0         +18.7     +6.3      0      0            7,178
top, tile H-tree          861d121    clock tree     0         0         +25.1     +14.6     -      -            6,308
top, global route         861d121    global route   0         0         +26.0     -39.1     298    -            6,308
top, first route          066351a    GDS, views     -75.9     -2,347    -75.9     -38.1     298    452 router   6,308
top, second route         033dfc5    GDS, views     -8.3      -8.3      -8.3      -36.0     151    123 router   5,643
top, third route          7589a27    GDS, views     -58.5     -460.3    -58.5     -55.8     246    49 router    5,685
top, first ECO            1754830    GDS, views     -39.4     -141.3    -39.4     -70.2     317    68 router    5,858
top, fourth layout        5eef8ef    GDS, views     -54.7     -85.9     -54.7     -36.9     337    73 router    5,806
top, fifth layout *       f9abe94    GDS, views     -19.9     -23.2     -19.9     -37.0     152    25 router    5,985
top, sixth layout         0c677fc    GDS, views     0         0         +4.3      +2.5      172    15 router    6,093
top, seventh layout       5d554f7    GDS, views     0         0         +8.9      +0.3      132    10 router    6,345
top, seventh, one run     5d554f7    whole signoff  0         0         +8.9      +0.3      132    10 router    6,345
top, mend trial           f5b0711    whole signoff  0         0         +0.4      +7.8      -      224 router   6,356
top, mend with round 4    43e9f68    whole signoff  0         0         +2.6      +8.1      -      0            6,359
top, mend with round 5    0f1e7fd    signoff PASS   0         0         +2.6      +8.1      -      0            6,359
top, clock repeaters      02f211e    timing group   0         0         +5.8      +4.0      -      0 router     6,363
tile, clean rebuild       0b0f188    signoff PASS   0         0         +18.7     +6.3      0      0            7,178
top, eighth layout        0b0f188    clock tree     -76.7     -592.6    -76.7     +0.5      -      -            6,163
top, eighth layout        0b0f188    global route   -23.4     -23.4     -23.4     -85.8     215    -            6,130
top, eighth layout        8570db8    whole signoff  0         0         +7.9      +5.0      -      2 router     6,322
========================  =========  =============  ========  ========  ========  ========  =====  ===========  =======

\* The fifth layout's netlist is wrong in five pins (a scan stitching fault,
since fixed) and fails equivalence, so its figures are physical only.

Records:

* ``synthesis_cell_counts.rst``: cell counts of the first synthesis and the
  choice of ``QUERY_LANES``.
* ``mutants.rst``: the mutant scores and the survivors.
* ``yosys_reading.rst``: the RTL as Yosys reads it, and the fix that let
  the mutant check start.
* ``placement.rst``: the placed tile and top, their worst paths and the
  floorplan check.
* ``furlong_tile_route.rst``: the tile's clock tree, routing and the slew
  misses, with the picture ``furlong_tile_route.png`` (routing layers M3 to
  M6 from the GDS, made by ``flow/furlong_tile/layout_picture.py``).
* ``furlong_tile_signoff.rst``: the whole sign-off runs of the routed tile,
  the first failing on slew and the second passing.
* ``furlong_route.rst``: the top's clock tree, global and detailed routing
  and finish, with the picture ``furlong_route.png`` (M5, M6, M7 and M9 from
  the GDS, made by ``flow/furlong/route_picture.py``).
* ``furlong_route2.rst``: the top's second route, with the grid, pin,
  clock tree and scan fixes from the first, its sign-off runs and own
  checks, and the picture ``furlong_route2.png``.
* ``furlong_route3.rst``: the top's third route, with the tile pins balanced
  on the global routes, keep-outs beside the tiles and M9 straps in the
  strips, its sign-off runs and own checks, the trials that were dropped,
  and the picture ``furlong_route3.png``.
* ``furlong_eco.rst``: the first run of the top's ECO stage on the third
  route's database, with the clock nets over the slew limit split or
  upsized, and the picture ``furlong_eco.png``.
* ``furlong_route4.rst``: the top rebuilt from its floorplan, with M8
  joined across the strips, the clock tree mended on the global routes and
  the tile pins balanced again in the ECO, its sign-off runs and own
  checks, and the picture ``furlong_route4.png``.
* ``furlong_route5.rst``: the top rebuilt from its power grid with the
  chains stitched again after placement and a larger ECO hold margin,
  the placement keep-outs that were tried and dropped, the stitching fault
  that sign-off's equivalence check found, and the picture
  ``furlong_route5.png``.
* ``furlong_route6.rst``: the top rebuilt from placement with the fixed
  scan stitch, the ECO's wire estimate for its clock edits and the Vt ECO,
  its sign-off runs before and after the Vt ECO and own checks, and the
  picture ``furlong_route6.png``.
* ``furlong_route7.rst``: the top rebuilt from the floorplan with the
  pixel tracks' spacing by strap width, the SRAM stacks two rows apart, the
  row-end keep-outs and the ECO's estimate of the repair's nets, its
  sign-off runs and own checks, and the picture ``furlong_route7.png``.
* ``furlong_mend.rst``: the whole sign-off of the seventh layout in one
  run, and the mend trial on its ECO database (only the edited nets routed
  again, every other wire held), which passed the clock checks and left
  224 corner spacing violations, with the picture ``furlong_mend.png``.
* ``furlong_mend4.rst``: the mend with its fourth round (the router's own
  check on the mended top, slew splits, the nets routed in the database
  itself): no router violation, DRC, clocks and flat timing pass, 5 slew
  misses at SS on pixel repeater inputs, with the picture
  ``furlong_mend4.png``.
* ``furlong_mend5.rst``: the mend with its fifth round (the data nets over
  300 ps of slew routed again alone in M6 and M7 corridors): the whole
  sign-off of the top passes (SIGNOFF PASS, recorded in ``signoff.csv``);
  the project's own clock check of the top misses, with the picture
  ``furlong_mend5.png``.
* ``furlong_mend6.rst``: trials of a sixth mend round (repeaters on the
  long upper wires of the top's clock tree, only with
  ``TOP_MEND_CLOCK=1``): the clock tree's slew met on the finish's own
  extraction, hold at FF missed, not signed off.
* ``furlong_route8.rst``: everything rebuilt from a clean build folder,
  the tile to its passing sign-off and the top with 28 ps of hold
  uncertainty on its late registers during the tree's hold repair (it had
  been 0.028 ps), through mend round 7 (new), the finish, GDS and views;
  its whole sign-off run fails on lvs (2 shorts) and clocks (61.1 ps at
  one clock pin at TT), and its DRC had not finished when the run was
  stopped. Picture: ``furlong_route8.png``.
* ``rtl_freeze.rst``: the RTL freeze, with the cell areas and the outline.
* ``sim_checks.rst``: scan shift, four-state reset and pixel bus checks on
  the netlists.

Pictures: ``furlong_tile_place.png`` and ``furlong_place.png`` (cells
coloured by unit where synthesis kept the name, other logic grey, macros
outlined), made by ``scripts/dump_placement.tcl`` and
``scripts/layout_picture.py``.
