Design review
=============

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through it. A second reading of the plan against the
requirements followed, and the specification was reviewed again while it was
written. Every finding below was fixed in the plan or the specification. The
last column names the test or run that covers it. Bench runs are named by
their ``+test=`` value (``tb/README.rst``), the protocol models by their file
under ``model/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A glyph tile whose bars all miss moves the bar cursor by its bar count,
       but the message is a glyph hit and the client's cursor stays. Every
       later bar hit names the wrong slot. A tile whose bands lose to another
       layer drifts the same way.
     - high
     - Lookups are speculative. The tile's inserts stand only if its bands
       are sent; otherwise they are invalidated and the cursors restored.
     - ``cache_msg.m``; run ``bars`` (glyph-hit tile with missing bars, then
       hits)
   * - DR-2
     - Slots handed out in grant order: a later tile's miss takes slot
       ``c`` before an earlier tile's miss takes ``c+1``, while the client
       stores them the other way round.
     - high
     - Lookups are made in message order (tile, band, column), one tile at a
       time, and a tile's lookups start only after the previous tile's commit
       or drop.
     - ``lookup_pipe.m``; run ``bars`` (repeated bars across tiles and
       engines)
   * - DR-3
     - A glyph entry outlives the reuse of its slot 4,000 inserts later and
       hits on the new glyph. Index contents also survive a core reset.
     - high
     - The glyph slot is derived from set and way, so an entry and its slot
       are replaced together. All indexes are cleared after a core or cache
       reset, and the next message carries ``CACHE_RESET``.
     - run ``glyph`` (over 4,000 inserts, then early glyphs again); runs
       ``reset_core`` and ``axil``
   * - DR-4
     - 32-bit bar entries leave 17-bit tags: about 480 wrong bars a second at
       full-screen load.
     - high
     - 64-bit bar entries with 47-bit (bar) and 48-bit (short bar) tags; the
       rates are stated in the interface specification.
     - the specification's derivation; run ``bars`` (two bars of one set)
   * - DR-5
     - The composite header needs every layer's length before the residual
       data, and a 4 KB staging FIFO cannot hold a 4,400-byte residual layer.
     - medium
     - Two passes: analysis ends with every layer's byte count, emission then
       reads the tile buffer.
     - run ``palette`` (residual layer over 4 KB); ``workload`` latency
   * - DR-6
     - A bar pace taken from the frame rate misses the 8,192-cycle latency.
     - high
     - The engine and lookup rates are derived from the latency in the plan
       (section Throughput and latency).
     - run ``workload`` (``tile_latency_cycles``)
   * - DR-7
     - Gated and divided registers never see the synchronous reset, so ready
       and valid outputs are unknown after power-up.
     - high
     - Every clock gate's enable includes its domain's reset, and the divider
       runs while ``axil_aresetn`` is low.
     - four-state simulation after reset; reset runs from a random start
   * - DR-8
     - A core reset that also reset the register port would lose a write
       response in flight.
     - high
     - ``core_rst_n`` does not reset the register port; it stops the divided
       clock, so the port and its master freeze and resume together.
     - run ``reset_core`` (reset in each cycle of a write and a read)
   * - DR-9
     - A clock gate's delay spends most of the 60 ps skew limit, and LVT
       repeaters give 350 to 455 ps of insertion against 380 ps.
     - high
     - SLVT clock buffers, a trunk on M6 and M7, gates at tree taps with the
       ungated taps padded, the divider tapped above the leaves.
     - the skew and insertion script on every routed run
   * - DR-10
     - The IR budget is neither derived nor checkable when every top strap is
       fed.
     - high
     - The plan states the feed points and the drop estimate, and sign-off
       gets exactly those points.
     - sign-off ``ir`` at SS with the stated feed points
   * - DR-11
     - A combinational path from an AXI4-Lite input to an output cannot meet
       940 ps in and 940 ps out in one 1,875 ps cycle.
     - medium
     - Every output of the three interfaces comes from a register.
     - sign-off timing in ``func`` at SS

Second review
-------------

These cases were found by reading the plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-12
     - A cache reset in mid-traffic clears the indexes while an earlier
       message's inserts are still to be committed, so the slice's cursor and
       the client's part.
     - high
     - The pixel port closes after the tile in progress, every accepted tile
       is sent and committed, and only then are the indexes cleared and the
       flag set.
     - run ``axil`` (cache reset written during a tile); ``cache_msg.m``
   * - DR-13
     - A glyph entry that stores its slot and lap bits keeps at most 19 tag
       bits, about 3.7 wrong glyphs a second at full-screen load.
     - high
     - The glyph slot is ``4 * set + way``, so the entry is a valid bit and a
       31-bit tag (one wrong glyph about every 18 minutes).
     - the specification's derivation; run ``glyph``
   * - DR-14
     - Lap bits wrap, so an old entry in a set with no inserts looks current
       again after enough inserts elsewhere.
     - high
     - Glyph entries have no lap bits (DR-13). Bar entries are judged by age
       against the cursor, and a sweep invalidates every entry that cannot
       hit before its stamp can wrap.
     - run ``lap`` (both cursors lap, then old bars are sent again);
       ``lookup_pipe.m`` (age never wraps)
   * - DR-15
     - A bar hit names a slot that an earlier, uncommitted tile will
       overwrite when its message is sent.
     - high
     - A tile's lookups start only after the previous tile is committed or
       dropped, and the age test uses the cursor including the current
       tile's earlier inserts.
     - ``lookup_pipe.m``; run ``bars``
   * - DR-16
     - An asynchronous core reset reaching the divider can cut an
       ``axil_aclk`` pulse short.
     - high
     - The divider sees both edges of ``core_rst_n`` through a synchronizer
       on ``core_clk``, so it stops only after a whole pulse.
     - run ``reset_core``; sign-off timing of the divider
   * - DR-17
     - With both resets low at power-up the divided clock is stopped, so the
       register port's synchronous reset never acts and ``rvalid`` may start
       at 1.
     - high
     - The divider runs while ``axil_aresetn`` is low and stops only for a
       core reset alone.
     - run ``reset_both``; four-state simulation after reset

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - Engines finish column groups out of order. If a lookup could see an
       insert made by a later column, it would hit a slot that the client
       fills only afterwards.
     - high
     - A sequencer accepts lookups strictly in message order, whichever
       engine is ready first.
     - ``lookup_pipe.m``; run ``bars`` (equal bars in one tile)
   * - DR-19
     - One result table serves emission and the next tile's lookups. Lookups
       of tile N+1 could overwrite results of tile N still being emitted.
     - high
     - Tile N+1's first lookup waits for the release of tile N's results.
     - ``lookup_pipe.m``; run ``workload``
   * - DR-20
     - An RLEX layer emitted at one palette look-up a cycle takes 4,096
       cycles for a 64x64 tile and breaks the 8,192-cycle latency.
     - medium
     - Each pixel's palette index is stored in its unused fourth byte in the
       tile buffer, so emission reads four indexes a cycle.
     - run ``workload`` (64-color tiles)
   * - DR-21
     - The register port's write signal lasts two core cycles. If the core
       acted in the first, a read accepted at the write edge would return the
       new value of ``CONTROL``.
     - low
     - The core acts on register writes only in the core cycle that ends at
       the ``axil_aclk`` edge.
     - run ``axil``
   * - DR-22
     - A synchronous reset takes effect at the next clock edge, so a
       handshake could still complete at that edge while the logic behind it
       resets.
     - medium
     - The handshake outputs are gated by the asynchronously asserted
       synchronizer output.
     - runs ``reset_core``, ``reset_axil`` and ``reset_both``
   * - DR-23
     - The test-mode reset bypass written as a select lets synthesis merge
       the reset pin into the reset logic of the registers, so in function
       mode the raw pin reaches 774 registers without a synchronizer.
     - high
     - Each bypass is one kit cell behind the wrapper ``cce_reset_select``,
       whose pin term case analysis cuts.
     - sign-off ``crossings`` (``runs/signoff_first.rst``)
   * - DR-24
     - With feed points 30 um apart on a mesh of M8 and M9 straps 30 um
       apart, each point's current spreads into one 1.6 um strap, and the
       drop reaches 5.4% at SS against 3%.
     - high
     - The M8 and M9 straps stand 10 um apart.
     - sign-off ``ir`` (``runs/signoff_first.rst``)
   * - DR-25
     - After power-up the divider's reset synchronizers hold unknown values
       and can stop the divider for two cycles, so a 16-cycle first reset
       gives seven ``axil_aclk`` edges instead of eight.
     - low
     - The specification asks 20 cycles for the first reset after power-up.
     - sign-off ``gatesim`` from random start states
       (``runs/signoff_pass.rst``)

Closure at the planned size
---------------------------

These cases were found by reading the first full pass (README, plan, run
records, constraints, floorplan scripts, layout picture and sign-off
excerpts) against the requirements, without running the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-26
     - The size table counted every placed instance, tap cells included,
       so five engines looked nearest 82,000 while sign-off counts 76,239
       placed cells, 7% under.
     - medium
     - ``NUM_BAR_ENGINES`` is 6, set by sign-off's count on routed layouts
       at two to seven engines (81,715 at six). The size table gives both
       counts.
     - ``runs/size_study.rst``; sign-off ``placement``
   * - DR-27
     - The plan claimed that the engine count sets only the size, but no
       run measured the content that loads the engines and the bar indexes
       most, and the latency figure was taken over mostly raw tiles.
     - medium
     - The full-rate runs include bands in which every bar misses and is
       inserted, 64-color tiles with the shortest runs and raw tiles, and
       the plan gives their latency at two to seven engines.
     - run ``latency``; sign-off ``bench`` (``bench_max_tile_latency_cycles``)
   * - DR-28
     - With both resets low from power-up the divider toggle has no known
       value, so four-state runs stop at power-up and the register port's
       master sees an unknown clock in its reset.
     - medium
     - No clock can leave the unknown state while both pins are held, and a
       clear then would stop the clock that DR-17 needs. The specification
       now releases ``core_rst_n`` first at power-up and holds
       ``axil_aresetn`` 19 cycles longer, after the toggle's clear at the
       core reset's release.
     - ``make four-state``; every run in the simulator
   * - DR-29
     - ``core_clk`` skew reached 51.7 ps at SS against the 60 ps limit and
       the plan's aim of 40 ps, and a sixth engine adds sinks in the far
       half.
     - medium
     - After the tree is built, the clock stage routes globally and resizes
       the head buffer of each branch whose leaves sit more than 6 ps off
       the median, judged at SS and FF: 32.5 ps at SS.
     - ``scripts/clock_report.tcl`` (``runs/closure_six.rst``)
   * - DR-30
     - A bar engine whose group end is stuck at 1 delays every engine read
       (6,019 to 6,263 cycles on the workload), and no test sees it, since
       the specification gave only the 8,192-cycle limit.
     - medium
     - The specification gives 6,008 cycles for a raw 64x64 tile into an
       idle slice with six engines, and the ``latency`` run checks it
       (6,217 with the tile writer writing every pixel alone).
     - run ``latency``; sign-off ``mutants``
   * - DR-31
     - Sign-off's ``faults`` group had no planted fault, so no run showed
       that the directed tests of the review's cases can fail.
     - medium
     - Fifteen ``deliberate test bug`` patches in ``tests/faults/``, one for
       each review case with a directed test and a plausible error.
     - sign-off ``faults``
   * - DR-32
     - The routed picture shows the logic crowded between the tile buffers
       and the bar indexes while the east quarter and the tile buffer
       channels stay nearly empty.
     - low
     - None needed: at six engines the crowding costs no slack, hold
       buffers or routing, and a 55% density target lost 42 ps of setup.
       The zones and stacks stay, and the plan says why.
     - ``runs/closure_six.rst``

Revision 2 and the spare base
-----------------------------

The first five cases were found by reading the plan of revision 2 and its
spare cells against the requirements, the released specification and the
register port and glyph matcher RTL, before any of it was built. DR-38 and
DR-39 came from the runs that built it, and DR-40 and DR-41 from a reading
of the plan's spare-flop clock buffers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-33
     - The slice idles, so the glyph matcher's clock gate is closed, and the
       host writes ``GLYPH_OFF`` = 1. A register flop on the matcher's gated
       leaf sees no edge in the write's cycle, the write answers OKAY and
       glyph-sized tiles are still looked up.
     - high
     - Spare flops are clocked only from ungated ``core_clk`` leaves, and
       each flop's leaf is recorded. The RTL clocks the tile's copy from the
       free clock.
     - run ``glyph_control`` (a write while the slice idles with its gates
       closed, then glyph-sized tiles); ``make spare-check`` (leaves)
   * - DR-34
     - A 30 um grid of about 35 clusters puts no cluster in at least one of
       the four macro channels at any offset. At an offset of 1.5 um a cell
       of the glyph channel lies 46 um from the nearest cluster.
     - medium
     - A column of clusters down each channel at most 50 um apart, then a
       grid over the open zones and the strips: 64 clusters.
     - ``make spare-check`` (reach of each kind), seen failing with a
       cluster removed (``runs/spare_base.rst``)
   * - DR-35
     - A spare flop stitched between two chain flops makes two new
       ``QN`` to ``SI`` links, which can miss hold at FF in shift mode by
       the skew between their leaves, and spare cells alone cannot mend it.
     - medium
     - Spare flops go between flops of their own leaf where one is near, and
       hold buffers may be added on the new chain links alone, counted apart
       from the spares (65 were).
     - sign-off ``slack`` of the spare base in ``shift`` at FF;
       ``make spare-scan-shift``
   * - DR-36
     - The matcher decides eligibility at a tile's end, up to 1,024 cycles
       after its first pixel, so a write two edges after the first pixel
       would still turn the tile off, and a read at the write's edge would
       see the new value.
     - medium
     - Three flops: the register, a read copy taken at register port edges,
       and the tile's copy taken at its first pixel.
     - run ``glyph_control`` (a write's ``bvalid`` edge at, one before and
       one after a first-pixel edge; a read at the write's edge); the
       planted fault ``glyph_off_one_tile_late``
   * - DR-37
     - With ``GLYPH_OFF`` in ``CONTROL[1]``, a host that requests a cache
       reset by writing 1 clears it, and a read-modify-write while a reset
       is pending requests a second one.
     - medium
     - ``GLYPH_OFF`` has its own register, ``GLYPH_CONTROL`` at 0x01C.
     - run ``glyph_control`` (a cache reset with ``GLYPH_OFF`` at 1, then
       reads of 0x01C and 0x020)
   * - DR-38
     - The ungated leaves lie up to 86 um from the clusters in the east, and
       a clock branch of 45 to 110 um gives a spare flop 62 to 96 ps of clock
       slew at TT, over the 60 ps limit. A flop kept in every cluster breaks
       sign-off's clock slew, and a flop kept near its leaf leaves cells of
       the southeast corner up to 81 um from the nearest spare flop.
     - medium
     - Open. A far cluster's flop pair and TIELO stand 15 um from a flop of
       their leaf, which keeps the clock slew within the limit (49.4 ps at
       TT) and misses the 25 um reach for the flops and the TIELO. Four
       runs that kept the flops in their clusters, with wide wires or upper
       layers on the long leaves, left 75 to 86 ps at TT: the east's
       ``BUFx6f`` leaf buffers cannot drive the branches. Five attempts
       with spare-flop clock buffers (DR-40, DR-41) met the reach (22.8 um
       at most) and broke the clock slew limit (87.3 ps at TT) and the
       released leaves' arrival (up to 15.7 ps later at SS), so the base
       is unchanged.
     - ``make spare-check`` (reach of flop0, flop1 and tielo, a listed
       miss); ``make spare-buffers`` (``runs/spare_buffers.rst``)
   * - DR-39
     - Spares taken one gate at a time, each the nearest free one of its
       kind, scattered the revision's logic over seven clusters, and
       ``xp5`` gates drove 20 to 30 fF of wire: the first wiring missed
       setup by up to 383 ps into the tile's copy and 291 ps into
       ``GLYPH_OFF``.
     - medium
     - The registers' own gates take their spares first, released decodes
       and strobes are found by function and read once, and the tile's copy
       stands beside the pixel input. Every new path then met setup with
       75 ps or more.
     - the new-path report of ``make rev2`` (``runs/rev2_eco.rst``);
       sign-off ``slack``
   * - DR-40
     - A spare-flop clock buffer placed in a far cluster, its input on the
       parent net of the nearest ungated leaf, hangs up to 86 um of clock
       wire on that parent. The spare flops then arrive about 30 ps late at
       SS, or every released leaf below the parent arrives 9 to 13 ps later
       at FF and takes the +10.7 ps hold margin of the paths it captures.
     - high
     - Not adopted. The buffer stands beside the leaf buffer of a leaf
       chosen by the arrival at its input, joined to the parent by a stub,
       and drives the wire to up to three clusters, one buffer to a parent.
       The trial placed the spare flops inside the released spread at
       every corner, but the buffer's input and the rerouted leaves moved
       100 of the 131 leaves below the 16 tapped parents by more than 2 ps
       at SS (15.7 ps at most), and wires of 90 to 166 um left up to 87.3
       ps of clock slew at TT. Parents that move their leaves least cannot
       cover the far clusters.
     - ``make spare-buffers``: ``spare-check-leaves`` (leaf-by-leaf table
       of ``scripts/clock_report.tcl`` against the released ECO at SS, TT
       and FF, spare flops' arrival and slew); sign-off ``clocks`` and
       ``slack`` on the trial (``runs/spare_buffers.rst``)
   * - DR-41
     - The tapped parent is a clock trunk net, which the incremental route
       may move off M6 and M7 once the buffer's input joins it: a 60 um
       trunk on M3 would make every leaf below it about 7 ps later at
       every corner, and sign-off's ``frozen`` keeps placement, not
       routes.
     - medium
     - The trial holds each tapped parent to M6 and M7, as the clock stage
       holds its trunk. Its 16 parents kept their layers and grew by 0 to
       3.6 um. Not in the spare base, which taps no parent.
     - ``make spare-buffers``: ``spare-check-parents`` (routed length and
       layers of each tapped parent in the released and trial DEF)

Revision 3
----------

The three cases were found by reading the plan of revision 3, its memory
gates and register gating, against the requirements, the clock stage as
released and the kit's tables, before any of it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-42
     - A memory gate that is a bare ``ICGx1`` drives the macro's 25 fF clock
       pin with 187 to 202 ps of rise slew at TT (limit 60 ps) and 291 to
       314 ps at SS, and takes 144 to 154 ps at SS. Tapped for the unit
       gates' 40 to 55 ps lead, the macro pin arrives about 100 ps late at
       SS (insertion about 395 ps, skew about 110 ps) and 37 ps late at FF,
       which the address and data paths would pay for in hold buffers. The
       released clock stage leaves gates out of its balance and never sizes
       a gated branch.
     - high
     - The memory gate has its own wrapper and is an ``ICGx8DC`` (28.5 ps
       of slew and 25.5 ps of delay at TT into 27 fF), beside the macro's
       clock pin. The clock stage hangs the gate on the tree net whose
       arrival plus the gate's delay puts the macro pin nearest the flops'
       median at SS and FF, and times every macro pin.
     - the macro pin table of ``make rev3-check-route`` at SS, TT and FF
       (arrival, insertion and skew); sign-off ``clocks`` (clock slew at
       TT) and ``slack``
   * - DR-43
     - The register groups that pay for a gate sit behind unit gates (the
       subcodec coder's ``palette_q``, 1,536 flops). A gate on the unit's
       gated clock puts them 40 to 55 ps after their neighbours at SS,
       beyond what the tree can balance by resizing buffers.
     - medium
     - No gate stands behind another, registers included. The palette's
       gate takes ``core_clk`` with the unit's enable folded into its own,
       and synthesis's clock gating is not used.
     - the leaf table of ``make rev3-check-route`` (skew within 60 ps at
       every corner); ``make rev3-scan-shift`` with every gate open
   * - DR-44
     - An early enable registered from the last grant opens the wrong bank:
       a bar engine reads its band row by row, the bank is the row's low
       two bits, and the arbiter grants in the cycle of the request, so in
       cycle t the enable registered at t-1 opens bank 1 while the engine
       asks for bank 2. Bank 2 gets no edge, the grant still comes, and the
       engine loads bank 2's old read data.
     - medium
     - An enable that misses the gate's setup is replaced only by a
       registered superset of the requests that does not depend on the
       grant. Each memory wrapper asserts that its macro is never enabled
       in a cycle whose edge its gate holds back.
     - the wrapper assertions in every bench run; the planted fault
       ``eco/rev3/faults/tile_gate_misses_write.patch`` (sign-off
       ``faults``); ``make rev3-compare-bench``, every bench run against
       revision 2 beat by beat

Compact outline
---------------

The five cases were found by reading the plan of the compact outline against
the requirements, the whole plan and the kit's macro and cell views, before
the floorplan was built. Three changed the plan, one (DR-47) does not arise
in the design as built, and one (DR-48) narrowed the plan's wording.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-45
     - The released 62% starting utilization cannot hold in the smaller
       slot. Macros (23,876 um2) and standard cells (11,469 um2) need a
       core of at least 57,008 um2 at 62%, a die of about 59,000 um2
       against the goal of 49,000 um2. A floorplan check that holds every
       design to 62% fails the compact design at its first floorplan, or is
       loosened for all designs.
     - high
     - The compact design is sized by its slot, at about 75%, and its own
       settings (``flow/cce_slice_compact/config.tcl``) give the floorplan
       check its outline, utilization and die goal. The released settings
       keep 62% and the released outline.
     - ``make compact-check-floorplan``; ``make
       compact-check-floorplan-cross``, which shows each check rejecting the
       other's outline (``runs/compact_floorplan.rst``)
   * - DR-46
     - Counted with the 1.0 um halos as rows, the free rows look about half
       full. Net of the halos they are about 57% full, and the units that
       lived in the strips above and below the stacks (a quarter of the
       standard cell area on revision 3's layout) need room in the channels
       and the centre. A density target and channel widths carried over
       unchanged leave those zones over-full.
     - medium
     - The plan gives the row budget net of the halos from the zone table
       of revision 3's routed layout, and sets the channel widths and the
       density target from it.
     - the zone tables of the compact placement and route (``make
       compact-zones``) against the budget, and the global route's
       overflow, both in ``runs/compact_floorplan.rst``
   * - DR-47
     - An ``ICGx4`` memory gate, which revision 3's plan allowed, drives the
       25 fF macro clock pin with about 77 ps of rise slew at SS in LVT,
       over the 60 ps limit, before any wire.
     - medium
     - None needed: revision 3's RTL, which the compact design takes byte
       for byte, instantiates ``ICGx8DC`` (about 28 ps at TT and 40 ps at
       SS). The clock report lists every macro clock pin's slew at SS as
       well as sign-off's TT figure.
     - sign-off ``clocks``; the macro pin table of ``make
       compact-check-route`` at SS, TT and FF
   * - DR-48
     - A die of 1.5 : 1 has a core of 266.8 x 176.4 um (1.512), which the
       floorplan check's core shape rejects.
     - low
     - The core stays 1.5 : 1: 4,920 sites by 656 rows (265.68 x 177.12
       um) and a die of 270.00 x 181.44 um (48,988.8 um2).
     - ``make compact-check-floorplan`` (outline and die rows); sign-off
       ``goals`` on ``die_area_um2``
   * - DR-49
     - Routing layers and the SLVT cap "as released unless congestion or
       the paths give a reason" would let signals onto M8 and M9, which
       carry power only, and the SLVT share above 25%.
     - low
     - Signals stay on M1 to M7 and congestion is answered by channel
       widths and placement. The SLVT share may rise, never above 25%.
     - the floorplan check's routing layers row; sign-off ``routing``;
       ``scripts/slvt_share.tcl`` in ``make compact-check-route``

Wide index memories
-------------------

The four cases were found by reading the first plan of the derivative, which
put the glyph, bar and short-bar indexes on the kit's 256x256 macro (14
macros), against the requirements, the whole plan and the kit's macro
views. Two were fixed by keeping the glyph index on its four 256x128
macros, one by extending the cycle model, and one by comparing the cycle
of every index access. The physical budgets held when recomputed from the
macro's views.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-50
     - Two small tiles miss back to back in glyph sets 0x005 and 0x105,
       banks 0 and 1 in revision 3 but one word of one 256x256 macro. Tile
       N reads the word at t, tile N+1 at t+1, N writes its insert at t+2
       and N+1 writes the word from its own read at t+3, which drops N's
       entry. When N's glyph returns, revision 3 sends a glyph hit and the
       derivative the whole tile.
     - high
     - The glyph index keeps its four 256x128 macros, each bank holding
       whole sets. Only the bar and short-bar pairs, whose set is one row
       of both macros, take the 256x256 macro. There every operation
       writes the whole set from its own read, and no write to the macro
       comes between that read and the write, so the read is the newest
       copy of the set.
     - the assertions of the whole-set write in ``cce_bar_index`` in every
       bench run; ``make mem256-compare-bench``, every bench run against
       revision 3 at the ports and at every index access; the extended
       cycle model (``make model``); the planted stale-read fault
   * - DR-51
     - Revision 3 can write tile N's glyph insert to bank 0 and read tile
       N+1's lookup in bank 1 in one cycle. On one 256x256 macro one of
       them waits, N+1's glyph decision comes a cycle late and its first
       beat moves.
     - high
     - As DR-50, the glyph index stays on four macros. Revision 3 drives
       both macros of a bar pair alike in every cycle, so no cycle reads
       one half of a set while it writes the other, which the derivative
       asserts.
     - ``make mem256-compare-bench``, which compares the issue and answer
       cycle of every index access with revision 3
   * - DR-52
     - The derivative writes index state from an earlier read, the kind of
       pipeline that the requirements have model-checked before its RTL.
       Bench cases alone fill one half and then write the other in
       sequence, and never open the window of DR-50.
     - medium
     - The cycle model of the lookup and commit pipeline is extended to the
       whole-set write, with the operation's own read as the copy, and run
       before the derivative's RTL. Each counterexample of its planted
       faults became a test case.
     - ``make model``; the cases in ``tests/cases/mem256``
   * - DR-53
     - An index access a cycle late that is absorbed before emission never
       reaches a port, so the stream comparison passes while the claim of
       the same cycles fails. That comparison does not measure the
       four-cycle bar lookup either.
     - low
     - The comparison also logs the issue and answer cycle of every index
       access in both builds and compares them, and the bar lookup
       assertion runs in every bench run of the derivative.
     - ``make mem256-compare-bench``, seen to fail on a planted one-cycle
       delay (``make mem256-compare-bench-planted``)
   * - DR-54
     - The divider runs on for up to four core cycles after ``core_rst_n``
       falls, and the register port gates its ready outputs with its own
       reset alone. A write of ``STATUS`` presented at an ``axil_aclk``
       edge before the fall is taken at the next edge and performed two
       core cycles later, while the core is in reset, with OKAY. A cache
       reset request, a ``GLYPH_OFF`` write or a counter read is lost or
       answered from a core in reset in the same way.
     - high
     - The core reset's synchronizer output gates ``awready``, ``wready``
       and ``arready``, the three handshakes and the performed write
       (``eco/port/rtl.patch``). The released layouts take it by their ECO,
       the spare base on that ECO and revision 2 by one more spare, and the
       grade, revision 3, the compact design and the derivative by new runs.
       The frozen layout keeps its RTL.
     - run ``reset_port``; ``make port-bench-released``, seen to fail on the
       released RTL; the release assertion of the clock and reset unit
       (``make port-bench-planted-release``)
