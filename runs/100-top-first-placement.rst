100 Top, first placement with the bank views
=============================================

What was run
------------

The top's floorplan, grid, placement and global route with the first bank
abstract and slow timing view (bank run 002, 142.2 x 227.6 um). The netlist
came from the team's synthesis script on the RTL of the working tree,
before the RTL's first commit. Timing is at SS with 5% OCV and 30 ps of
setup uncertainty, on estimated wires and ideal clocks.

Run 100 used the common placement script alone, which stops after slew and
load repair, with every scan port in one stretch of the south edge at the
hub and the core ports in 70 um stretches. It missed by far::

  worst slack max -666.59   (placement)
  worst slack max -818.71   (global route)

The worst path ran from the skid register of core port 3 through the
request crossbar's select logic to ``g_req_xbar[5]``, 1,757 ps, most of it
in slew buffers and an OAI21x1 that drove 374 ps of wire.

Diagnosis and fix
-----------------

Nothing had repaired setup. A trial setup repair on run 100's placement
brought the worst slack to -0.189 ns, and every endpoint that still failed
was a scan port in functional mode: 33 ``scan_out`` ports and 15 bank
``scan_in`` pins, which carry the memory side's 500 ps budget over up to
600 um from the hub stretch to the north row.

So the top's placement (``flow/culion_l2/place.tcl``) now runs the common
script and then setup repair, and each bank's 16 scan ports sit on the
south edge under its own column (run 101). The core ports were then packed
into 45 um stretches from the south corner, so that the ingress registers
stand closer to the hub (run 102).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 100
     - Run 101
     - Run 102
   * - placed WNS (ns)
     - -0.667
     - -0.177
     - -0.115
   * - placed TNS (ns)
     - -68.465
     - -2.992
     - -1.787
   * - global route WNS (ns)
     - -0.819
     - -0.049
     - -0.063
   * - worst functional endpoint at placement (ns)
     - -0.667
     - -0.115 (``u_bank7/in_data[15]``)
     - -0.035 (``u_bank5/scan_in[3]``)
   * - worst bank link at placement (ns)
     - not measured
     - -0.115
     - +0.098 (``u_bank4/in_valid``)

In run 102 every path that failed at placement was a scan path to or from
the north row. Each placement is a single draw, so the step from run 101 to
run 102 mixes the pin change with placement noise.

Not checked
-----------

These runs predate the committed RTL and the bank views now in use, and
their netlist had 8 top scan chains of over 1,200 flops. Hold, the clock
tree and detailed routing were not run.
