Culion-L2 design review
=======================

Each finding below is a concrete case that failed in the architecture as
first drawn, worked step by step against the customer's requirements (areas
and pin counts against the floorplan, budgets across boundaries and corners,
the clock tree, the power grid and the hazards of the design itself). Every
finding was fixed in the architecture before the RTL, and the *Culion-L2
specification* describes the result. Later changes to the architecture are
checked the same way.

Bench runs are named by their ``test=`` argument, as listed in
``tb/runs.txt``. The Murphi models are described in the *Culion-L2 protocol
models* and run by ``make model``. Layout runs are named by their number and
recorded in runs/. A check marked planned has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All subarrays of a bank sleep after an idle period. A READ miss picks a
       sleeping way as victim, and the fill writes into a deselected,
       clock-gated macro while the tag says valid, so a later hit returns old
       data. A dirty victim or a snooped M line in a sleeping way gives stale
       data too.
     - high
     - Every user of a data subarray (fill, victim read, snoop data read,
       replay, hit) passes the T1 wake check and raises a demand wake. No
       subarray sleeps while a line buffer names it.
     - ``test=miss`` (clean and dirty sleeping victims, a victim whose decay
       expires during the fill, eight banks filling at once),
       ``test=snoop`` (M line in a sleeping way)
   * - R2
     - At ``HOLD_DEPTH`` 2, misses A and B take both entries and both fill
       buffers, and miss C stalls T1. Fill A needs the tag port to install
       and A's replay needs T0, both behind C, so the bank deadlocks.
     - high
     - An input entry and its credit are released only once T1 has placed the
       request. A request that needs a full queue stays in its input buffer
       and retries. T0 takes fill installs, replays and snoops ahead of new
       core requests.
     - ``test=hold`` (five misses to one bank from four ports at depth 2,
       the shipped depth since run 050, with fills and snoops completing
       while the queue is full), deadlock check of the Murphi models
   * - R3
     - A bank holds a hint request for one way, then a READ stalls on another
       sleeping way. At the hint grant the bank loads the demand, the request
       line never drops, and a scheduler that waits for a drop never grants
       again. A READ behind its own HINT waited on a hint-class request, which
       a demand-first scheduler serves last.
     - high
     - The scheduler ignores a granted bank's request for the two cycles in
       which the old value is in flight. The class is demand whenever an
       access waits. The bank picks the subarray at grant time, a waiting
       demand first. An access to a waking subarray waits for that wake.
     - ``test=sleep`` (HINT then a demand to another way, HINT then READ of
       the same line before the grant, back-to-back requests, eight banks at
       once), grant-bound assertions in the scheduler's RTL
   * - R4
     - With one response register per bank at the top, the credit returns
       four cycles after the beat leaves the bank, so a stream runs at a
       quarter of a beat a cycle.
     - medium
     - A response buffer of five beats per bank at the top, sized to the
       credit loop and counted in the top's cells.
     - ``test=workload`` (``beats_per_port_cycle`` at least 1.0), the top's
       cell count at synthesis (run 103)
   * - R5
     - Nothing cleared the tag macros. A gate-level start from all ones gives
       every way a valid line with passing parity, and the first miss writes
       garbage back. After ``rst_n`` alone an outstanding fill's id is reused.
       After either reset alone the ``clk`` copy of the configuration and the
       APB registers disagree.
     - high
     - A 64-cycle tag clear after ``rst_n`` with all readies low. The memory
       and snoop sides reset with ``rst_n``. Each reset release starts a
       configuration transfer, and sleep stays off until it lands.
     - ``test=reset_core``, ``test=reset_apb`` (each reset alone in
       mid-traffic, an access in the first cycle after it ends);
       ``make states``, gate-level runs of the routed bank and top from
       all-ones and random states (pass on runs 015 and 142; the bank with
       its clear counter stuck fails with a write-back of a line never
       written, ``make states-fails``)
   * - R6
     - Line X is in M and one tag bit flips. A READ misses and returns
       memory's stale copy with no error, and a snoop answers miss.
     - medium
     - The way is invalidated without write-back, counted, and flagged on the
       response that found it (``coreN_rsp_err``, ``snp_rsp_err``). The
       specification states the loss. An APB control injects the error.
     - ``test=parity``
   * - R7
     - Line L is in S. Port 0 sends WRITE L, which is held for ownership,
       then READ L, which hits and returns the old data first.
     - medium
     - T0 compares each request's line with the hold queue and the line
       buffers, and a match waits behind them.
     - ``test=hold`` (WRITE then READ of an S line from one port and from
       two), order check of the Murphi models
   * - R8
     - The power estimate left out the macros' Liberty clock energy, 1.345 pJ
       an edge or about 2.7 mW a clocked macro. The eight ungated tag macros
       alone draw about 22 mW a bank, more than the whole bank was given.
     - high
     - About 40 mW a bank and 350 mW in all, about 1 W/mm2, with feed points
       about 30 um apart on M9 and dense straps over the tag macros, keeping
       the 1% and 2% shares of the drop.
     - the sign-off power and IR checks at both levels: bank runs 015
       and 018 pass (0.65% of their 1%); the top's run 133 read 3.53%
       against its 2% with each bank at 66 mW, the grid was made denser
       (runs 135 to 142), and run 149 passes at 1.87% (VDD) and 1.84%
       (VSS); ``make ir-split``: 2.52% of 3% on runs 018 and 149
   * - R9
     - Spare groups on a 28 um grid, one column in a 36 um macro channel,
       leave a cell at the macro pins about 23 um from the nearest group.
     - medium
     - Groups placed by region at a pitch of at most 20 um, two columns to a
       wide channel, and a script that measures every placed cell and adds
       groups where needed.
     - ``scripts/check_spares.py`` on both routed levels: every cell
       within 13.2 um of a group in the bank (runs 015 and 018) and 13.7
       um at the top (runs 133, 142 and 149); ``make bank-spares-fails``
       fails on a bank with groups removed
   * - R10
     - A 70 um link spine between the two bank rows is a channel, which may
       be at most 12 um. 12 um holds about 750 tracks against about 1,800 link
       wires.
     - high
     - The hub and link corridor became a band along the south edge. The
       rows are 12 um apart, every bank is R0 with its link pins south, and
       the north row's links pass over the south-row banks on M7.
     - bank placement with every pin on the south edge (run 005), global
       route of the top with no overflow (run 111), channel widths and pin
       sides in ``scripts/check_floorplan.py``
   * - R11
     - The link wire count left out 31 address bits, status and scan. A link
       then has about 360 wires, filling 84 to 95% of the M4 and M6 tracks at
       the hub.
     - medium
     - Status reads travel as internal requests, and the band is 80 um tall.
       The address first travelled as a header beat on the 128-bit lane, about
       300 wires a link. R15 moved it back to 42 wires of its own, about 345
       wires a link.
     - the global route of run 111, read at the hub's east edge, and the
       global route after R15
   * - R12
     - Line X is in E. A WRITE to X is in T1 and must make it M, while
       SNP_INVALID X reads the old E state in T0. The snoop answers clean and
       invalidates X, and the written data is lost. Two READ misses to one
       line in successive cycles start two fills, and the line ends up in two
       ways.
     - high
     - None needed. T0 picks only while T1 is empty and T2 is not writing,
       so every request reads the tags after the previous one has written
       them (the *Culion-L2 protocol models*, findings 4 and 5).
     - ``test=hold`` (a WRITE hit then a snoop of the line in the next
       cycle, two READ misses to one line back to back)
   * - R13
     - Dirty line X is in an eviction buffer and its WRITE_BACK waits. A
       snoop of X that answers from the tags reports a miss and the
       requester reads stale memory. A snoop that waits for the write-back's
       acknowledge waits on ``mem_req_ready``, which a memory side that is a
       coherence point holds low until its snoop is answered.
     - high
     - A snoop of a line in an eviction buffer is answered from the buffer,
       hit and dirty with the line. The WRITE_BACK still goes out, and the
       memory side drops the data of a WRITE_BACK that reaches it after such
       an answer. The fill-snoop order was already stated at the memory-side
       port.
     - ``test=snoop`` (both eviction buffers of a bank with their
       write-backs held, a second snoop of the line), the message and
       pipeline models (dead-lock with the old rule, stale data without the
       drop rule)
   * - R14
     - Memory requests, snoop responses and core responses share one buffer
       a bank at the top. The memory side holds ``mem_req_ready`` low until
       its snoop of bank 0 is answered, bank 0's memory requests fill the
       buffer, and the snoop response behind them never leaves.
     - high
     - Three outbound classes with their own credits and buffers at the top
       (5 slots for core responses and status, 2 for memory requests, 2 for
       snoop responses), interleaved on the link. A memory request claims the
       link only while its class has a credit. Cores and the snoop side
       accept responses without waiting on other transfers.
     - ``test=miss`` (last phase: the memory side holds ``mem_req_ready``
       low while a snoop is unanswered; it dead-locked on the previous RTL),
       the message model
   * - R15
     - With the address as a header beat on the link, a WRITE takes five link
       cycles for four data beats, and a port streaming WRITE hits gets 0.8
       beat a cycle against the limit of one. The sustained workload measured
       READ hits only.
     - high
     - The header travels on 42 wires beside beat 0, and a bank has three
       core entries for the twelve-cycle entry loop of a WRITE hit.
     - ``test=workload`` (WRITE-hit phase against the same bound)
   * - R16
     - A core READ of line X misses, and the memory side sends beat 0 of
       the READ_SHARED fill with ``excl``, then SNP_SHARED of X, and holds
       beats 1 to 3 until it has the snoop's answer, as the interface
       allows. The snoop waits in the bank for the install, which needs
       beat 3, so neither completes. Further snoops of the bank fill its two
       snoop entries and then hold the snoop port for every bank.
     - high
     - A snoop of a line whose fill still waits for a beat is answered at
       once from the state that the fill will install (hit, clean, one
       beat). The fill buffer keeps the snoop's outcome and installs S or
       I, and the requests held for the fill come after the snoop.
     - ``test=held_fill_beats`` (six cases, it failed on the RTL before the
       fix), ``test=snoop`` (snoops after a fill's first beat),
       ``test=snoop_every_bank`` (both fill buffers and a dirty victim in
       every bank), the message and pipeline models (finding 13)
   * - R17
     - Eight WRITEs fill one set of bank b with M lines and
       ``mem_req_ready`` is held low. A READ of a ninth line of the set
       misses, so its READ_SHARED and the WRITE_BACK of its victim wait.
       An APB read of BANK_STATUS of bank b then keeps ``apb_pready`` low
       for as long as the memory side holds its ready, because fills,
       write-backs and status answers leave the bank from one message
       register. A memory side that waits for such a read deadlocks.
     - medium
     - Status answers leave from their own request and may go between the
       beats of a write-back. Only memory requests use the message
       register.
     - ``test=status_behind_writeback`` (in the apb run; on the RTL before
       the fix the answer still waited 402 ns after the read began)
