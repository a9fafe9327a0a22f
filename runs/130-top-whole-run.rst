130 to 132 Top, a whole run with seventeen scan chains, then slew and hold
=========================================================================

What was run
------------

Run 130 rebuilt the top from synthesis on run 015's bank views (commit
468063e): 82 scan ports, seventeen top clk chains, the ECO stage of run
129. It went through a whole ``signoff run signoff/culion_l2.toml -j 8
--record`` (started 11:47, DRC on 854 windows). Runs 131 and 132 are
layouts built in a scratch build from run 130's routing stage with the
scripts of commit c61f223, and were checked with ``signoff run --only``:

- run 131: the ECO stage restores port buffers and gives each endpoint
  still short of hold a delay cell (``--only slack,electrical``);
- run 132: as run 131, with the north row's 1,122 nets at twice the M7
  spacing and 0.3 of M7 held back in global routing, from run 130's tree
  (``--only slack,electrical`` and ``structure,equiv,routing,lvs,gatesim``),
  and flat timing on it.

Run 133 is a whole run on run 132's layout, rebuilt in the project's build
folder (its final DEF is the same as run 132's), with ``patience = 3``
(commit 75867c7).

Run 130
-------

Passed: lock, size, structure, design, placement, crossings, grid, bench,
rtl, equivalence, coverage, macros, parasitics, corners, LVS, power,
gate-level runs (24 of 24; the bank assertions' reset flag of 1afe5cc),
routing, mutants (93.3%), DRC on all 854 windows, levels and goals. Setup
is met at every corner in both modes (+4.2 ps). The verdict::

  SIGNOFF FAIL culion_l2 (not signed off): 21 passed; failed: drc; open: ir, slack,
  clocks, electrical, sdc, constrained, exceptions

where DRC failed only on its open row, which no marker filled any more
(``fail pending/*: nothing fails under the pending row culion_l2:drc``).
The other misses::

  OPEN  electrical   6 of 13 items passed
          fail slew/func/SS: 94 pins over; worst u_bank7/in_data[119] 0.4498 ns (at most 0.3198)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: core0_req_addr[28]
  OPEN  slack        36 of 42 items passed
          fail hold/func/FF: -0.007258 ns (at least 0), g_egress[3].u_egress.u_skid.out_data[18]$_DFFE_PP_/QN
          to g_egress[3].u_egress.u_skid.out_data[16]$_DFFE_PP_/SI; 9 of 32731 endpoints miss
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.527 % (at most 2), 24.7 mV at u_bank7 (408.627, 424.527)
          fail drop/VSS: 2.7914 % (at most 2), 19.5 mV at u_bank4 (716.211, 189.513)
  OPEN  sdc, exceptions, clocks, constrained
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The rule classes that the window reports of runs 122 and 129 held in the
hub band (GCUT.AUX.1, M4.W.5, M5.W.5, M2.A.1 and a few more; run 129's
DRC was stopped before its verdict) do not fail the check. Such markers
still stand in the windows' reports of run 130 where a window's edge cuts
the GATE layer short of a GCUT strip that reaches past it (window 1: GATE
ends at x = 299.23 um, GCUT at 297.86), and the verdict does not count
them.

Slew. The 94 pins are inputs of the north-row banks and repair buffers at
the far end of the wires that climb about 235 um of M7 over the south
row. In the sign-off parasitics of u_bank6/in_data[71], 56 of its 63 fF
are coupling to neighbouring wires at the minimum M7 pitch (3.1 kOhm).
One pin, u_bank6/in_header[39], has its driver in the west band, 380 um of
wire away.

Hold. The ECO's hold repair stopped at its buffer cap (13,059 buffers,
RSZ-0508) with 9 scan inputs short by up to 7.3 ps. Raised to 40% the cap
let it put in 22,371 buffers; a delay cell on each endpoint still short
does it with 9.

Port buffer. The logic rebuild of the repair after global route had taken
the buffer behind core0_req_addr[28]; 10 more input ports drove logic or
an inverter directly after the routing stage.

IR. The command draws each bank's power at one node at its centre:
``ir/VDD.voltage.csv`` holds one row for u_bank7, at (408.627, 424.527)
on M1, while the bank's LEF has 42 M6 supply stripes across its width.
All eight bank nodes read 23 to 25 mV (VDD) and 17 to 20 mV (VSS). The top's
own cells read up to 21.7 mV (3.11%) on VDD and 17.4 mV (2.48%) on VSS,
at the clock buffers of the hub band near (277, 35), so the top grid
misses its 2% share without the bank nodes as well. An estimate by the layout
tool with each bank at 66 mW spread over its pins put the banks' pins within
6 mV.

Audit. The audit handles the top's 2,004 ports one at a time: after 36
minutes its facts file had reached core3_req_data[75], 1,119 ports into
its first pass, against 373 ports in 8 minutes for the bank. The
time-out is the command's own setting, which ``patience`` multiplies.

Runs 131 and 132
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 130
     - Run 131
     - Run 132
   * - Setup at SS
     - met
     - +4.2 ps
     - +3.6 ps
   * - Hold at FF
     - -7.3 ps, 9 endpoints
     - +0.8 ps
     - +1.5 ps
   * - Pins over the slew limit at SS
     - 94
     - 94
     - 1 (u_bank6/in_header[39], 0.395 ns)
   * - Port buffers
     - core0_req_addr[28] bare
     - pass
     - pass

Run 132 also passed structure, equivalence, routing, LVS and gate-level
runs, and with ``patience = 3`` the timing audit finished after about 65
minutes and passed every item of clocks, sdc, constrained and exceptions
(14 exceptions over 476 endpoints, 67,426 endpoints timed). Flat timing
on it (run 015's bank): setup +12.4 ps
at SS, hold +0.8 ps at FF in both modes, the banks' mean clock arrival
0.1 ps (SS) and 7.0 ps (FF) from the top's.

Flat timing on run 130: setup +16.9 ps at SS, hold -7.2 ps at FF in both
modes on the scan inputs above, mean arrival difference 6.3 ps (SS) and
13.1 ps (FF).

Run 133
-------

Run 132's layout, rebuilt in the project's build folder (same final DEF),
through a whole run::

  SIGNOFF FAIL culion_l2 (not signed off): 23 passed; failed: clocks, sdc,
  constrained, exceptions; open: ir, electrical

  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 1 pins over; worst u_bank6/in_header[39] 0.3947 ns (at most 0.3198)
  PASS  slack        42 of 42 items passed
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.527 % (at most 2), 24.7 mV at u_bank7 (408.627, 424.527)
  FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row culion_l2:clocks: remove the row
  PASS  drc          3 of 3 items passed

sdc, constrained and exceptions read like clocks: every item passed but
the open row of run 130, which the run had read at its start. Setup +3.6
ps, hold +1.5 ps, mutants 93.3%, clock slew 52 ps, port skew 30 ps,
564.3 mW. The rows are removed. A rerun of the four checks
alone on the same layout (run 134, ``--only``) was stopped at 16:18 with
its audit past 1,026 of the 1,951 ports of its second pass, to land
between runs; run 132 had passed all four on the same layout.

The flow's own constraint check (check_setup) on this layout warns that
rst_n and presetn have no input delay; their paths are bounded by the
set_max_delay of the reset crossing, and the audit's sdc and constrained
checks pass.

Own checks
----------

On run 133's layout: the four-state check passes at both levels; scan
shift passes through all 82 top chains (67,081 flops, longest 984) and the
bank's 8 (longest 823); SLVT 10.1% at the top, 0.7% in the routed bank.
Spares at the top: 2.46% of the cell area, every cell within 13.7 um of a
group, 106 of 206 spare flops on leaves of their own. Flat timing: setup
+12.4 ps at SS, hold +0.8 ps at FF in both modes, mean clock arrival of
the banks within 7.0 ps of the top's. The IR split is 0.65% (bank, run
015) plus 3.53% (top): 4.18% against 3%.

A note on builds: a make call for the own checks at 12:26 rebuilt the
top's ECO stage in the project's build folder, whose script had changed
during run 130. Run 130 had exported its layout at its start (11:47) and
read that copy throughout. The own checks above were run again on run
133's layout.
