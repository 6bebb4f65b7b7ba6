Four-state check after reset
============================

``make four-state`` simulates the slice in four states with both resets low
for 16 cycles from time 0, releases them together, waits 300 cycles for the
synchronizers and the index clear, and then checks for 64 cycles that no
control output is unknown: ``axil_aclk`` (sampled in the core clock's high
phase, where a gated pulse shows), the stream handshakes, ``tlast`` and
``tkeep``, the register port's five handshake outputs and ``scan_out``.

On the RTL of this commit it passes.

On a copy whose divider toggle is not cleared at the core reset's release
(``build/four_state_bad``), it fails from the first checked cycle::

    cycle 16: axil_aclk is unknown (0000000x)
    cycle 17: axil_aclk is unknown (0000000x)
    four-state: FAIL (exit 1)

The divider toggle has no reset, because it must keep running while
``axil_aresetn`` is low even in a core reset. In four states it is therefore
unknown while both resets are low from power-up, and only the clear at the
core reset's release gives it a known phase. The first version of the check
sampled ``axil_aclk`` at the falling edge of ``core_clk``, where the gate's
output is 0 whatever its enable, and passed the broken copy too; sampling in
the high phase fixed that.

The bench's runs in the simulator still stop at power-up, since the bench
requires known ``axil_aclk`` edges during the reset itself. That is listed in
``signoff/pending``.
