103 Top, committed RTL and its scan chains
===========================================

What was run
------------

The top flow of run 102 on the synthesized netlist of the committed RTL
(29,930 cells, 10,841 registers) with the bank views of bank run 005
(142.2 x 217.9 um). The die came out at 789.5 x 529.7 um less the notch,
0.353 mm2.

Run 103 stitched the top's clk flops into 8 chains, as the interface first
had them. Timing met the target, but the floorplan and scan check failed::

  MISS top: chain scan_in[64] holds 1335 flops, more than 1000
  MISS top: chain scan_in[73] is not stitched right: 0 next scan stops after 0 flops

The committed RTL has 13 top chains (64 to 75 on clk, 76 on pclk) for its
10,835 scan flops, and the flow still stitched 8 and left 73 to 76 empty.

Diagnosis and fix
-----------------

The top's layout settings now stitch 12 clk chains from 64 and the pclk
chain at 76 (run 104), and the check passes with at most 890 flops a chain.

Run 104 then failed by 3 ns. The functional constraints still time chain
72 on pclk and leave 73 to 76 without a delay, so ``scan_out[72]``, now the
end of a clk chain, meets a 4 ns output delay on pclk under the 1 ns bound
between the clocks::

  scan_out[72] (output)                -3000.00   65.37 -3065.37 (VIOLATED)
  u_cfg_cross.current$_DFFE_PP_/SI     977.74 4020.47 -3042.73 (VIOLATED)

Run 105 used a copy of the constraints with chains 0 to 75 on clk and 76 on
pclk, outside the repository, to see the layout behind that fault. The
constraints themselves are not changed here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 103
     - Run 104
     - Run 105 (constraints' chains moved)
   * - top chains, longest (flops)
     - 8 of 1,335
     - 12 of 890
     - 12 of 890
   * - placed WNS (ns)
     - -0.007
     - -3.065
     - -0.034
   * - placed TNS (ns)
     - -0.014
     - -6.826
     - -0.212
   * - global route WNS (ns)
     - -0.045
     - -3.066
     - +0.008
   * - global route overflow
     - 0
     - 0
     - 0
   * - cell area (um2)
     - 7,148
     - 7,063
     - not kept

In run 105 the ports of u_bank5's chains fail at placement by up to 34 ps
and pass on the global routes. But the global route showed 25 slew
violations at the north row's inputs, up to 756 ps against the bank's
320 ps (run 106).

Open
----

The functional and shift constraints must move chain 72 to 76 on pclk and
give 73 to 75 the clk ports' delays. Until then the top misses by 3 ns.
