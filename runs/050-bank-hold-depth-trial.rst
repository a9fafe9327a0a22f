050 Bank, hold-queue depth from trial synthesis
===============================================

The hold queue is the part of the bank whose size moves most with its
parameter, and the specification lets ``HOLD_DEPTH`` take any value from 2
to 8 with no change to the hit rate. We synthesized the full bank at the
slow corner with the project's synthesis script at depths 2, 3 and 4, with
everything else equal, and took the depth whose cell count comes nearest
the planned 22,000 cells.

.. list-table::
   :header-rows: 1

   * - ``HOLD_DEPTH``
     - cells
     - registers
     - area (um2, macros included)
   * - 2
     - 23,158
     - 5,756
     - 14,944
   * - 3
     - 25,065
     - 6,323
     - 15,241
   * - 4
     - 27,322
     - 6,892
     - 15,569

Each entry costs about 570 registers (a request and a line of write data)
and about 2,100 cells with its load and replay muxes. Depth 2 gives 23,158
cells, 5% over the planned size, so the default is now 2. The planned bank
size in the specification is corrected to about 23,000 cells; nothing was
padded or cut. Depth 2 is also the size at which the hold-queue deadlock
case of the design review bites first, so the bench's full-queue test runs
at the shipped depth.

Not checked here: timing (the netlists were not placed) and depths 5 to 8,
which are larger still.
