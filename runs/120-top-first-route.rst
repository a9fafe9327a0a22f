120 Top, first pass to GDS and sign-off
======================================

What was run
------------

The top from run 111's flow, synthesized again on the bank's routed views
(insertion delay 181 to 206 ps at the slow corner), then the new stages:
spare cells (``make top-spares``), clock tree (``top-cts``), routing with
fill (``top-route``) and the GDS with the bank's own GDS (``top-gds``).
Runs 120 and 121 went through ``signoff run --only slack,electrical``, and
run 122 through a whole sign-off run.

Clock tree
----------

Run 120 took the eight bank clk pins as sinks with their insertion delay.
The tree builder prices their wires by placement, and the north row's
pins, whose wires climb 232 um over the south row on M7, came out about
100 ps slower than on their global routes. It delayed the whole tree to
meet them::

  [INFO CTS-0901]  Latency 460.1 - 670.9 ps, skew 210.8 ps, largest slew at a register 545.3 ps

From run 121 on, the bank pins stay off clk while the tree is built. Each
gets a BUFx24 in the band straight under its pin, hung on the nearest tree
buffer that reaches it 60 ps before its time. On global routes at the slow
corner, BUFx4 cells then go in ahead of the driver until the pin's arrival
plus the bank's insertion delay is within 10 ps of the registers' mean::

  [INFO CTS-0901]  Latency 435.4 - 448.7 ps, skew 13.2 ps, largest slew at a register 69.0 ps
  cts: u_bank0/clk 0.1 ps from the register mean, 3 delay buffers
  cts: u_bank4/clk 21.5 ps from the register mean, 0 delay buffers

u_bank4 stays 21.5 ps late, because no tree buffer near it is early
enough. The tree also gives the spare flops leaf buffers of their own.
Joining each to its nearest register's leaf put 77 flops on one west-band
leaf (732 ps of slew), so in run 122 a spare joins a leaf only within
30 um and three to a leaf. 84 of 206 do, and 116 still fail the spare
check's clock-leaf rule.

Routing and fill
----------------

Fill with plain fillers after routing took 2,164,410 instances and a 259 MB
DEF. Decap cells now fill the band's empty rows ahead of the detailed
router, with fillers in the gaps, about 249,000 instances.

The north row's links leave pins 0.1 um apart (189 pins within 22 um of
each bank's south edge) and climb over the south row on M7. In run 122 the
detailed router first left two such nets on one M7 track over u_bank1, and
its markers grew from 80 to 900 over six passes::

  violation type: Short
    srcs: net:_11835_ net:net5202
    bbox = (274.6880, 79.8340) - (274.7200, 80.3860) on Layer M7

Holding back half of M7 in the global route left one such pair (433
markers), holding back 70% overflowed the global route (10,021 shorts). With
half held back and 20 passes, the router started again from its wires and
closed all 143 markers that were left.

Port buffer, slew and IR drop
-----------------------------

In run 121, setup repair rebuilt the logic behind ``core1_rsp_ready`` and
took its input buffer into it (sign-off item ``port_buffers``). The port
buffers are now dont_touch from the tree on, and the item passes.

Of the 57 pins that the flow's own extraction found over the 320 ps slew
limit in run 122, 55 are on nets that a north-row bank output drives alone,
for example::

  u_bank7/out_data[78]                  320.00  402.10  -82.10 (VIOLATED)
  rebuffer3188/A                        320.00  473.23 -153.23 (VIOLATED)

No top cell can stand on these wires, so the bank's port drivers must be
sized for them. The bank's constraints load its outputs with 10 fF, and the
wire over the south row is about 35 fF.

Sign-off read a static drop of 15.2% on VDD (107 mV at
``clkbuf_leaf_243_clk``, 23.3, 127.7) against the top's 2% share. The drop
sits in the west band below the last core pin (median 79 mV there, 4 mV in
the hub band), where the floorplan kept M6 straps out for the core pins, so
its rows hung on M5 fed from the hub band. The power grid now keeps M6
straps only 10 um clear of the west edge. In one session at placement, with
the same feed points and an input activity of 0.2 (60 mW), the worst drop
fell from 250 mV to 27 mV, and the trial global route has no overflow. This
grid has not yet been routed or signed off.

Sign-off of run 122
-------------------

The whole run passed lock, design, bench, coverage, size, equiv, rtl,
placement, macros, routing, lvs, power, parasitics and corners. It failed
these items::

  structure  unread_input: 18 unread inputs not listed (apb_paddr[0], apb_paddr[1], apb_pwdata[16] and 15 more)
  crossings  unlisted/func: 154 crossings with no [[crossing]] entry
  electrical slew/func/SS: 161 pins over; worst rebuffer2934/A 0.6307 ns (at most 0.32)
  slack      setup/func/SS: -0.017096 ns, scan_in[58] to u_bank7/scan_in[2]
  slack      hold/func/FF and hold/shift/FF: -0.008725 ns, scan_in[64] to g_ingress[0].u_ingress.u_skid.spare_data[147]/SI
  gatesim    final/test=reset_apb and final/test=random,seed=2 fail from every start; the synthesized netlist passes both
  ir         drop/VDD: 15.219 % (at most 2), 107 mV; drop/VSS: 14.989 %, 105 mV

The power of the banks is only what their Liberty and ``power.macro_mw``
give, so the drop is an estimate. drc had checked 154 of its 838 windows
after an hour. Beyond the rules that stock blocks break, those windows held
GCUT.AUX.1 (323 markers, at cell edges in the hub band), M4.W.5 (114),
M2.A.1 (28), V1.M2.EN.2 (11), M5.W.5 (6), M6.W.5 (4), M2.S.2 (1) and
M2.S.6 (1). drc, clocks, grid, sdc, constrained, exceptions, mutants,
levels, goals and record had not ended when this record was written.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 120
     - Run 121
     - Run 122
   * - change
     - bank pins as tree sinks
     - bank pins hung after the tree
     - spare leaves, port buffers, M7 held back
   * - register latency, slow corner (ps)
     - 460 to 671
     - 435 to 449
     - 435 to 449
   * - hold buffers at the tree
     - 9,434
     - 7,881
     - 7,568
   * - WNS on global routes (ns)
     - -0.014
     - -0.023
     - -0.007
   * - routed WNS / hold, flow extraction (ns)
     - +0.006 / -0.003
     - +0.031 / +0.004
     - -0.007 / -0.005
   * - sign-off setup / hold (ns)
     - -0.003 / -0.020
     - +0.040 / -0.001
     - -0.017 / -0.009
   * - sign-off slew pins, slow corner
     - 147
     - 160
     - 161
   * - detailed route markers
     - 0
     - 0
     - 0
