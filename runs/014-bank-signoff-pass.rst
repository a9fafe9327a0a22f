014 and 015 Bank, spare leaves and defined reads: SIGNOFF PASS
==============================================================

What was run
------------

Both runs rebuild the bank from synthesis to GDS and its views, and run a
whole ``signoff run signoff/l2_bank.toml -j 8 --record``.

- A run on commit eeed478 (spare repeaters, scan_en freed for repair, the
  index function for the core entries, and the assertions' reset flag under
  an ifdef) was stopped after its design and coverage checks had failed; it
  has no number.
- Run 014: commit 1afe5cc, the RTL with padded entry reads and a reset flag
  that only assertions read, spares on the leaf of their nearest register or
  through a repeater beyond 30 um of it.
- Run 015: commit 901237d, spares on the leaf with the nearest buffer, at
  most two a leaf, a repeater beyond 20 um of that buffer, and leaves of 48
  sinks at most. The run went on while commits 64cc07a and 7fb6181 (make
  targets of the own checks only) landed.

Findings
--------

In the stopped run, sign-off's design check refused the ifdef on the
synthesis tool around the assertions' reset flag::

  FAIL  design       13 of 14 items passed
          fail rtl/tool_switches: 5 places where one tool reads other code than
          another, assertions aside: rtl/l2_in_buffer.sv:73 `ifdef SYNTHESIS, ...

and its line-coverage build failed ``test=miss`` (a WRITE's beats read back
shifted by one), while the plain bench passed. The same build of a copy
without the index function passed, and so does the padded form of 1afe5cc;
the cause inside the simulator's coverage build was not looked into
further.

Run 014 passed 26 checks and failed clocks alone::

  FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 76.848 ps (at most 60), spare_48_flop0/CLK; 4 of 6440 pins over

spare_48 stood within 30 um of a register whose leaf buffer was 70 um away.
Joining by the buffer's place, with two spares a leaf at most, brought the
worst estimated spare clock slew at SS from 171 ps to 60 ps (registers 52
ps). A first build with the rule found no leaf with room: the tree builder
had made 75 leaves of 64 sinks, so leaves are now held to 48.

Run 015::

  SIGNOFF PASS l2_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 015
   * - Setup slack at SS
     - +34.2 ps
     - +49.9 ps
   * - Hold slack at FF
     - +10.3 ps
     - +1.8 ps
   * - Static IR drop
     - 0.89%
     - 0.65% (4.56 mV)
   * - Mutants killed
     - 90%
     - 90%
   * - Utilization
     - 54.0%
     - 54.1%
   * - Synthesized cells
     - 24,249
     - 24,306
   * - Power at TT
     - 66.0 mW
     - 66.2 mW

Spare check on the final DEF (``make bank-spares-check``): 56 groups, 2.49%
of the cell area, every cell within 13.2 um of a group, 19 groups on their
leaf through a repeater, chains of 795 to 823 flops.

Not checked
-----------

The hold slack of 1.8 ps leaves little for flat timing, where a bank's
paths read 4 to 6 ps worse than alone on other designs; ``make
flat-timing`` on run 015 and the top's run 130 says what it is here.
