Implementation flow
===================

Both levels are synthesized by OpenROAD-flow-scripts (ORFS) for ASAP7 and then
go through the project's own OpenROAD stages. Each stage is a Tcl script that
reads the database of the stage before it and writes its own under
``build/``. The Makefile at the root runs them. Every stage depends on a
stamp file that holds the SHA-256 of its input files, its settings and the
tool versions, and the stamp is only rewritten when that hash changes. A stage
is therefore redone when the content of its inputs changes, and not when a
file is merely touched. Every OpenROAD run uses 8 threads (``THREADS``), so
runs repeat exactly.

==========================  ================================================  ==========================================
target                      result                                            script
==========================  ================================================  ==========================================
``make synth-tile``         ``build/furlong_tile/1_synth.v``                  ``flow/furlong_tile/config.mk`` (ORFS)
``make floorplan-tile``     ``build/furlong_tile/2_floorplan.odb``            ``flow/furlong_tile/floorplan.tcl``
``make place-tile``         ``3_1_place_gp.odb``, ``3_2_place_scan.odb``,     ``place_global.tcl``, ``place_scan.tcl``,
                            ``3_place.odb``                                   ``place.tcl``
``make cts-tile``           ``4_cts.odb``                                     ``cts.tcl``
``make grt-tile``           ``5_1_grt.odb``                                   ``grt.tcl``
``make route-tile``         ``5_2_route.odb``                                 ``route.tcl``
``make eco-tile``           ``5_3_eco.odb`` (only with ``TILE_ECO=1``)        ``eco.tcl``
``make final-tile``         ``6_final.odb``, ``.def``, ``.v``, ``.spef``,     ``final.tcl``, then KLayout
                            ``6_final.gds``
``make views-tile``         ``furlong_tile.lef``, ``furlong_tile_ss.lib``,     ``flow/furlong_tile/views.tcl``
                            ``furlong_tile_tt.lib``, ``furlong_tile_ff.lib``
``make signoff-tile``       ``build/signoff_tile/``                           ``signoff run`` (whole)
``make early-tile``         ``build/signoff_early_tile/``                     ``signoff run --early``
``make synth-top``          ``build/synth_top/1_synth.v``                     ``flow/synth_top/config.mk`` (ORFS)
``make signoff``            all of the above, and the top's own targets
==========================  ================================================  ==========================================

The top's stages live in ``flow/furlong/`` and add their targets through
``flow/furlong.mk``, which the Makefile includes when it exists. They are
described under Top stages below.

Synthesis
---------

Both levels use the same ORFS settings. The top is synthesized with
``furlong_tile`` as a black box, because the tile is hardened on its own and
placed as a macro.

============================  ==========================  ========================================================
setting                       value                       reason
============================  ==========================  ========================================================
``CORNER``                    ``WC``                      the platform maps at FF by default, and we close at SS
``ASAP7_USE_VT``              ``LVT SLVT``                LVT is the default flavour and gives the flops
                                                          and clock buffers, SLVT is allowed up to 28%
``ADDER_MAP_FILE``            empty                       the platform's FA and HA cells give slow carry chains
``SYNTH_ARGS``                ``-noabc``                  skips Yosys's generic ABC pass ahead of the Liberty
                                                          mapping, which restructures arithmetic for area
``DONT_USE_CELLS``            platform list and           DFFHQx4 has no scan twin (set on make's command
                              ``DFFHQx4_ASAP7_75t_*``     line, because the platform overwrites it)
``ABC_CLOCK_PERIOD_IN_PS``    1000
============================  ==========================  ========================================================

Without ``-noabc`` Yosys's ``synth`` runs a generic ``abc -fast`` before the
flow's own ABC run against the Liberty. With it, the flow's speed script sees
the arithmetic as Yosys built it, which is what we want for the popcount trees
and the solver's multipliers.

The clock gates are instantiated in the RTL (``ICGx1_ASAP7_75t_L`` inside
``furlong_clock_gate``), so synthesis infers none. ``make synth-tile`` also
copies the Yosys statistics to ``build/furlong_tile/1_synth_stat.txt``, and
``flow/common/cell_count.py`` counts cells, buffers and flops from it.

Tile floorplan
--------------

The tile's core is sized for 58% utilization of the cell area it will have
after the clock tree and repair. ``floorplan.tcl`` computes the outline from
the scan netlist, so the outline follows the RTL and ``QUERY_LANES``. It adds
a BUFx2 for every port and an allowance of 6% for the clock tree, hold repair
and routing repair, divides by 0.58 and keeps the plan's aspect ratio of 1.07
(height over width). A margin of 1.08 um all round keeps the pins off the
rows. For the netlist of the last run with two query lanes:

==========================================  ==============
step                                        value
==========================================  ==============
synthesis                                   6,321 um2
scan netlist (6,888 flops to SDFH)          6,823 um2
port buffers                                89 um2
after tree and repair (+6%)                 7,327 um2
core at 58%                                 12,637 um2
core                                        108.59 x 116.37 um
die                                         110.75 x 118.53 um
==========================================  ==============

Placement itself adds nothing. The placed tile has 6,822 um2 against 6,912
um2 of scan netlist and port buffers, because timing-driven placement removes
more of the synthesis buffers than repair adds. The allowance covers the clock
tree and the hold buffers that the 25 ps margin on 602 chain inputs and the
direct scan connections will take.

Taps are placed every 25 um, with the same cell as end caps.

Pins
~~~~

Stream and result pins face the neighbouring tiles. Every bit sits at the same
height on the west and east edges, so a tile meets a neighbour in the same or
the mirrored orientation pin for pin.

==================================================  ============  =====  ==========================================
pins                                                edge          layer  placement
==================================================  ============  =====  ==========================================
``stream_in_header``, ``_data``, ``_query``         west          M4     spread over the core height
``stream_out_header``, ``_data``, ``_query``        east          M4     same heights as the inputs
``result_in_header``, ``result_in_data``            east          M6     on M6 tracks clear of the power straps
``result_out_header``, ``result_out_data``          west          M6     same heights as the inputs
``scan_in``, ``tile_index``, ``core_rst_n``,         south         M5     1.008 um apart, ``core_clk`` at the
``core_clk``, ``scan_en``, ``scan_out``                                  centre
==================================================  ============  =====  ==========================================

The 560 stream bits are spread evenly over the M4 tracks of the core height,
about 0.2 um apart. The result chain uses M6 so that it does not share M4 with the stream, and so
that both chains can leave the edge without crossing.

Power grid
~~~~~~~~~~

Routing stops at M6. The grid has M1 and M2 rails on every row, M5 straps
(0.12 um, 5.4 um pitch) and M6 straps (0.288 um, 5.4 um pitch). The M6 straps
run east to west across the core and are the tile's supply pins, so the top
can land its M8 straps on them with stacked vias.

Scan
~~~~

``scan_replace`` does not work on ASAP7, and ``swapMaster`` refuses a master
with more pins. ``flow/common/scan_swap.tcl`` therefore rebuilds each
``DFFHQNx<n>`` as the ``SDFHx<n>`` of the same flavour under the same name, at
the floorplan, with SE on ``scan_en``. ``flow/common/scan_stitch.tcl`` stitches
the chains after global placement. The flops are cut by x into four columns
of equal counts, one chain each from ``scan_in[k]`` to ``scan_out[k]``. A
chain climbs the west half of its column and comes down the east half, in a
snake over bands of ten rows, so both of its ends lie near the scan pins on
the south edge. It removes the tie cells that held ``scan_out`` low in the
RTL and puts a buffer on each scan port. SDFH has only QN, so a chain
inverts at every flop. The stitch runs in a session of its own, because the
timer of a session that has already timed the design does not follow direct
database edits.

Placement
~~~~~~~~~

Every port gets a BUFx2, and global placement is timing and routability
driven at a target density of 0.65. After the stitch, ``repair_design`` and
``repair_timing -setup`` run at both corners, and detailed placement
legalizes. Hold is left to the clock tree stage.

Clock tree
~~~~~~~~~~

``cts.tcl`` builds a tree of LVT BUFx12 and BUFx8. The platform estimates
clock wires at 51 ohm/um, while the tree runs on M4 to M6, so the stage sets
the clock wire estimate to M5 (19 ohm/um). The three clock gates of the RTL
(``engine_gate`` with 3,942 flops and the two ``lane_gate`` instances with
866 each) hang from the root, and the builder balances their subtrees
against the 1,214 free flops with a few delay buffers.

Once the tree stands, the stage sets ``::clock_tree_built`` and reads the SDC
again, which propagates the clock and moves every port budget to the mean
clock arrival at the registers (``at_mean_arrival``). Setup is then repaired
with a 10 ps margin and hold with a 10 ps margin, at both corners in one
session. Hold repair sees the 25 ps minimum delay on the chain inputs and the
shift paths, because the flow SDC leaves ``scan_en`` free. The chains cross
between the gated and free branches, but the skew between them is small
enough that hold buffers mend it, so no lockup latch is needed.

``reports/4_cts_clock.rpt`` has the insertion delay at the flops (the
midpoint of early and late arrival at each clock pin) for the top, which
must land the tile's clock pin that much early.

Routing
~~~~~~~

Signals route on M2 to M6 and the clock on M4 to M6. M1 is only used to reach
the cell pins, and nothing goes above M6, which holds the supply pins.
``grt.tcl`` routes globally with an adjustment of 0.25 on every layer, then
repairs slew, setup and hold on the routed parasitics, legalizes, and routes
the changed nets again. The global route has no overflow, with M2 and M3
at about 45% of their capacity and M5 and M6 below 12%, so the stock
adjustment stands. Slew is repaired with a 30% margin, because the
extracted slew of long high-fanout nets came out up to 28% above the global
route's estimate, which broke the Liberty limit of 320 ps on two nets of the
first routed tile. ``route.tcl`` runs the detailed router on 8 threads.

ASAP7's technology LEF has no antenna rules and the library has no diode, so
``check_antennas`` finds nothing. Both routing stages still check, and
repair with ``repair_antennas`` and another detailed route where a violation
is found.

Finish and GDS
~~~~~~~~~~~~~~

``final.tcl`` fills the rows with FILLER and FILLERxp5 (no decap cells,
whose M1 can break spacing to the routed wires), connects the supplies and
checks placement, the grid, antennas and open nets. It writes
``6_final.odb``, ``6_final.def`` and the netlist ``6_final.v`` (without
filler and taps) before it extracts parasitics, because extraction drops the
router's patches. Extraction uses the platform's OpenRCX rules, which are
the only set for ASAP7, so ``6_final.spef`` serves both corners. The stage
ends with the timing reports on the extracted layout.

KLayout streams ``6_final.gds`` from the DEF with the platform's ``def2stream.py``
and the LVT and SLVT cell GDS. The ``.lyt`` is generated into
``build/furlong_tile/klayout/`` at run time, because its LEF paths count from
the DEF's folder and a GDS streamed with wrong paths loses its vias.

ECO
~~~

``eco.tcl`` takes the routed tile, extracts it, and repairs slew, setup and
hold on the extracted parasitics. Cells that the repair did not touch are
locked while the new and resized cells are legalized, and the changed nets
get new guides. The detailed router of this build routes every net from its
guide again and treats wires already in the database as obstacles, so the
stage removes every signal wire and routes the whole tile again from the
guides. An ECO therefore costs a full detailed route, but the placement and
the other nets' guides stay as they were. It only runs with
``make final-tile TILE_ECO=1``, and the
finish then starts from ``5_3_eco.odb`` instead of ``5_2_route.odb``.

Tile constraints
----------------

The constraints are in ps and fF. ``constraints/furlong_tile_func.sdc`` and
``furlong_tile_shift.sdc`` each create ``core_clk`` and set ``scan_en`` by case
analysis, then source ``furlong_tile_common.sdc`` for the rest. The flow reads
``flow/furlong_tile/flow.sdc`` instead, which leaves ``scan_en`` free so that
repair also sees the scan enable tree and the shift paths.

======  ===========  ========  ==================================================
mode    period       scan_en   scan_in and scan_out
======  ===========  ========  ==================================================
func    1000 ps      0         chain budgets
shift   10000 ps     1         5000 ps on each side
flow    1000 ps      free      chain budgets (``scan_en``: 5000 ps over ten cycles)
======  ===========  ========  ==================================================

In functional mode ``scan_out`` follows the last register of its chain, which
is a functional register, so the scan ports keep the chain budgets there and
need no exception. In the flow, ``scan_en`` gets its shift budget with a
multicycle path of ten cycles, because it only switches on the shift clock.
The mode files hold no exception apart from the case analysis on ``scan_en``.

The clock has 30 ps of setup and 8 ps of hold uncertainty, and cells and nets
get derates of 0.95 early and 1.05 late. Inputs are driven by a BUFx2 (the
clock by a BUFx4) and outputs drive 2 fF. Port delays count from the mean
clock arrival at the tile's registers (``at_mean_arrival``). Every mode
limits the slew on the clock path to 60 ps, which keeps the flops' clock
pins in the low-slew range of the characterized tables, and the tree is
built to meet it at SS.

Every tile port is registered on both sides, and neighbouring tiles face each
other across a 6 um channel. A chain hop therefore runs from a stage B
register of one tile, through its port buffer, across the channel and through
the next tile's port buffer into its stage A register. We give each tile
270 ps for its own side (1000 - 700 - 30), so each budget is 700 ps. The 700
ps that a budget leaves outside cover the neighbour's 270 ps, the wire and the
skew between the two tiles' clock trees. After placement the tile's own side
takes 100 to 200 ps at SS (register to output pin) and up to 120 ps (input pin
to register, with setup).

For hold, the fastest clock-to-output of a placed tile is 52 ps at FF. The
chain inputs get a minimum delay of 25 ps, which is 25 ps below that, so hold
is repaired inside the tile with room for the skew between the unshared clock
branches of two tiles. The outputs get a minimum delay of 0.

=================  =========  =========  ==============================================
ports              max        min        reason
=================  =========  =========  ==============================================
``stream_in_*``,   700 ps     25 ps      chain hop, hold margin inside the tile
``result_in_*``
``stream_out_*``,  700 ps     0 ps       chain hop
``result_out_*``
``core_rst_n``     700 ps     5 ps       last register of the top's reset pipeline
``tile_index``     700 ps     5 ps       tied at the top and registered on entry
``scan_in``        700 ps     5 ps       func (shift: 5000 ps, wired to the top's pins)
``scan_out``       700 ps     0 ps       func (shift: 5000 ps)
=================  =========  =========  ==============================================

``tile_index`` never switches, because the top ties it. It still gets the
chain budget, so that every input has an arrival and no exception is needed.

Views for the top
-----------------

``flow/furlong_tile/views.tcl`` reads the final database and its extracted
parasitics and writes the LEF abstract and one Liberty view for each corner,
each in a session with only that corner loaded. The netlist and SPEF for
the top are ``6_final.v`` and ``6_final.spef``. With several
corners loaded, ``write_timing_model`` gives every view the slow
clock-to-output, which would hide hold misses at the top. The views are
written from the flow's SDC without driving cells, because the model folds the
clock driver into every arc. The abstract blocks M1 to M6 over the whole
tile.

Results
-------

The placed figures are from the last run with two query lanes, at SS for
setup and FF for hold, with ideal clocks, the real uncertainty and 5% derates.
The routed figures are on the extracted layout with propagated clocks, from
the second routed run, whose whole sign-off run gave SIGNOFF PASS and read
the same slack. ``runs/furlong_tile_route.rst`` has the routing runs.

=====================================  ===========================
figure                                 value
=====================================  ===========================
cells after synthesis                  47,208 (43,679 without buffers)
flops (all scan, four chains)          6,888
cells after placement (without taps)   46,995
cell area after placement              6,802 um2 (54.1% of the core)
setup worst slack after placement      +33.8 ps (SS, ideal clocks)
cells after routing                    50,234
cell area after routing                7,178 um2 (57.5% of the core)
hold buffers at the clock tree         1,895
wire length (M2 to M6)                 294,659 um
setup worst slack, routed (SS)         +18.7 ps
hold worst slack, routed (FF)          +6.3 ps
clock insertion delay (SS, FF)         263 ps, 155 ps (mean at the flops)
clock skew at the flops (SS, FF)       45 ps, 24 ps
=====================================  ===========================

The worst setup paths run from the engine's schedule counter
(``engine.tick[0]``) to the matrix store (``engine.u_store.ring``), and the
worst hold paths between neighbouring entries of that store. On 8 threads
synthesis takes about 2 minutes, global placement 6, the clock tree 1, global
routing 5, detailed routing 38 (16.8 GB peak), the finish 2 and the views
about 2. Repeated runs with the same inputs give identical databases.

Top stages
----------

The top's stages read the tile's LEF, its Liberty at SS and FF and its latest
clock report from ``build/furlong_tile/``, so a new tile view changes the
stamps and the top is built again from the floorplan. They run on 8 threads
(``TOP_THREADS``), and the detailed route, which runs alone, on 14
(``ROUTE_THREADS``). A run repeats exactly only at the same thread count.

===========================  ==============================  =============================
target                       result                          script
===========================  ==============================  =============================
``make cts-top``             ``4_cts.odb``                   ``cts.tcl``, ``scan_lockup.tcl``, ``clock_edits.tcl``
``make grt-top``             ``5_1_grt.odb``                 ``grt.tcl``, ``clock_edits.tcl``
``make route-top``           ``5_2_route.odb``               ``route.tcl``
``make eco-top``             ``5_3_eco.odb``                 ``eco.tcl``, ``clock_estimate.tcl``, ``extraction.tcl``
``make mend-top``            ``5_3_mend.odb``                ``mend.tcl``, ``mend_extract.tcl``, ``mend_route.tcl``,
                                                             ``mend_wires.tcl``, ``held_routing.py``,
                                                             ``mend_check.tcl``, ``mend_route_all.tcl``,
                                                             ``mend_slew.tcl``, ``mend_markers.tcl``;
                                                             ``mend_clock.tcl`` with ``TOP_MEND_CLOCK=1``
``make vt-top``              ``5_4_vt.odb``                  ``eco_vt.tcl``, ``eco_vt_apply.tcl``, ``extraction.tcl``
``make final-top``           ``6_final.odb``, ``.def``,      ``final.tcl``
                             ``.v``, ``.spef``, ``.sdc``
``make gds-top``             ``6_final.gds``                 KLayout, ORFS ``def2stream.py``
``make views-top``           ``furlong.lef``,                ``views.tcl``, one session a
                             ``furlong_ss.lib``,             corner
                             ``furlong_ff.lib``
``make signoff-top``         ``build/signoff_top/``          ``signoff run``
===========================  ==============================  =============================

Placement
~~~~~~~~~

``place.tcl`` keeps every register of the top in the band. The timing-driven
placer had pulled the result collector's input registers up to 200 um into
the channels and strips towards the tile pins, and the register tree then
spread over the whole die, so after the second global placement every
register outside the band is moved to its nearest band row and legalized
with the rest. Long nets get a repeater every 100 um (``max_wire_length``).
Without them the global router took the band's long nets over the tiles and
left about 50,000 overflow on M5, against about 300 with them.

The SoC's driver reaches stage 1 of the pixel pipe over about 240 um of M7
across two tiles. That gave 448 ps of slew at the input buffers at SS
against the cells' limit of 320 ps, so every ``pixel_in`` bit gets a BUFx4 in
the channel between the two north tile rows, at the bit's own x. On the
routed top the BUFx2 output buffers after stage 3 missed the ``pixel_out``
budget by 75.9 ps over the same length, so every ``pixel_out`` bit now gets
a BUFx4 in the south channel too, and the output buffers become BUFx4. The
repeaters stand in four rows of slots so that neighbours never overlap, and
each bit stays on its M7 track.

Clock tree
~~~~~~~~~~

The tree builder would put the SRAMs and tiles on a macro tree of their own,
and it balances that tree against the insertion delay in the tiles' Liberty
view. ``cts.tcl`` therefore takes the macro clock pins off the clock before it
builds the register tree (``-no_insertion_delay``, clock wires estimated on
M5, leaf clusters of at most 20 flops within 30 um), and hangs them on
afterwards. The builder puts each leaf buffer at the mean of its flops, so a
few flops away from the rest of a cluster saw 87 ps of clock slew at TT in
the first routed top, against the SDC's 60 ps. Each leaf buffer is moved to
the middle of its flops' bounding box before the tree is legalized.

The tile pins lie on four rows (the two channels and the band's two edges)
at the four column centres, so they get a hand-built H-tree of LVT BUFx12
from the clock port. A trunk with a repeater at least every 100 um runs to
the band's centre, splits to the band's north and south edges, runs along
each edge to the centre of each column pair and then to each column. A
column buffer drives the leaf of the inner tile beside it and, over M7
across the inner tile, the leaf of the outer tile in the channel. Each tile
pin has a leaf of its own. The trunk nets of every clock tree route on M6
and M7 alone (``min_clock_layer``). On M4 to M7 the router put some of the
tile tree's edge branches on M4 and others on M6, and the routed tile pins of
the second top spread over 75 ps. M5 to M7 was tried as well and gave 1,001
overflow on the first global route against 275, and its latest registers
came 178 ps after the mean at FF on the global routes, against 137 ps on M6
and M7.

A tile pin must arrive ahead of the top's mean register arrival by the
tile's mean insertion delay, which comes from the tile's latest clock
report (262.7 ps at SS for the routed tile). The tile tree lands its pins at
about 424 ps at SS, while the register tree alone has a mean of about 436 ps,
so a chain of eleven BUFx4 at the register tree's root delays it to about
715 ps, and early tiles get BUFx4 ahead of their leaf. The delay chain is
common to every register, so clock reconvergence removes its derate from
every path between them.

Each SRAM clock pin gets a BUFx4 on the register tree net that brings it
nearest to 50 ps ahead of the registers that drive its inputs (design review
B3), chosen three times over with the buffer's real delay. The taps of the
tree come in steps of about 40 ps, and the pins land 22 to 41 ps ahead of
those registers rather than 50. Hold repair then put 82 buffers ahead of the
1,498 SRAM input pins, where the review had estimated about 1,500 without
the early clock.

The registers behind ``desc_*``, ``homography_*`` and ``pixel_*`` must stay
within 30 ps of the mean. The descriptor registers along the east edge came
out about 50 ps late on the long branches there, and the pixel stage 1
registers about 25 ps early. A leaf whose port registers are more than 20 ps
late moves up to its parent's input net, and one whose port registers are
more than 20 ps early gets a BUFx4 ahead of it, in two passes. The tree's
buffers are legalized before any of this is measured, because leaves
displaced from an SRAM's footprint came out up to 50 ps later.

A scan hop longer than 20 um gets a DLLx1 lockup latch on the launching
flop's clock before the tree is built, so the tree balances the latches with
the flops.

Then the functional SDC is read again, so that the port budgets count from
the registers' mean arrival, and setup and hold are repaired at both corners
(15 ps of hold margin) before detailed placement. The port input registers,
the stream source and the descriptor read registers, whose clocks come out
later after routing than estimated, get 28 ps of hold uncertainty on their
clock pins while hold is repaired, which replaces the clock's 8 ps and so
gives them 20 ps more margin than the rest. ``reports/4_cts_late_hold.rpt``
shows their worst hold path with that uncertainty. A 30 ps margin everywhere
took 13,782 hold buffers. Every port input has a hold budget of 0 ps at the
mean, against about 45 ps of derate on a 450 ps tree at FF, so most of the
hold buffers sit on the port inputs.

Global route
~~~~~~~~~~~~

The global router takes the layer above a macro's top obstruction as blocked
as well. The tile's abstract blocks M1 to M6, so over a tile no vertical layer
was left, and a trial route put the pixel bus on M3 and M5 there (287,000
overflow). ``grt.tcl`` gives the tiles a copy of their abstract without the
M6 obstruction for the global route only, blocks M6 over them by a region
adjustment instead, and swaps the real abstract back before the database is
written. The first routed top had M6 left open in a 1.2 um band inside each
tile's west and east edges, and most of the detailed router's shorts against
the tiles' obstruction lay in that band (``runs/furlong_route.rst``), so the
adjustment now covers the whole tile. ``tile_routing_copy.tcl`` holds these
steps for this stage and the ECO. Placement never
buffers a pixel segment (the port nets are
``dont_touch``), because a repeater would be legalized into a channel off the
bus column and the net would have to cross a tile sideways. The only pixel
repeaters are the ones that placement puts in the north channel itself.

After the first global route the clock tree is mended on its parasitics in
three rounds, each followed by a new global route of the whole design (about
3 minutes each). The first two rounds split or upsize every clock net whose
pins see more than the SDC's 60 ps of slew at SS (``mend_clock_slew`` in
``clock_edits.tcl``, described under the ECO below), and the second also
moves the port registers' leaves towards the mean as the tree stage does
(``balance_port_registers``). The third balances the tile clock pins again
with the tree stage's BUFx4 delay buffers (``balance_tile_pins``), one for
each 31 ps or so that a pin is early, and one taken out for each 31 ps that
it is late. A first version balanced the tile pins in the second round,
right after the edits, whose nets had no wires yet, and the pins came out of
the following routes 31 to 62 ps ahead of their target. The ECO balances
them once more on the extracted tree. ASAP7's technology LEF has no antenna
rules, so ``check_antennas`` runs and no diode is inserted.

Setup is then repaired on the global route's parasitics in two rounds, each
followed by a new global route of the whole design (about 4 minutes each).
With incremental rerouting, setup repair had not finished its first
iteration after 15 minutes, and hold repair not after 25, so hold is left
to the tree stage's margins.

Detailed route and ECO
~~~~~~~~~~~~~~~~~~~~~~

``route.tcl`` runs the detailed router for at most 20 passes. The finish
starts from the Vt ECO's database (``5_4_vt.odb``), from the ECO's
(``5_3_eco.odb``) with ``make final-top TOP_VT=0``, or from the route's
with ``TOP_ECO=0``. The mend below runs between the ECO and the Vt ECO
unless ``TOP_MEND=0``.

``eco.tcl`` extracts the routed top and reads the parasitics at both
corners before the SDC, because the port delays count from the registers'
mean clock arrival. It balances the tile clock pins once more on the
extracted tree, where the delay buffers stand at the pin and so need little
wire, and then mends the clock nets whose pins see more than
the SDC's 60 ps of slew at SS (``mend_clock_slew`` in ``clock_edits.tcl``).
Pins that come more than 15 ps after the earliest pin of their net move to a
new buffer of the same size placed among them and fed from the driver's own
input, so that they keep their depth in the tree. The pins of a net whose
arrivals are even but which spans more than 40 um are split at the median
the same way, and the driver moves to the half that it keeps. Any other net
over the limit gets the next larger buffer. A split hangs on its driver's
input net and lengthens it (the sixth layout's ECO left 143 ps of slew at
one split buffer's input), so a second round of the same edits runs once
the first round's nets have their wire estimate (below). The port
registers keep the global route stage's balance: balancing them again here
(``balance_port_registers``) moved 63 leaves up and delayed 50 on the
seventh layout's route, and took the estimated worst slack from -72.7 ps
setup and -90.4 ps hold to -153.4 and -205.3 ps, beyond what hold repair
could mend within the setup margin. After the edits the SDC is read again, so that the port budgets follow the new mean,
and slew, setup and hold are repaired: slew with 30% of margin, because the
route below changes the wires of nets that the repair leaves alone (the
sixth layout's 13 slew misses at SS had 101 to 281 ps on this stage's
extraction), hold with 20 ps of margin, since on the fourth layout paths
left at +10 ps missed by up to 36.9 ps after the new route, and with up to
10% more buffers, which the fifth layout's 5,634 hold buffers needed. The
repair's new nets count pin loads alone, so every signal net of a cell
that the repair added then gets the wire estimate too, at the platform's
signal values (32.3 ohm/um, 0.1733 fF/um), and slew, setup and hold are
repaired again on it. In a trial on the sixth layout's route this showed
42 slew misses within the margin, 29 hold misses (to -13.6 ps) and one
setup miss (-83.0 ps) that the first repair had not seen. The unchanged
cells are
locked while the new, moved and resized ones are legalized, and the
placement is saved (``5_3_eco_placed.odb``). Every signal wire is then
removed and the whole top is routed again, globally and in detail with up
to 30 passes, because the detailed router of this build takes wires already
in the database as obstacles.

The edited clock nets have no extracted wires until that route, and the
resizer has no other estimate beside extracted parasitics (EST-0027). On the
fifth layout, whose ECO timed them with pin loads alone, 21 of the 54 hold
misses at FF after the route captured through the two nets that it had
split (``runs/furlong_route5.rst``). Every net on a clock buffer that the
ECO adds therefore gets a wire estimate (``clock_estimate.tcl``): a
rectilinear spanning tree from the driver over its loads, 10% longer, at
M5's capacitance from the platform's ``setRC.tcl`` and 25 ohm/um. The
estimate replaces the net's section of the extracted SPEF, and the merged
file is read for both corners, since reading a second SPEF alone drops every
other net's parasitics. In a trial session on the fifth layout's routed
database, one split net and its parent so estimated put their loads within
5 ps of the extracted FF arrivals (up to 9 ps early at M5's own 19.3
ohm/um).

The repair can put hold buffers at tile pins inside the keep-outs of the
channels between tile columns, where no row is free within 100 um at the
die's north and south edges. If legalization fails, the new cells inside a
keep-out are listed and the legalizer runs again with a vertical reach of
250 um. On the sixth layout 26 buffers on the result hops from tile 14 to
13 and from tile 6 to 5 went so into the channel between tile rows, up to
118.7 um away (``runs/furlong_route6.rst``).

The ECO routes the whole top again, and that route changes every wire,
the clock nets' too. On the seventh layout it left 10 router violations in
the west strip, 4 clock pins on a leaf net that it had not edited over the
slew limit at TT, and the port registers behind 29 delay buffers of the
global route stage 40 to 66 ps late (``runs/furlong_route7.rst``). The mend
(``mend.tcl``) makes the last edits on the extracted routed database and
routes only the nets that they touch, with every other wire held:

* round 1: the nets of the ECO's router violations are routed again; a
  clock net with a load over 55 ps at SS gets the next buffer size, and a
  split buffer of the ECO that still misses at its input, over 40 um from
  its driver, moves halfway to it;
* round 2: the nets of round 1's violations are routed again; a leaf whose
  port registers are more than 25 ps late at SS or FF loses its port delay
  buffer, and one whose port registers are as early gets one, where that
  brings the worse corner nearer the mean;
* both rounds then repair slew (10% margin), setup and hold (5 ps margin)
  on the extracted parasitics, the edited clock nets estimated as in the
  ECO, and legalize only the cells that they added, moved or resized;
* round 3 routes the nets of round 2's violations again.

The detailed router of this build routes every net that has a guide, so
the routing runs in a scratch session. ``mend.tcl`` writes the database as
DEF with the touched nets unrouted. ``held_routing.py hold`` turns every
other routed net into a special net with the same shapes (a rectangle for
each wire segment and patch, and the vias), and ``mend_route.tcl`` reads that
DEF with the LEFs and runs the global and detailed routers, which route the
regular nets only and take the special wiring as fixed. ``held_routing.py
wires`` writes the new routes as ``dbWireEncoder`` calls, which
``mend_wires.tcl`` sources into the database. A held net whose wires on M1
to M3 cross a cell that the round placed is routed again too, because the
router cannot reach that cell's pins past it. Rounds 1 and 2 extract their
database in a session of their own (``mend_extract.tcl``), since extraction
drops the router's patches from the database in memory.

On the seventh layout's ECO database, the four nets of the ECO's ten
violations routed so in 50 seconds without a violation, and sign-off's
routing check passed on that database. The whole mend of that database
took 52 minutes on 8 threads: rounds 1 and 2 routed 554 and 789 nets and
left 8 and 3 violations after 30 passes, and round 3 routed the 5 nets of
the last 3 without one (``runs/furlong_mend.rst``). Sign-off then found
224 corner-to-corner spacing violations on M2 to M4 between routed and
held nets, which the scratch router had not reported, so it appears not to
check that rule against special wiring.

Round 4 (``mend_check.tcl``, its own stamp after round 3) therefore runs the
router's checker (``drt::check_drc``) on the whole mended database, 4
minutes on 6 threads. Of each marker between two nets it takes the net that
an earlier round routed, or both where neither was. Markers on one net
alone are left out: on the mended layout of ``runs/furlong_mend.rst`` the
checker gave 745 of them (1,041 markers in all), and sign-off's routing
check, which leaves out the bare checker's markers at its tiles' edges,
listed none. On the same extracted parasitics, a data net whose loads see more
than 290 ps at SS or FF (the limit is 320) gets a buffer halfway between
its driver and those loads, and a pixel repeater net, which is dont_touch,
gets its driving buffer two sizes larger. ``mend_route_all.tcl`` then
routes the nets in the database itself: every net gets a global route, every
net but the listed ones loses its guides again, and the detailed router
routes only the nets that have guides while it keeps the others' wires and
checks every rule against them, on ``ROUTE_THREADS``. The clock nets'
non-default rules are off while it runs and are put back after. The global
router routes only the nets without wires, so that step takes seconds.
A held net has no guides, and where a pass after the second rips one up
the router can stop with DRT-1231 on one of its pins ("does not have access
point"). The script then writes that net's name to
``5_3_mend_4_access.txt``, with every held net of the markers that the last
finished pass reported (the router writes them after each pass), and stops;
``furlong.mk`` runs it again, up to four attempts, and each attempt destroys
the wires of every net named there and routes them with the listed ones.

A first version held the nets near the listed ones' guides as ordinary
routed nets in a scratch DEF and the rest as special wiring. On the mended
database its first detailed-route pass took 21 minutes and ended with
13,534 violations, 4,864 of them end-of-line keep-out and 5,105 shorts,
against 1,904 after the same pass of round 1 (554 nets, all held nets
special). The mixed holding is the likely cause; the markers were not
examined further, and the run was stopped there.

Round 5 (``mend_slew.tcl``, its own stamp after round 4) reads a fresh
extraction of round 4's database and takes every data net whose loads see
more than 300 ps at SS or FF. Round 4 had routed some pixel repeater nets
again because its check paired them with a neighbour at a repeater's pin,
and their new routes left the bus's M7 tracks over the tiles for M4 and M5
in a channel between tiles: 209 um of wire for a 129 um span, 388 ps at SS
against 320. A larger driver does not mend such a net: on the same wire a
BUFx16f still gives 340 ps. The global router sees the M7 tracks over the
tiles as full and sends even a single such net through the channel, so
round 5 writes each net's guides itself: a corridor on M6 and M7 over the
bounding box of its pins, 10 um wider on every side, and every layer from
M1 to M7 over each pin. The nets lose their wires, every other net loses
its guides, and the detailed router routes the listed nets alone with every
other wire kept and checked, with the clock nets' non-default rules off as
in round 4. On the seventh layout it routed 11 nets in 35 minutes on 14
threads, and the pixel repeater nets came back onto M7
(``runs/furlong_mend5.rst``). Two nets of the stream entry at the east
strip, where M7 is taken too, went to M5 and M3.

Round 6 (``mend_clock.tcl``) runs only with ``TOP_MEND_CLOCK=1`` until its
result is signed off. After round 5 the top's clock tree still had 44 pins
over the SDC's 60 ps at SS, every one on or behind eight upper nets of 120
to 240 um on M6 and M7 whose BUFx16f drivers leave 24 to 49 ps and whose
wires add the rest. On a fresh extraction, each group of loads over 56 ps
that lies at least 40 um from its driver gets a repeater of the driver's
size, on a free site of a row where its input wire and its longest output
wire are about equally long; where an SRAM fills both rectilinear paths,
the free site nearest that point is taken within 30 um. The nets whose
wires on M1 to M3 cross a repeater lose their wires, and they and the
repeaters' nets get a global route and are routed in the database as in
round 4, on 10 threads. Hand-made corridor guides, as in round 5, left 19
violations after three passes and the router then stopped with an
exception, twice. The first routed version mended every pin of the
finish's extraction but missed hold at FF by 2.0 ps, because the one
branch that found no site for its repeater came 30 ps early against its
siblings. The second, with that repeater off the paths, passes sign-off's
timing group (setup +5.8 ps, hold +4.0 ps) and leaves one pin over 60 ps,
66.1 ps at SS (``runs/furlong_mend6.rst``).

Round 7 (``mend_markers.tcl``, its own stamp after round 5, or after round
6 with ``TOP_MEND_CLOCK=1``; ``TOP_MEND_MARKERS=0`` leaves it out) takes
what those rounds cannot. Rounds 4 to 6 give guides only to the nets that
they route, so the router checks every other net but cannot move it, and
a marker between two such nets stays: on the eighth layout round 4 ended
with 13 and round 5 with 9, 4 of them shorts (``runs/furlong_route8.rst``).
Round 7 repairs hold at FF on a fresh extraction of its input
(``repair_timing -hold``, 5 ps of margin, no loss of setup, only the new
cells legalized), since a register that an SRAM output drives without a
cell between them leaves the Vt ECO nothing to swap. The nets whose
connections changed, and the data nets of the last round's markers, then
lose their wires and are routed in the database as in round 4; in a marker
between a clock net and a data net only the data net is routed again, and
a marker with no data net stops the round. Like round 4 it runs up to four
attempts while a DRT-1231 stop names more held nets; an attempt whose
route ends with markers left also names the held data nets that any of
its passes' markers named, and the last attempt writes its database
whatever is left. On the eighth layout the first attempt, which routed the
markers' and the hold repair's nets alone, ended with 2 shorts between
held nets that the router had moved, so ``mend_7_access.txt`` starts the
list with the 13 held nets that its passes named.

The route after the repair brings back a few misses: on the sixth layout
-6.0 ps setup, -4.6 ps hold and 26 slew misses, from +1.7, +20.0 and none on
the repair's parasitics. ``eco_vt.tcl`` then swaps cells between the R, L
and SL flavours of one cell, which share footprint and pins, so that no
cell moves and no wire changes: faster on failing setup paths and on the
drivers of pins over the slew limit, slower on failing hold paths. A swap
stays where it raises its endpoint's slack (or lowers the pin's slew) and
leaves the other check's worst slack no lower, or at zero or above.
Clock tree cells, latches, clock gates and the dont-use cells keep theirs,
and flops keep theirs except for a slew miss at their own output (the flops
are on the dont-use list only so that repair adds none; on the sixth
layout's ECO database this left 9 slew misses at SS in place of 13). The
session extracts the ECO's database and writes its choice to
``5_4_vt_swaps.txt``, and ``eco_vt_apply.tcl`` makes the swaps on a fresh
copy of that database, because extraction drops the router's patches from
the database in memory. The finish starts from ``5_4_vt.odb`` unless
``TOP_VT=0``. On the sixth layout it swapped 14 cells, and the finish read
+4.2 ps setup and +2.5 ps hold.

A lighter ECO was tried on the second routed top and dropped. It kept the
wires of the nets that the repair left alone: repair added 1,849 hold
buffers and 62 slew buffers, the 3,239 nets that they touched lost their
wires and got new global routes, and the detailed router then reported 1.46
million violations 60% of the way through its first pass, so the run was
stopped. Global routing of those nets by ``global_route -start_incremental``
on the routed database had not finished after 35 minutes on one thread.

Finish and GDS
~~~~~~~~~~~~~~

``final.tcl`` fills every free site with the filler of each Vt, connects
every supply pin, writes the
database, DEF, netlist and SDC, and then extracts parasitics for the SPEF and
the reports at both corners. The GDS merges the DEF with the LVT, RVT and
SLVT cell layouts and the tile's ``6_final.gds``. The kit's fakeram macros
have no layout, so they stay black boxes (``GDS_ALLOW_EMPTY = fakeram.*``),
and sign-off checks their pins and the metal around them.

Continuous integration
----------------------

``make ci`` is the test command. It runs the lock comparison, the bench and
mutant checks of the top and the bench of the tile, the tile's flow through
global placement, ``flow/common/check_placed.sh`` on that database (in each
mode: unconstrained endpoints, constraints that match nothing, macros
placed and fixed inside the core without overlap, and every supply pin on
VDD or VSS), ``make test-checks``, which requires that check to fail on the
bad inputs in ``tests/cases/check_placed_*``, the early sign-off of both
levels, and the floorplan check with its own bad-input test. Each step logs
to ``build/ci/STEP.log``, and a failed step does not stop the others. A run
on a clean clone takes about 24 minutes, twelve of them in the mutant check.

The placement check has also been run on the placed top outside CI, and it
passes both modes. The func SDC used to cut ``scan_in*`` with a false path,
which left the 64 tile ``scan_in`` pins and four chain heads unconstrained.
The scan ports now keep the shift budget of 2500 ps in func mode too, with a
multicycle path of ten ``core_clk`` cycles (two ``cfg_clk`` cycles on chain 67),
because they switch only on the 10 ns shift clock.
