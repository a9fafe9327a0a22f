149 and 150 The build from empty: A0 and B0 at both levels
=============================================================

``build/`` was made empty and pointed at a new folder, and ``make
signoff`` built both levels and both revisions from committed files. The
bank's result is byte for byte run 015's layout (final DEF, GDS, views),
and the top's final DEF is byte for byte run 148's: every layout stage is
pinned to 4 threads and repeats exactly.

Runs
----

=====  ============  ====================================================
run    level         what
=====  ============  ====================================================
018    l2_bank       A0 bank, whole run (commit eb26f2f's inputs)
019    l2_bank_b0    B0 bank, whole run, ECO on run 018's layout
149    culion_l2     A0 top, whole run (layout of run 148, commit b915969)
150    culion_l2_b0  B0 top, whole run, ECO on run 149's layout (9ffa482)
=====  ============  ====================================================

How the build went
------------------

The steps ran in the order of ``make signoff``, but not in one call:

- The bank steps and the bank's whole run (018) ran first, while runs 146
  to 148 were laid in a scratch build, and the B0 bank (019) beside the
  top's layout.
- The first start of the top's run was stopped a few minutes in: a
  scratch run of electrical alone on run 148 showed that the command fails
  a pending row under which nothing fails, and the rows for the slew that
  run 148 had closed were still listed. They were dropped (commit
  6229db8). Since the
  pending list is shared, make now stamps each configuration's rows by
  content; the two bank runs' stamps were written with their runs' dates,
  since their rows (none) had not changed.
- The B0 top's first ECO on run 149's routing left sign-off setup at
  +3.8 ps (its stage's own timing read -12.0 ps), so the ECO was changed
  (commit 9ffa482, below) before its whole run.
- The B0 top's whole run (150) ran as a step of its own (``make
  signoff-top-b0`` with 8 jobs) beside the end of run 149, so that both
  fit the time at hand; a later ``make signoff`` found both runs up to date
  and ran the remaining steps.

Run 149, A0 top
---------------

SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, faults and record not
applicable)::

    slack        0.041813 ns (at least 0), snp_rsp_ready to u_snoop_mux.u_port.out_data[69]$_DFFE_PP_/D
    hold         0.012012 ns at FF
    electrical   0 pins over; worst u_bank6/in_data[48] 0.2784 ns (at most 0.3198)
    ir           1.869 % (at most 2), 13.1 mV at clkbuf_0__16595_ (301.05, 35.91); VSS 1.8351 %
    drc          0 violations; ran 258 rules
    clocks       0.024866 ns port skew (at most 0.05)
    mutants      93.333 % (at least 85), 28 of 30 caught

Flat timing on runs 018 and 149 (``make flat-timing``): setup +24.4 ps at
SS, hold +11.9 ps at FF (func), shift setup +427.5 ps, shift hold +11.9
ps. IR split (``make ir-split``): 0.65% + 1.87% = 2.52% against 3%.

Run 018, A0 bank: SIGNOFF PASS, 29 checks; setup +49.9 ps, hold +1.8 ps,
IR 0.65%, mutants 90%. Run 019, B0 bank: SIGNOFF PASS, 30 checks; setup
+50.0 ps, hold +1.9 ps; frozen passes with no cell added, removed, moved
or resized.

The B0 top's ECO on the new routing
------------------------------------

Run 148's routing changed the repair buffers on the north row's links.
Bank 5's ``wake_class`` now reaches the scheduler at 1.14 ns at SS behind
five BUFx2 repair buffers, and the B0 path through the demand-present
AOI22, NAND2 and OAI22 into the three spare flops that hold it missed by
12 ps in the ECO stage's timing; one OAI22x1 drove all three copies
(10.3 fF, 127 ps slew). Each copy now takes its D from an OAI22 of its own,
beside it (30 spare cells, the most a change may use). The stage then read
+5.5 ps, and sign-off's slack check on the B0 top +23.4 ps at SS.

Run 150, B0 top
---------------

SIGNOFF PASS, 30 checks (antenna, rebuilt, faults and record not
applicable)::

    frozen       0 changes
    slack        setup +0.023443 ns at SS, hold +0.012012 ns at FF
    electrical   0 pins over; worst u_bank6/in_data[48] 0.2784 ns (at most 0.3198)
    equiv        894 of 894 outputs and 15444 of 15444 registers' next states
                 proved equal to the synthesised netlist
    ir           1.869 % (at most 2)
    drc          0 violations
    mutants      93.333 %, 28 of 30 caught

Flat timing on runs 019 and 150 (``make flat-timing-b0``): setup +22.3 ps
at SS, hold +11.9 ps at FF, shift setup +427.5 ps, shift hold +11.9 ps. IR
split 2.52%. ``make b0-spare-use``: 10 spare cells in the bank, 30 at the
top (at most 30 each). ``make b0-layers``: no difference on 17 layers below
M1, 27,967,486 shapes and 492,890 placements in the bank and 288,213,474
shapes and 781,862 placements at the top. ``make b0-tests-fail-on-a0``:
both directed tests fail on A0 (demand grant in 6 cycles against 3; a
subarray slept with its hint pending).

Own scripts and hand-off
------------------------

On runs 018 and 149: ``make xcheck``, ``make states`` (all-ones and random
starts at both levels), ``make scan-shift`` (82 chains, 66,979 flops,
longest 929), ``make check-vt`` (SLVT 0.7% and 11.8%), ``make
check-floorplan``, ``make bank-spares-check``, ``make check-top-spares``
(174 groups, 2.02%, 13.7 um), ``make check-north-links`` and ``make
check-power-sources`` pass.

``make handoff-b0`` first stopped: it looked up each signed file in the
sign-off report by its file name, and the B0 bank's report also holds
A0's ``l2_bank.def``, the start of its [frozen] table. The lookup now
takes the path (commit fe0d35a), and both hand-offs build and read back:
A0 top func setup +42.8 ps and hold +26.6 ps at SS against sign-off's
+41.8 and +26.6; B0 top +23.4 and +26.6.

Surviving mutants
-----------------

Each run draws 30 mutants at random (and 20 of control logic). These
survived, and none yet has a better test; they are listed as open:

- top, 7: ``l2_rr_arbiter.sv:19``, in bank 4's core arbiter, bit 0 of
  ``request & after_winner`` stuck at 0. ``after_winner`` is all ones
  only from reset to the first grant, so the mutant changes only the first
  arbitration after reset, when core 0 and another core ask for bank 4 in
  the same cycle: the other core would win. No test makes that first
  collision and checks its order.
- top, 17: ``l2_cfg_cross.sv:106``, ``dropped`` never set. It matters only
  when a pclk reset drops an APB request during a status fetch; no test
  resets the APB side in that window.
- bank, 2: ``l2_line_buffers.sv:258``, bit 2 of the ways named by pending
  evictions stuck at 0.
- bank, 12 (also in B0): way 2's tag RAM in subarray 0 clocked on the
  inverted clock. In a zero-delay simulation its inputs are steady across
  the falling edge, so this one may not be observable by any RTL test.
- bank, 20 (also in B0): ``l2_tag_pipe.sv:211``, a subarray's reset held
  off in the logic of ``init_done``.
- bank, control 100: ``l2_sleep_ctrl.sv:45``, bit 0 of the idle count's
  reset value inverted.
- bank, control 101 (also in B0): ``l2_tag_pipe.sv:395``, ``checked``
  stuck at 1 in ``checked & ~op_hint``.

Better tests for these go into ``tb/`` together, since a bench change
makes every level's run again.

Release runs
------------

``signoff run --release`` on each configuration, on the same layouts:

=====  ============  =======================================================
run    level         verdict
=====  ============  =======================================================
020    l2_bank       SIGNOFF PASS, 29 checks (release)
151    culion_l2     SIGNOFF PASS, 30 checks (release; record included)
021    l2_bank_b0    SIGNOFF PASS, 30 checks (release)
152    culion_l2_b0  SIGNOFF PASS, 31 checks (release; record included)
=====  ============  =======================================================

Two earlier starts of the B0 bank's release run were stopped by a watchdog
script when free memory fell under 3.5 GB beside two top-level runs, and
one start of the B0 top's release run was stopped to leave the machine to
the A0 top's; none of them had ended with a verdict. With all four passing,
release 1.0 is the commit that records them (tag ``release-1.0``).
