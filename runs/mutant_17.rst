Mutant 17 in sign-off
=====================

Mutant 17 of revision 3 inverts pin ``SE`` of the memory gate of tile
buffer 1, bank 0 (``cce_memory_gate.sv`` line 12), so that gate passes every
edge of ``core_clk`` in functional operation. The macro then also sees the
edges of idle cycles, where it writes nothing and holds its read data, and
no port changes. ``run.sh`` catches it with the gate edge check, which binds
into the design. Sign-off's bench may not reach inside the design, so its
mutation check ran without that check and counted mutant 17 as a survivor
in revision 3, in the compact design and in the derivative, which all carry
the same tile buffer.

Fix
---

Sign-off now takes the macro models from the project, through ``model`` in
the ``[[macro]]`` entries of ``signoff/cce_slice_rev3.toml``,
``signoff/cce_slice_compact.toml`` and ``signoff/cce_slice_mem256.toml``.
Each model reads the old word, writes, and holds ``rd_out`` while ``ce_in``
is 0, as the models of ``tb/models`` do. It also prints a ``BENCH FAIL``
line, calls ``$error`` and ends the run when ``clk`` rises while ``ce_in``
is 0. ``eco/rev3/tb.patch`` adds the 256x128 and 256x64 models as
``tb/macros/fakeram_256x128.sv`` and ``tb/macros/fakeram_256x64.sv``, outside
``tb/models``, so ``run.sh`` keeps its own models. ``eco/mem256/tb.patch``
adds the same check to ``tb/models/fakeram7_256x256.sv``, which ``run.sh``
compiles as well.

The check is a property of the design, because every memory gate takes an
enable that implies its macro's ``ce_in``:

.. list-table::
   :header-rows: 1

   * - wrappers
     - macros
     - gate enable
     - ``ce_in``
   * - ``u_tile_buffer.g_buffer[*].g_bank[*]``
     - 8 of 256x128
     - ``enable``
     - ``enable``
   * - ``u_glyph_index.g_bank[*]``
     - 4 of 256x128
     - ``enable``
     - ``enable``
   * - ``u_bar_index.g_bar_bank[*]``, ``g_short_bank[*]`` (revision 3)
     - 4 of 256x128
     - ``bar_enable[bank]``, ``short_enable[bank]``
     - the same
   * - ``u_bar_index.u_bar_sram``, ``u_short_sram`` (derivative)
     - 2 of 256x256
     - ``bar_enable[0]``, ``short_enable[0]``
     - the same
   * - ``u_stream_packer.g_fifo_bank[*]``
     - 2 of 256x64
     - ``clock_enable && (bank_write || bank_read)``
     - ``bank_write || bank_read``

The check sees a gate that passes an edge too many. A gate that misses an
edge is still left to the wrappers' assertions, which netlist runs do not
carry.

Netlists start from random states and from all ones, so a gate latch could
in principle pass a false first edge. A trial build of the compact design's
synthesized and final netlists from sign-off run c4
(``build/m17_gatesim_trial``), with the models in place of the kit's, judged
every edge from time 0 and passed palette, axil and workload on the
synthesized netlist and palette, axil, reset_core and reset_both on the
final one, each from all ones and three random starts. Its models failed
on ``ce_in !== 1'b1`` rather than ``ce_in === 1'b0``, which is the same in
two states. The models therefore skip no edge. The same synthesized netlist
with the ``SE`` term of the latch of tile buffer 1, bank 0 inverted failed
palette from all ones and from seed 1::

   BENCH FAIL: cce_slice_tb.dut.u_u_tile_buffer.g_buffer[1].g_bank[0].u_sram.u_macro: the macro clock rose at 1.4070 ns while ce_in was low
   BENCH FAIL: cce_slice_tb.dut.u_u_tile_buffer.g_buffer[1].g_bank[0].u_sram.u_macro: the macro clock rose at 0.4690 ns while ce_in was low

Sign-off runs
-------------

The runs followed ``make rev3-sources`` and ``make mem256-sources``, and
each used 3 cores::

   signoff run signoff/cce_slice_rev3.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff_rev3_m17
   signoff run signoff/cce_slice_compact.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff_compact_m17
   signoff run signoff/cce_slice_rev3.toml -j 3 --only gatesim --out build/signoff_rev3_m17_gatesim
   signoff run signoff/cce_slice_compact.toml -j 3 --only gatesim --out build/signoff_compact_m17_gatesim
   signoff run signoff/cce_slice_mem256.toml -j 3 --only design,bench,coverage,mutants,gatesim --out build/signoff_mem256_m17
   signoff run signoff/cce_slice_rev3.toml -j 3 --only macros,faults --out build/signoff_rev3_m17_faults

Every run ended with ``SIGNOFF PARTIAL`` and no failure. Each group's
``models.sv`` includes the project's models. The netlists read were
revision 3's synthesized netlist ``1eb3ea7e`` and final DEF ``a97a7346``,
the compact design's ``1eb3ea7e`` and ``c5da8e95``, and the derivative's
``f74c5349`` and ``a051b75a`` (SHA-256, first 8 digits), unchanged during
the runs.

.. list-table::
   :header-rows: 1

   * - group
     - revision 3
     - compact
     - derivative
   * - ``design``
     - 14 of 14
     - 14 of 14
     - 14 of 14
   * - ``bench``
     - 15 of 15, 173 s
     - 15 of 15, 125 s
     - 15 of 15, 394 s
   * - ``coverage``
     - lines 100%, branches 99.746% (785 of 787)
     - the same
     - the same
   * - ``mutants``
     - 28 of 30, 17 of 20, 618 s
     - 28 of 30, 17 of 20, 604 s
     - 28 of 30, 17 of 20, 1,124 s
   * - ``gatesim``
     - 24 of 24, 558 s
     - 24 of 24, 578 s
     - 24 of 24, 770 s

The derivative's run shared the machine with other layout work, so its
times are longer.

For revision 3, ``macros`` passed 11 of 11 and found the models' pins equal
to the LEF (``model/fakeram_256x128 pass 0 differences from the LEF``, and
the same for ``fakeram_256x64``). ``faults`` passed 18 of 18 in 724 s. The
planted gate fault is still caught by its ``run.sh`` command (``the command
exited with 1 and printed 'the macro clock rose'``), and the tile gate that
misses its write still fails the wrapper's assertion in the workload run.

Mutant figures
--------------

The figures before the change come from the compact design's run c4
(``build/signoff/compact_c4_rest``), which reads the same sources as
revision 3 and matches revision 3's own record in ``runs/rev3_function.rst``,
and from a run of the derivative just before the change
(``build/signoff_mem256_m17_before``). Both draws are the same as after the
change, mutant for mutant, and only mutant 17 changed its verdict.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - limit
   * - all, revision 3 and compact
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
     - 85%
   * - control, revision 3 and compact
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 70%
   * - survivors, revision 3 and compact
     - 8, 17, 25, 91, 106, 108
     - 8, 25, 91, 106, 108
     -
   * - all, derivative
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
     - 85%
   * - control, derivative
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 70%
   * - survivors, derivative
     - 8, 17, 26, 91, 106, 108
     - 8, 26, 91, 106, 108
     -

The report lines, before and after::

   all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   17,all,survived,,../../var/cache/himachal-cce/build/cce_slice_rev3/src/rtl/cce_memory_gate.sv:12: ...

   all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   17,all,caught,"test=reset_both,seed=5",../../var/cache/himachal-cce/build/cce_slice_rev3/src/rtl/cce_memory_gate.sv:12:
     u_tile_buffer.g_buffer[0].g_bank[0].u_sram.u_gate.test_enable inverted at pin SE of u_tile_buffer.g_buffer[1].g_bank[0].u_sram.u_gate.u_cell

In all three designs the mutant's run ends at the second clock edge::

   BENCH FAIL: cce_slice_tb.dut.u_tile_buffer.g_buffer[1].g_bank[0].u_sram.u_macro: the macro clock rose at 1.4070 ns while ce_in was low

Checks on the other macro kinds
-------------------------------

No drawn mutant inverts the test pin of a staging or 256x256 gate, so the
check of each of those models was made to fail in a scratch copy (``build/m17_model_check``)
with ``run.sh``. There the copy's ``tb/models`` held the checking models and
its ``cce_memory_gate_check.sv`` was emptied, so that only the macro models
judged the edges. A clean copy passed the same run first.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first line
   * - ``SE`` of the staging gate of bank 0 inverted (revision 3)
     - palette
     - ``BENCH FAIL: cce_slice_tb.dut.u_stream_packer.g_fifo_bank[0].u_sram.u_macro: the macro clock rose at 0.4690 ns while ce_in was low``
   * - ``SE`` of ``u_bar_sram``'s gate inverted (derivative)
     - bars
     - ``BENCH FAIL: cce_slice_tb.dut.u_bar_index.u_bar_sram.u_macro: the macro clock rose at 0.4690 ns while ce_in was low``

With the 256x256 model's check, all 13 runs of the derivative's ``run.sh``
in Verilator passed (``total 12.7 s, 0 failed``). The derivative's
four-state check of its synthesized and final netlists, which takes the same
model, passed on both (``four-state: PASS``).

Not checked
-----------

- The derivative's four-state check and its ``run.sh`` runs in the
  simulator failed at first, but not on the macro model. The bar index
  assertions ``the two halves of a bar set are accessed apart`` fired at
  469 ps, the first edge, while the requests were still unknown. Those
  assertions now wait for the reset, and both ``make mem256-four-state`` and
  the 13 simulator runs pass.
- No fresh run of revision 3 before the change was made. Its figures are
  those of the compact design's run c4 on the same sources.
- ``macros`` and ``faults`` ran for revision 3 only in the runs above.

Whole runs after the change
---------------------------

Whole ``signoff run --record`` runs of revision 3 and the compact design
on the main build after this change gave ``SIGNOFF PASS cce_slice-rev3: 30
passed`` and ``SIGNOFF PASS cce_slice-compact: 29 passed`` (record not
compared while it is written). Their recorded figures are those of release
1.4, so ``runs/signoff.csv`` is unchanged (setup +81.3 and +62.1 ps, hold
+18.0 and +15.7 ps, 158.9 and 159.13 mW), and ``faults`` passed 18 of 18 in
each.

Scan shift
----------

The check as first written failed every edge without ``ce_in``, and so
also stopped the scan_shift run, in which the test pin holds every gate
open. It now skips edges while ``scan_en`` is 1 at the port of
``cce_slice`` (``runs/scan_shift_models.rst``).
