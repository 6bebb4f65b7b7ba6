Himachal-CCE interface
======================

``cce_slice`` encodes tiles of BGRX pixels into ClearCodec messages. You send
a tile on the pixel input, one pixel per cycle, and the slice sends one
message for it on the encoded stream, in tile order. The register port on the
divided clock gives you configuration and status. This document specifies
what you see at the ports and registers, fully enough to verify the slice
from it. The plan (``doc/plan.rst``) covers floorplan, clocks and budgets.

Three revisions of the RTL exist. Revision 1 is the released design. Revision
2 is the same design with one more register, ``GLYPH_CONTROL``, which lets the
host turn glyph caching off, and a new ``ID``. Its RTL is made from revision 1
by the patches in ``eco/rev2``. Revision 3 has the function of revision 2 and
changes only the clocking inside the slice, with a clock gate on each memory
and on some register groups to save power. Its RTL is made from that of revision 2 by the
patches in ``eco/rev3``. Everything below holds for every revision unless a
rule names one of them, and a rule that names revision 2 holds for revision
3 too.

Revision 3 must give the same encoded-stream beats and the same register
port responses as revision 2 on the same clock edges, for the same inputs
from the same reset. Only the value that a read of ``ID`` returns differs.

Ports
-----

Every signal is on ``core_clk`` except the register group, which is on
``axil_aclk``. Inputs are sampled and outputs change on the rising edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 1,066.5 MHz (0.9376 ns)
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low
   * - ``axil_aresetn``
     - in
     - 1
     - register port reset, active low
   * - ``axil_aclk``
     - out
     - 1
     - register port clock, ``core_clk`` divided by two
   * - ``s_axis_pix_tdata``
     - in
     - 32
     - pixel: B in [7:0], G in [15:8], R in [23:16], [31:24] ignored
   * - ``s_axis_pix_tuser``
     - in
     - 36
     - tile descriptor, read on the first pixel of each tile (below)
   * - ``s_axis_pix_tlast``
     - in
     - 1
     - last pixel of the tile
   * - ``s_axis_pix_tvalid``
     - in
     - 1
     - pixel valid
   * - ``s_axis_pix_tready``
     - out
     - 1
     - slice accepts the pixel
   * - ``m_axis_enc_tdata``
     - out
     - 64
     - message bytes, first byte in [7:0]
   * - ``m_axis_enc_tkeep``
     - out
     - 8
     - valid bytes of the beat
   * - ``m_axis_enc_tlast``
     - out
     - 1
     - last beat of a message
   * - ``m_axis_enc_tvalid``
     - out
     - 1
     - beat valid
   * - ``m_axis_enc_tready``
     - in
     - 1
     - sink accepts the beat
   * - ``s_axil_awaddr``
     - in
     - 12
     - write address (byte address)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - write byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - read address (byte address)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``scan_mode``
     - in
     - 1
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, 0 until the chains are stitched

The parameter ``NUM_BAR_ENGINES`` (2 to 7, default 6) sets the number of bar
engines. It changes the slice's size and speed, never a message.

Every output of the three interfaces comes from a register. The only gate
after those registers is the reset gating of the handshake outputs described
under Resets.

Pixel input
-----------

The pixel input is an AXI4-Stream slave. A tile is a rectangle of ``W`` x
``H`` pixels (1 to 64 each), sent in raster order, row by row from the top,
left to right in each row. The descriptor in ``s_axis_pix_tuser`` is read on
the tile's first pixel and ignored on the others.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - tile x position in pixels
   * - [23:12]
     - tile y position in pixels
   * - [29:24]
     - ``W - 1``
   * - [35:30]
     - ``H - 1``

A tile always ends after ``W * H`` pixels. ``s_axis_pix_tlast`` must be 1 on
that pixel and 0 on the others. If it is not, the slice still ends the tile
after ``W * H`` pixels. ``STATUS.FRAMING_ERROR`` is set at every pixel whose
``tlast`` is wrong, so a clear between an early ``tlast`` and a missing last
one is undone by the second. After a framing error the source and the slice
can be out of step, and only a core reset brings them back in step.

``s_axis_pix_tready`` is 0 while the core is in reset, while the indexes are
being cleared, while both tile buffers are taken, and between tiles while a
cache reset waits (below). The slice never deasserts it in the middle of a
tile except for a core reset.

Encoded stream
--------------

The encoded stream is an AXI4-Stream master. Each tile gives exactly one
message, and messages leave in the order the tiles arrived. A message is a
descriptor beat followed by the ClearCodec bytes, packed eight to a beat with
the first byte in [7:0]. ``m_axis_enc_tkeep`` is ``0xFF`` on every beat but
the last, which keeps the low ``n`` bytes (``n`` = 1 to 8).
``m_axis_enc_tlast`` marks the last beat. The slice holds ``tdata``,
``tkeep`` and ``tlast`` stable while ``tvalid`` is 1 and ``tready`` is 0.

.. list-table:: Descriptor beat
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - tile x
   * - [31:16]
     - tile y
   * - [39:32]
     - ``W``
   * - [47:40]
     - ``H``
   * - [63:48]
     - ClearCodec byte count of the message that follows

Latency
-------

With the input at full rate and the sink always ready, a tile's last beat
is accepted within 8,192 ``core_clk`` cycles of its first pixel, whatever
its content. The latency is the number of ``core_clk`` edges from the edge
that accepts the first pixel to the edge that accepts the last beat of its
message (their difference).

One case has an exact figure. A raw 64x64 tile (no glyph, no bar or short
bar hit, more than 64 colors) sent into an idle slice with six bar engines
and a sink that is always ready has a latency of 6,008. Its message is 1,541
beats, the descriptor and 12,315 ClearCodec bytes. With the first pixel
accepted at edge 480, the last pixel is accepted at edge 4,575 and the
descriptor beat at edge 4,946. Those 371 edges hold the last band's engine
reads and its 64 lookups, the layer choice, the header and the staging FIFO.
No beat is taken at edge 4,947, the first data beat is taken at 4,948 and
none at 4,949, and the other 1,539 beats follow back to back to the last at
edge 6,488. The latency is thus 4,095 + 371 + 1,542 = 6,008 edges, or 6,009
cycles when both end cycles are counted. A slice that takes more for this
case has lost throughput somewhere in that pipeline, even though it meets
the limit.

ClearCodec message
------------------

The slice emits the ClearCodec bitmap stream of the Remote Desktop Protocol
Graphics Pipeline Extension (section ClearCodec Bitmap Stream). Multi-byte
fields are little-endian, and a color is three bytes in the order blue,
green, red.

.. list-table:: Message fields, in order
   :header-rows: 1

   * - field
     - bytes
     - present
   * - ``glyphFlags``
     - 1
     - always
   * - ``seqNumber``
     - 1
     - always
   * - ``glyphIndex``
     - 2
     - when ``glyphFlags`` has ``GLYPH_INDEX``
   * - ``residualByteCount``
     - 4
     - unless ``glyphFlags`` has ``GLYPH_HIT``
   * - ``bandsByteCount``
     - 4
     - unless ``GLYPH_HIT``
   * - ``subcodecByteCount``
     - 4
     - unless ``GLYPH_HIT``
   * - residual layer, bands layer, subcodec layer
     - as counted
     - unless ``GLYPH_HIT``

``glyphFlags`` bits: ``GLYPH_INDEX`` (0x01), ``GLYPH_HIT`` (0x02),
``CACHE_RESET`` (0x04). ``seqNumber`` is 0 in the first message after a core
reset and goes up by one (modulo 256) with every message. ``CACHE_RESET`` is
set in the first message after a core reset and in the first message after a
cache reset.

Exactly one of the three layers is present in a message that is not a glyph
hit, and it covers the whole tile. The two other counts are 0.

Residual layer
   Runs of equal color over the tile in raster order. A run continues from
   the end of one row to the start of the next. A run of ``n`` pixels is its
   color (3 bytes) and a run length: one byte ``n`` if ``n < 255``, else
   ``0xFF`` and two bytes ``n``.

Bands layer
   The tile is cut into bands of 32 rows from the top, the last band holding
   the remaining ``H mod 32`` rows when that is not 0. Each band is
   ``xStart`` (0), ``xEnd`` (``W - 1``), ``yStart``, ``yEnd`` (2 bytes each,
   the band's first and last row in the tile) and the background color (3 bytes), followed by one
   vertical bar for each column, left to right. The background color is the
   band's top-left pixel. A bar is encoded as one of:

   ========================== ======== ======================================
   kind                       bytes    content
   ========================== ======== ======================================
   ``VBAR_CACHE_HIT``         2        ``0x8000 | slot`` (bar cache slot)
   ``SHORT_VBAR_CACHE_HIT``   3        ``0x4000 | slot`` (short-bar slot),
                                       then ``yOn``
   ``SHORT_VBAR_CACHE_MISS``  2 + 3c   ``yOn | yOff << 8``, then the ``c =
                                       yOff - yOn`` pixels from row ``yOn``
   ========================== ======== ======================================

   ``yOn`` is the first row of the bar (counted from the band's top) whose
   pixel differs from the background, and ``yOff`` is one past the last such
   row. A bar with no such row has ``yOn = yOff = 0``. The pixels between
   ``yOn`` and ``yOff`` form the bar's short bar.

Subcodec layer
   One subcodec covering the tile: ``xStart`` (0), ``yStart`` (0), width,
   height (2 bytes each), ``bitmapDataByteCount`` (4), ``subCodecId`` (1),
   then the bitmap data. ``subCodecId`` 2 (RLEX) is used when the tile has
   at most 64 colors and its RLEX data is no longer than the uncompressed
   data, else ``subCodecId`` 0 (uncompressed, 3 bytes a pixel in raster
   order). RLEX data is the palette count (1 byte), the palette (3 bytes a
   color, colors in order of first appearance in raster order) and one
   segment for each run of equal color in raster order. A segment for a run
   of ``n`` pixels with palette index ``i`` is the byte ``i`` (stop index
   ``i``, suite depth 0) and the run-length factor ``n - 1``: one byte if
   ``n - 1 < 255``, else ``0xFF`` and two bytes.

Encoding rules
--------------

The slice chooses a tile's message by these rules. The reference model
(``model/cce_model.py``) implements them and is the expected output of every
test.

Signatures
   A signature is a 64-bit CRC. The register starts at all ones. Each 24-bit
   word (a pixel's ``{R, G, B}``, bit 23 first) is shifted in MSB first: for
   each bit, the feedback is the register's bit 63 XOR the data bit, the
   register shifts left by one, and it is XORed with ``0x42F0E1EBA9EA3693``
   when the feedback is 1. A 24-bit length word is shifted in the same way
   after the pixels.

   ================= =============================== ====================
   signature         pixels                          length word
   ================= =============================== ====================
   glyph ``G``       the tile in raster order        ``(W-1) << 6 | (H-1)``
   bar ``F``         the column of the band, top     bar height
                     down
   short bar ``S``   the short bar, top down         ``yOff - yOn``
   ================= =============================== ====================

Glyphs
   A tile with ``W * H <= 1024`` is a glyph, unless it is taken with
   ``GLYPH_OFF`` set (revision 2, see Glyph control). Its glyph index set is
   ``(G[9:0] * 1000) >> 10`` (0 to 999) and its tag is ``G[40:10]``. If a
   valid way of the set holds the tag (the lowest such way), the message is
   a glyph hit with ``glyphIndex = 4 * set + way``. Otherwise the tag is
   written to the lowest invalid way, or, with all four valid, to the way
   that the glyph replacement counter names, which then goes up by one
   (modulo 4). The message has ``GLYPH_INDEX`` with ``glyphIndex = 4 * set +
   way`` and a composite payload. Glyph slots 4,000 to 4,095 are never used.
   The glyph index is updated at the end of the tile, in tile order.

Bars
   Bars are looked up in message order (band, then column). The bar index has
   256 sets of four 64-bit entries, each a valid bit, a 16-bit stamp and a
   47-bit tag. Its set is ``F[7:0]`` and its tag ``F[54:8]``. The short-bar
   index is alike with a 15-bit stamp and a 48-bit tag, set ``S[7:0]`` and
   tag ``S[55:8]``. The bar cursor ``v`` and short-bar cursor ``s`` count the
   inserts that the client has made (16 and 15 bits). An entry's age is the
   cursor minus its stamp, modulo the stamp's range. An entry can hit only
   while its age is 1 to 32,768 (bar) or 1 to 16,384 (short bar), that is,
   while the client slot it names still holds its bar. The slot is the stamp
   modulo 32,768 (bar) or 16,384 (short bar).

   For each bar in message order:

   1. If a bar entry that can hit holds ``F``'s tag (lowest way), the bar is
      ``VBAR_CACHE_HIT`` with that slot.
   2. Else, if a short-bar entry that can hit holds ``S``'s tag, the bar is
      ``SHORT_VBAR_CACHE_HIT`` with that slot. ``F`` is inserted in the bar
      index with stamp ``v``, and ``v`` goes up by one.
   3. Else the bar is ``SHORT_VBAR_CACHE_MISS``. ``S`` is inserted in the
      short-bar index with stamp ``s``, ``s`` goes up by one, then ``F`` is
      inserted in the bar index with stamp ``v`` and ``v`` goes up by one.

   An insert takes the lowest way of the set that is invalid or cannot hit,
   else the way that the index's replacement counter names, which then goes
   up by one (modulo 4). A later bar of the same tile sees every earlier
   insert of that tile, so equal bars in one tile give one miss and then
   hits.

Layer choice
   The residual byte count ``R``, the bands byte count ``B`` and the
   subcodec byte count ``S`` (header included) are computed for the whole
   tile, and the smallest is sent. A tie goes to the residual layer, then
   the bands layer. A glyph hit sends none.

Drop and commit
   The bar lookups of a tile are speculative. If its bands layer is sent, its
   inserts and cursor moves stand. If it is not (a glyph hit, or another
   layer is smaller), every entry that the tile inserted is invalidated, the
   cursors return to their values before the tile, and the entries that its
   inserts replaced stay lost. The replacement counters keep their new
   values. Either way this is settled before the next tile's first lookup.

Expiry sweep
   After each tile's commit or drop, four sets of each bar index (a pointer
   that wraps after 256) are swept, and every entry that cannot hit is
   invalidated. A pass over all sets takes 64 tiles and at most 8,192
   inserts, so an entry is invalidated before its age wraps past the
   stamp's range and could seem young again. The sweep changes no message,
   since an entry that cannot hit is also a free way for an insert.

The false-hit probability is four times ``2^-t`` per lookup for a ``t``-bit
tag: ``1.9e-9`` for glyphs (31 bits), ``2.8e-14`` for bars (47) and
``1.4e-14`` for short bars (48). At full-screen load (489,600 glyph lookups
and 15.7 million bar lookups a second) that is one wrong glyph about every
18 minutes and one wrong bar about every 26 days. The glyph figure is bounded
by the 32-bit entry. Deriving the glyph slot from set and way, rather than
storing it, gives the whole entry to the tag.

Registers
---------

The register port is an AXI4-Lite slave on ``axil_aclk`` with 12-bit byte
addresses. Address bits [1:0] are ignored. An address not in the table
answers SLVERR, with read data 0, and a write there changes nothing. In
revision 1 that includes 0x01C, so the first unmapped address is 0x01C in
revision 1 and 0x020 in revisions 2 and 3. A write to a read-only register
(``ID``, ``CONFIG``, ``MESSAGE_COUNT``, ``GLYPH_HIT_COUNT``) answers OKAY and
changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4343_4501 (revision 1), 0x4343_4502 (revision 2), 0x4343_4503
       (revision 3)
     - identification, ``ID[7:0]`` gives the revision
   * - 0x004
     - ``CONFIG``
     - RO
     - see content
     - [3:0] ``NUM_BAR_ENGINES``, [15:8] band height (32)
   * - 0x008
     - ``CONTROL``
     - RW
     - 0
     - [0] ``CACHE_RESET``: write 1 to request; reads 1 until the reset is
       done. Writing 0 does nothing.
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``FRAMING_ERROR`` (write 1 to clear), [1] ``IDLE``: 0 from the
       edge that accepts a tile's first pixel until its message's last beat
       is taken, and while a reset, the index clear or a cache reset is in
       progress
   * - 0x010
     - ``MESSAGE_COUNT``
     - RO
     - 0
     - messages whose last beat has been sent, modulo 2^32
   * - 0x014
     - ``GLYPH_HIT_COUNT``
     - RO
     - 0
     - glyph hit messages encoded (counted when the tile's layer is
       chosen), modulo 2^32
   * - 0x018
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits with byte strobes, no effect
   * - 0x01C
     - ``GLYPH_CONTROL``
     - RW, revisions 2 and 3
     - 0
     - [0] ``GLYPH_OFF``: 1 turns glyph caching off for later tiles (see
       Glyph control)

Bits that the table does not name read 0 and ignore writes.

``CONTROL``, ``STATUS``, ``GLYPH_CONTROL`` and the counters live in the core
domain and are reset by ``core_rst_n``. ``SCRATCH`` and the slave's own state
are reset by ``axil_aresetn``. Byte strobes apply to ``SCRATCH``.
``CONTROL``, ``STATUS`` and ``GLYPH_CONTROL`` act on a write only if
``wstrb[0]`` is 1, and ``GLYPH_CONTROL`` then takes ``wdata[0]``.

Handshakes
   ``awready``, ``wready`` and ``arready`` are 1 while the slave is idle on
   that channel and neither reset is in progress. The slave holds one write address and one write data. At
   the clock edge after it holds both, it performs the write and raises
   ``bvalid``. ``awready`` and ``wready`` return to 1 after the write
   response is taken. A read is answered at the edge after its address is
   accepted, and ``arready`` returns to 1 after the read data is taken. A
   channel thus takes at most one transfer every two cycles.

Requests that meet
   ==================================== =====================================
   case                                 outcome
   ==================================== =====================================
   AW and AR accepted in one cycle      Both are served. The read returns
                                        the register's value before the
                                        write.
   read accepted at the edge where a    The read returns the value before
   write to its address is performed    the write.
   read accepted after that edge        The read returns the new value.
   ``CACHE_RESET`` written during a     The tile in progress is completed;
   tile                                 see Cache reset.
   ``SCRATCH`` written during traffic   No effect on traffic.
   ``FRAMING_ERROR`` cleared in the     The error is set again (the set
   cycle an error is found              wins).
   ``GLYPH_OFF`` written while tiles    Each tile keeps the value of the
   arrive (revision 2)                  edge that accepts its first pixel
                                        (see Glyph control).
   ``CACHE_RESET`` requested with       ``GLYPH_OFF`` keeps its value, and
   ``GLYPH_OFF`` at 1 (revision 2)      tiles after the reset are encoded
                                        without glyph caching.
   ``GLYPH_CONTROL`` written while a    The cache reset goes on as
   cache reset waits (revision 2)       requested. No write to
                                        ``GLYPH_CONTROL`` requests one.
   ==================================== =====================================

Glyph control
-------------

In revision 2 the host can turn glyph caching off, for example for a client
that cannot accept the false-hit rate given under Encoding rules. While
``GLYPH_CONTROL.GLYPH_OFF`` is 1, a tile of at most 1,024 pixels is encoded
as a larger tile is. There is no glyph lookup and no insert, the message
carries neither ``GLYPH_INDEX`` nor ``GLYPH_HIT`` and has no ``glyphIndex``
field, and its layers are chosen by the layer rule. The glyph index, its
replacement counter and ``GLYPH_HIT_COUNT`` do not change. Once
``GLYPH_OFF`` returns to 0, a glyph hits only if the index held it before,
so a glyph first sent while it was 1 misses and is inserted.

A tile keeps the ``GLYPH_OFF`` value of the clock edge that accepts its
first pixel. Every tile whose first pixel is accepted at or before the edge
where the write's ``bvalid`` rises is encoded with the old value, and every
later tile with the new one, as for a cache reset. A write does not stall
the pixel input.

.. list-table::
   :header-rows: 1

   * - first pixel accepted
     - value used
   * - one edge before the edge where ``bvalid`` rises
     - old
   * - at the edge where ``bvalid`` rises
     - old
   * - one edge after it
     - new

Reads follow the rules of Requests that meet, so a read accepted at the edge
where the write is performed returns the old value. ``GLYPH_OFF`` has its
own address, so that a cache reset never changes it and setting it never
requests a cache reset. ``core_rst_n`` clears it. ``axil_aresetn`` alone does
not, and a write cut by ``axil_aresetn`` either took effect at its write edge
or not at all.

Cache reset
-----------

Writing 1 to ``CONTROL.CACHE_RESET`` empties the slice's indexes and the
client's bar cursors. Every tile whose first pixel is accepted at or before
the clock edge where the write's ``bvalid`` rises is encoded with the old
cache state, and every later tile after the reset. From that edge the pixel
port accepts no first pixel of a new tile, but it completes a tile in
progress. Once every accepted tile has been sent and its bar inserts have
been kept or dropped, the three indexes are cleared (256 cycles), the cursors
and the replacement counters return to 0, ``CONTROL.CACHE_RESET`` reads 0,
the pixel port opens (at most 1,291 cycles after the last beat of the last
accepted tile, or after the write if that is later), and the next message
carries ``CACHE_RESET``. A lookup in flight when the write arrives completes
normally, because the clear waits for the drain. A cache reset requested
while the indexes are being cleared after a core reset ends with that clear.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - survives
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - every core register: tile buffers' owners, engines, cursors,
       counters, ``CONTROL``, ``STATUS``, ``GLYPH_CONTROL`` (revision 2);
       then the indexes (256 cycles)
     - the register port's state and ``SCRATCH``, frozen
   * - ``axil_aresetn`` alone
     - 16 ``core_clk`` cycles
     - the register port's state and ``SCRATCH``
     - every core register (``GLYPH_CONTROL`` included) and all traffic
   * - both
     - 16 ``core_clk`` cycles
     - everything
     -
   * - both, first after power-up
     - 20 ``core_clk`` cycles together, then ``axil_aresetn`` 19 cycles
       more
     - everything
     -

``core_rst_n`` is asserted asynchronously. At once ``s_axis_pix_tready``,
``m_axis_enc_tvalid``, ``awready``, ``wready`` and ``arready`` fall, so no
transfer is taken from that point, and a write whose address and data the
register port holds is not performed. A tile in progress and a message in
flight are lost. The core registers reset at the next ``core_clk`` edges,
and the reset is released through a two-stage synchronizer. The divider
sees the reset through its own synchronizer of both edges, so ``axil_aclk``
stops low only after a whole pulse, within four ``core_clk`` cycles, and
restarts after the release. The register port and its master, which runs on
``axil_aclk``, freeze together. Until the core reset's synchronizer has
released the core, the ready signals stay 0 and a held write waits, so a
transfer presented during the reset is taken once after it and no transfer
is accepted, lost or cut. After the release the indexes are cleared
(256 cycles) before ``s_axis_pix_tready`` can rise. The first message then
has ``seqNumber`` 0 and ``CACHE_RESET``.

``axil_aresetn`` is asserted asynchronously. At once ``awready``, ``wready``
and ``arready``, ``bvalid`` and ``rvalid`` fall. The divider keeps running
while ``axil_aresetn`` is low, even during a core reset, so the register port
and its master see clock edges in reset. The release goes through a
two-stage synchronizer on ``axil_aclk``. A transfer in flight is lost, and a
core-side action it requested either happened at its write edge or not at
all. The minimum length gives eight ``axil_aclk`` edges.

After power-up the divider's reset synchronizers hold unknown values for two
cycles and can stop the divider for those cycles, and the divider's toggle
has no known phase while both pins are low. The toggle is cleared for one
cycle when the core reset's release has passed its synchronizer, three
``core_clk`` cycles after ``core_rst_n`` rises, and ``axil_aclk`` runs with
a known phase from then on. The first reset after power-up must therefore
hold both pins low together for 20 ``core_clk`` cycles, release
``core_rst_n`` first, and hold ``axil_aresetn`` low for at least 19 more
``core_clk`` cycles. The register port and its master then see at least
eight ``axil_aclk`` edges of known phase in their reset, and every register
that has a reset value is known when the sequence ends. Later resets may
release both pins together, since the divider then runs from a known phase.

The first access after a reset can start in the first cycle after it ends.
Until the synchronizer has released the domain, the ready signals stay 0 and
the access waits.

Test mode
---------

In functional operation ``scan_mode`` and ``scan_en`` are 0. With
``scan_mode`` at 1 the reset synchronizers are bypassed (each domain's reset
follows its pin), the divider gate is held open so ``axil_aclk`` follows
``core_clk``, and with ``scan_en`` at 1 every clock gate is open and the
chains shift at up to 100 MHz.
