Whole sign-off of the six-engine layout
=======================================

``signoff run signoff/cce_slice.toml --record`` on the routed layout of
commit ``7acce15`` (RTL of ``ccc063a``), with the bench, faults and
four-state changes of ``9993b5c``, gave ``SIGNOFF PASS`` in about 20
minutes. The recorded figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 290 s
   PASS  clocks       16 of 16 items passed, 795 s
   PASS  gatesim      22 of 22 items passed, 810 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  mutants      2 of 2 items passed, 1088 s
   PASS  drc          3 of 3 items passed, 1090 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       15 of 15 items passed, 254 s
   SIGNOFF PASS cce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

============================= ================ ================
figure                        five engines     six engines
============================= ================ ================
setup slack, SS, ``func``     +63.1 ps         +67.9 ps
hold slack, FF                +11.5 ps         +10.0 ps
clock skew (sign-off)         27.0 ps          27.3 ps
port skew                     14.8 ps          11.1 ps
IR drop                       1.80% / 1.64%    1.64% / 1.64%
power                         206.6 mW         207.1 mW
placed cells                  76,239           82,015
largest tile latency          6,019 cycles     6,530 cycles
faults caught                 none listed      15 of 15
============================= ================ ================

The largest latency rose because the bench's ``latency`` run now sends the
worst content (every bar missing, 64 colors in the shortest runs). A first
``--only faults`` run before the two new ``axil`` checks caught 13 of 15
(``cache_clear_before_sent`` and ``cache_reset_first_cycle`` missed).

The ECO's first whole run (``signoff/cce_slice_eco.toml``, on the ECO of
this layout) passed 29 groups and failed ``faults``, whose project copies
ran out of disk space in ``/var/tmp``, and ``record``, which had no row yet.
Not judged by sign-off: the project's own clock, flavour, utilization, scan
shift and four-state scripts, which passed on their own.

The recorded ECO run, ``signoff run signoff/cce_slice_eco.toml --record``
on the same ECO, gave ``SIGNOFF PASS`` (30 groups, faults 15 of 15): setup
+28.6 ps at SS, hold +10.7 ps at FF, IR 1.64%, 207.6 mW, and sign-off's
``frozen`` figures 7,527 cells added, 3,675 removed, 28,600 resized, 2,299
moved and 26,599 nets rerouted, with ports, pins, pin order and outline
kept.
