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
