007 Bank, a gap between stacked macros
======================================

What was run
------------

Run 006's flow from the floorplan on, on the same netlist, with a copy of
the floorplan script in which every pair of macros stacked in a column
stands 0.192 um apart: tag on tag, tag under data, and data on data. The
gap is four M4 pitches, so the flipped macros' pins stay on the tracks.
Everything else was as in run 006, apart from the spare flops, which still
got leaves of their own here (the fix of run 006 came later and does not
touch the routing).

Cause
-----

In run 006 the router left 16 markers, all on M4 at the shared edges of
stacked macros, for example::

  violation type: Metal Spacing
    srcs: net:_06837_ inst:g_tag\[0\].u_tag_ram.u_ram
    bbox = (15.6740, 42.7440) - (15.7100, 42.7920) on Layer M4
  violation type: Short
    srcs: net:_06977_ inst:g_tag\[7\].u_tag_ram.u_ram
    bbox = (126.4720, 42.7200) - (126.5150, 42.7440) on Layer M4

The first signal pin of both SRAMs (``rd_out[0]``) lies 48 nm from the
macro's edge, and the obstruction of the macro above or below covers all
of M4 up to that edge. A wire that wide needs 72 nm from a minimum wire
(the M4 spacing table), so no wire can reach that pin cleanly while the
macros abut. There are 12 such edges, and the two shorts are wires that
the router pushed into the obstruction instead.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006, macros abutting
     - Run 007, 0.192 um gaps
   * - router markers after detailed route
     - 16 (14 M4 spacing, 2 shorts)
     - 0
   * - setup slack after extraction, both corners (ns)
     - +0.029
     - +0.014
   * - hold slack after extraction, both corners (ns)
     - +0.008
     - +0.009

The logic band loses 0.58 um of height. The slack figures are the flow's
own after extraction, not sign-off's.

Change for the floorplan
------------------------

In ``flow/l2_bank/floorplan.tcl`` the data rows and the tags take the gap::

  set stack_gap 0.192
  set lower_y [expr {floor(($margin + $core_height - 2 * $data_height - $stack_gap - 0.024) / $pin_pitch) * $pin_pitch + 0.024}]
  ... -location [list ... [expr {$lower_y + $row * ($data_height + $stack_gap)}]] ...
  ... -location [list ... [expr {$lower_y - ($row + 1) * ($tag_height + $stack_gap)}]] ...

Not checked
-----------

No sign-off run was made on this layout, and the floorplan script in the
repository is unchanged.
