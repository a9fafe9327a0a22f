B0 changes
==========

B0 is the metal-only stepping of Culion-L2. Each of its changes is kept here
as patches against the frozen A0 sources, one folder a change, and the build
applies them to copies. ``rtl/``, ``model/`` and ``tb/`` stay as they are, so
that A0 still builds and verifies.

.. list-table::
   :header-rows: 1

   * - Folder
     - Change
     - Directed test
   * - ``demand_first``
     - The top's wake-token scheduler grants demand wakes before hint wakes.
     - ``test=demand_first``
   * - ``hint_sleep``
     - A subarray whose hint-pending flag is set may not sleep.
     - ``test=hint_sleep``

``rtl.patch`` holds the RTL change and ``bench.patch`` the testbench's. The
reference model predicts data and coherence states, not grant order or sleep
timing, so neither change needs a ``model.patch``. The tests make their own
timing checks.

Building the copies
-------------------

``make b0-source`` copies ``rtl/``, ``model/``, ``tb/`` and ``sim/`` to
``build/b0/src`` and applies every patch, in the order of the folder names
and within a folder RTL, then model, then bench. A bench patch is written
against the benches of the changes before it. A hunk that needs fuzz or an
offset stops the build. ``make b0-a0-source`` applies only the model and
bench patches, to ``build/b0/a0src``, so that the new tests can run on A0.

The B0 design files (``designs/l2_bank_b0.json`` and
``designs/culion_l2_b0.json``) name the files of ``build/b0/src``, so
``make b0-source`` must run before a B0 sign-off.

Tests
-----

The sign-off bench allows twelve runs, and A0 already has twelve. A run may
therefore name several tests, which follow one another with a reset of both
domains in between. ``test=demand_first`` runs after ``test=latency`` and
``test=hint_sleep`` after ``test=sleep``.

``test=demand_first`` puts every subarray to sleep and sends HINTs to all
eight ways of one set in seven banks, so that each of them keeps a hint wake
request up for about 24 cycles. A demand READ to a sleeping subarray of the
eighth bank follows 2 to 12 cycles after the first HINT, once for each bank
and lead and to another way at each lead, and then six pairs of banks with
two demands in one cycle at the same leads. Each round also checks that
WAKE_DEMAND and WAKE_HINT grew by one a wake. The test prints each demand's
grant delay ``G``, from the READ's latency less the awake latency, WAKE_TIME
and the one T1 cycle. B0 must give ``G`` = 3, as with no other wake pending.

``test=hint_sleep`` first checks that no subarray sleeps before the first
decay tick after reset, at a limit of 1. It then sends HINTs to two sleeping
ways of bank 4 and a READ to a third, with ticks of 64 cycles and a limit
of 2. Over twelve BANK_STATUS reads (about 1,450 cycles) the READ's subarray
must sleep and the hinted ones must stay awake with their flags set. A READ
of each hinted line must then find it awake and clear its flag, and the
subarray must sleep again.

.. list-table::
   :header-rows: 1

   * - Make target
     - Runs
     - Passes when
   * - ``b0-tests``
     - both tests on ``build/b0/src``
     - each ends in BENCH PASS
   * - ``b0-tests-fail-on-a0``
     - both tests on ``build/b0/a0src``
     - each fails with its own message and runs to its end
   * - ``b0-tests-fails``
     - each of the two verdicts on the other copy
     - both verdicts fail

.. list-table:: Measured with the RTL
   :header-rows: 1

   * - Test
     - A0
     - B0
   * - ``test=demand_first``, ``G`` of 120 demands
     - 3, 4, 5 and 6 for 31, 37, 33 and 19 demands, so 89 waited behind
       hint grants
     - 3 for every demand
   * - ``test=hint_sleep``, hinted subarrays left idle
     - asleep at every status read, so the READs after take 20 cycles
       and WAKE_DEMAND grows by 3
     - awake at every status read, so the READs take the awake 8 cycles,
       WAKE_DEMAND grows by 1, and both sleep again after their READs
