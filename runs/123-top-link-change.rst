123 to 126 Top, the link change and the clock branches
=======================================================

What was run
------------

Run 123 routed the top again on run 009's bank views with the west band's
M6 straps, and went through ``signoff run --only
slack,electrical,clocks,structure,crossings``. Runs 124 and 125 took the
link change (run 011's bank). Run 125 went through the same checks as run
123, and run 126 is the new ECO stage on run 125's routed database.

Findings
--------

Run 123 missed setup by 73 ps at SS on ``snp_rsp_ready`` into the snoop
port's output register, and hold by 15 ps at FF on scan stitching inside a
response buffer. Slew was over on 70 pins, worst at the input of
``u_bank4_clock_driver`` (519 ps), which hung on a tree net up to 500 um
away with no repeater.

In run 124 the bank's insertion delay had grown to 226 ps, and only the
root net was early enough for the bank clock drivers::

  cts: u_bank4_clock_driver hangs on clknet_0_clk, 503 um away
  cts: u_bank4/clk 152.5 ps from the register mean, 0 delay buffers

From run 125 on, seven BUFx12f delay the registers' tree behind the root
buffer, and each bank branch hangs on the root net with a repeater every
60 um. Every bank pin then came within 15 ps of the registers' mean::

  cts: u_bank2/clk 14.8 ps from the register mean, 9 delay buffers
  cts: u_bank4/clk -3.5 ps from the register mean, 2 delay buffers

Run 125 at sign-off: crossings pass with the new entries, and structure
listed 30 more unread inputs (the line offsets of the requests, which the
link no longer carries), listed since. Setup missed by 82 ps from
``scan_in[46]`` into ``u_bank5`` (a 500 ps budget on a port that carries
nothing in functional operation, since cut to 200 ps) and by 55 ps on
``snp_rsp_ready`` again, behind six hold buffers. Slew was over on 87 pins:
north-row bank outputs at the far end of 235 um of M7 (549 ps at
``rebuffer13803/A``), and ``u_bank7/in_data[9]``, whose INVx13 driver
stands in the west band 450 um away.

Run 126 repaired hold and setup on the extracted routed wires and routed
again with no marker. It inserted 4,330 hold buffers for 153 endpoints.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Slew pins
     - Source
   * - 123
     - -73
     - -15
     - 70
     - sign-off
   * - 124
     - -28
     - -0.4
     - not run
     - flow, extracted
   * - 125
     - -82
     - -8
     - 87
     - sign-off
   * - 126
     - -50
     - +12.4
     - not run
     - flow, extracted

Next
----

The bank's outputs are held to 100 ps at the pin, the ECO stage repairs
slew on the extracted wires first, and design repair keeps 50% of the
limit in hand.
