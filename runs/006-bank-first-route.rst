006 Bank, first pass to GDS and sign-off
========================================

What was run
------------

The bank from its placement through the new stages: spare cells
(``make bank-spares``), the clock tree with repair at the slow and fast
corners (``bank-cts``), global and detailed routing with fill
(``bank-route``), the GDS (``bank-gds``), and then one whole sign-off run.
The netlist came from the working tree's RTL of that hour, in which the
bank's credit return for a WRITE hit had just changed (23,418 cells, 5,756
registers). Placement gave 25,966 cells at +0.041 ns. The tool's log lines
are in ``tools/logs/bank-first-route.txt``.

The spare stage adds 56 groups over the five placement regions (the logic
band, the two strips beside the tag macros and two columns in each macro
channel), each of two scan flops, two NAND2, NOR2, AOI22, OAI22, INV and
BUF, one XOR2 and a tie cell. That is 116 um2, 2.73% of the routed cell
area, and no placed cell is more than 12.5 um from a group's centre
(``make bank-spares-check``). The 112 spare flops lengthen the eight chains
to 720 to 744 flops.

Spare flops on their own leaves
-------------------------------

In the first route the spare check failed on 30 of the 112 spare flops::

  FAIL spare_5_flop0/CLK is not on a clock leaf of the registers

The tree builder clusters sinks by place, and a group's two flops stand
side by side, so it gave several groups leaves of their own. The clock
tree stage now takes the spare flops off the clock while the tree is
built and then joins each to the leaf of its nearest register. The cost is
in clock slew: the groups at the top of the channels are 57 to 84 um from
the nearest leaf buffer, since no register stands there, and the slowest
clock pin at the typical corner rose from 44 to 56 ps (limit 60).

Sign-off
--------

``signoff run signoff/l2_bank.toml -j 8`` took 35 minutes and ended in
SIGNOFF FAIL, with 24 checks passed and four failed::

  FAIL  routing      5 of 7 items passed
        fail rules/Metal_Spacing/M4: 14 in .../routing/violations.txt
        fail rules/Short/M4: 2 in .../routing/violations.txt
  FAIL  gatesim      23 of 24 items passed
        fail final/test=reset_apb: fails from seed1, seed2, seed3, ones: BENCH FAIL at 9135.010 ns:
        READ_SHARED id 4 addr 0000020240 was sent for requests that should hit
  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for l2_bank

The routing markers all sit where stacked macros meet: see run 007, which
removes them with a gap between the macros. Mutants and the record are
the bench's and the integrator's.

The gatesim failure is met only on the final netlist, never on the
synthesized one. The bench was being edited during the run, so gatesim
alone was run again on the bench of the next hour, with the layout's DEF
replaced by that of each earlier stage (a copy of the configuration
outside the repository). Every netlist from the placement on fails the
same two runs at the same time from all four starts, and the synthesized
netlist written through the power grid's DEF passes all twelve:

.. list-table::
   :header-rows: 1

   * - DEF given as the layout
     - gatesim on it
   * - ``2_pdn.def`` (synthesized netlist, unplaced)
     - 12 of 12 runs pass
   * - ``3_place.def`` (scan flops, chains, port buffers, repair)
     - reset_apb fails at 1144 ns, random seed 2 at 19442 ns
   * - ``3_spares.def``, ``4_cts.def``, ``final/l2_bank.def``
     - the same two, at the same times

So the difference comes in with the placement stage, ahead of the spare
cells, the tree and the routing, although the rtl and equiv checks prove
the final netlist equal to the RTL and to the synthesized netlist with
scan_en at 0. Its cause is still open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (flow)
     - Sign-off, routed
   * - setup slack SS / TT / FF (ns)
     - +0.041 / - / -
     - +0.028 / +0.114 / +0.157
   * - hold slack SS / TT / FF (ns)
     - +0.007 / - / -
     - +0.020 / +0.018 / +0.009
   * - TNS (ns)
     - 0.000
     - 0.000
   * - clock latency SS (ns), skew, port skew (ps)
     - -
     - 0.180, 29.1, 9.2 (limit 50)
   * - clock pin slew at TT (ps)
     - -
     - 55.9 (limit 60)
   * - cell area (um2), utilization
     - 4,000, 53.1%
     - 4,244, 54.0%
   * - router markers, DRC deck markers, antenna
     - -
     - 16, 0 (26,043 of the kind that stock blocks have), none (no rules)
   * - power at TT (mW), of it macros
     - -
     - 65.0, 54.7
   * - static IR drop VDD / VSS
     - -
     - 0.64% / 0.68% (4.8 mV, limit 1%)

LVS, grid, placement, macros, equivalence with the RTL and the synthesized
netlist, crossings, constraints and the shift mode all passed. The drop
figures are estimates, since the SRAMs' power is only their Liberty's and
the added 1.0 and 0.2 mW.

Not checked
-----------

The scan chains were not shifted in simulation, and the hand-off views of
this layout (``make bank-views BANK_VIEW_STAGE=6_final``) were written but
not read by the top.
