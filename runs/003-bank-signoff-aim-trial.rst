003 Bank, placement aimed at sign-off
=====================================

What was run
------------

The placement of run 002 again from the same power grid, with the layout
tool's own sign-off aim on in every step (``tools/hooks/signoff_aim.tcl``
through ``FLOW_HOOKS``). The aim adds a 1.04 share on late data, crosstalk
and the delay of gates whose inputs switch together, as the tool expects
sign-off to read them after routing.

Under the aim the placement missed by 101 ps::

  u_tag_pipe.t1_wait$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)       929.05  1029.63  -100.58 (VIOLATED)
  u_data_stage.beat_port[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  927.74   980.10   -52.36 (VIOLATED)

while plain timing of the same placement, with the aim taken off, met by
40 ps. On ``t1_wait`` the aim adds 184 ps to an arrival of 845 ps, most of it
on the AO33 and OA332 gates of the hold match, whose many inputs it takes to
switch together.

Decision
--------

The sign-off command times with OpenROAD on extracted wires, and we have no
routed bank yet to tell which of the two readings it follows. The flow stays
on plain timing, and the hook stays available. Once the bank is routed, a
sign-off run decides whether the aim is needed in the later stages; if it
is, ``t1_wait`` and the hold queue's match logic are the first paths to
watch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002, plain
     - Run 003, aimed
     - Run 003, plain timing
   * - worst setup slack (ns)
     - +0.010
     - -0.101
     - +0.040
   * - TNS (ns)
     - 0.000
     - -0.879
     - 0.000
   * - cell area (um2)
     - 4,736
     - 4,797
     - 4,797
