Cache reset: the pixel port's bound
===================================

The interface specification said that after a cache reset the pixel port
opens at most 546 cycles after the last beat of the last accepted tile. That
figure was the largest time seen in earlier bench runs, not a bound. A glyph
hit's message is one data beat, and when its bar inserts are dropped the bar
index invalidates every set they touched after that beat, four cycles a set.
The clear of the indexes starts only then, so the time grows with the number
of sets and can exceed 546 cycles once a glyph hit touches more than 69.

Derivation
----------

The bound was derived by reading ``cce_bar_index.sv`` (section Drop, sweep
and clear), ``cce_pixel_in.sv`` and ``cce_stream_packer.sv``. Edges are
counted from the edge ``T`` at which ``decide_valid`` rises for the last
accepted tile, and ``n`` is the number of index sets that its dropped inserts
touched.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - scrub, one set every four cycles, then the sweep of four sets
     - index idle after ``T + 18 + 4n``
   * - drain seen, clear state, ``clear_start``
     - ``T + 20 + 4n``
   * - 256-row clear, ``clear_done``, port ready
     - ready rises after ``T + 278 + 4n``
   * - last beat of a glyph hit (descriptor and one data beat)
     - ``T + 8`` at the earliest
   * - last beat of any other message (four header chunks, then the layer)
     - ``T + 11`` at the earliest

A glyph has ``W * H <= 1024``, so at most 64 bars, each a bar insert and a
short-bar insert, and ``n <= 128``. Any other tile has at most 128 bars in two
bands, and ``n <= 256``, the number of sets. The largest time after the last
beat is therefore 278 + 512 - 8 = 782 cycles for a glyph hit and
278 + 1,024 - 11 = 1,291 cycles for any other message. A committed tile has
no scrub, and its index is idle after ``T + 17``. A stalled sink only moves
the last beat later, and the port then opens 260 cycles after it. A write
that arrives on an idle slice opens the port 260 cycles after the write's
edge. Revisions 2 and 3 and the derivative change the bar index and the
packer only in their clocking and macros, and the pixel input not at all, so
the same edges hold. This was read in their patches, not simulated.

The 1,291 figure takes the shortest message pipeline for a tile that touches
256 sets and does not count the bytes that 128 distinct bars need in the
residual or subcodec layer. The true worst case may therefore lie a little
below it.

Check
-----

A bind module, not committed, printed the edge of each decision, the sets
scrubbed, the edge at which the bar index went idle, each last beat and each
rise of the port's ready. Verilator 5.046 ran it with the bench's ``glyph``
and ``bars`` runs on the released RTL, and with ``glyph``, ``bars``, ``axil``
and ``reset_core`` on the RTL with ``eco/port/rtl.patch``. Every run passed.

.. list-table::
   :header-rows: 1

   * - figure
     - derived
     - measured
   * - index idle after the decision
     - ``T + 18 + 4n`` for a drop, ``T + 17`` for a commit
     - 8,486 of 8,487 decisions as derived, ``n`` from 0 to 107. The other
       was cut by a core reset in ``reset_core``.
   * - last beat of a glyph hit
     - ``T + 8``
     - ``T + 8`` for all 85 hits of ``glyph`` and ``bars``, on both RTLs
   * - last beat of another message
     - ``T + 11`` or later
     - ``T + 12`` at the earliest
   * - port ready after the last beat, sink stalled (``axil``)
     - 260
     - 260

Not run: none of these runs has a cache reset right after a dropped tile,
and none reaches either bound. The simulator did not run the probe. Decisions were
paired with last beats only in ``glyph`` and ``bars``, since the core resets
in ``axil`` and ``reset_core`` drop messages and break the order.
