Late kit update
===============

The late kit update bans two kinds of cell and raises wire capacitance. It is
applied at build time by ``scripts/kit_update.py`` (``make kit-update``), which
reads the PDK from the ASAP7 platform folder and writes ``build/kit``:

======================= ==========================================================
file                    content
======================= ==========================================================
``ban_list.txt``        the banned cells, one a line
``ban_rules.tsv``       each banned cell with its flavour, rules, input groups and
                        Liberty function
``setRC.tcl``           the platform's layer RC with the raised capacitance
``rcx_patterns.rules``  the platform's extraction rules with the raised capacitance
``flow/``               a platform folder of links to the kit, with the two updated
                        files in place of the platform's, for scripts that read
                        the platform folder (``FLOW_HOME=build/kit/flow``)
======================= ==========================================================

Ban list
--------

The script reads every Liberty file of the L, R and SL flavours at the slow
corner (24 files, 633 cells). A cell is banned when its drive strength is
``xp33`` or when it is an AOI or OAI cell with an input group of three. The
groups come from the ``function`` attribute, which the kit gives as a sum of
products. For an OAI each product term is one group. For an AOI the terms are
every choice of one inverted input per group, so inputs that never share a
term form a group. Each grouping is then checked against the function's full
truth table, and a cell that fails stops the script. The run printed:

.. code-block:: text

   read 24 Liberty files, 633 cells
   ban list: 99 cells in build/kit/ban_list.txt
   rule        L    R   SL   all
   xp33       30   30   30    90
   group3     20   20   20    60
   either     33   33   33    99

Of the 33 cells in each flavour, 30 are banned for their drive (``INVxp33``,
``NAND2xp33``, ``AOI21xp33``, ``OAI22xp33``, ``A2O1A1Ixp33`` and so on), 17 of
these also for a group of three (``AOI31xp33``, ``OAI322xp33``), and 3 for the
group alone (``AOI31xp67``, ``AOI322xp5`` and ``OAI31xp67``).
``AOI211``, ``AOI221``, ``OAI211`` and ``OAI221`` have no group of three and
stay allowed. ``ban_rules.tsv`` lists, for example:

.. code-block:: text

   AOI32xp33_ASAP7_75t_R   R   xp33,group3   A1 A2 A3|B1 B2
   AOI322xp5_ASAP7_75t_R   R   group3        A1 A2 A3|B1 B2|C1 C2
   OAI311xp33_ASAP7_75t_R  R   xp33,group3   A1 A2 A3|B1|C1
   O2A1O1Ixp33_ASAP7_75t_R R   xp33

The list was then compared with the kit's cell names, without the script. The
cell names of the same 24 files were extracted with ``zcat`` and ``grep``, and
the name rules (``xp33`` before the flavour suffix, and a 3 among the digits
that follow ``AOI`` or ``OAI``) were applied to them:

================================================== =====
comparison                                         cells
================================================== =====
kit cells read                                     633
listed but not in the Liberty files                0
``xp33`` cells by name                             90
AOI and OAI cells with a group of three by name    60
cells of either name rule missing from the list    0
listed cells that neither name rule covers         0
================================================== =====

Layer RC
--------

``setRC.tcl`` keeps every value of the platform's file but the capacitance.
The ``set_layer_rc`` values of M1 to M5 are raised by 10% and those of M6 and
M7 by 6%. The two ``set_wire_rc`` values are averages that stand for signal
and clock wires before routing, mostly on M2 to M5, and are raised by 10%.
Resistance and via values are unchanged.

========= ======================= ======================= ======
layer     capacitance before      after (pF/um)           change
========= ======================= ======================= ======
M1        1.00000E-10             1.10000E-10             +10%
M2        1.84542E-01             2.02996E-01             +10%
M3        1.53955E-01             1.69351E-01             +10%
M4        1.89434E-01             2.08377E-01             +10%
M5        1.71593E-01             1.88752E-01             +10%
M6        1.76146E-01             1.86715E-01             +6%
M7        1.47030E-01             1.55852E-01             +6%
signal    1.73323E-01             1.90655E-01             +10%
clock     1.44549E-01             1.59004E-01             +10%
========= ======================= ======================= ======

The platform gives M1 a token capacitance, which stays negligible. M1 carries
pin access only, since signals route on M2 to M7.

Extraction rules
----------------

In the rules file each table is headed ``Metal N KIND`` (``OVER``, ``UNDER``,
``DIAGUNDER``, ``OVERUNDER`` or ``RESOVER``), and each row of a table holds a
spacing, the coupling capacitance, the fringe capacitance and the resistance.
Layer N is MN of the technology LEF (M1 to M9, then the pad layer). The script
multiplies the coupling and fringe columns of every capacitance table of M1 to
M5 by 1.10 and of M6 and M7 by 1.06, that is 160, 244, 304, 340, 352, 327 and
278 rows of M1 to M7. A table is scaled by the layer of the wire it describes,
so the capacitance from an M3 wire to M2 below it rises by 10% and the one
from an M6 wire to M5 by 6%. ``RESOVER`` tables hold two spacings and a
resistance and stay as they are, as do M8, M9 and the pad layer.

One net of the routed six-engine layout (``build/dev6``) was extracted with
both rule files:

================================ ========== ============ =========== ======
net                              wire (um)  before (fF)  after (fF)  change
================================ ========== ============ =========== ======
``_014226_`` (memory read bit)   205        38.94        41.79       +7.3%
``clknet_0_core_clk`` (trunk)    126        16.43        17.42       +6.0%
================================ ========== ============ =========== ======

The read bit runs 72 um on M2 to M5 and 132 um on M6 and M7, so a rise
between 6% and 10% is expected. The clock trunk lies on M6 and M7 alone.
