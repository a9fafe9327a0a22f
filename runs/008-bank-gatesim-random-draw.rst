008 Bank, gate-level runs that fail only on the placed netlist
==============================================================

In run 006 the sign-off's gate-level simulation failed
``final/test=reset_apb`` from every start, while the synthesized netlist
passed and both equivalence checks held the final netlist equal to the RTL.
Swapping the layout for earlier checkpoints showed that ``2_pdn`` passes and
``3_place`` and every later stage fail alike.

Cause
-----

Nothing in the netlist. The bench drives ``scan_in`` with ``$urandom``
draws on every clock, from the same generator as its tests. The simulator
drops that process when nothing reads ``scan_in``, as in the RTL and the
synthesized netlist; once placement stitches the chains, the first flop of
each chain reads it, the process stays, and every later random choice of
the test moves. An RTL build with one added line that only reads
``scan_in`` fails exactly as the placed netlist does:

.. list-table::
   :header-rows: 1

   * - Build
     - test=reset_apb
     - test=random, seed 2
   * - RTL, synthesized netlist
     - pass
     - pass
   * - placed netlist
     - fail at 1144.010 ns
     - fail at 19442.010 ns
   * - RTL with a reader of ``scan_in``
     - fail at 1144.010 ns
     - fail at 19442.010 ns

The first difference at bank 0's ports is an input (the configuration lands
later, at 350 ns), so the bank does not start it. The two moved draws then
meet two faults of the bench's own checking, and in both the design does what
the interface says: the snoop agent reused an id that was still outstanding
to another bank and matched the other bank's answer to it, and the
scoreboard expected a hit in a set where open fills had reserved the ways,
so the pseudo-LRU victim was the expected line.

Fix
---

The bench drives ``scan_in`` without the shared generator, the snoop agent
keeps its ids unique while outstanding (now stated in the interface), and
the scoreboard counts open fills as occupying ways. Nothing in the design,
its constraints or its flow changed.

Not checked
-----------

Run 006's own failing line (READ_SHARED id 4 at 9135 ns) could not be
reproduced, since the bench of that run has changed since; it is the same
kind of failure as the second fault.
