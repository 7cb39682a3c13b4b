Design review
=============

The plan was reviewed against the requirements before design work, and again
after the specification was written. Each row gives the failing case that
was shown, its severity, the fix in the plan, and the test or run that covers
it. Bench runs are named by their plusargs (``test=...``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - O1
     - Frame N+1 was written into the bank of frame N while N's RANSAC ran,
       because the banks swapped only after N's homography left.
     - serious
     - Banks swap in the cycle the correspondence list is complete, the
       same event that raises ``desc_ready``.
     - ``test=workload``: 512-keypoint frames back to back with three
       rounds each, every word against the model.
   * - O2
     - A 480-keypoint frame after two 512-keypoint frames matched against
       stale words 240 to 255 of its bank, and against X after reset.
     - serious
     - Each bank keeps its count, absent reference slots get distance 511,
       the builder stops at the count.
     - ``test=sizes``: 512, 480, 481, 3, 0, 1, 4, 512, 511 keypoints into
       reused banks.
   * - O3
     - The kit's SRAM models OR a write into the old word and start as X.
     - serious
     - Own simulation models: write replaces, unwritten words and reads
       after ``ce_in`` low give X.
     - Every bench run uses the own models; ``test=workload`` reuses each
       SRAM several times, ``test=sizes`` reads banks after shorter frames.
   * - O4
     - Query words inside the stream made a direction 4,368 cycles long.
     - serious
     - A query field beside the stream fills shadow query registers
       during the previous pass.
     - ``test=workload`` prints ``FIGURE match_cycles`` (goal 4,200).
   * - O5
     - Two descriptors fill 512 bits and left no room for a header.
     - minor
     - The stream is 512 data bits, the query field and a 16-bit header.
     - Tile pin placement and the top's strip routing at global route.
   * - L1
     - A 3-keypoint frame used an odd slot and later words holding old or
       X data.
     - serious
     - As O2.
     - As O2, with a first frame after reset in the reset runs.
   * - L2
     - Kit SRAM models, as O3.
     - serious
     - As O3.
     - As O3.
   * - L3
     - An empty frame sent nothing and shifted every later result; a
       stream switch by register write raced the keypoint stream.
     - serious
     - ``desc_first`` and ``desc_empty`` beside ``desc_last``.
     - ``test=streams``: interleaved cameras with an empty frame, each
       status word's frame number and code checked.
   * - L4
     - A synchronous reset did not reach flops behind a closed clock gate.
     - serious
     - The clock-gate wrapper opens its gate during reset; the reset's
       minimum length counts that edge.
     - The four-state reset simulation; core reset in mid-round followed by
       a correct sequence in the reset runs.
   * - L5
     - A core reset cleared the pixel stages and dropped beats.
     - serious
     - The three pixel stages have no reset.
     - Every bench run checks the pixel bus; one run toggles the core reset
       during pixel traffic.
   * - B1
     - The pixel output budget seemed to include the full clock latency.
     - not a fault
     - Port budgets count from the mean clock arrival at the top's
       registers, which stay within 30 ps of it.
     - Sign-off timing of ``pixel_out`` in func at SS, and the pixel bus's
       three-cycle check. On the routed top's extraction ``pixel_out``
       misses setup by 75.9 ps, because its BUFx2 output buffer drives about
       240 um of M7 (``runs/furlong_route.rst``). The latency cancels as
       planned. With repeaters in the south channel and BUFx4 output
       buffers, the second routed top meets output setup on every
       ``pixel_out`` port in its sign-off run, and the three-cycle check
       passes on its final netlist (``runs/furlong_route2.rst``). The third
       route meets output setup too (+94.4 ps at ``pixel_out_data[213]``),
       and the three-cycle check passes again (``runs/furlong_route3.rst``).
       After the first ECO, output setup holds with +80.3 ps at
       ``pixel_out_data[320]`` and the three-cycle check passes
       (``runs/furlong_eco.rst``). On the fourth layout output setup holds
       with +70.9 ps at ``pixel_out_data[315]``, and the three-cycle check
       passes (``runs/furlong_route4.rst``).
   * - B2
     - Four 86.4 um columns left no room for the turn and entry strips.
     - serious
     - Tile about 83 x 89 um, two 15 um strips, die about 380 x 458 um.
     - The top's global route in the strips, and the floorplan check in CI.
       The floorplan check passes the strips, and the top's global route
       has no overflow in them (298 in all, along the band's edges and over
       tiles 1 and 9; 151 on the second route, at the ends of the channel
       between columns 3 and 4; 246 on the third, at the band's east end
       over the descriptor SRAMs, ``runs/furlong_route3.rst``; 317 on the
       ECO's new global route, 282 of it on M6, ``runs/furlong_eco.rst``;
       252 at the end of the fourth layout's global route stage and 337 on
       its ECO's, ``runs/furlong_route4.rst``). With the scan chains
       stitched again after placement, the fifth layout's global route stage
       ends with no overflow and its ECO's global route has 152, but that
       layout's netlist failed equivalence (``runs/furlong_route5.rst``).
       The sixth layout, with a correct netlist, ends its global route
       stage with 181 overflow and its ECO's global route with 172; 7 of
       the ECO's 15 router violations are metal spacing to the tiles'
       west edges in the west strip beside tiles 4 and 12
       (``runs/furlong_route6.rst``). The seventh layout, rebuilt from the
       floorplan, ends its global route stage with no overflow and its
       ECO's global route with 132; all 10 of the ECO's router violations
       lie where the west strip's nets reach the west-edge pins of tiles
       11, 12 and 4 (``runs/furlong_route7.rst``).
   * - B3
     - SRAM input hold at FF would take about 1,500 hold buffers.
     - minor
     - SRAM clock pins about 50 ps ahead of their registers.
     - Hold at FF on the SRAM pins after the tree, with the hold-buffer
       count in the run record. The tree lands the SRAM clock pins 22 to
       41 ps ahead of their launching registers, and hold repair put 82
       buffers ahead of the 1,498 SRAM input pins (``runs/furlong_route.rst``).
       On the second route the tree lands them 23 to 67 ps ahead of the
       register mean, and no SRAM input pin is among the hold misses of its
       sign-off run. On the third route 19 of the 563 hold misses at FF end
       at descriptor bank registers and none at an SRAM input pin. After the
       first ECO, which gave the nine SRAM clock buffers the next size, no
       SRAM input pin is among the 480 hold misses at FF either
       (``runs/furlong_eco.rst``), nor among the 235 of the fourth layout
       (``runs/furlong_route4.rst``).
       On the sixth layout hold is met at every corner after the Vt ECO;
       before it the one miss at FF ended at a stream source register. Its
       finish lands the coordinate, match and correspondence SRAM clock pins
       at 572.1 to 572.8 ps at SS, about 75 ps ahead of the register mean of
       647.0 ps, and the descriptor SRAMs' at 624.9 to 698.5 ps
       (finish report, ``runs/furlong_route6.rst``). On the seventh layout
       hold is met at every corner, the coordinate, match and
       correspondence SRAM clock pins land at 562.5 to 573.8 ps at SS,
       83 to 94 ps ahead of the register mean of 656.8 ps, and the
       descriptor SRAMs' at 671.7 to 740.8 ps, up to 84 ps after it,
       against the finding's 50 ps ahead (finish report,
       ``runs/furlong_route7.rst``). After the mend's fifth round, with the tree as the mend
       left it, the project's clock check at SS lands the coordinate, match
       and correspondence SRAM clock pins 57.8 to 75.6 ps ahead of the
       registers around each, and the descriptor SRAMs' 5.7 to 29.3 ps
       after theirs; hold is met at every corner in the passing sign-off
       run (``runs/furlong_mend5.rst``).
   * - B4
     - A chain hop between tiles is about 30 ps at FF, leaving little for
       skew.
     - minor
     - The tile's SDC gives chain inputs a hold margin of about 25 ps.
     - Flat hold at FF across both levels on every chain hop. In the
       tile's whole sign-off run at f26d0f3, with the 25 ps margin, the
       worst hold at SS is +7.5 ps at a chain input (``stream_in_data[259]``)
       and the worst at FF is +5.8 ps inside the engine. The flat run on the
       routed top is not done yet; on the top after its first clock tree it
       read +2.0 ps at FF on the worst hop (tile 12 to 13). On the second
       routed top the flat run misses hold at FF on four hops, worst
       -36.6 ps from tile 5 to tile 6 and -31.3 ps on the result hop from
       tile 2 to tile 1 (``runs/furlong_route2.rst``), so the tile pins'
       skew on the routed top is larger than the margin covers. The third
       route balances the tile pins again on the global routes. Its pins
       differ by at most 21.3 ps at FF between chain neighbours, no chain
       input of a tile is among the sign-off run's hold misses. Flat timing
       still misses hold at FF on one tile hop (tile 13 to 14, -4.4 ps) and
       on the result hops from tiles 0 and 8 into the band (-27.0 and
       -1.8 ps), and passes the other 29 (``runs/furlong_route3.rst``).
       After the first ECO every hop between tiles passes at SS and FF, and
       only the result hop from tile 0 into the band misses hold, by
       35.3 ps at FF and 3.5 ps at SS (``runs/furlong_eco.rst``). On the
       fourth layout all 32 hops pass at SS and FF in both modes, the worst
       by +3.5 ps at FF (tile 6 to 7), and that result hop by +38.2 ps
       (``runs/furlong_route4.rst``).
       On the sixth layout all 32 hops pass at SS and FF in both modes, the
       worst by +6.6 ps at FF (tile 9 to 10), and the whole top meets setup
       and hold in flat timing (``runs/furlong_route6.rst``). On the
       seventh layout the result hop from tile 2 to tile 1 misses hold at
       FF by 1.6 ps in both modes, where tile 1's clock pin lands 25.3 ps
       after tile 2's at FF; the other 31 hops pass, and setup is met
       everywhere (``runs/furlong_route7.rst``). After the mend trial on
       that layout all 32 hops pass, the worst by +3.4 ps at FF (tile 9 to
       10). On the database after the mend's first round, the top's own
       timing, through the tiles' views, read at least +16.1 ps of hold at
       FF on every tile input driven straight from another tile, the least
       on that same hop, so there the views hold about 13 ps more than flat
       timing (``runs/furlong_mend.rst``). With the mend's fourth round all
       32 hops pass at SS and FF in both modes, the worst by +2.8 ps at FF
       on the same hop (``runs/furlong_mend4.rst``). The fifth round leaves
       that unchanged (``runs/furlong_mend5.rst``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - With 100 reference keypoints a pass sent 50 words, so the 32-bit
       query field carried 1,600 of the 8,192 bits that the next pass needs,
       and 26 lanes matched partial queries. With three lanes a tile even
       full frames fall short.
     - serious
     - Every pass is 256 words, absent slots marked, and the query field is
       16 x ``QUERY_LANES`` bits.
     - ``test=sizes`` and ``test=streams`` with short reference frames,
       bit-exact against the model.
   * - S2
     - Cameras A and B interleaved as A0 B0 A1 B1 matched A1 against B0 with
       a normal status.
     - serious
     - ``desc_first`` is required whenever the frame loaded before is not
       the same camera's previous frame; on a switch the host resends that
       frame with ``desc_first`` first.
     - ``test=streams`` follows the rule on a switch.
   * - S3
     - A first or empty frame during another frame's RANSAC had no result
       slot and could overtake or overwrite the earlier result.
     - serious
     - Frames are processed in input order. A frame without matching is
       taken only after the frame before it has handed over its result; it
       swaps banks two cycles after it is taken and presents its first result
       word one cycle later. The status word carries the frame number.
     - ``test=streams`` and ``test=sizes`` check every frame number.
   * - S4
     - After an empty frame the next frame's passes had no reference word
       and no last flag, so matching hung.
     - serious
     - A frame with fewer than four keypoints on either side skips
       matching and gives FEW_KEYPOINTS; passes are always 256 words.
     - ``test=sizes`` and ``test=streams``: a frame right after an empty
       one.
   * - S5
     - The top's IR analysis had power only for the SRAMs, while the tiles
       draw most of the current through M8 and M9.
     - serious
     - The top's IR analysis takes each tile's power from the tile's own
       workload run, on all sixteen instances, and fails without it.
     - Top sign-off run (ir). On the first routed top each tile counted
       with its own run's 16.58 mW, and the drop was 2.18% on VDD and 1.97%
       on VSS against the top's 1.5% (``runs/furlong_route.rst``). With
       wide M8 straps over the tiles and a second set of M9 straps, the
       second routed top reads 1.85% on VDD, worst in the west strip, and
       VSS within 1.5% (``runs/furlong_route2.rst``). With a VDD strap on M9
       in the west strip the third reads 1.64%, still worst at that strip's
       north end (``runs/furlong_route3.rst``). The ECO leaves it at 1.64%
       (``runs/furlong_eco.rst``). With M8 bridges from the strips to the
       tiles' M8 straps, the fourth layout reads 1.49% on VDD, now worst in
       the band, and 1.03% on VSS, so the ir check passes
       (``runs/furlong_route4.rst``).
