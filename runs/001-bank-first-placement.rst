001 Bank, first placement at full size
======================================

What was run
------------

The first synthesis of the whole bank RTL (27,380 cells, 6,846 registers,
16 macros), then the floorplan, the power grid and placement with scan
flops and the RTL's eight clock gates, timed at SS with 5% OCV and 30 ps of
setup uncertainty on estimated wires and ideal clocks. The RTL was that of
the working tree, before its first commit.

The placed timing missed by 25 ps::

  g_subarray[7].u_data_ram.u_ram/ce_in (fakeram_256x128)  920.00  945.12  -25.12 (VIOLATED)
  u_tag_pipe.t2_write$_DFF_P_/D (SDFHx2_ASAP7_75t_R)      930.74  954.37  -23.63 (VIOLATED)
  u_hold_queue.lines[115]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 928.54  949.60  -21.06 (VIOLATED)

and 266 endpoints failed in all, most of them in the hold queue and the
line buffers. The worst is the tag loop, from g_tag[5] through the compare
and the parity tree to the enable of way 7 in the upper row.

Diagnosis
---------

Synthesis said the clock was met with 0 ps to spare, but in its own
estimate the input paths started at 467 ps where the constraints say 650 ps
(excerpts in ``tools/logs/bank-synthesis-latency.txt``). Synthesis counts
port delays from the clock's source when no latency is given, and adds an
estimated tree of 146 ps in front of the registers and more behind the
clock gates. Our port budgets count from the registers' mean clock arrival,
which is the ideal edge until the tree exists, so synthesis saw every input
path 180 ps shorter than placement does, and the data macros behind their
clock gates captured later in its estimate than in placement's.

Fix
---

The synthesis script now sets a clock latency of 0 after reading the
constraints, so that synthesis times the design as placement does before the
tree. The inputs then start at 656 ps in its estimate, and the netlist is
built for the real budgets (run 002).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - worst setup slack (ns)
     - -0.025
     - +0.010
   * - TNS (ns)
     - -2.668
     - 0.000
   * - cells after placement
     - 30,810
     - 30,612
   * - SLVT share
     - 8.5%
     - 6.7%

Not checked
-----------

Hold is not meaningful before the clock tree. Both runs read the same RTL,
so the change of netlist is the synthesis setting alone.
