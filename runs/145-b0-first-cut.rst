016 and 145 B0: the first metal-only cut at both levels
========================================================

B0's changes are patches in ``eco/``, and ``make b0`` cuts them from A0's
routed databases with spare cells only (``flow/b0/``). The bank's B0 is
cut from run 015's layout, the top's first from run 133's and then from
run 143's.

Bank (run 016)
--------------

Each subarray's sleep entry takes a NOR2 of the inverted sleep enable and
the hint-pending flag: 8 NOR2, one INV for the subarray whose flag had no
inverter in A0, and one BUFx2 on the enable, which without it broke the
slew limit on 11 pins at up to 0.350 ns. Whole run at commit b7c02db
(started 21:09)::

  SIGNOFF PASS l2_bank_b0: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

Frozen: cells added, removed, moved and resized 0, nets routed again 25.
Setup +50.0 ps at SS, hold +1.9 ps at FF (A0's run 015: +49.9, +1.8), IR
0.65%, mutants 93.3%, coverage 100% of lines.

Top, first form
---------------

The first demand-first RTL masked the candidates with a demand-present
term of the eligible requests in the same cycle. Its ECO built that term
from an AOI22/NAND2/NOR2 tree and masked every load of each eligible gate
with an OAI22, 29 spares. The partial run on run 133's A0 passed frozen,
equivalence and routing, but missed setup at SS by 0.451 ns, from
``u_wake_sched.class_q[7]`` to ``u_wake_sched.after_last[7]``, 20
endpoints and 6.6 ns in all. The arbitration path had 130 to 170 ps in A0,
and the mask put five levels of x1 spares on it, each 20 to 40 um from
the next (60 to 150 ps a hop). Copying two distant class flops and taking
the nearest spares brought it from -0.885 to -0.451 ns.

Top, registered form (run 145)
------------------------------

The RTL now registers the demand-present term with the requests
(``demand_pending``), so that the mask is an AOI22 in the place of the
inverter in front of each eligible gate and the arbitration gains no gate
level. The ECO on run 143's A0 uses 28 spares: 8 AOI22 masks, a tree of 4
AOI22, 2 NAND2 and an OAI22 on the request register's data nets, three
spare flops that hold the term (each serving at most three masks; with one
flop it drove 37 fF at 566 ps of slew), four copies of distant class flops
and six BUFx2 on long tree wires.

Partial run 145 at commit b7c02db (``--only
frozen,equiv,routing,antenna,timing``):
frozen, equivalence, parasitics, corners, routing and slack pass (setup
+39.4 ps at SS, hold +12.0 ps at FF, as A0's run 143). Electrical fails on
the same six north-row pins as A0 and adds none. The equivalence check
proved the three inverted copies of ``demand_pending`` against the
resynthesized RTL. The timing group's clocks, sdc, constrained and
exceptions checks pass too. Its last line::

  SIGNOFF FAIL culion_l2_b0 (not signed off): 10 passed; failed: electrical;
  not applicable: antenna; not run: lock, design, bench, ...

fails on electrical alone, whose pending row was written after the run had
read the list.

The B0 top's bench on the revised RTL (``--only
lock,design,bench,coverage,mutants``, 22:14) passes: 16 of 16 bench items,
lines 100%, branches 99.8%, mutants 93.3% (control 100%), demand grant
delay 3 cycles.

Own checks: ``make b0-spare-use`` counts 10 spare cells in the bank and 28
at the top, and ``make b0-layers`` compares every layer below M1 and every
placement of A0 and B0 at both levels.

Not run yet: the B0 top's whole run, flat timing on B0's runs and the B0
hand-off.
