Culion-L2 integration notes
===========================

Culion-L2 reaches the chip as one hardened block, ``culion_l2``, which holds
the eight ``l2_bank`` partitions, the crossbars, the port logic and the APB
registers. Its outline is an L of 789.48 x 539.46 um with a notch of 298.15 x
224.91 um at the northeast corner (x from 491.33 um, y from 314.55 um), which
is left for the cluster's power-management block. The ports, registers and
protocols are defined in the *Culion-L2 interface*.

Unless noted, figures come from the A0 layouts that were signed off, the
top of run 158 with the bank of run 027. B0, a metal-only stepping of A0, keeps the outline, the
pins and the supply hook-up (see The B0 stepping).

Pins
----

All signal pins are on the west and south edges, and none is on the north
or east edge or on the notch. Positions are the pins' centres in run 158's
layout, in um from the southwest corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layers
     - Span
   * - ``core0_*``
     - 313
     - west
     - M4, M6
     - y 5.0 to 49.9
   * - ``core1_*``
     - 313
     - west
     - M4, M6
     - y 50.0 to 95.0
   * - ``core2_*``
     - 313
     - west
     - M4, M6
     - y 95.1 to 139.9
   * - ``core3_*``
     - 313
     - west
     - M4, M6
     - y 140.0 to 184.8
   * - ``mem_rsp_*``
     - 138
     - south
     - M5
     - x 64.5 to 142.9
   * - ``mem_req_*``
     - 178
     - south
     - M5
     - x 143.0 to 159.9
   * - ``snp_req_*``
     - 48
     - south
     - M5
     - x 160.0 to 164.6
   * - ``snp_rsp_*``
     - 138
     - south
     - M5
     - x 179.1 to 239.9
   * - ``apb_*``, ``pclk``, ``presetn``
     - 83
     - south
     - M5
     - x 241.5 to 279.9
   * - ``rst_n``, ``scan_en``, ``clk``
     - 3
     - south
     - M5
     - x 280.0 to 280.2
   * - ``scan_in[81:0]``
     - 82
     - south
     - M5
     - x 35.0 to 782.2, each bank's chains under its column
   * - ``scan_out[81:0]``
     - 82
     - south
     - M5
     - x 85.1 to 701.3

That is 1,252 pins on the west edge (720 on M4 and 532 on M6) and 752 on the
south edge.

The abstract is a rectangle of the full 789.48 x 539.46 um and blocks every
layer over the notch too, because LEF describes a block by its bounding
box. The power-management block must therefore be placed in the notch by
its coordinates, with the abstract's blockage over the notch waived. The
DEF and the GDS carry the true L-shaped outline.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - What it clocks or resets
   * - ``clk``
     - 1.0 GHz, 10 ns in scan shift
     - every register and macro but the APB block. It enters on the south
       edge, and a trunk in the hub band feeds the top's registers and each
       bank's ``clk`` pin.
   * - ``pclk``
     - 100 MHz, 10 ns in scan shift, asynchronous to ``clk``
     - the APB block and its synchronizers
   * - ``rst_n``
     - active low
     - the whole ``clk`` domain, memory and snoop sides included. The tags
       are cleared after the release, and the readies rise 69 cycles after
       it.
   * - ``presetn``
     - active low
     - the APB domain. The registers return to their reset values at the
       next rising edge of ``pclk``, and a configuration transfer follows.

Both resets may be asserted asynchronously and are released through
two-flop synchronizers inside the block. ``presetn`` acts at ``pclk``
edges, so after power-up ``pclk`` must give at least one rising edge while
``presetn`` is asserted before ``rst_n`` is released. Otherwise the APB
side can start a transfer of random register values into the ``clk`` side. There is no divided or generated
clock, and the scan shift uses ``clk`` and ``pclk`` themselves.

Supply
------

The block has one supply, VDD, and its ground VSS. It brings out its M9
straps as supply pins: 2 um wide, the straps of one net 7.5 um apart, VDD
and VSS alternating. The straps run north to south over the full height,
and under the notch they stop at its south edge. M8 below them has 2 um
straps of each net 6 um apart. The IR figures below assume that the chip
grid feeds the straps of each net 30 um apart, every 30 um along them, as
sign-off's 388 feed points on each net did.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT (mW)
     - Current at 0.70 V (mA)
     - Static IR drop
     - Run
   * - ``l2_bank``, each
     - 66.2
     - 94.5
     - 0.83% (limit 1%)
     - 027
   * - ``culion_l2`` own logic
     - 35.4
     - 51
     -
     - 158
   * - ``culion_l2`` with its eight banks
     - 564.7
     - 807
     - 1.63% VDD, 1.68% VSS (limit 2%)
     - 158

The power comes from the bench's workload run, four ports streaming READ and
WRITE hits, with every data macro counted as clocked. That is the case after
reset, since sleep stays disabled until software sets CTRL.SLEEP_EN. Each
feed point then carries about 2.1 mA on each rail. Sign-off draws each
bank's current at one node, at the centre of its supply pins, so the bank
nodes are the worst points of the top's analysis.

Timing
------

The block is timed at three corners. Setup is closed at SS and hold at SS
and FF, with 5% OCV on cells and nets, 30 ps setup and 8 ps hold
uncertainty.

.. list-table::
   :header-rows: 1

   * - Corner
     - Process, supply, temperature
     - Use
   * - SS
     - slow, 0.63 V, 100 C
     - setup, hold
   * - TT
     - typical, 0.70 V, 25 C
     - power, IR drop
   * - FF
     - fast, 0.77 V, 0 C
     - hold

ASAP7 has one set of extraction rules, so the three SPEF files are the same.
The SRAM views inside the bank are typical only, and the bank's constraints
give their arcs a 10% derate instead of 5%.

The standalone constraints are the project's own, read on the routed layout
and written back. Every port budget is a plain number against its clock with
a reference pin, the clock pin of the register whose clock arrival is
nearest the mean of the block's registers at SS. The budgets therefore count
from the block's mean clock arrival, which was 497 ps for ``clk`` and 70 ps
for ``pclk`` at SS (run 158). A session at FF would pick another register,
and in the bank the candidates differ by under 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block (func)
   * - ``coreN_*``
     - ``clk``
     - 400 ps, input and output
   * - ``mem_*``
     - ``clk``
     - 500 ps
   * - ``snp_*``
     - ``clk``
     - 550 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
   * - ``scan_en``
     - ``clk``
     - 500 ps
   * - ``scan_in``, ``scan_out`` 0 to 80
     - ``clk``
     - 200 ps
   * - ``scan_in[81]``, ``scan_out[81]``
     - ``pclk``
     - 4 ns
   * - ``rst_n``, ``presetn``
     - none
     - 1 ns, clock latency ignored, no hold check

Inputs are driven by a BUFx4_ASAP7_75t_R and outputs see 10 fF. In shift
mode both clocks run at 10 ns and every port has a 4 ns budget.

The top's timing models are written as the bank's are, one corner a
session, from the functional constraints without the port drivers. They
leave out the bounds between ``clk`` and ``pclk``, which the constraints give
with ``-to``, and those paths lie inside the block. Shift mode has no model,
so shift timing at the chip uses the netlist, the SPEF and the shift SDC.

The build's read-back of the hand-off gives these slacks with the stock
libraries (``make handoff-a0``). They differ from sign-off's by at most
1.0 ps, since the sign-off command times the library's clock-gate cells its
own way.

.. list-table::
   :header-rows: 1

   * - Level and mode, at SS
     - Setup (ps)
     - Hold (ps)
     - Sign-off, setup and hold (ps)
   * - ``l2_bank`` func
     - +44.6
     - +23.0
     - +44.7, +23.0 (run 027)
   * - ``culion_l2`` func
     - +23.8
     - +11.2
     - +23.8, +11.3 (run 158)

Scan and test mode
------------------

``scan_en`` high selects scan shift. It also opens every clock gate through
its test enable, so the SRAMs are clocked and may be written during shift.
In functional operation it must be held low. The chains are mux-D chains of
SDFH flops, and none mixes the two clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Inverting
   * - 0 to 63, eight a bank (bank ``b`` has ``8b`` to ``8b+7``)
     - ``clk``
     - 794 to 824
     - none
   * - 64 to 80
     - ``clk``
     - 895 to 940
     - 64, 65, 66, 70, 74, 77 and 79
   * - 81
     - ``pclk``
     - 157
     - yes

The 82 chains hold 67,014 flops. The figures come from ``make scan-shift``,
which shifted a pattern through every chain of the routed netlists of runs
027 and 158. A reset of both domains must follow every scan test, because
the tags then hold random values.

Hand-off views
--------------

``make handoff-a0`` and ``make handoff-b0`` write the views of each revision
to ``build/handoff/<rev>/<level>/``, one folder for ``l2_bank`` and one for
``culion_l2``. The chip team needs only the top's folder, and the bank's is
there for flat timing and for checks inside the block. Each folder holds a
``manifest.txt`` that lists every file with its size and SHA-256.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``<level>.gds``
     - the merged GDS that sign-off read, with the cells' layouts and, at the
       top, the bank's. The SRAM macros inside the bank are empty cells.
   * - Abstract
     - ``<level>.lef``
     - pins and supply pins, every used layer blocked
   * - Timing models
     - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - one per corner, functional mode
   * - Netlist
     - ``<level>.v``
     - the routed netlist, without taps and fillers
   * - Parasitics
     - ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - as extracted by sign-off
   * - Constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - standalone SDC of each mode, in ps and fF

The hand-off is taken only from the DEF and GDS whose checksums the sign-off
report of the same run records, so that the layout, its parasitics and its
GDS always belong together. The build then reads each SDC back in a fresh
OpenSTA session on the hand-off netlist, reads the abstract with the three
models and compares their pins, opens the GDS and checks its top cell.

Spare cells
-----------

Each level carries spare groups for metal-only changes. Every group has a
tie-low cell of its own, which holds all its inputs low. The groups stand at
a pitch of at most 20 um, over the bank's logic band and channels and over
the top's hub and west bands.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Gates
     - Flops
     - Spare cells in A0
   * - ``l2_bank``, each
     - 56
     - 728 (NAND2, NOR2, AOI22, OAI22, INV and BUF x112, XOR2 x56)
     - 112
     - 840
   * - ``culion_l2``
     - 174
     - 1,740 (NAND2, NOR2 and INV x348, AOI22, OAI22, BUF and XOR2 x174)
     - 123
     - 1,863

The top's groups without a flop (51) stand where no free-running register
lies within 60 um, in the east of the hub band; every spare flop sits on a
clock leaf that drives registers and on a scan chain (``make
check-top-spares``). The spare share is 2.08% of the top's cell area and
2.50% of the bank's, and no placed cell is more than 13.6 um from a group.

The B0 ECO uses 28 of the top's spare cells and 14 of each bank's (``make
b0-spare-use``). The spare groups hold 2,037 cells at the top and 917 in
each bank, ties and clock repeaters included (``make cell-classes``).

The B0 stepping
---------------

B0 changes metal only. Every layer below M1 and every cell placement stay as
in A0, and each change is built from spare cells. The block's outline, pins,
supply straps and abstract stay the same, and its timing models and
parasitics are written again (``make handoff-b0``).

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Spare budget
   * - The wake-token scheduler grants demand wakes before hint wakes. While
       any demand request is eligible only demand requests compete, and
       round-robin order holds among them.
     - top, ``u_wake_sched``
     - 30
   * - A subarray whose hint-pending flag is set may not sleep.
     - each bank, ``g_subarray[*].u_sleep_ctrl``
     - 30 (the same in all eight)

Two checks of our own compare B0 with A0 at each level. ``make b0-spare-use``
compares the routed netlists, lists every spare cell and every other cell
whose connections changed, and fails if more than 30 spare cells are used
or if any cell was added, removed or changed its master. ``make b0-layers``
compares the GDS files. It counts as front end every layer below M1: wells,
fins, gate and dummy poly, gate cut, active, the selects, the threshold
layers, the local interconnects LIG and LISD, and V0, which only the cells
draw. These layers are compared shape for shape over the flattened top cell,
with the cell outlines and the die area, and every cell placement is
compared by name, origin and orientation. On the top's GDS this takes about
six minutes on three processes.

Known limits
------------

- The north row's links climb about 235 um of M7 over the south row, where
  no buffer can stand. The channels between the south-row banks carry
  routing obstructions on M2 to M6, so that no climb takes a thinner layer;
  the worst of these pins (``u_bank7/in_data[77]``) reads 0.313 ns of
  slew at SS against 0.32 ns (run 158).
- The abstract blocks the notch, as described under Pins.
- The SRAM macros have no layout in the GDS, and their views are typical
  only.
