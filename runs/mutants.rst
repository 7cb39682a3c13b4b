Mutant check
============

``signoff run signoff/furlong.toml --only mutants`` draws 30 mutants over all
modules and 20 in control logic. A mutant sits in one instance, often one
tile, so it shows only when that tile's hypothesis or that lane's match
decides an output word.

==============================  ===========  ===========
bench                           all (85%)    control (70%)
==============================  ===========  ===========
first bench, commit 6fb99cd     17 of 30     14 of 20
with the new cases, 369b4eb     26 of 30     16 of 20
==============================  ===========  ===========

Most survivors of the first draw were in one tile's solver or inlier counter,
or changed a distance by one, which never flipped a ratio test whose best
distances were about 5 and second-best about 128. Three cases answer them:

* ``ratio``: 256 queries against 512 references whose second-best is exactly
  2b or 2b+1 at a ratio of 128, spread over every lane and both banks, with
  an odd reference count and low-popcount queries, so that the correspondence
  count in the status word flips on any distance error of one.
* ``winners``: 163 small frames with one round each, whose seeds make each
  tile in turn the only best hypothesis, with data that reaches saturation,
  rounding ties and pivot swaps in the winning tile.
* in the reset runs, a frame without ``desc_first`` after a core reset that
  hit a first frame, which must give FEW_KEYPOINTS.

The remaining survivors, as read from the RTL; none of these readings has
been proved:

========  =====================================================================
mutant    why no output changes
========  =====================================================================
3         tile 13's hypothesis words leave in another order, but each carries
          its index and the count word still leads
7         ``frame_first`` is rewritten on the first beat of every frame
11        a rank bit of the pivot key that is already 0 while the row is
          still eligible
14        the backward result SRAM enabled while idle: reads nothing uses
93        ``correspondence_done`` inverted: the sequencer still waits for every
          hypothesis word, so the next round starts in the same cycle
94        an error register loaded every cycle is overwritten before each use,
          since correspondences are at least four cycles apart
97        tile 0's ``update_valid`` without reset drains within three edges
          behind the open clock gate and is reloaded at the next solve
99        ``|slot_complete`` stuck at 1 only clears a flag that is already 0
========  =====================================================================

Tile draw
---------

``signoff run signoff/furlong_tile.toml --only mutants`` draws its own 30
and 20 mutants inside ``furlong_tile`` and plays the tile's four runs through
the top's bench. The mutated module stands in for all sixteen tile instances,
so a mutant in a lane or in the engine is present in every tile at once. Each
run proved two mutants of each draw equivalent and drew others in their place.

===================================  ===========  ===========
bench                                all (85%)    control (70%)
===================================  ===========  ===========
tile runs at 4fba500                 25 of 30     15 of 20
with the groups and tiny cases       26 of 30     16 of 20
===================================  ===========  ===========

The top's draw stays at 26 of 30 and 16 of 20 with the new cases, with the
same eight survivors as above. Two cases answer the tile's survivors:

* ``groups``: three pairs of 512 references and 256 queries in which every
  reference differs from its query in whole 16-bit popcount groups only. In
  the first pair the best differs in two groups and the second-best in four
  groups and one bit (32 and 65), so every query passes the ratio test at 128
  and a second-best that comes out low drops a correspondence. In the other
  two the second-best is exactly twice the best (32 and 64), so nothing
  passes unless a best comes out low. Every lane sees all sixteen groups in
  both roles and both slots. Mutant 4 clears bit 3 of a partial group count
  in lane 0's odd popcount once 8 of bits 64 to 72 differ, which takes 8 off
  the distance. The ``streams:ratio:groups`` run catches it.
* ``tiny``: one pair whose only round tile 0 wins alone with all eight
  coefficients below 16 in magnitude (3, 9, 8, 0, -13, 1, 0, 0), from four
  corners near 1900 px that all move to within a pixel of the origin.
  Mutant 101 starts the reciprocal once more at tick 10 of window 8, where
  the pivot search reads the solution column. Nothing there reaches the pivot
  threshold of 16, so the hypothesis is marked degenerate and another tile
  wins. The ``solver:winners:tiny`` run catches it.

The remaining survivors, as read from the RTL:

===========  ==================================================================
mutant       why no output changes
===========  ==================================================================
0, 21, 105   the engine's clock gate stays open while the engine is idle. Idle
             and without an input word, every engine register either holds
             behind its own enable or belongs to the matrix ring, the factor
             halves or the pivot and multiplier pipelines, which the next
             solve rewrites in windows 0 and 1 before reading them. The top
             sends correspondences only after every tile has taken its sample
             of the round, and the engine stays busy until its result, so no
             word meets an idle engine
13           a core reset sets bit 0 of ``update_valid[2]``, which waits behind
             the closed gate. The first engine edge after a reset is always a
             sample, and the stray row write lands in the column slot that the
             load of column 0 overwrites one edge later
31, 91       ``update_valid[0]`` keeps its value through a core reset (91
             resets it only outside reset, where the shift overrides it). Bits
             left by a reset inside a solve reach the write port at tick 8 of
             the next solve, in the slot that the load of column 1 overwrites
             at tick 9
90           multiplier 3's multiplicand is cleared in every cycle without a
             load. The multiplier takes its operand one edge after the load,
             and its product is read only under ``update_valid``,
             ``norm_valid`` or inlier stages 10 to 12, which all follow a load
             of both operands
102          lane 1's best index also follows the update in cycles without a
             valid pair. The pair stage then holds 511 (query words carry no
             slot bits and idle words a zero header), which never beats the
             best, or after a pass end the next pass's first pair, which is
             valid itself
===========  ==================================================================

None of these readings is proved. At the tile's own ports all of them but 90
can change an output, for a correspondence word sent to an idle tile or slot
bits on a word that is not a reference, which the top never sends. Mutant 90
cannot change an output under any input, but its proof was not decided.

The readings were tried in simulation. A scratch bench reset the core 90
times, 23 cycles apart across the last frames of ``small``, and played
``restart`` after each reset, whose last frame tile 0 wins alone. Mutants 0,
13, 21, 31, 91 and 105 passed every time, although mutant 31 left tile 0's
``update_valid[0]`` nonzero after 6 of the resets and mutant 13 set its bit
after all of them. All eight survivors also pass the twelve runs of the top's
bench in the tile's mutant build, and the design without a mutant passes the
twelve runs with ``scan_en`` held high, which opens every clock gate.
