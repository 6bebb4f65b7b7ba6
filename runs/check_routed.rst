Routed layout check
===================

``make check-routed`` runs ``scripts/check_routed.py`` on the summary that
the route stage writes (``route/summary.txt``): the worst setup and hold
slack over every scene of both modes on the router's extracted wires, and
the number of markers in the router's own DRC report. CI fails on a marker
or a negative slack unless ``signoff/pending`` lists it under
``routed_drc``, ``routed_setup_slack`` or ``routed_hold_slack``.

The script was run on hand-written summaries to see each way it fails. The
first holds the 19 markers of the first routed run (``route_first.rst``):

=============================================== ====== ==========================================
summary                                         exit   verdict
=============================================== ====== ==========================================
19 markers, slack +19.1 and +11.1 ps            1      ``FAIL router markers 19, not listed``
setup slack -3.2 ps                             1      ``FAIL setup slack (ps) -3.2, not listed``
no marker line                                  1      ``FAIL router markers: not in ...``
hold slack written as ``nan``                   1      ``FAIL unparsed line 2 ...``
no summary file                                 1      ``FAIL cannot read: ...``
19 markers, listed as ``routed_drc``            0      ``PENDING router markers 19, listed ...``
no marker, positive slack                       0      three ``PASS`` lines
=============================================== ====== ==========================================

On the routed layout of commit ``2e871d6`` it passed with no marker, setup
slack +60.5 ps and hold slack +10.9 ps (the router's figures; sign-off's
own extraction gives +63.1 and +11.5 ps).
