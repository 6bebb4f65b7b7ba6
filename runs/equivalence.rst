Equivalence of the placed netlist
=================================

``make equivalence`` proves the last netlist of the flow equal to the RTL of
``rtl/files.f`` with top ``cce_slice``. That netlist is the one that placement
writes from its database (``build/cce_slice/place/cce_slice.v``), with the
scan flops swapped in and the ports buffered. The target fails unless the
equivalence checker ends with exit 0, so a difference, a run without an
answer, a refused job, a timeout or a missing tool all fail it.
``tools/README.rst`` lists the job's settings and why each was chosen, and
``tools/logs/equivalence.txt`` holds the checker's verdicts from both runs
below.

Set-up
------

The check holds ``scan_en`` and ``scan_mode`` at 0, so the design is in
function mode. Until the scan chains are stitched, the SI pin of each scan
flop takes its own QN, and ``scan_en`` at 0 keeps that path out of the
function. ``scan_out`` is tied low in both designs and is taken off the
reference and off a copy of the netlist, since the stitched chains will
drive it. ``core_clk`` is the only clock input. ``axil_clk`` is the output of
the divider's clock gate, and a job that names it is refused, since the
checker takes only top inputs as clocks. With two clock domains behind one
input the glitch and crossing rule is off, so glitches on the gated clock and
the crossings between the two domains are not checked here.

The RTL reads past the end of four arrays, in the residual coder and the
subcodec coder. Simulation gives x there, and synthesis may give any value,
so an x of the reference may take any value in the proof. The checker drops
the 10,184 tap and end cells, which have no pins, and compares the 18
memories at their pins.

You repeat the runs from a clean checkout with::

  make equivalence
  sed 's/^ NAND2xp33_ASAP7_75t_R _069656_ / AND2x2_ASAP7_75t_R _069656_ /' \
    build/cce_slice/place/cce_slice.v > build/broken/cce_slice.v
  make equivalence EQUIVALENCE_NETLIST=build/broken/cce_slice.v \
    EQUIVALENCE_DIR=build/broken/equivalence

Make the folder ``build/broken`` first. The instance name holds for this RTL
and flow, and a new placement may give the gate another name.

Results
-------

The runs took the RTL of commit ``78ff323`` (digest ``02c472228ad0``, five
bar engines) in a clean clone of the repository, with nothing but the
committed files, the files of this change and the installed tools, and with
an empty ``HOME``. The placed design has 83,779 cells and 18 memories.

=============================== ================ =======================
figure                          placed netlist   one gate inverted
=============================== ================ =======================
exit status of the checker      0                1
make target                     pass             fail
outputs compared                117              117
memory pins compared            2,374            2,374
wall time of the check (s)      12.4             104.2
wall time of the target (s)     13 to 14         105
peak memory (GB)                2.4              2.6
=============================== ================ =======================

From the clean clone, synthesis, floorplan, placement and the check took 38 s
together on 8 threads. Two more runs of the target alone took 13.2 s and
14.2 s. The budget of the check is 600 s, with a timeout 60 s later, so the
target cannot hold CI for more than 11 minutes.

Proof of the placed netlist
---------------------------

The checker found no difference and its proof checker accepted the
certificate. The pass states what it assumed: registers compared by function
rather than paired one to one, ``scan_en`` and ``scan_mode`` held at 0, any
power-up state of the reference, any value for an x of the reference, no
glitch rule, and the memories and dropped tap cells.

The broken copy
---------------

A copy of the placed netlist had one gate inverted: the NAND2 ``_069656_``,
whose input A is the QN of ``u_stream_packer.remaining_bytes[3]``, became an
AND2 on the same pins::

  < NAND2xp33_ASAP7_75t_R _069656_ (.A(_012031_),
  > AND2x2_ASAP7_75t_R _069656_ (.A(_012031_),

The checker exited 1 with the verdict "not equivalent". It found that the
output ``m_axis_enc_tkeep[5]`` differs 710 clock cycles after power-up, named
16 points that differ at the data pins of ``m_axis_enc_tdata`` in the stream
packer, and named OAI22 cells in front of those registers as suspects, not
the inverted gate itself. The target printed ``equivalence: exit 1`` and make
failed. An earlier run on the same copy, on a busier machine, gave the same
difference after 136 s.

Trials that set the job
-----------------------

============================================ ========= ===================
trial                                        exit      time (s)
============================================ ========= ===================
``axil_clk`` listed as a second clock        4         under 1, refused
an x of the reference held free              2         805, no proof
synthesis stages given through ``build/``    2         499, no proof
============================================ ========= ===================

The second trial ran on the placed netlist of the earlier RTL
``2794f0e6229a`` with a budget of 900 s. The third ran on this RTL. The
checker does not take hints reached through a symbolic link, and ``build/``
is one in the work tree, so the target gives it the real path of the
synthesis stages. Without them it found no proof within the budget.

Open points
-----------

The scan chains are not stitched yet. Once they are, the SI pins carry the
chain, ``scan_en`` at 0 still keeps it out of the function, and ``scan_out``
has to go back into the comparison, or be proved in shift mode by a second
job. The glitch and crossing rule stays off while ``axil_clk`` is gated from
``core_clk``, so the divider's clock gate and the crossings rest on the
simulation and the timing checks. Since the netlist is proved from the file
list that synthesized it, a netlist from older RTL fails against the current
files, and the target rebuilds the flow first when the RTL has changed.
