Scan shift simulation
=====================

``make scan-shift`` runs ``scripts/scan_shift.py`` on the flow's netlist, the
placed one until routing lands (``SCAN_SHIFT_NETLIST`` names another), against
the chain list that placement writes. These runs took the stitched placement
of ``scan_stitch.rst``.

How it works
------------

The script models every cell type of the netlist from the slow corner's
Liberty. It takes each output's ``function``, each ``ff`` group's
``next_state``, clock, clear and preset, and each ``latch`` group's enable and
data. The clock gates follow their statetable, which latches ``ENA | SE``
while the clock is low. Flops update with nonblocking assignments, so a
flop behind a clock gate never sees its neighbour's new value on the same
edge. The memories drive 0, since no chain runs through them, and the tap
cells are empty. Verilator then builds the whole netlist with a bench that
holds ``scan_mode`` and ``scan_en`` at 1, both resets high and the other
inputs at 0.

The bench shifts a random pattern of 2 x 1,641 + 64 = 3,346 bits into each
chain, changing ``scan_in`` while ``core_clk`` is low and sampling
``scan_out`` just before each rising edge. At the end it reads the output of
every element of every chain. The script runs each chain of the list cycle by
cycle, with each flop inverting as the list's parities say and the lockup
latch open while the clock is low. It then compares every bit at ``scan_out``
once the chain is full, and every element's final state, with what the list
predicts. An unknown or wrong bit fails the run. The state check is what
catches elements out of order, which a shift register's output alone cannot
show.

Results
-------

================================ ======= ========== ======== ========== ========
netlist                          chains  bits at    wrong    element    wrong
                                 passed  scan_out   bits     states     states
================================ ======= ========== ======== ========== ========
stitched placement               8 of 8  13,647     0        13,122     0
chain 5 skips position 299       7 of 8  13,647     856      13,122     645
two flops of chain 2 swapped     7 of 8  13,647     0        13,122     2
================================ ======= ========== ======== ========== ========

A run took about 100 s on 8 threads, 85 s of it in Verilator's build.

The two broken copies show the run failing. In the first, the SI of chain 5's
element at position 300 was moved to the net that feeds position 299, so that
the chain is one flop short and one inversion off. Chain 5 failed from the
first compared cycle, with 856 wrong bits and 645 wrong states, and the run
ended with ``FAIL scan shift``. In the second, the names of the flops at
positions 500 and 900 of chain 2 were exchanged, which leaves the chain's
length and parity as they were. Every bit at ``scan_out`` was right, and
the run failed on the two flops' states alone.

Limits
------

The bench is zero-delay, so it proves the connections, parities and lockup
placement, not the timing of the shift, which the ``shift`` mode's
constraints judge. It reads the chain list that the same placement wrote, so
it judges the netlist against that list, not the list against a plan. Capture
and the test-mode paths of the reset synchronizers are not exercised.

Routed netlist in the simulator
-------------------------------

The script now runs the bench in the simulator, in four states, instead of
Verilator, with the same cell models, bench and comparison. On the routed
netlist of commit ``8fcba33`` (with the 10 um power mesh) every chain passed,
with the same 13,647 bits at ``scan_out`` and the same 13,122 element states
that Verilator had written, and the whole run took 26 s. Bits before a chain
is full are unknown in four states, and the comparison skips them as before.
A copy of that netlist with the flops at positions 500 and 900 of chain 2
exchanged failed, with two wrong states in chain 2 and ``FAIL scan shift, 1
of 8 chains wrong``.
