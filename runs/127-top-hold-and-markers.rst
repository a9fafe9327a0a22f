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
landed within -8 to +27 ps of the registers' mean. The whole sign-off run
of run 129 is summarized in the README. The own checks on it: the twelve
top clk chains held 1,261 to 1,357 flops against the 1,000 limit, since
fixed with seventeen chains (not yet through the layout); 85 top spare
flops still hang on leaves of their own; the four-state check passes.
