Whole sign-off from a fresh clone
=================================

``make signoff`` must build every design from an empty ``build/`` folder,
run the eight whole sign-offs and then every project check it lists. This
run shows it on a fresh clone, with nothing built before and nothing else
run in the clone.

Run
---

The clone was taken at commit ``be19685`` beside the locked limits, with an
empty home folder, and ran::

    make signoff

with no flags, so at the everyday bars, not the release bars. CI ran on
another clone of the same commit at the same time, for the first 46 minutes
(below).

========================== =========== ===========================================
part                       time (UTC)  result
========================== =========== ===========================================
build of the eight designs 03:19-04:05 every stage ``exit 0``, the patched
                                       released RTL synthesized before revision
                                       2's changed registers
eight whole sign-offs      04:05-07:16 see the table below
86 project checks          07:16-08:02 all 86 passed, none printed ``=== NAME: FAIL``
whole command              16,978 s    ``signoff: exit 0``, make's exit 0
========================== =========== ===========================================

===================== ============================================================
design                verdict (last line of its sign-off)
===================== ============================================================
``cce_slice``         ``SIGNOFF OPEN cce_slice (not signed off): 25 passed; open:
                      bench, coverage, mutants, gatesim, faults; not applicable:
                      frozen, antenna, rebuilt, levels``
``cce_slice-eco``     ``SIGNOFF PASS cce_slice-eco: 31 passed``
``cce_slice-1188``    ``SIGNOFF PASS cce_slice-1188: 31 passed``
``cce_slice-spare``   ``SIGNOFF PASS cce_slice-spare: 31 passed``
``cce_slice-rev2``    ``SIGNOFF PASS cce_slice-rev2: 31 passed``
``cce_slice-rev3``    ``SIGNOFF PASS cce_slice-rev3: 31 passed``
``cce_slice-compact`` ``SIGNOFF PASS cce_slice-compact: 30 passed`` (``frozen``
                      not applicable)
``cce_slice-mem256``  ``SIGNOFF PASS cce_slice-mem256: 31 passed``
===================== ============================================================

Every ``SIGNOFF PASS`` line ends ``not applicable: antenna, rebuilt,
levels``. The frozen layout's open checks are the rows of
``signoff/pending`` for its bench's core reset rule in the runs ``axil`` and
``reset_core``; it is open, not signed off, as the README says.

The figures in each design's ``report.json`` were read against its rows of
``runs/signoff.csv`` (125 figures over the eight designs, to the digits the
file keeps): none differs. The runs were not made with ``--record``, so the
file is as it was.

CI on the other fresh clone of ``be19685``, with an empty home folder,
passed 126 of 126 steps in 2,808 s, sharing the machine with this run's
builds and the frozen layout's sign-off.

The makefile check
------------------

``make check-makefiles`` reads every makefile with undefined variables
warned and fails on any warning. On a copy of the Makefile that includes
``eco/port.mk`` after ``eco/rev2.mk`` it failed with seven warnings::

    eco/eco.mk:31: warning: undefined variable 'PORT_SDC'
    eco/eco.mk:58: warning: undefined variable 'port_synth'
    eco/spare.mk:35: warning: undefined variable 'PORT_SDC'
    eco/spare.mk:35: warning: undefined variable 'PORT_SDC'
    eco/spare.mk:81: warning: undefined variable 'port_synth'
    eco/rev2.mk:44: warning: undefined variable 'port_synth'
    eco/rev2.mk:63: warning: undefined variable 'PORT_SDC'
    check-makefiles: FAIL, the variables above are used before they are set

and it passes on the Makefile of ``be19685``. It reads the makefiles only as
``make help`` does: a variable that a recipe names, or that a make called
with other variables reads, is not checked by it.
