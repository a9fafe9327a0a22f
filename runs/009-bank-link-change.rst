009 to 012 Bank, the link change
================================

What was run
------------

Run 009 rebuilt the bank from synthesis with 40 fF on every output in its
constraints, since the north-row banks' outputs drive about 35 fF of M7 at
the top (run 122). Run 010 took the inbound half of the link change (the
header on 42 wires beside beat 0, three core entries), and run 011 the
outbound half (three credit classes, snoops answered from eviction
buffers). Run 012 is a whole sign-off run on run 011's layout, on commit
6e40edd's bench less its last mutant scenarios.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Router markers
   * - 009
     - not kept
     - +16.7
     - +11.7
     - 0
   * - 010
     - 24,224
     - +37.1
     - +6.6
     - 0
   * - 011
     - 24,265
     - +33.7
     - +10.4
     - 0

The 42 header pins joined the other link pins on the south edge, and the
floorplan's pin spacing held them without a change. The third core entry
added about 570 registers.

Run 012 passed lock, size, structure, design, equivalence, placement, LVS,
crossings, grid, electrical, parasitics, corners and slack at every corner,
and routing with no marker at the stacked macros (the gap of run 007). The
routing row in the open items was removed. The bench, coverage, mutant,
gate-level, power, IR, DRC and clock checks of run 012 are given in the
README from its report.

Not checked
-----------

Run 012's layout carries the 40 fF load only. The top then showed 550 ps of
slew at the far end of north-row bank outputs (run 125), so the bank's
outputs are now also held to 100 ps at the pin, and the bank is built
again.
