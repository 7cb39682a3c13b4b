Furlong-ME specification
========================

Furlong-ME matches binary keypoint descriptors between two consecutive video
frames and estimates the homography between them by RANSAC. It is one block,
``furlong``, shared by all camera streams of the SoC. Sixteen copies of one
hardened tile, ``furlong_tile``, do the distance search and the hypothesis
solving. The top holds the frame banks in SRAM, builds the correspondence
list, draws the RANSAC samples, keeps the best hypothesis and sends it out.

The block runs on ``core_clk`` at 1.0 GHz (ASAP7, SS corner, 0.63 V, 100 C).
Only the register bridge runs on ``cfg_clk`` (200 MHz, asynchronous). The
ports and registers are specified in ``interface.rst``. This document fixes
the operation, every number format and rounding rule, the floorplan and the
clocking. The Python model in ``model/`` implements exactly these rules and
is the reference for the bit-exact checks.

Operation
---------

Frames and banks
~~~~~~~~~~~~~~~~

A frame is a sequence of keypoints sent over descriptor-in, one per beat. A
keypoint is a 256-bit binary descriptor and two signed 16-bit coordinates
``x`` and ``y`` with four fraction bits (pixels times 16). A frame holds at
most 512 keypoints. Beats past the 512th keypoint of a frame are accepted
and dropped.

The top has two frame banks. Each bank is two descriptor SRAMs (even and odd
keypoint index, one descriptor a word) and one coordinate SRAM (keypoints
``2w`` and ``2w+1`` in word ``w``). A frame is written into the bank that
does not hold the previous frame, and the bank records the keypoint count at
the frame's last beat. Keypoint ``i`` goes to descriptor SRAM ``i mod 2``,
word ``i/2``. The coordinate SRAM has no write mask, so the even keypoint's
coordinates wait in a register and the word is written with the odd
keypoint, or alone (upper half zero) when the frame ends on an even index.

The frame's last beat carries ``desc_last``. A beat with ``desc_empty``
carries no keypoint, and its only use is as the last beat of a frame, so an
empty frame is one beat with both flags. ``desc_first`` on the first beat
marks a frame that starts a stream. It is taken from the frame's first beat
even when that beat is an empty beat without ``desc_last``. Frames are numbered from 0 after a core
reset, in the order of their last beats, modulo 2^16.

Frame processing
~~~~~~~~~~~~~~~~

Frames are processed strictly in input order, and each frame gives exactly
one result of ten words on homography-out. A frame is taken for processing
once it is fully loaded and the result of the frame before it has been
handed to homography-out (its tenth word accepted). The processing depends on
the frame and on the previous frame in the other bank:

========================================  ========================================
condition (first that holds)              processing
========================================  ========================================
``desc_first`` on the frame               status FIRST, no matching
the frame is empty                        status EMPTY, no matching
either frame has fewer than 4 keypoints   status FEW_KEYPOINTS, no matching
fewer than 4 correspondences              status FEW_MATCHES after matching
every hypothesis degenerate               status DEGENERATE after RANSAC
otherwise                                 status ESTIMATE, best hypothesis
========================================  ========================================

A frame without matching swaps the bank roles, so that it becomes the
previous frame of the next one. The swap and the rise of ``desc_ready`` come
two cycles after the frame is taken, and its first result word is presented
one cycle later. A frame with
matching runs both match directions and builds the correspondence list. The
bank roles swap in the cycle the list is complete, and ``desc_ready`` rises
in the same cycle, so the next frame loads while this frame's RANSAC rounds
run. The RANSAC rounds work only from the correspondence SRAM, which the
loading does not touch.

The user must send ``desc_first`` whenever the frame loaded before is not
the previous frame of the same camera. When streams are interleaved, the
user first resends that camera's previous frame with ``desc_first`` and then
the new frame. The block cannot see camera identities, and it matches every
frame against whatever frame was loaded before it.

``desc_ready`` is high while the loader can take a beat. It falls after a
frame's last beat and rises again when that frame's banks swap. After a core
reset both banks hold a count of zero, so a first frame sent without
``desc_first`` gets status FEW_KEYPOINTS.

Matching
~~~~~~~~

Matching runs twice. The forward direction takes the current frame's
keypoints as queries and the previous frame's as references. The backward
direction swaps them. Forward results go to match-result SRAM 0, backward
results to SRAM 1. Let ``n`` be the number of queries and ``m`` the number
of references.

The tiles hold ``16 x QUERY_LANES`` query lanes in all. Lane ``l`` of tile
``t`` has slot ``s = t x QUERY_LANES + l``, and in pass ``P`` it serves
query ``q = P x 16 x QUERY_LANES + s``. A direction takes
``ceil(n / (16 x QUERY_LANES))`` passes.

Every pass streams exactly 256 reference words, whatever ``m`` is. Word
``w`` carries reference descriptors ``2w`` (data bits 255:0) and ``2w+1``
(bits 511:256) with a presence bit for each. A reference at or beyond ``m``
is absent, its data is zero, and the lanes give it the distance 511, so it
never wins. The pass length is fixed because the query field beside the
stream must carry the next pass's queries in full (see below).

The first pass's queries go out before it as ``8 x QUERY_LANES`` query
words, each with two full descriptors: word ``w`` loads slots ``2w`` (bits
255:0) and ``2w+1`` (bits 511:256) into the lanes' shadow registers. The
last query word is flagged, and each lane then moves its shadow query into
its active query.

During pass ``P`` the query field, ``16 x QUERY_LANES`` bits beside the
stream, carries the queries of pass ``P+1``. Field slice ``l`` (bits
``16l+15:16l``) feeds lane ``l`` of every tile. At reference word ``w`` it
holds bits ``16c+15:16c`` of the query for tile ``t = w / 16``, where
``c = w mod 16``. So tile ``t`` collects its next queries during words
``16t`` to ``16t+15``. Slices for queries at or beyond ``n``, and the field
during the last pass, are zero.

Each lane computes two distances a word, ``popcount(query XOR reference)``
for each present slot and 511 for an absent one, and keeps the best
distance, the second-best distance and the best index. A pass starts from
best and second-best 511 and index 0. For a word with even distance ``de``
and odd distance ``do``, the pair is ordered first: ``(a, ia)`` is the
smaller with the even one winning a tie, and ``b`` is the other distance.
Then:

* if ``a < best``: ``second = min(best, b)``, ``best = a``, ``index = ia``;
* otherwise: ``second = min(second, a)``.

References stream in increasing index, so equal distances keep the lower
reference index, and the second-best may equal the best.

The last word of a pass is flagged. At it, each lane moves its shadow query,
with that word's own field slice already merged in, into its active query,
returns its result on the result chain and starts the next pass from 511, 511
and 0. The last query word also moves the shadow query in, but gives no
result. A query word loads lane ``l`` of tile ``t`` when its tag equals
``s/2``. The top
writes results for ``q < n`` into the direction's result SRAM: word ``q/2``
holds query ``2w`` in bits 26:0 and query ``2w+1`` in bits 58:32, each as
second-best (26:18), best (17:9) and index (8:0). The SRAM has no write
mask, so the top pairs results before writing.

Correspondences
~~~~~~~~~~~~~~~

The builder walks the forward results for ``i = 0 .. n-1``. Keypoint ``i``
of the current frame with best reference ``j``, best distance ``b`` and
second-best ``s`` is kept when both hold:

* ratio test: ``b x 256 < ratio x s``, with ``ratio`` the 8-bit register
  field;
* mutual check: the backward result of query ``j`` has best index ``i``.

A kept pair is written as a 64-bit entry: previous ``x`` (15:0), previous
``y`` (31:16), current ``x`` (47:32), current ``y`` (63:48). Entries are in
increasing ``i``, two to a 128-bit word (entry ``2k`` in bits 63:0 of word
``k``). The correspondence count ``c`` is at most 512.

RANSAC rounds
~~~~~~~~~~~~~

A frame runs ``R`` rounds (register field, 0 counts as 1). A round gives
each of the sixteen tiles one sample of four distinct correspondences.

The sampler's 32-bit LFSR shifts right in Galois form with the polynomial
x^32 + x^22 + x^2 + x + 1::

    next = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 0)

It is loaded with the frame's SEED, read when the frame was taken (0 counts
as 1), when the frame's RANSAC starts. Samples are drawn for round 0 tile 0, round 0 tile 1, and so on. A
draw steps the LFSR once and takes the candidate
``(next[15:0] x c) >> 16``. A candidate equal to an index already drawn for
the same sample is discarded, and the draw is repeated, until the sample
holds four indices ``d0`` to ``d3`` in draw order.

The sample word for tile ``t`` carries entries ``d0`` to ``d3`` in data bits
63:0, 127:64, 191:128 and 255:192, and the inlier threshold in bits 267:256.
The tile builds and solves the DLT system below. Then every correspondence,
``0`` to ``c-1``, streams past the tiles, one word every four cycles, and
each tile counts its inliers. The tile returns nine words: the inlier count
with the degenerate flag, and the eight coefficients.

The best hypothesis over the frame's rounds is the non-degenerate one with
the most inliers. Ties keep the earlier round and then the lower tile. A
non-degenerate hypothesis is an estimate even when it counts no inlier, for
example on nearly collinear points that pass the pivot threshold.

Solver arithmetic
-----------------

All solver values are signed 24-bit integers in Q8.16 (value = raw / 2^16)
unless stated. Two operations are used throughout:

* ``rne(X, s)``: the integer ``X / 2^s`` rounded to nearest, ties to even.
  With ``f = floor(X / 2^s)`` and ``r = X - f x 2^s``, the result is ``f+1``
  if ``r > 2^(s-1)``, or if ``r = 2^(s-1)`` and ``f`` is odd, else ``f``.
  Negative ``X`` is handled by the same rule (floor is toward minus
  infinity).
* ``sat(X)``: ``X`` clamped to ``[-2^23, 2^23 - 1]``.

Products are exact before ``rne``. Sums are exact before ``sat``.

Scaled coordinates
~~~~~~~~~~~~~~~~~~

The solver works in coordinates scaled by 2^-10 pixels. For a coordinate
``x`` in the port format (pixels times 16), the scaled value in Q8.16 is
``X = 4 x x``, exactly, and lies in ``[-2^17, 2^17 - 4]``. An entry gives
``(X, Y)`` from the previous frame and ``(X', Y')`` from the current frame.
The homography maps previous to current.

DLT system
~~~~~~~~~~

With ``h33 = 1``, the unknowns are ``h11 h12 h13 h21 h22 h23 h31 h32``.
Sample entry ``c`` (0 to 3) gives rows ``2c`` and ``2c+1`` of the 8 x 9
augmented matrix ``M``. ``ONE`` is 65536::

    row 2c   : X  Y  ONE  0  0  0    -rne(X*X',16)  -rne(Y*X',16) | X'
    row 2c+1 : 0  0  0    X  Y  ONE  -rne(X*Y',16)  -rne(Y*Y',16) | Y'

Every entry fits in 24 bits without saturation.

Gauss-Jordan elimination
~~~~~~~~~~~~~~~~~~~~~~~~

For each column ``k`` from 0 to 7:

1. Pivot: ``p`` is the row among ``k .. 7`` with the largest
   ``|M[i][k]|``, the lowest row on a tie. If that magnitude is below 16
   (2^-12), the sample is degenerate and the solve stops.
2. Rows ``k`` and ``p`` swap, all nine columns.
3. Reciprocal of the pivot ``v = M[k][k]``: ``a = |v|`` (up to 2^23),
   ``L = floor(log2(a))``, ``A = a x 2^(22-L)`` for ``L <= 22`` and
   ``A = a / 2`` for ``L = 23``, so that ``2^22 <= A < 2^23``. Then
   ``q = (floor(2^45 / A) + 1) / 2`` (integer division), which is
   ``2^44 / A`` rounded to nearest. No tie can occur, and
   ``2^21 <= q <= 2^22``.
4. Normalize row ``k``: for ``j = k+1 .. 8``,
   ``M[k][j] = sat(rne(sign(v) x M[k][j] x q, 6 + L))``.
   ``M[k][k]`` is taken as ``ONE`` and is not used again.
5. Eliminate: for every row ``i != k`` and ``j = k+1 .. 8``,
   ``M[i][j] = sat(M[i][j] - rne(M[i][k] x M[k][j], 16))``, with
   ``M[k][j]`` the normalized value. ``M[i][k]`` is taken as 0.

The solution is ``h = M[0..7][8]``. A degenerate sample reports an inlier
count of 0 and coefficients of 0.

Inlier test
~~~~~~~~~~~

The threshold register ``thr`` is in pixels times 16. With ``T = 4 x thr``
and each correspondence's scaled coordinates::

    u  = sat(rne(h11*X,16) + rne(h12*Y,16) + h13)
    v  = sat(rne(h21*X,16) + rne(h22*Y,16) + h23)
    w  = sat(rne(h31*X,16) + rne(h32*Y,16) + ONE)
    ex = sat(rne(X'*w,16) - u)
    ey = sat(rne(Y'*w,16) - v)
    tw = sat(rne(T*w,16))

The correspondence is an inlier when ``ex^2 + ey^2 <= tw^2``, in exact
integers. This is the division-free form of
``|(X', Y') - (u/w, v/w)| <= T``. Every correspondence of the list is
tested, the sample's own four included.

Output
~~~~~~

A frame's result is ten 32-bit words: ``h11 h12 h13 h21 h22 h23 h31 h32``
as the raw 24-bit values sign-extended, then the inlier count, then the
status word ``{frame number[15:0], 2'b00, c[9:0], code[3:0]}``. Because of
the coordinate scaling, the coefficients read in pixels have different
binary points: ``h11 h12 h21 h22`` have 16 fraction bits, ``h13 h23`` have
6, and ``h31 h32`` have 26. Without an estimate the coefficients and the
count are zero. ``c`` is zero when no matching ran.

Tile interface
--------------

Stream chain
~~~~~~~~~~~~

The stream is 512 data bits, the query field and a 16-bit header:

=========  ======  ==================================================
bits       field   use
=========  ======  ==================================================
0          valid   word present
2:1        kind    0 query, 1 reference, 2 sample, 3 correspondence
3          last    last query word, last reference word of a pass,
                   last correspondence
5:4        slots   reference presence, even (4) and odd (5)
15:6       tag     query and reference words: word index; sample:
                   tile index; correspondence: entry index
=========  ======  ==================================================

A correspondence word carries its entry in data bits 63:0. The stream
source sends the same words into both chains. Each tile registers the
stream at its input and again at its output, so a hop is two cycles.

Result chain
~~~~~~~~~~~~

A result word is a 10-bit header and 32 data bits. The header holds valid
(0), kind (1: 0 match, 1 hypothesis), the tile index (5:2) and a word index
(9:6). A match word has the lane as index and the result
``{5'b0, second, best, index}`` as data. A hypothesis result is nine words:
index 0 carries the count (9:0) and the degenerate flag (10), indices 1 to
8 the coefficients ``h11`` to ``h32``. A tile forwards words from upstream
first and inserts its own in free slots, its lanes' words ahead of its
hypothesis words, so words of one tile stay in order, while words of
different tiles may interleave.

The top starts the correspondence stream ``SOLVE_CYCLES`` (furlong_pkg)
after the last sample word. Every word takes the same time through a chain,
so each tile gets at least that long to solve. The tile flags a
correspondence that arrives while it is still solving.

Clocking and reset
------------------

``core_clk`` drives the tiles, the SRAMs and the top's datapath. ``cfg_clk``
drives only the register bridge. Each reset pin is asynchronous at the pin
and passes a two-flop synchronizer of its own clock. Flops have a
synchronous reset or none. The top sends its synchronized core reset through
a register pipeline to every tile, and each clock-gate wrapper opens its gate
while its domain is in reset, so that gated flops see the reset edge.

The core reset must be held low for at least 8 ``core_clk`` cycles: two
for the synchronizer, the reset pipeline to the tiles, and two edges behind
an opened clock gate. The configuration reset must be held for at least 4
``cfg_clk`` cycles. A reset of one domain alone behaves as follows.

* Core reset: everything on ``core_clk`` except the pixel pipe returns to
  its reset state. A partly loaded frame, the frame in process and any
  result not yet handed over are dropped, both bank counts return to zero,
  the registers return to their defaults and the frame number to 0.
  ``desc_ready`` and ``homography_valid`` are low while the block is in
  reset. A register access that meets a core reset is either done before it
  or repeated after it (``interface.rst``, Resets). The pixel pipe has no
  reset and keeps moving.
* Configuration reset: the bridge's ``cfg_clk`` side returns to idle, and
  ``reg_ack`` is low. An access in progress is abandoned. Its write may or
  may not have taken effect, and lands, if at all, before the reset ends.
  Software should repeat it. A request held through the reset is served
  after it as a new access. Frame processing is not affected.

The register bridge passes each access into ``core_clk`` by a four-phase
request and acknowledge through two-flop synchronizers. Address, write data
and read data are held stable while the request or acknowledge that
qualifies them is high. The bridge starts a new request only once the
previous acknowledge has been seen low, so a reset on either side cannot
pair a stale acknowledge with a new request.

The pixel pipe is three registers on ``core_clk`` between ``pixel_in`` and
``pixel_out``, with no reset. A beat sampled at edge ``k`` leaves on
``pixel_out`` after edge ``k+2`` and is sampled by the receiver at edge
``k+3``. The pipe flushes from ``pixel_in_valid`` in three cycles, also
through a core reset.

Clock gates (ICGx1 behind the wrapper ``furlong_clock_gate``, test enable on
``scan_en``) switch off each idle query lane and the idle hypothesis engine.

Power
-----

The static IR drop is 2% per rail in all, shared as 0.5% inside a tile and
1.5% at the top, because the drops of the two levels add. The top's grid is
fed at the SoC's bump sites, 50 um apart for each rail on the M9 straps. For
the drop analysis the SRAMs draw 3.0 mW per 256x256, 1.8 mW per 256x128 and
1.2 mW per 256x64. The tiles draw most of the current, through M8 and M9 into
their M6 straps, so the top's analysis takes each tile's power from the
tile's own workload run and applies it to all sixteen instances at their M6
supply pins. A top analysis without that power is not a result.

Floorplan
---------

The sizes below come from the placement runs recorded in ``runs/`` (commit
7733c49 and later) and are re-derived by the flow scripts from each netlist.
The top's floorplan is detailed in ``floorplan.rst`` and the tile's stages in
``flow.rst``.

Tile
~~~~

The tile synthesizes to 47,208 cells. With scan flops its cells take
6,791 um2, the port buffers 89 um2, and we allow 6% for the clock tree, hold
repair on the chain inputs and routing repair, which makes 7,293 um2. At 58%
that asks for a core of 12,574 um2. Keeping the plan's aspect ratio of 1.07
gives a core of 108.3 x 116.1 um and, with a 1.08 um margin for the pins, a
tile of 110.5 x 118.3 um. The placed tile fills 54.1% of its core, which
leaves the allowance for the tree and repair.

The stream enters on the west edge and leaves on the east edge at the same
heights, and the result chain runs the other way, all on M4. Clock, reset,
tile index and scan pins are on M5 at the south edge. The power grid ends in
M6 straps 0.288 um wide at a 5.4 um pitch, which are the tile's power pins.

Top
~~~

Four tile columns, three 6 um channels and two 15 um strips make the die
about 491 um wide. Four tile rows, two channels, the 90.5 um band (the 84 um
SRAMs and 3 um above and below) and an edge row make it about 578 um tall, a
ratio of 1.18. The band holds 15,385 um2 of SRAM and about 5,100 um2 of the
top's cells in 44,400 um2, which is about 46%. That misses the 52% target
because the band is as wide as the tile arrays, which grew with the tile.

Pixel bus
~~~~~~~~~

The pixel stages sit in a column at the band's centre: stage 1 at its north
edge, stage 2 in the middle and stage 3 at its south edge. An outer segment
runs over two tile rows and a channel, about 243 um of M7. The port budget of
500 ps and the 30 ps uncertainty leave 470 ps for the pin, the segment, a
buffer and the flop's setup, or the flop's clock-to-output, a buffer and the
segment. The placed top meets this with 35 ps to spare on ``pixel_out``.

Chain hops between tiles
~~~~~~~~~~~~~~~~~~~~~~~~

Every tile port is registered on both sides, and neighbours' pins face each
other across a 6 um channel. Each tile's SDC gives its stream and result
ports 700 ps outside the tile, so each side keeps 270 ps of the 970 ps that
the uncertainty leaves, and the hop's wire takes the rest. The chain inputs'
minimum input delay is 25 ps, below the fastest clock-to-output of 52 ps at
FF, so hold on a hop is repaired inside the tile.
