002 Bank, placement with synthesis on the port budgets
=======================================================

What was run
------------

The same RTL as run 001, synthesized with a zero clock latency (27,399
cells, 6,846 registers, SLVT 2.1%), then the floorplan, power grid and
placement of the flow. The scan flops were swapped in and stitched into
eight chains by location (6,846 flops, 13.1 mm of chain wire). The bank's
views for the top were written from this placement.

Placed timing at SS met by 10 ps. The worst endpoints are now the output
ports and the sleep controllers behind the wake grant::

  out_data[11] (output)                                                       320.00  309.93  10.07 (MET)
  g_subarray[6].u_sleep_ctrl.idle_count[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  928.65  913.35  15.30 (MET)

The tag loop, which failed in run 001, ends 120 ps early at the worst
enable (g_subarray[7] ce_in).

Notes for the RTL
-----------------

Several bank inputs are not registered at the edge, as the interface asks.
``wake_grant`` passes about eight gates before ``u_wake_ctrl.wake_req`` and
the ``idle_count`` and ``wake_count`` registers of the sleep controllers,
and ``in_valid`` and ``in_class`` pass five before ``u_in_buffer``. They fit
the bank's 350 ps today with 15 to 50 ps to spare, and none once the tree's
skew comes in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack (ns)
     - +0.010
   * - TNS (ns)
     - 0.000
   * - global route overflow
     - 0 gcell edges
   * - cell area (um2)
     - 4,736
   * - utilization (cells, taps, macros)
     - 53.2%
   * - SLVT share after placement
     - 6.7%

Not checked
-----------

Hold, clock skew and routed wires come with the clock tree and routing. The
synthesized netlist was proved equal to the RTL by the equivalence check
(mode replace, registers free); the placed netlist, which adds the scan
chains, was not.
