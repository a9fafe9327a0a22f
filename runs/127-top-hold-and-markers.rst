127 to 129 Top, hold repair moved to the ECO stage
===================================================

What was run
------------

The top on run 013's bank, with the clock branches of run 125, the
register tree behind nine delay stages, bank clock taps priced by their
distance (0.65 ps a um), and the top's spare flops joining register leaves
within 60 um. Run 127 repaired hold after the tree and after global
route, as before. Run 128 left hold to the ECO stage. Run 129 is the ECO
on run 128 and a whole sign-off run of it (commit 8062da7, twelve top clk
chains).

Findings
--------

In run 127 the hold repair after the tree, on placement estimates, found
6,842 endpoints and put in 12,851 buffers, mostly on scan paths from
ungated registers into the response buffers' gated slots::

  [INFO RSZ-0046] Found 6842 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 12851 hold buffers.

The detailed route then stalled at about 13,000 M7 shorts along the band's
north edge, where the north row's links leave it. Run 128 without those
buffers routed down to 6 markers, two pairs of north-row link nets that
shared one M7 track over 220 um. The ECO stage now removes the wires of
the nets named in the routing stage's markers and routes them again before
it extracts, then repairs slew, hold and setup on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup (ps)
     - Hold (ps)
     - Markers
   * - 127
     - detailed route
     - not reached
     - not reached
     - about 13,000 at pass 4
   * - 128
     - route, global-route timing
     - +28.5
     - -82.2
     - 6
   * - 129
     - ECO, extracted
     - -5.3
     - +11.3
     - 0

The ECO put in 372 slew buffers and 13,394 hold buffers. The bank pins
landed within -8 to +27 ps of the registers' mean.

Sign-off of run 129
-------------------

The whole run passed structure, crossings, grid, equivalence, rtl, LVS,
routing (0 markers), power, bench, coverage and mutants::

  OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.027619 ns, u_bank7/out_data[70] to
          g_out_buffer[7].u_mem_buffer.g_slot[1].slot[70]; 8 of 32731 endpoints miss
  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 93 pins over; worst u_bank6/cfg_tick_interval[5] 0.4635 ns
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.5193 % (at most 2), 24.6 mV at u_bank7
  OPEN  gatesim      0 of 24 items passed
          fail synth/test=workload: Assertion failed in ...u_bank0.u_out_arb.g_credit[2]

The slack lines are those of t129, a rerun of the timing checks on the same
layout: the whole run's timing step read the constraints of the scan chain
change, made while it ran, and its shift-mode results are void. The timing
audit behind the sdc, exceptions, clocks and constrained checks had not
finished after the command's 60 minutes. The run was stopped during DRC,
with 448 of about 840 windows checked, which hold the rule classes of run
122 (GCUT.AUX.1 714, M4.W.5 246, M5.W.5 52, M2.A.1 33 markers and a few
more). The own checks on it: the twelve
top clk chains held 1,261 to 1,357 flops against the 1,000 limit, since
fixed with seventeen chains (not yet through the layout); 85 top spare
flops still hang on leaves of their own; the four-state check passes.
