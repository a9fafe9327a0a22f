022 to 024, 153 and 154 Release 1.1: the surviving mutants and a build that fits a session
============================================================================================

Release 1.0 left seven mutants alive. Release 1.1 adds a test for each one
that a test can see, a proof or a netlist check for the two that none can,
and a ``make signoff`` whose steps stand side by side. The RTL and the
flow are those of 1.0, and the layouts repeat: the build from empty made
the same final DEFs, byte for byte, as another build of the same flow in a
folder of its own, and GDS equal but for their time stamps, and the
figures that the release runs compare with the record (wire length, cells,
slack, power) equal 1.0's.

Surviving mutants
-----------------

The bench allows twelve runs, all taken, so a run now chains tests
(``+test=sleep,first_decay,pending_victims``), each starting from
power-on. The new tests were written from the specification and the
interface document. The outcomes are those of the release runs' mutants
checks (runs 022 and 024 for the bank, 153 for the top).

=========  ==============================================  ===================================  ==========================
Mutant     Change                                          Test, or what answers it             Outcome
=========  ==============================================  ===================================  ==========================
top 7      bank 4's core arbiter gives the first contest   ``test=latency,first_grant``:        caught
           after ``rst_n`` to the other port               24 contests, port 0 against each
                                                           other port at every bank
top 17     a ``presetn`` during a status fetch is not      ``test=reset_apb,status_reset``      caught
           remembered
bank 20    a subarray's reset held off in ``init_done``    ``test=reset_core,clear_reset``:     caught
                                                           ``rst_n`` pulses under a cycle, and
                                                           a reset during the tag clear
ctrl 100   bit 0 of the idle count's reset value           ``test=sleep,first_decay``: the      caught
           inverted                                        first sleep after ``rst_n`` against
                                                           its decay bounds
ctrl 101   ``checked`` stuck at 1 in ``wait_line``         ``test=parity,parity_wait``: a       caught
                                                           parity error found by a request
                                                           that must wait
bank 2     bit 2 of the eviction term of ``named_ways``    proved to change no output (``make   survives, proved
           stuck at 0                                      prove-named-ways``, *Culion-L2 RTL   equivalent
                                                           proofs*); ``test=sleep,
                                                           pending_victims`` checks the ways
                                                           that pending victims keep awake
bank 12    way 2's tag macro of subarray 0 on the          unobservable in a zero-delay run;    survives, caught by
           inverted clock                                  ``make check-macro-clocks`` on the   the netlist check
                                                           netlists
=========  ==============================================  ===================================  ==========================

Mutant 101 was described in 1.0's record as a hint probe's effect. It is
not: ``op_hint`` forces ``wait_line`` low with or without the mutant. What
it does is let a waiting request that found a parity error enter the hold
queue without its error bit, and ``parity_wait`` makes exactly that case.

Top mutant 7 changes the start of a round-robin that the documents did not
fix. The interface leaves the order between ports free, and says so still.
The specification now states the arbiter's start after a reset (port 0
first), and ``first_grant`` checks it.

Bank mutant 2 can't be seen by any test. An eviction buffer is taken only
together with a fill buffer for the same way, and that fill buffer stays
valid until its install, which follows the victim's read, so the eviction
term of ``named_ways`` never names a way that the fill term doesn't. A
monitor saw no exception in 20,814 bank-cycles of simulation, and
SymbiYosys proves it by k-induction at depth 4 from a reset, with free
inputs and the memory macros as black boxes. The mutants check's own
proof stopped undecided after its minute.

Bank mutant 12 can't be seen at zero delay either. The tag read is taken
at the edge that ends a T1 cycle, and through that cycle the macro's
inputs show the same set as the cycle before, while no tag write can land
in between. A build with a true-clock shadow of way 2's tag macro in every
bank saw no differing read in 127,392 T1 cycles over all runs and a test
that alternates lookups between sets. With real delays it would show as
timing against the falling edge, and no timed run was made. ``make
check-macro-clocks`` catches it in the netlist: it traces every macro's clock pin back to ``clk`` through buffers,
inverters and clock gates, in the synthesized and the routed bank, and
``make check-macro-clocks-fails`` sees it fail with an inverter in front of
that macro.

A design miss
-------------

A first form of ``pending_victims`` held the write-backs at the memory port
and timed out: bank 0's BANK_STATUS read did not return until the port took
them. The bank sends memory requests and status answers from one register,
one message at a time, so an answer waits behind a WRITE_BACK that has no
credit, where the specification says a class held back never stops the
others. ``test=status_behind_writeback`` keeps the case: with two dirty
victims pending and their write-backs held, the answer is still missing
402 ns after the read starts, and with only the fills held it returns in
time. It fails on A0, so it stands outside the sign-off runs, ``make
design-misses`` runs it, and ``signoff/pending`` lists it. The fix changes
the bank's outbound registers and so its layout, which A0 and B0 keep.

The build
---------

``make signoff SIGNOFF_FLAGS=--release`` ran on an empty ``build/`` at
commit f4a890f, three steps at a time, each sign-off run on 6 jobs and each
layout on 4 threads. The times below are from ``build/steps/times.csv``.

==========================  ========  ========  =======  ======
Step                        Start     End       Minutes  Status
==========================  ========  ========  =======  ======
``b0-source``               13:29:00  13:29:03      0.1       0
``bank-gds``                13:29:00  13:31:36      2.6       0
``bank-views``              13:31:36  13:32:00      0.4       0
``top-gds``                 13:32:00  13:53:06     21.1       0
``check-power-sources``     13:53:06  13:53:09      0.1       0
``b0``                      13:53:06  13:56:39      3.5       0
``signoff-bank``            13:32:00  14:14:08     42.1       0
``xcheck``                  14:14:08  14:14:17      0.1       0
``states``                  14:14:17  14:14:30      0.2       0
``scan-shift``              14:14:30  14:14:38      0.1       0
``check-vt``                14:14:38  14:14:45      0.1       0
``check-floorplan``         14:14:45  14:14:58      0.2       0
``bank-spares-check``       14:14:58  14:15:07      0.1       0
``check-top-spares``        14:15:07  14:15:19      0.2       0
``check-north-links``       14:15:19  14:16:01      0.7       0
``check-macro-clocks``      14:16:01  14:16:05      0.1       0
``b0-spare-use``            14:16:05  14:17:10      1.1       0
``b0-layers``               14:17:10  14:31:32     14.4       0
``b0-tests-fail-on-a0``     14:31:32  14:31:49      0.3       0
``signoff-bank-b0``         13:56:39  14:38:15     41.6       0
``signoff-top``             14:14:08  17:41:17    207.2       0
``signoff-top-b0``          14:38:15  18:08:11    209.9       0
``flat-timing-b0``          18:08:17  18:10:10      1.9       0
``ir-split-b0``             18:10:10  18:10:14      0.1       0
``handoff-b0``              18:10:14  18:18:58      8.7       0
``flat-timing``             18:17:34  18:19:14      1.7       0
``ir-split``                18:19:14  18:19:17      0.1       0
``signoff-bank (run 024)``  17:46:34  18:15:34     29.0       0
``handoff-a0``              18:19:17  18:28:15      9.0       0
==========================  ========  ========  =======  ======

The bank's layout and views took 3 minutes, and the top's layout 21
minutes beside the bank's run. The B0 step made both levels, so it waited
for the top's layout, and the B0 bank's run ended 24 minutes after the A0
bank's. ``b0-bank`` now makes the bank's part alone, right after the A0
bank's views, so that both bank runs and then both top runs start
together; that change came after this build and was not timed.

The two top runs stood side by side on 6 jobs each: run 153 took 3 h 27
min and run 154 3 h 30 min. In each, the timing audits (sdc, constrained,
exceptions and clocks) held two jobs for about two hours, and DRC ended
last (at 12,414 s and 12,573 s), its first windows about three a minute
and its last about nine. From the empty ``build/`` to the end of run 154
took 4 h 39 min. The steps after it (flat timing and IR split of each
revision, about a minute each, and the two hand-offs, 8 minutes each) were
made by hand, so the whole build comes to about 5 h, at the aim. With
``b0-bank`` the B0 top's run would start with the A0 top's, 24 minutes
sooner, which was not timed.

A make call that undid run 022
------------------------------

After run 153 had ended, a make call for the A0 flat timing, IR split and
hand-off, made by hand to save time while run 154 went on, left out
``SIGNOFF_FLAGS=--release``. The bank's release stamp then differed, and
make started the bank's run again in the folder of run 022, which the
command empties first. It was stopped after four minutes, but run 022's
report was gone. Its verdict and check lines stand in its step's log
(below), and run 153, which read it for levels and power, had already
ended. The steps that read the bank's report (flat timing, the IR split and
the A0 hand-off) need it, so the A0 bank's release run was made again as
run 024, on the same layout and inputs, on 9 jobs beside run 154. The
build's own ``make`` was stopped at the same time, so that it would not
start the bank's run a third time, and the steps after the top runs were
made by hand, with ``SIGNOFF_FLAGS=--release``. A plain make call now takes
a release run as it is.

Release runs
------------

=====  ============  =====================================================
run    level         verdict
=====  ============  =====================================================
022    l2_bank       SIGNOFF PASS, 29 checks; mutants 28 of 30, control
                     20 of 20; report emptied later (above)
024    l2_bank       SIGNOFF PASS, 29 checks
023    l2_bank_b0    SIGNOFF PASS, 30 checks; frozen, 0 changes; mutants
                     29 of 30, control 20 of 20
153    culion_l2     SIGNOFF PASS, 30 checks
154    culion_l2_b0  SIGNOFF PASS, 31 checks
=====  ============  =====================================================

Each release run compared its figures with ``runs/signoff.csv``, and each
lies within its bound. The bank's are equal to 1.0's: setup +49.9 ps, hold
+1.8 ps, IR 0.65%, 309,453 um of wire.

From run 022::

  PASS  slack        36 of 36 items passed, 392 s
  PASS  ir           2 of 2 items passed, 1940 s
  PASS  gatesim      24 of 24 items passed, 2281 s
  PASS  drc          3 of 3 items passed, 2429 s
  PASS  mutants      2 of 2 items passed, 2517 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS l2_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From run 153::

  PASS  electrical   13 of 13 items passed, 1742 s
  PASS  slack        42 of 42 items passed, 1747 s
  PASS  gatesim      24 of 24 items passed, 3396 s
  PASS  ir           2 of 2 items passed, 3818 s
  PASS  mutants      2 of 2 items passed, 6894 s
  PASS  drc          3 of 3 items passed, 12414 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS culion_l2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing across the hierarchy reads setup +24.4 ps and hold +11.9 ps on
runs 024 and 153, and +22.3 ps and +11.9 ps on runs 023 and 154; the IR
split is 2.52% for both revisions (0.65% in the bank and 1.87% at the top,
against 3%). The worst slew at the top is 0.278 ns (run 153).

Own checks on this build: ``xcheck``, ``states``, ``scan-shift``,
``check-vt``, ``check-floorplan``, ``bank-spares-check``,
``check-top-spares``, ``check-north-links``, ``check-macro-clocks``,
``b0-spare-use``, ``b0-layers``, ``b0-tests-fail-on-a0``, ``flat-timing``,
``ir-split``, ``flat-timing-b0``, ``ir-split-b0``, ``handoff-a0``,
``handoff-b0`` passed.

What was not run
----------------

No timed gate-level run was made for bank mutant 12. The shadow-macro
build of mutant 12 and the monitor of mutant 2 were scratch builds, not
kept; the proof
of mutant 2 and the netlist check of mutant 12 are committed. ``--record``
was not run, since every figure already lies where 1.0 recorded it, and the
command takes ``--record`` and ``--release`` only in runs of their own.
