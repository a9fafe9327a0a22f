146 to 148 Top: north-row climbs kept on M7
============================================

Run 143 failed only electrical: six pins over the 0.32 ns slew limit at SS,
all at the ends of wires between the hub band and the north bank row.

Report lines (run 143, electrical)::

    fail slew/func/SS: 6 pins over; worst u_bank7/in_data[121] 0.3605 ns
    (at most 0.3199), u_bank7/in_data[69] 0.3515 ns (at most 0.3199)

Diagnosis
---------

The six nets were read in the flow's extraction (``6_eco.spef``) and in the
sign-off command's (``parasitics/SS.spef``) on run 143's layout, one
corner at a time:

===========================  =========  =========  ==================
pin                          flow (ns)  sign-off   wire below M7 (um)
===========================  =========  =========  ==================
u_bank7/in_data[121]         0.243      0.361      279 (M5)
u_bank7/in_data[69]          0.282      0.352      127 (M5)
u_bank6/in_valid             0.299      0.336      254 (M5)
u_bank7/in_data[37]          0.322      0.325      305 (M3)
rebuffer13823/A              0.251      0.323      311 (M3, M5)
u_bank7/in_data[54]          0.261      0.323      283 (M5)
===========================  =========  =========  ==================

Both extractions give each net the same capacitance (37.0 against 36.1 fF
on in_data[121]) and the same total resistance (5.49 kOhm). They differ in
how it is split: the flow's has 115 resistors of at most 50 Ohm, and the
sign-off command's has 12, one of them 4.46 kOhm, with 22 fF of the net's
coupling on the node at its far end. The 4.46 kOhm is a single straight
M5 wire of 234 um at x = 337.3 um, in the 11.6 um channel between u_bank1
and u_bank2, from y = 78 to 313 um.

Over a bank the top can route only on M7 (12.5 Ohm/um). The channels
between the south-row banks offer M2 to M6 as well, and the router sent
some climbs up a channel on M3 (36 Ohm/um) or M5 (19 Ohm/um). Of run
143's 1,125 north-row nets, 117 had over 100 um on M4 to M6; the 589 that
climb on M7 alone (under 30 um on lower layers) read at most 0.196 ns at
sign-off, and the six over the limit had 127 to 311 um below M7.

Run 144's wider M7 (0.16 um) on the north-row nets was the wrong cure: it
left the climbs in the channels and sent others round.

Runs
----

All three are scratch layouts from run 143's clock tree stage (the same
bank, synthesis, floorplan, placement and tree), routed and repaired by
the routing and ECO stages at 4 threads.

146
  A global-route capacity cut of 1.0 on M2 to M6 in the four channels
  (``set_global_routing_region_adjustment``). The full global route kept
  to it, but the nets that the repair on global routes added were routed
  again by the incremental global route, up the channels: 123 north-row
  nets still had over 60 um below M7 there or in the west band above its
  rows (``check_north_links.py`` in a first form, which counted that band
  too). Stopped in the ECO stage.

147
  Routing obstructions (``dbObstruction``) on M2 to M6 in the four
  channels and in the west band above its rows. The channels were clear,
  but u_bank5's links to the core ports, which come down the west band to
  its rows, crowded its M7: 80 north-row nets lost their wider spacing
  (GRT-0273), one was routed 413 um, and some ran down the 2.16 um margin
  outside the core. Stopped after the routing stage.

148
  Obstructions in the four channels only (``flow/culion_l2/channels.tcl``,
  sourced by the routing stage; the database carries them into the ECO
  and B0 stages). No north-row net has wire below M7 in a channel, no
  routing marker is left, and 69 north-row nets had their wider M7
  spacing dropped by the global router (none in run 143). Flow: setup
  +21.6 ps, hold +12.1 ps.

Sign-off on run 148 (``--only slack,electrical``, scratch configuration)::

    PASS  electrical   13 of 13 items passed
    slew/func/SS: 0 pins over; worst u_bank6/in_data[48] 0.2784 ns (at most 0.3198)
    PASS  slack        42 of 42 items passed
    figures: period_ns=1 setup_slack_ns=0.041813 hold_slack_ns=0.012012

Before and after
----------------

=========================  ===========  ===========
figure                     run 143      run 148
=========================  ===========  ===========
pins over slew at SS       6            0
worst slew at SS           0.361 ns     0.278 ns
setup slack at SS          +39.2 ps     +41.8 ps
hold slack at FF           +12.0 ps     +12.0 ps
north nets in channels     123 > 60 um  0
=========================  ===========  ===========

The check
---------

``scripts/check_north_links.py`` now also holds every net of a north-row
pin, in or out, to 60 um of wire below M7 inside the channels (from 5 um
above the south row's bottom edge to its top edge). It fails run 143 on
37 pins and passes run 148. ``make check-north-links-fails`` shows it
failing on run 148 with its first M7 climb of over 150 um moved onto M5 in
the channel beside u_bank2, and with one north-row driver moved to the
west band.

The first whole run on this flow is the clean build's (``make signoff``
from an empty ``build/`` at commit b915969); its record follows.
