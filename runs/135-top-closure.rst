135 to 144 Top closure: supply grid, north-row drivers, spare flops, hold cells
===============================================================================

Run 133 left the top open on IR drop (VDD 3.53%, VSS 2.79% against the
top's 2%), on slew at one north-row pin, with 106 of its 206 spare flops on
clock leaves of their own, and with 13,357 hold cells on 36,422 cells.
Runs 135 to 141 were layouts in a scratch build, each from the stage that
changed, judged on the flow's own reports and on the sign-off command's IR
analysis run by hand on the DEF. Runs 142 and 143 are whole sign-off runs
of the layouts that followed, copied into the project's build folder (the
flow repeats exactly, and their final DEFs match the scratch build's).

IR drop
-------

Run 133's ``ir/VDD.current.csv`` puts the drop in the mesh, segment by
segment: up to 7.2 mV on one 13.6 um piece of a 1.6 um M9 strap, 6.5 mV on
12.3 um of a 1.6 um M8 strap carrying 2.1 mA, and 7.7 mV on 7.5 um of a
0.544 um M7 strap where it enters a bank. Near the worst top cell, the
clock buffers at (277, 35), 0.73 mA crossed a two-cut M5-M6 via (4.3 mV)
and 0.33 mA ran along 6 um of a 0.288 um M6 strap (2.7 mV).

How a bank's current is attached: ``ir/VDD.voltage.csv`` has one row per
bank, at the centre of the bank's supply pins (u_bank0 at 101.043,
189.897). In ``current.csv`` that point is a node on the bank's M6 supply
stripe through its centre, joined to the top's M7 straps 2.2 and 10.6 um
away. The M6-M7 vias within 20 um of it carry 0.61 mA on average, those
more than 50 um away 0.15 mA, so the command draws each bank's 94.5 mA at
that one node and the current spreads out to it through the bank's stripes
and the top's straps. A drawn wire reaches the node, and a stronger grid
over the bank moves it, as below, so no row of its own is kept for this.

First fix (runs 135 to 142): M8 and M9 straps at the largest width pdngen
takes, 2 um, at 7.5 and 15 um pitch (1.6 um at 15 and 30 before), M7 1.088
um (0.544), M6 0.576 um (0.288), M5 0.216 um (0.12). Run 142 passed IR
(1.61% VDD, 1.93% VSS), but its M7 straps break the deck's 640 nm width
limit (``M7.W.2`` in every one of the DRC windows), and they took enough
of M7 that the router sent north-row links round by up to 140 um, so that
233 pins broke the slew limit (worst ``rebuffer13915/A``, 0.589 ns, after
378 um of wire from u_bank6's output). Final fix (run 143): M7 back to
0.544 um, and M8 and M9, which carry no signal, denser: 2 um straps at 6
and 7.5 um. Feed points stay 30 um apart in both directions.

========================  ==========  ==========  ================
Sign-off IR analysis      VDD         VSS         worst node
========================  ==========  ==========  ================
run 133 (final)           3.53%       2.79%       bank centres
run 135 (placed)          1.40%       1.96%       bank centres
run 142 (final)           1.61%       1.93%       hub clock buffer
run 143 grid, M7 0.544
  um only (placed)        1.64%       2.09%       bank centres
run 143 (placed)          1.82%       1.69%       bank centres
========================  ==========  ==========  ================

The placed rows come from the command's own script run by hand on those
DEFs with run 133's instance powers, so cells new to the layouts had no
power and no clock tree was drawn; run 142's row is the command's own.

Slew at the north row
---------------------

u_bank6/in_header[39] was driven from the west band at (26.8, 215.3),
along the channel, 374 um of wire. ``scripts/check_north_links.py`` found
84 north-row inputs of run 133 driven from outside their bank's column,
most of u_bank6's write data from west-band cells at about y = 310, next
to the channel. Fix: the west band keeps rows only up to 200 um, 15 um
above the last core port (``floorplan.tcl``), and every north-row input
whose driver stands outside its column gets a BUFx12f in the band straight
under its pin (``place.tcl``, 20 in run 141). The check (``make
check-north-links``) holds every north-row input to its column and to 400
um of routed wire. Run 133 fails it on 38 inputs, and run 143 passes with
the longest route at 358 um (387 um in run 141, whose wider M7 straps sent
links round).

Spare flops
-----------

With the upper west band gone no group stands there, but 79 of the 174
remaining spare flops still found no register leaf (run 135). All of them
stood in the east half of the hub band, where the response buffers' slots
hang behind clock gates and the nearest free-running register was 62 to
270 um away. A group now gets its flop only where a chain flop on the
free-running clock lies within 60 um (``spares.tcl``), and a leaf takes up
to 16 spares (``cts.tcl``). In run 141 70 groups carry gates only, and all
104 spare flops sit on register leaves (run 143 too). ``check_spares.py``
accepts a group without a flop only where no free-running register lies
within 60 um, and the spare share is 2.03% (run 143).

Hold cells
----------

In run 133, 10,640 of the 13,357 hold cells sat on scan inputs. The chains
were stitched by location before the tree, so a shift path often joined
two leaves that share little of the clock path, and the specification's 5%
derate then splits the part that isn't shared.

==========================================================  =========  =========
Run and scan order                                          hold ends  hold cells
==========================================================  =========  =========
133, by location                                                       13,357
135, arrival bins from the tree stage's estimates            5,092     12,265
136, arrival bins at FF on the extracted wires (two chains
     cut at inverters, 10,310 flops reordered)                4,918     12,421
137, as 136 with every chain, delay cells allowed            4,604     12,402
139, depth first along the clock tree                          239        875
142, as 139, scan nets routed before repair                    276      1,313
143, as 142 on the final grid                                     252      1,112
==========================================================  =========  =========

Hold ends are the endpoints short of the 10 ps hold margin before repair.
Run 138 tried a 6 ps margin with an added 5% derate; the constraints
already carry that derate, so it was dropped. The ECO now stitches each
chain again in the order of the clock tree on the extracted database
(``scan_order.tcl``): leaves depth first, a later branch ahead of an
earlier one at each fork, the flops of a leaf in rows. It routes the
changed scan nets before any repair, because the repair timed them on
their old wires and setup came out 20 ps worse once routed (run 139), and
a second repair round on the extracted wires follows. What remains is
mostly shift paths between leaves of different branches at a chain's
leaf changes, and the scan inputs of the chains' first flops.

Run 141 cut chains 68 and 72 short (426 and 487 flops), since repair had
put two scan inputs behind CKINVDC cells where the walk stopped; the scan
shift through every chain found 66,096 of 66,979 flops. The walk, and the
spare check's chain count, now pass clock inverter cells (run 142: 82
chains intact, longest 930).

Process
-------

A ``make check-north-links-fails`` on the project build, run while the
scratch build was at run 135, found the top's stages out of date against
the new scripts and rebuilt them there (17:10 to 17:14). That layout was
replaced by run 142's before any check used it. The own checks on an
existing layout are run with explicit netlist and DEF paths.

Run 142
-------

Whole run of run 141's layout with the chain fix (commit 9297b8d, with the
feed points of 2f52691): lock, size, structure, placement, design,
crossings, equivalence, rtl, coverage, grid, macros, parasitics, slack
(setup +17.4 ps at SS, hold +12.0 ps at FF), corners, LVS, bench, power,
IR, gate-level runs, routing, exceptions, clocks, constrained, sdc and
mutants (93.3%) passed. Electrical failed (233 pins over the slew limit,
above) and the DRC windows showed ``M7.W.2`` on the M7 straps, so the run
was stopped in DRC once the grid was changed. An earlier start of the same
run was killed by the machine's memory limit while a partial B0 run and a
GDS comparison ran beside it, and a second stopped in IR on feed points of
the old grid still written in the configuration, which ``make
check-power-sources`` now catches.

Run 143
-------

Whole run of the final grid's layout (commit 4b408be), started 20:10:
lock, size, structure, placement, crossings, design, equivalence, grid,
rtl, parasitics, slack, corners, macros, bench, coverage, LVS, power, IR,
gate-level runs, routing, clocks, exceptions, constrained, sdc and mutants
passed. The run was stopped at 21:09 with DRC at 204 of its 854 windows,
to free the machine for the B0 runs before the session's end; no verdict
line was written. The windows read so far hold only the rule classes that
run 133's passing DRC also showed (``V7.M8.AUX.2``, ``V5.M6.AUX.2``,
``M4.S.5`` and the like at window edges), and no ``M7.W.2``.

=======================  =============  =============  ============
Figure                   run 133        run 143        limit
=======================  =============  =============  ============
setup, SS                +3.6 ps        +39.2 ps       0
hold, FF                 +1.5 ps        +12.0 ps       0
IR, VDD / VSS            3.53% / 2.79%  1.86% / 1.83%  2%
pins over slew at SS     1              6              0
hold cells               13,357         1,112
spare flops on leaves    100 of 206     104 of 104
spare share              2.46%          2.03%          2%
=======================  =============  =============  ============

Electrical::

  FAIL  electrical   7 of 13 items passed, 551 s
    fail slew/func/SS: 6 pins over; worst u_bank7/in_data[121] 0.3605 ns
    (at most 0.3199), u_bank7/in_data[69] 0.3515 ns (at most 0.3199)

The six are u_bank7/in_data[121], [69], [37] and [54], u_bank6/in_valid
and rebuffer13823/A, all ends of climbs over the south row of 280 to 330
um. The flow's extraction reads them at 0.24 to 0.32 ns, sign-off's up to
48% higher (in_data[121]: 0.243 ns against 0.361). Run 144 tried 0.16 um
M7 at twice the wide spacing on the 106 north-row nets whose flow slew was
over 0.2 ns: the wider nets took detours, and the flow read 30 pins over
the limit, so it was dropped. What is left to try: a flow slew target that
allows for sign-off's higher reading on these climbs, and keeping the
router from sending them round (M7 held back less, or the links' guides
fixed to their columns).
