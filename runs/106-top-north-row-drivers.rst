106 Top, slew at the north row and the congestion map
=====================================================

What was run
------------

The flow of run 105 (committed RTL, bank run 005's views, 12 top clk
chains), first with a second repair on the global routes (run 106), then
with a driver of its own for each north-row broadcast input (run 107). Runs
106 to 108 and 110 used the copy of the constraints with the chains moved,
as run 105 did. Run 109 is the same flow as run 107 on the committed
constraints, whose stale chain 72 still fails it by 3 ns (run 103).

Run 105 met timing on the global routes, but slew at the north row's inputs
did not::

  u_bank5/cfg_tick_interval[3]          319.87  755.73 -435.86 (VIOLATED)
  u_bank5/scan_en                       320.00  724.77 -404.77 (VIOLATED)
  u_bank6/cfg_tick_interval[3]          319.87  490.13 -170.26 (VIOLATED)

Diagnosis
---------

Configuration, reset and scan enable fan out from one register to all eight
banks. Repair had given u_bank5 and u_bank6 one BUFx12 at (217, 77), in the
band under u_bank1, and its net ran up over u_bank1 and then 153 um along
the channel between the rows, 67 fF in all. No cell can stand in the
channel or over a bank, so repair could not split the net where it needed
to. Repair on the global routes (run 106) priced M7 right and gained 50 ps
of setup, but left the same slews.

Fix
---

The top's placement now gives each configuration, reset and scan enable pin
of u_bank5..u_bank7 its own BUFx12f in the band under the pin, 90 drivers,
so that each wire climbs straight over the south-row bank on M7, and the
horizontal part stays in the band. The global route stage repairs slew and
setup on the routed wires and routes the moved cells again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 105
     - Run 106
     - Run 107
     - Run 108
   * - change
     - none
     - repair on global routes
     - and north-row broadcast drivers
     - drivers on every north-row input
   * - placed WNS (ns)
     - -0.034
     - -0.034
     - -0.035
     - -0.095
   * - global route WNS (ns)
     - +0.008
     - +0.058
     - +0.065
     - -0.018
   * - slew violations on global routes
     - 25
     - 21
     - 4
     - 1
   * - worst slew (ps, limit 320)
     - 756
     - 756
     - 454
     - 327

Run 108 also drove every link bit of the north row from the band. It ended
the slew violations but put a buffer into each link path, and placed timing
fell beyond the 50 ps target, so it was not kept. Run 110 tried a placement
density of 0.35 for the top's cells: placed WNS -0.000 ns and +0.080 ns on
the global routes, within what one placement draw moves, and the tightest
spot below did not change, so the density stays at 0.50.

Congestion
----------

The map is drawn from run 109's global routes by ``scripts/route_usage.py``
(``runs/106-top-route-usage.png``): each 4 um tile shows the fullest of M2
to M7, from dark blue (empty) through green (70%) and yellow (90%) to red
(full). Capacity is the tracks less the supply straps and the banks'
obstructions. The hub's east edge is taken where 80% of the band's cells lie
west of it, x 230 um in run 109.

.. list-table::
   :header-rows: 1

   * - Place (run 109)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - hub east edge, band from x 225 to 235 um
     - 27.0% (69)
     - 18.4% (33)
     - 44.8% (79)
     - 16.7% (31)
     - 44.8% (85)
     - 20.0% (36)
   * - channel under u_bank5..u_bank7
     - 4.2% (41)
     - 1.1% (9)
     - 5.7% (43)
     - 4.2% (24)
     - 8.1% (46)
     - 5.1% (21)
   * - over u_bank0..u_bank2
     - closed
     - closed
     - closed
     - closed
     - closed
     - 11.0% (47)

Each entry is the routed length over the track length of the place, and in
brackets the fullest tile, in percent. The router reported no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M4             3759332        600312           15.97%             0 /  0 /  0
  M6             2775089        437109           15.75%             0 /  0 /  0
  M7             8628205        389159            4.51%             0 /  0 /  0
  Total         27937270       2261223            8.09%             0 /  0 /  0

The links leave the hub on M4 and M6 at under half of their tracks, so the
hub band keeps its 80 um. The top's cells take 7,073 um2 of the band's
rows, about a tenth, so the band is sized by its wires and not by its
cells. The north row's links use 11% of M7 over the south row, and the
channel between the rows is nearly empty.

Every run reported one tight spot in the hub, for example::

  [INFO GRT-9011] Tightest area (41.0, 76.4) (43.3, 78.7) um: 118% of what detailed routing can fill; 0.7% of the die is above 100%.

It moves between runs and lies in the hub's densest part or at the band's
top under u_bank0. It is left for the detailed route to judge.

Open
----

Run 109 keeps six link bits of u_bank6 and u_bank7 above the slew limit
on the global routes, the worst 508 ps at ``u_bank7/in_data[31]``, and the
scan ports of u_bank5's chains fail the placement estimate by up to 52 ps
against the memory side's budget. Both cross the south row on M7, which
placement prices at the kit's average wire. Hold, the clock tree and the
detailed route were not run.
