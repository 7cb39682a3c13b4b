Furlong-ME interface
====================

This page specifies everything that can be seen at the ports of ``furlong``
and of its tile ``furlong_tile``, and the registers behind the register
port. The operation behind it is in ``plan.rst``.

Top ports
---------

=====================  =====  ======  ==========  ==============================================
port                   dir    width   clock       use
=====================  =====  ======  ==========  ==============================================
core_clk               in     1                   core clock, 1.0 GHz
core_rst_n             in     1       async       core reset, active low
cfg_clk                in     1                   register port clock, 200 MHz
cfg_rst_n              in     1       async       register port reset, active low
desc_valid             in     1       core_clk    descriptor-in beat present
desc_ready             out    1       core_clk    descriptor-in beat taken
desc_first             in     1       core_clk    first beat of a frame that starts a stream
desc_last              in     1       core_clk    last beat of a frame
desc_empty             in     1       core_clk    beat carries no keypoint
desc_data              in     288     core_clk    descriptor 255:0, x 271:256, y 287:272
homography_valid       out    1       core_clk    result word present
homography_ready       in     1       core_clk    result word taken
homography_last        out    1       core_clk    tenth word of a result
homography_data        out    32      core_clk    result word
reg_req                in     1       cfg_clk     register request
reg_ack                out    1       cfg_clk     register acknowledge
reg_write              in     1       cfg_clk     1 write, 0 read
reg_addr               in     12      cfg_clk     byte address
reg_wdata              in     32      cfg_clk     write data
reg_rdata              out    32      cfg_clk     read data, valid while reg_ack is high
pixel_in_valid         in     1       core_clk    pixel bus from the ISP
pixel_in_data          in     512     core_clk
pixel_out_valid        out    1       core_clk    pixel bus to the encoder
pixel_out_data         out    512     core_clk
scan_en                in     1                   scan shift enable
scan_in                in     68                  scan chain inputs
scan_out               out    68                  scan chain outputs
=====================  =====  ======  ==========  ==============================================

A transfer on descriptor-in or homography-out happens at a rising edge of
``core_clk`` where both valid and ready are high. A valid source keeps its
word and valid stable until the transfer. ``desc_first``, ``desc_last``,
``desc_empty`` and ``desc_data`` belong to the beat. Coordinates are signed,
in pixels times 16.

Scan chains 0 to 63 pass through the tiles (tile ``k`` owns chains ``4k`` to
``4k+3``), 64 to 66 through the top's ``core_clk`` flops, and 67 through the
``cfg_clk`` flops. ``scan_en`` is 0 in functional mode.

Descriptor-in
-------------

The loader takes one keypoint a beat. ``desc_ready`` is high while it can
take a beat of the current frame. It falls after the transfer of a frame's
last beat and rises again in the cycle the frame's banks swap
(``plan.rst``, Frame processing). The first beat of a frame may carry
``desc_first``, and it is ignored on any other beat. A beat with
``desc_empty`` and without ``desc_last`` is taken and dropped. Beats past
the 512th keypoint are taken and dropped, and the count stays 512.

Homography-out
--------------

Every frame gives one result of ten words, in frame order: ``h11 h12 h13
h21 h22 h23 h31 h32``, the inlier count, and the status word with
``homography_last``. Words leave one per cycle while ``homography_ready``
is high. The status word is:

========  ================  ===================================================
bits      field             value
========  ================  ===================================================
3:0       code              status code below
13:4      correspondences   correspondence count, 0 when no matching ran
15:14     zero
31:16     frame             frame number since the last core reset, modulo 2^16
========  ================  ===================================================

====  =============  ====================================================
code  name           meaning
====  =============  ====================================================
0     ESTIMATE       coefficients and inlier count of the best hypothesis
1     FIRST          the frame carried ``desc_first``, no estimate
2     EMPTY          the frame had no keypoint, no estimate
3     FEW_KEYPOINTS  this or the previous frame has fewer than 4 keypoints
4     FEW_MATCHES    fewer than 4 correspondences
5     DEGENERATE     every hypothesis of every round was degenerate
====  =============  ====================================================

Without an estimate the coefficient words and the count are zero.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
until ``reg_ack`` is high. ``reg_rdata`` is valid while ``reg_ack`` is high.
The host then lowers ``reg_req``, and ``reg_ack`` falls. A new request may
start once ``reg_ack`` is low. Outside resets, ``reg_ack`` rises within five
``cfg_clk`` cycles after ``reg_req`` rises, and falls at the first ``cfg_clk``
edge that samples ``reg_req`` low.

Registers live on ``core_clk``. Addresses are byte addresses, and only the
addresses below exist; an unaligned address such as 0x005 is not one of
them. A read of any other address returns zero, and a write
to it or to a read-only register is ignored. Unused bits read zero.

=======  ============  ====  ==========  ===============================================
address  name          type  reset       fields
=======  ============  ====  ==========  ===============================================
0x000    ID            RO    0x464D4501  block identifier
0x004    CONFIG        RW    0x000004CC  ratio 7:0, rounds 15:8
0x008    THRESHOLD     RW    0x00000030  inlier threshold 11:0, pixels times 16
0x00C    SEED          RW    0x00000001  LFSR seed 31:0
0x010    STATUS        RO    0           frames done 15:0, last code 19:16, busy 20
0x014    MATCH_CYCLES  RO    0           cycles of the last forward match direction
0x018    ROUND_CYCLES  RO    0           cycles between the starts of the last two rounds
=======  ============  ====  ==========  ===============================================

CONFIG, THRESHOLD and SEED are read when a frame is taken for processing, so
a write takes effect from the next frame taken. A frame is taken at the
later of the second ``core_clk`` edge after its last beat and the first edge
after the previous result's tenth word is accepted, and not before the 15
settling cycles that follow a core reset. A write lands at a ``core_clk``
edge between the rise of ``reg_req`` and the rise of ``reg_ack``. A write
that lands at the edge where a frame is taken either applies to the frame or
to the one after it; the order is free.

STATUS counts results handed to homography-out (their tenth word accepted)
and holds the code of the last one. Its busy bit is 1 from a frame's first
beat until its result's tenth word is accepted.

MATCH_CYCLES counts from the first stream word of a forward direction to the
last result written. For ``P`` passes it reads ``256 x P`` plus 54 to 59
(310 for one pass, 4,155 for sixteen). ROUND_CYCLES counts from the first
sample word of a round to that of the next round of the same frame. For
``c`` correspondences it reads ``4c + 336`` plus the cycles of the draws
that the sampler discards (2,384 at ``c`` = 512). A frame of one round
leaves it unchanged. A read that meets an update returns the value before or
after it.

Resets
------

The tests drive each reset pin so that it changes just after a rising edge
of its clock. Counting the clock's rising edges after the pin falls:

* at edges 1 and 2 the port still works as before;
* from edge 3 until edge 2 after the pin rises, the domain is in reset:
  ``desc_ready`` and ``homography_valid`` (core) or ``reg_ack`` (cfg) are
  low, and no transfer happens;
* from edge 3 after the pin rises, transfers may happen again.

The minimum lengths are 8 ``core_clk`` cycles for ``core_rst_n`` and 4
``cfg_clk`` cycles for ``cfg_rst_n``. What a reset of one domain alone does
is specified in ``plan.rst`` (Clocking and reset). A register access whose
``reg_ack`` rises before the core domain enters reset counts as done before
the reset: its read data is from before the reset, and the reset clears its
write. One whose ``reg_ack`` rises within three ``cfg_clk`` edges after that
may count either way. A later ``reg_ack`` belongs to the repeated access,
which is made after the reset ends against the reset values, so its read
data is the reset value and its write lands on a freshly reset register.
After a core reset the core side answers no request for 15 cycles, so that a
stale acknowledge cannot meet new read data. The pixel bus has no reset.

Pixel bus
---------

``pixel_out`` at the sampling edge ``k+3`` equals ``pixel_in`` at the
sampling edge ``k``, valid and data alike, whatever the resets do.

Tile ports
----------

``furlong_tile`` is used only inside ``furlong``. Its words are specified in
``plan.rst`` (Tile interface).

=================  =====  ====================  ==========================================
port               dir    width                 use
=================  =====  ====================  ==========================================
core_clk           in     1                     core clock
core_rst_n         in     1                     synchronous reset from the top's pipeline
tile_index         in     4                     the tile's number, tied at the top
stream_in_header   in     16                    stream word from the upstream neighbour
stream_in_data     in     512
stream_in_query    in     16 x QUERY_LANES      query field
stream_out_header  out    16                    stream word to the downstream neighbour
stream_out_data    out    512
stream_out_query   out    16 x QUERY_LANES
result_in_header   in     10                    result word from the upstream neighbour
result_in_data     in     32
result_out_header  out    10                    result word toward the band
result_out_data    out    32
scan_en            in     1
scan_in            in     4
scan_out           out    4
=================  =====  ====================  ==========================================

Every tile port is registered inside the tile.
