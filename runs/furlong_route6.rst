Top, sixth layout
=================

This run rebuilds the top from its placement with the flow of commit
8304e28 up to the detailed route, then runs the ECO of commit d957a3a, the
Vt ECO of commit 0c677fc, the finish, GDS and views. The floorplan, the
power grid, the tile and synthesis were not rebuilt. The stages before the
detailed route ran on 8 threads, the detailed route and the ECO on 14, the
Vt ECO on 4.

Why
---

The fifth layout (``furlong_route5.rst``) routed with 25 router violations
and met port skew, but its second scan stitch had rewired five functional
pins, so its netlist failed equivalence. The fault was fixed and guarded in
8304e28. Of its 54 hold misses at FF, 21 captured through the two clock nets
that the ECO had split: the ECO repaired hold while those nets had no wires.

What changed
------------

* ``scan_stitch.tcl`` (8304e28): the second stitch ends a chain at the pin
  below a buffer that also drives other loads, and stops with an error if
  any pin outside the scan path changes its source. In this run's
  placement::

      Scan stitch: 72989 pins outside the scan path keep their sources

* ``clock_estimate.tcl`` and ``eco.tcl`` (a4aff27): every net on a clock
  buffer that the ECO adds gets a wire estimate, a rectilinear spanning tree
  from its driver on M5's capacitance at 25 ohm/um, in place of its section
  of the extracted SPEF, and the merged SPEF is read for both corners before
  the repair. In a trial session on the fifth layout's routed database, the
  first split net and its parent so estimated put their loads within 5 ps
  of the extracted FF arrivals.
* ``eco.tcl`` (d957a3a): where legalization of the repair's cells fails,
  the new cells inside placement keep-outs are listed and the legalizer
  runs again with a vertical reach of 250 um.
* ``eco_vt.tcl`` and ``eco_vt_apply.tcl`` (0c677fc): a stage after the
  ECO swaps cells between the R, L and SL flavours of one cell for the last
  setup, hold and slew misses, with no cell moved and no wire changed.

Flow
----

Placement stitched the chains with a median hop of 1.2 um, 27 hops over
20 um and the longest 72.9 um, as on the fifth layout. The tree stage put
in 33 lockup latches and 7,194 hold buffers (4,433 on the fifth layout) and
ended at -2.8 ps setup and +1.0 ps hold on placement parasitics. The global
route stage made 29 and 7 clock edits and 16 tile delay buffers, its last
route had 181 overflow (0 on the fifth layout), and it ended at +12.4 ps
setup and -57.0 ps hold on its parasitics.

The detailed route took 37.7 minutes (peak 17.6 GB) and left 29 violations
after 20 passes (42 on the fifth layout): 17 in the west strip beside
tiles 3, 4 and 12, 6 at x = 241.0 um near the die's south edge, 4 at
(364.6, 350.4 um) and 2 at SRAM pins.

The ECO's extraction read -9.7 ps setup and -59.9 ps hold. It added or
removed 15 tile delay buffers and made 9 clock edits (4 splits, 5 upsizes), and the
estimate covered 8 nets::

    clock estimate: clock_split_eco_1_out19961, 9 pins, 11.2 fF
    clock estimate: clknet_3_5_1_core_clk, 11 pins, 25.7 fF
    clock estimate: 4 extracted sections replaced, 8 estimated

With the estimate the hold repair started from -51.4 ps on 4,010 endpoints
and put in 4,404 hold buffers (5,634 on the fifth layout), after 40 slew
buffers, 30 slew resizes and 20 setup Vt swaps, and ended at +1.7 ps setup
and +20.0 ps hold on its own parasitics. Legalization then failed::

    [INFO DPL-0034] Detailed placement failed on the following 26 instances:
    [ERROR DPL-0036] Detailed placement failed.

A second start with every cell free failed on the same 26. By their input
nets, all 26 were hold buffers on the result hops from tile 14 to tile 13
(24, at the die's south edge) and from tile 6 to tile 5 (2, at its north
edge), placed by the repair at the tile pins in the keep-out of the channel between tile columns
2 and 3 (x = 245.1 um), where no row is free within 100 um. With a vertical
reach of 250 um the legalizer placed them, the farthest 118.7 um away in
the channel between tile rows, so those hops now run about 115 um out and
back. The ECO's global route had 172 overflow, and its detailed route left
15 violations after 30 passes (25 on the fifth layout) in 49.5 minutes
(peak 21.7 GB).

The finish read -6.0 ps setup (TNS -6.0 ps) and -4.6 ps hold. The Vt
ECO then swapped 14 cells::

    vt before: setup -6.0 ps, hold -4.6 ps, 26 slew misses
    vt after: setup 4.2 ps, hold 2.5 ps, 13 slew misses; 1 setup, 11 slew and 3 hold swaps on 14 cells

and the finish after it read +4.2 ps setup and +2.5 ps hold. The register
tree's mean arrival is 647.0 ps at SS with a skew of 218.7 ps (178.9 ps on
the fifth layout). The cell area is 6,092.7 um2.

Sign-off before the Vt ECO
--------------------------

Three runs on the ECO's layout, split by check as before
(``build/s9_so_A``, B and C). The netlist is right again: equiv, rtl,
gatesim and power pass. The rest, against the fifth layout:

=====================  ========================================  ========================================
check                  fifth layout (f9abe94)                    sixth layout, before the Vt ECO
=====================  ========================================  ========================================
equiv, rtl, gatesim    fail (5 rewired pins)                     pass
routing                25 router violations                      15 router violations
LVS                    4 shorts, all between signal nets         1 short, VSS to ``pixel_in_data[227]``
DRC                    1 marker in 1 rule                        no marker
setup at SS            -19.9 ps, 2 endpoints                     -5.9 ps, 1 endpoint
hold at FF             -37.0 ps, 54 endpoints                    -4.6 ps, 1 endpoint
hold at TT, SS         -37.8 ps on 9, -38.1 ps on 7              pass
port skew              passes                                    75.9 ps at SS on 15 of 1,361 registers
clock pin slew         60.2 ps at TT on 3 pins                   passes
slew                   30 pins over at SS, worst 416.6 ps        20 at SS (worst 423.1 ps), 6 at FF
IR drop, VDD           not run (workload failed)                 1.5049% against 1.5
cell area              5,985.3 um2                               6,092.7 um2
=====================  ========================================  ========================================

The one setup miss runs from ``homography_ready`` to
``u_homography_output.homography_data[1]``, and the one hold miss from
``u_descriptor_bank0_even.read_data[16]`` to
``u_stream_source.stream_data[16]``::

    fail setup/func/SS: -0.00593 ns (at least 0), homography_ready to u_homography_output.homography_data[1]$_DFFE_PP_/D; 1 of 24823 endpoints miss
    fail hold/func/FF: -0.00462 ns (at least 0), u_descriptor_bank0_even.read_data[16]$_DFF_P_/QN to u_stream_source.stream_data[16]$_DFF_P_/D; 1 of 24819 endpoints miss

The router's 15 violations lie at the tiles' west edges in the west strip
beside tiles 12 and 4 (metal spacing to the tile at x = 15.0 um), at two
SRAM pins (``u_coordinate_bank1.macro_data[0]`` and
``u_match_forward.macro_data[0]`` at y = 288.2 um), and where
``pixel_in_data[227]`` leaves its M7 track over tile 5 at x = 241.0 um,
y = 529.8 um and drops to M2 into the channel beside it, shorting to the
tile and to VSS on M6. LVS finds that one short::

    fail shorts: 1 shorts: VSS to pixel_in_data[227] to stream_in_data[3421]

IR drop on VDD misses its 1.5% share by 0.005 points at the end of a row
in the logic channel between the coordinate and match SRAM stacks::

    fail drop/VDD: 1.5049 % (at most 1.5), 10.5 mV at clock_sram_21111 (151.2, 287.82)

Every other 20 um square of the die drops 1.43% or less (from the run's
``ir/VDD.voltage.csv``). The fourth layout passed at 1.49%.

Port skew misses on 15 port registers at SS, the worst the descriptor
input register ``u_frame_loader.beat_data[253]`` at 75.9 ps after the mean.

Lock, size, design, structure, crossings, placement, grid, parasitics,
corners, macros, constrained, exceptions, sdc and levels pass.

Own checks on the final netlist before the Vt ECO: scan shift passes
through all 68 chains, every control output is known after reset in the
four-state run, and every pixel beat leaves exactly three cycles after it
entered (454 beats).

Sign-off after the Vt ECO
-------------------------

Three runs again, on the finished layout after the Vt ECO
(``build/s9b_so_A``, B and C):

=====================  ========================================  ========================================
check                  before the Vt ECO                         after the Vt ECO
=====================  ========================================  ========================================
setup                  -5.9 ps at SS, 1 endpoint                 +4.3 ps at SS, +83.4 at TT, +125.7 at FF
hold                   -4.6 ps at FF, 1 endpoint                 +2.5 ps at FF, +14.6 at TT, +25.7 at SS
slew                   20 pins over at SS, 6 at FF               13 pins over at SS (worst 414.1 ps)
port skew              75.9 ps at SS on 15 registers             the same
IR drop, VDD           1.5049%                                   the same (VSS 1.17%)
routing                15 router violations                      the same
LVS                    1 short                                   the same
DRC                    no marker                                 no marker
=====================  ========================================  ========================================

DRC finds no marker on the 580 of the die's 2,900 windows that the deck
samples, before and after the Vt ECO, and its pending row is gone. The one
LVS short is the router's short on ``pixel_in_data[227]``::

    fail shorts: 1 shorts: VSS to pixel_in_data[227] to stream_in_data[3421]
    FAIL  drc          3 of 4 items passed, 4266 s
            fail pending/*: nothing fails under the pending row furlong:drc: remove the row

Slack passes in both modes at every corner, so its pending row is gone::

    FAIL  slack        36 of 37 items passed, 1152 s
            fail pending/*: nothing fails under the pending row furlong:slack: remove the row
    figures: ... cell_area_um2=6092.7 wire_length_um=1.1474e+06 period_ns=1 setup_slack_ns=0.00428 hold_slack_ns=0.002494 ...

Shift mode has +603.2 ps of setup at SS and the same hold as func mode.
Equiv, rtl, gatesim and power pass again, and lock, size, design,
structure, crossings, placement, grid, parasitics, corners, macros,
constrained, exceptions, sdc and levels pass. Clock pin slew passes at
every corner. The Vt ECO kept no swap for the 13 slew misses left at SS
(the worst ``_34977_/A`` at 414.1 ps): it leaves flops alone, and two of
them are flops' QN outputs, and for the other drivers a faster flavour was
not there, did not lower the slew, or lowered the worst hold slack.

Own checks on the final netlist: scan shift passes through all 68 chains,
every control output is known after reset in the four-state run, and
every pixel beat leaves exactly three cycles after it entered (454 beats).

Flat timing across both levels (``make sta-flat-*`` with this run's final
netlist and SPEF and the tile's sign-off run) meets setup and hold in both
modes at SS and FF, and all 32 chain hops pass::

    func at SS    setup +4.3 ps,   hold +25.3 ps
    func at FF    setup +125.7 ps, hold +2.5 ps
    shift at SS   setup +603.2 ps, hold +25.3 ps
    shift at FF   setup +784.5 ps, hold +2.5 ps

The result hops from tile 14 to 13 and from tile 6 to 5, whose hold buffers
stand up to 118.7 um away, keep 403.6 and 492.3 ps of setup at SS, against
530 to 690 ps on the other result hops.

The layout targets (``make check-layout-targets``) pass utilization (the
band at 47.8% against 52% +- 5) and the SLVT share (2.5% of the top's
cells), and the tile's clock tree. The top's clock tree misses at every
corner::

    FAIL  slew       core_clk worst 143.0 ps at clock_split_eco_2/A, limit 60 ps, 28 pins over
    FAIL  skew       core_clk skew 218.7 ps over 6789 registers, goal 50 ps; insertion mean 647.0, 597.9 to 816.5 ps (latest scan_lockup_28)
    FAIL  ports      core_clk 1361 port registers, furthest +75.9 ps from the mean at u_frame_loader.beat_data[253]$_DFF_P_, 40 beyond 30 ps

Sign-off's clock pin slew, which passes, reads the registers' clock pins;
the own check reads every pin of the tree, and its worst is the input of a
buffer that the ECO split off, whose parent net the split extended.

What is left
------------

The fixed stitch gives a correct netlist, and with the ECO's clock edits
estimated and the Vt ECO, setup and hold are met at every corner in both
modes for the first time at the top. What remains:

* ``pixel_in_data[227]``: its pin's M7 track (x = 239.936 to 239.968 um)
  runs down over tile 5 to its repeater at (239.8, 452.9 um) in the channel
  between tile rows, where a VSS M7 piece stands at x = 239.328 to
  239.872 um, y = 454.2 to 456.7 um, 64 nm beside the track. The router
  left the track higher up, at y = 529.8 um, and shorted to the tile and to
  VSS on its way into the channel beside it. That the piece blocks the drop
  is read from the shapes, not proven; the pixel pins avoid the straps over
  the tiles, but not such pieces in the channels, nor do the repeaters.
* The west strip beside tiles 4 and 12: 7 spacing errors against the tiles'
  west edges, where the strip's nets reach the tiles' west-edge pins.
* Port skew on 15 registers at SS, up to 75.9 ps, at the descriptor input
  registers.
* 13 slew misses at SS that the Vt ECO cannot mend.
* The ECO's clock splits extend their parent nets to the new buffers: 28
  clock tree pins over 60 ps at SS in the own check, the worst 143.0 ps at
  ``clock_split_eco_2/A``. The split could check the parent's slew on the
  estimate before it keeps the edit.
* IR drop on VDD over its share by 0.005 points in the logic channel
  between the coordinate and match SRAM stacks. More straps or vias there
  need a new power grid and so a rebuild from it.
* The 26 hold buffers of the result hops from tile 14 to 13 and from tile 6
  to 5 stand up to 118.7 um from their pins. Rows free in the channel's
  keep-out near the die's edge, or the hold delay put in the tiles' own
  result outputs, would keep them near.

Not run
-------

No whole ``signoff run`` of the top was made, only the split runs above.
Flat timing and the layout targets were run only after the Vt ECO. The
claim that the VSS M7 piece turns ``pixel_in_data[227]`` off its track is
read from the shapes and was not tried. The wire estimate of the ECO's
clock nets was compared with extraction on one split net and its parent
only.
