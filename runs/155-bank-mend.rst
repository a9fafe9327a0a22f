025 to 029 and 155 to 160 The bank mend: new A0 layout, B0 cut from it
=========================================================================

Two faults of the bank were found at the ports of both levels, in A0 and B0
alike, and mended in the RTL at commit 2149d8a:

- A snoop of a line whose fill had its first beat in the bank waited in its
  input entry for the install, which needs the last beat. The interface lets
  the memory side hold the later beats until it has the snoop's answer, so
  the snoop, the fill and the READ behind it never completed, and further
  snoops then held the snoop port for every bank. The snoop is now answered
  at once from the state that the fill will install, and the fill buffer
  keeps the outcome (S or I at the install). ``test=held_fill_beats`` failed
  on the old RTL with 20 errors, the first "snoop op 0 id 0 addr 000000d100
  (#2) behind the first beat of READ_SHARED id 16 ... was not answered within
  200 cycles", and passes now. Both Murphi models find the deadlock with the
  old rule once the memory side may hold the later beats (finding 13).
- A status answer waited behind a memory request that ``mem_req_ready``
  held, since fills, write-backs and status answers left the bank from one
  message register. ``test=status_behind_writeback`` failed with "bank 0's
  status answer still waits 402 ns after its read, behind a WRITE_BACK held
  at the memory port" and passes now; it joins the apb run.

The change adds flops and gates to the bank, so A0 was laid out again from
the new RTL and B0 cut from the new A0 by the same ECO scripts. Every run
below used ``--record``. The build ran on ``build/`` emptied on a new
machine, with every layout on 4 threads.

Runs
----

=====  ============  ========================================================
run    level         what
=====  ============  ========================================================
025    l2_bank       first whole run of the mended bank (commit f3da348),
                     stopped after electrical failed
026    l2_bank_b0    the same for B0, stopped with it
027    l2_bank       relaid bank (commit 702b4bf): SIGNOFF PASS, 28 checks
028    l2_bank_b0    B0 bank on run 027's layout: SIGNOFF PASS, 29 checks
029    l2_bank_b0    run 028 made again (its ECO was rebuilt after a change
                     to the shared ECO procedures): SIGNOFF PASS, 29 checks
155    culion_l2     top on run 027's views (commit 702b4bf), stopped
156    culion_l2     top with the scheduler margin (commit 3baeb5e), stopped
                     by the kernel for want of memory, twice
157    culion_l2_b0  B0 top with matched masks (commit e5ac481), stopped when
                     its slack check was seen to fail
158    culion_l2     top, whole run (commit 54642cf's inputs)
159    culion_l2_b0  B0 top with a NAND2 a copy (commit 54642cf), failed
                     electrical and stopped
160    culion_l2_b0  B0 top, whole run (commit ecfebe2)
=====  ============  ========================================================

Slew of the bank's scan enable (runs 025 and 026)
-------------------------------------------------

Both bank runs failed electrical in both modes::

    fail slew/func/SS: 52 pins over; worst load_slew5609/A 0.4029 ns (at most 0.32),
         spare_29_flop1/SE 0.4027 ns (at most 0.32)

All 52 pins were on the scan enable tree behind ``rebuffer199``. The route
stage repaired slew on the global routes with ``scan_en`` under case
analysis, and a net under case analysis is not repaired, while sign-off
judges the enable tree in every mode. Placement and the clock tree stage
already free ``scan_en`` for their repair. The route stage now does the
same and keeps 30% of each limit in hand (``SLEW_MARGIN``), since
extraction read the tree 26% above the limit. The relaid bank passed
electrical with 0 pins over, and run 027 passed as a whole.

========================  =============  =============
Bank                      run 025        run 027
========================  =============  =============
electrical                52 pins over   0 over
setup at SS (ps)          not reached    +44.7
hold (ps)                 not reached    +10.0
IR drop                   not reached    0.83%
mutants, control          not reached    90%, 100%
========================  =============  =============

Mutants 27 of 30 are caught. The three survivors are the two of release
1.1 (the ``named_ways`` bit, proved equivalent, and the tag macro on the
inverted clock, caught by ``make check-macro-clocks``) and a new one,
``~recheck`` stuck at 0 in ``snoop_park`` (``rtl/l2_tag_pipe.sv`` line
496). Port traces of a directed scenario and of all twelve bench runs were
the same cycle for cycle on the RTL and on that mutant: since the mend a
snoop waits only for a victim read, and it always reaches T1 in the cycle
of that read's last capture, which raises ``recheck``. The bank's proof now
shows that ``snoop_park`` never fires (``make prove-named-ways``, and ``make
prove-snoop-park-fails`` on a broken copy).

The B0 top on the new A0 (runs 155 to 157)
------------------------------------------

Run 155 was stopped after its slack check, which a scratch run of slack
alone had already read as setup +34.6 ps and hold +7.6 ps. The B0 top's
ECO on that A0 missed setup badly in its own timing::

    Startpoint: spare_137_flop0 (demand_pending)   Endpoint: u_wake_sched.after_last[1]
    spare_137_flop0/QN  16.9 fF  slew 200.6  delay 186.6
    spare_136_aoi0/Y     5.5 fF  slew 131.7  delay 107.4
    ...                                              slack -89.7

The demand mask puts a spare AOI22 between the scheduler's request
registers and its arbiter, where this A0 left +46.5 ps, and the copies of
demand_pending sit behind three spare gates after bank 5's wake line, which
reaches the scheduler behind five repair buffers at 1.14 ns. The hub band
holds one AOI22 a spare group, so twelve AOI22s spread over groups up to
35 um from the scheduler. Other uses of the same budget did not help:

=====================================================  ================
B0 stage timing, worst setup (ps)                      A0 as run 155
=====================================================  ================
ECO as in release 1.1 (three copies, own OAI22 each)   -89.7
masks split into 3 groups by span                      -102.0
4 copies, an OAI22 each                                -76.4
5 copies, OAI22s shared two by two                     -119.3
4 copies, OAI22s shared two by two                     -72.4
=====================================================  ================

The fix went into A0: its ECO stage's setup repairs keep a margin on the
scheduler's paths (``flow/culion_l2/b0_margin.tcl``: set_max_delay in the
layout session only, 250 ps on the paths from the scheduler's input
registers and 90 ps on the banks' wake lines into them). Stages up to
routing stay as they were, and the stage's own worst slack against the
tightened bounds was +10.8 ps. On that A0 the B0 script was then changed
twice:

=========================================================  =======  ========
B0 stage timing (ps)                                       worst    masks
=========================================================  =======  ========
release 1.1 script, A0 margin 120 / 40 ps                  -19.9    -19.9
release 1.1 script, A0 margin 180 / 70 ps                  -122.1   -122.1
release 1.1 script, A0 margin 250 / 90 ps                  -2.8     +13.0
masks by bottleneck match, 250 / 90 (run 157)              -1.1     +55.3
and a NAND2 of the critical half per copy (run 159)        +7.4     +59.2
and the other half's NAND2 among the copies (run 160)      +10.7    +59.2
=========================================================  =======  ========

A scratch slack check of run 157's layout read -2.1 ps at SS on one
endpoint, ``u_bank5/wake_class`` into a demand_pending copy, where one
NAND2x1 drove the three copies' OAI22s (12.1 fF, slew 199 ps). Run 157 was
stopped and the critical half now has a NAND2 for each copy. Taking the
copies near the critical pair instead (-40.6 ps) and a NAND2 per copy in
copy order (-30.4 ps) were tried and dropped. Run 159 then failed
electrical on three pins at SS::

    fail slew/func/SS: 3 pins over; worst spare_137_oai0/A1 0.3747 ns (at most 0.32),
         spare_138_oai0/A1 0.3721 ns (at most 0.32)

The NAND2 of the other half stood at the mean of its two AOI22s, 60 um from
the three OAI22s that it drives. It now stands among the copies, and the
far pair's output reaches it through two spare buffers. The stage then
read no slew violator, and the B0 top uses 28 spare cells.

Runs 156 and the first starts of 158 and 159 were stopped by the kernel for
want of memory: the first beside a bank run, the layer comparison and
scratch jobs, the second pair beside ``make b0-layers``, which flattens
both top GDS files. ``make signoff`` now runs the layer comparison after the
top runs. A step that reran a missing top report (``flat-timing`` depends
on it) also left an orphan run in the top's folder, which was stopped.

Run 158, A0 top
---------------

SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, faults and record not
applicable)::

    slack        setup/func/SS 0.02379 ns, g_out_buffer[5].u_mem_buffer.last_slot[0]$_DFF_P_/QN
                 to u_mem_mux.u_port.out_data[60]$_DFFE_PP_/D; hold 0.006556 ns at FF
    electrical   0 pins over; worst u_bank7/in_data[77] 0.3131 ns (at most 0.3198)
    ir           drop/VSS 1.676 % (at most 2), 11.7 mV at u_bank4
    drc          0 violations; ran 258 rules
    clocks       port_skew/func/SS/clk 0.033193 ns (at most 0.05)
    mutants      96.667 %, 29 of 30 caught; control 95 %, 19 of 20

The surviving mutants are 2 (``fill_started[1]`` of bank 1 inverted) and
control 105 (``t1_snoop`` inverted in ``t1_snoop & evict_unread`` of bank
6). Both are in logic of the mend. ``test=snoop_every_bank``, added after
this run, checks in all eight banks a snoop before and after the first beat
of each fill buffer and a snoop of a dirty victim 0 to 15 cycles after the
miss that evicts it, and fails on both mutants ("... in fill buffer 1 with
no beat yet: snoop ... answered hit 1 dirty 0, want a miss from the tags";
"SNP_SHARED of dirty victim ... sent 1 cycles after the miss ... answered
hit 0 dirty 0 in 1 beats, want hit 1 dirty 1 in 4"). Making chained tests
fit needed one bench change: a test's time limit now ends with the test.

========================  ===========  ===========
Top                       run 153      run 158
========================  ===========  ===========
setup at SS (ps)          +41.8        +23.8
hold at FF (ps)           +12.0        +6.6
worst slew (ns)           0.278        0.313
IR drop (VSS)             1.84%        1.68%
routed cells              57,626       57,449
========================  ===========  ===========

Flat timing on runs 027 and 158 first failed func setup by 43.0 ps at SS,
on core response outputs that the top's own run reads at +61 ps. The flat
run reads the project's SDC again on the flat design, where each port
budget takes its reference register from the clock arrivals of all
registers, the banks' included (in the top's run the banks are macros). It
also read the SPEF only after the SDC, so that register was chosen on
unwired arrivals. Reading the SPEF first gave +6.5 ps, but B0's flat run
then failed the same outputs by 23.6 ps, since a few picoseconds decide
which register sits nearest that mean. The flat run now reads the
constraints that the top's run applied (its effective SDC for the mode and
corner), so the budgets keep the top's reference registers:

==============================  ========  ========
Flat timing (ps)                A0        B0
==============================  ========  ========
func setup at SS                +17.4     +10.0
func hold at FF                 +6.5      +8.5
shift setup at SS               +407.6    +407.6
shift hold at FF                +6.5      +8.5
banks' mean clock from top's    24.7      24.7
==============================  ========  ========

The last row is the distance between the mean clock arrivals of the banks'
and the top's registers, at most 30 ps.

The worst flat setup path of B0 is bank 5's wake line into a
demand-present flop, as in the top's own run (+9.3 ps). IR split: 0.83% +
1.68% = 2.51% against 3%, on both revisions.

Run 160, B0 top
---------------

SIGNOFF PASS, 30 checks (antenna, rebuilt, faults and record not
applicable)::

    frozen       placement, base_layers, pins: 0 changes
    slack        setup/func/SS 0.009314 ns, u_bank5/wake_class to spare_138_flop0/D;
                 hold 0.008483 ns
    electrical   0 pins over; worst u_bank7/in_data[77] 0.3131 ns (at most 0.3198)
    equiv        894 of 894 outputs and 15447 of 15447 registers' next states
                 proved equal to the synthesised netlist
    rtl          894 of 894 outputs and 15445 of 15445 registers proved equal to the RTL
    drc          0 violations
    mutants      96.667 %, 29 of 30 caught; control 95 %, 19 of 20


Own scripts
-----------

On runs 027 and 158 and the A0 layouts: ``make xcheck``, ``make states``,
``make scan-shift`` (82 chains, 67,014 flops, longest 940; bank 8 chains,
6,442 flops, longest 824), ``make check-vt`` (SLVT 1.1% and 10.5%),
``make check-floorplan`` (bank 53.4%, channels 11.61 to 11.88 um, 752 pins
south and 1,252 west), ``make bank-spares-check`` (2.50%, 13.2 um), ``make
check-top-spares`` (174 groups, 2.08%, 13.6 um), ``make check-north-links``,
``make check-macro-clocks`` and ``make check-power-sources`` pass. ``make
b0-spare-use``: 14 spare cells in the bank and 28 at the top (at most 30
each). ``make b0-layers`` finds every layer below M1 and every placement
of both levels unchanged, and ``make b0-tests-fail-on-a0`` sees both
directed tests fail on A0. Both hand-offs build and read back: A0 func
setup +44.6 ps and hold +23.0 ps in the bank, +23.8 ps and +11.2 ps at the
top (sign-off +44.7 and +23.0, +23.8 and +11.3).

Not run again
-------------

After these runs the bench gained ``test=snoop_every_bank`` (and a change
to the bench's time limits) and flat timing its new constraints. The bench,
design, coverage and mutants checks were run on that commit (top mutants
30 of 30 and control 20 of 20; bank 27 of 30 and 20 of 20, the three
survivors as above; the B0 benches pass), the whole runs were not.
