004 Bank, scan chains that end at the south edge
================================================

What was run
------------

The placement of run 002's flow on the RTL of the same afternoon, once with
the chains walked up each strip from scan_in, once with the chains walked up
the west half of each strip and down the east half. Then the whole flow
again on the RTL as committed, with a hold queue of two entries (23,158
cells, 5,756 registers), which gave the views now handed to the top.

With chains that only climb, the last flop of each chain sat at the top of
the bank, 150 um from its scan_out pin, and the chain ends became the
worst paths of the functional mode::

  scan_out[7] (output)  320.00  285.29  34.71 (MET)
  scan_out[6] (output)  320.00  278.41  41.59 (MET)

Diagnosis and fix
-----------------

scan_in and scan_out are both on the south edge, and in functional mode
scan_out keeps the bank's 350 ps like every other port. The placement
script now walks each strip up and back down, so that both ends of a chain
lie next to the ports. The flop-to-flop wire also got shorter, since each
half of a strip is narrower to snake across.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains that climb
     - Chains that turn
     - Committed RTL, chains that turn
   * - worst setup slack (ns)
     - +0.035
     - +0.042
     - +0.051
   * - worst scan_out slack (ns)
     - +0.035
     - +0.111
     - +0.142
   * - chain wire, flop to flop (um)
     - 13,125 (run 002)
     - 12,126
     - 11,587
   * - TNS (ns)
     - 0.000
     - 0.000
     - 0.000
   * - utilization
     - 53.2%
     - 53.2%
     - 53.1%

On the committed RTL the die is 142.18 x 217.89 um, the logic band 47.7 um
tall and each channel 36.6 um wide. The worst path is the wake grant into
``u_wake_ctrl.wake_req`` (+0.051 ns), and the tag loop ends 110 ps early at
the enable of way 5.

Not checked
-----------

Hold, skew and routed wires come with the later stages. The chains were
not simulated; a shift test through all eight is still to be written.
