Culion-L2 interface
===================

Culion-L2 is seen from outside through four core ports, one memory-side
port, one snoop port and an APB slave. Every link is valid/ready: a transfer
happens on a rising edge of ``clk`` where both are high. A source never
withdraws ``valid`` or changes its payload before the transfer. Between the
beats of one message, ``valid`` may be low for any number of cycles, on the
ports that this cache drives and on those that it reads. Every ready
that Culion-L2 drives comes from a register, gated only by the reset state.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every port except APB is on it.
   * - ``rst_n``
     - in
     - Active low. Asserted asynchronously, released through a synchronizer.
       Resets the whole ``clk`` domain, memory and snoop sides included.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - Active low, resets the APB domain. Asserted asynchronously, released
       through a synchronizer. It acts at ``pclk`` edges: after power-up,
       ``pclk`` must give at least one rising edge while ``presetn`` is
       asserted before ``rst_n`` is released.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[81:0]``, ``scan_out[81:0]``
     - in, out
     - Scan chains: chains 0 to 63 run through the banks (eight a bank,
       bank ``b`` owns chains ``8b`` to ``8b+7``), 64 to 80 through the top's
       ``clk`` registers and 81 through its ``pclk`` registers. A reset must
       follow every scan test.

Address
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - 39:15
     - tag, 25 bits
   * - 14:9
     - set, 64 sets per bank
   * - 8:6
     - bank
   * - 5:4
     - beat of the line
   * - 3:0
     - ignored, every beat is a whole 128-bit beat

A line is 64 bytes, four beats. The line address is ``addr[39:6]``.
Culion-L2 ignores ``addr[5:0]`` of every request: a READ always returns the
whole line in beat order 0 to 3, and a WRITE always writes the whole line.

Core ports
----------

There are four core ports, ``core0`` to ``core3``. ``N`` below is the port
number.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``coreN_req_valid``, ``coreN_req_ready``
     - in, out
     - Request handshake.
   * - ``coreN_req_op[1:0]``
     - in
     - 0 READ, 1 WRITE, 2 HINT, 3 reserved.
   * - ``coreN_req_id[3:0]``
     - in
     - Request id, returned on the response.
   * - ``coreN_req_addr[39:0]``
     - in
     - Address, taken from the first beat of a request.
   * - ``coreN_req_data[127:0]``
     - in
     - WRITE data, beat 0 first.
   * - ``coreN_req_last``
     - in
     - High on the last beat of a request.
   * - ``coreN_rsp_valid``, ``coreN_rsp_ready``
     - out, in
     - Response handshake.
   * - ``coreN_rsp_id[3:0]``
     - out
     - Id of the request that this beat answers.
   * - ``coreN_rsp_data[127:0]``
     - out
     - READ data, beat 0 first. 0 on a WRITE acknowledge.
   * - ``coreN_rsp_last``
     - out
     - High on the last beat of a response.
   * - ``coreN_rsp_err``
     - out
     - The request found a tag parity error (see Errors). Equal on every
       beat of one response.

Operations:

.. list-table::
   :header-rows: 1

   * - Op
     - Request beats
     - Response beats
     - Effect
   * - READ
     - 1, ``last`` = 1
     - 4, ``last`` on the fourth
     - Returns the line. A miss fetches it with READ_SHARED.
   * - WRITE
     - 4, ``last`` on the fourth
     - 1, ``last`` = 1, data 0
     - Writes the whole line and leaves it in M. The acknowledge is sent
       once the line is written in the cache. A miss or a hit in S first
       gains ownership with READ_UNIQUE.
   * - HINT
     - 1, ``last`` = 1
     - none
     - Probes the tags as they are when it reaches the bank's pipeline and
       never waits. A hit to a sleeping subarray starts an early wake of
       that subarray (a hint wake) and sets its hint-pending flag. A miss
       or a hit to an awake subarray does nothing. No line is fetched.
   * - reserved (3)
     - 1, ``last`` = 1
     - none
     - Taken and dropped with no effect.

A request with any other beat count is outside this specification and its
outcome is undefined. ``coreN_req_id``, ``coreN_req_op`` and
``coreN_req_addr`` are read on the first beat only.

Responses to one port may return out of order across banks, and carry the
request id. The beats of one response are never interleaved with another
response on the same port. A core must accept response beats without waiting
for any other transfer of this cache. While it holds ``coreN_rsp_ready`` low,
a bank that serves it can stall its data stage, which delays that bank's
snoop responses until the core takes its beats. Requests to one line are served in the order in
which they reach its bank, and two requests of one port to one line reach
the bank in the order of the port. A core may reuse an id at once: the
cache does not compare ids.

Memory-side port
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - Request handshake.
   * - ``mem_req_op[1:0]``
     - out
     - 0 READ_SHARED, 1 READ_UNIQUE, 2 WRITE_BACK.
   * - ``mem_req_id[4:0]``
     - out
     - ``{bank[2:0], buffer[1:0]}``. Buffers 0 and 1 are fill buffers,
       2 and 3 eviction buffers.
   * - ``mem_req_addr[39:0]``
     - out
     - Line address, ``addr[5:0]`` = 0. The same on every beat.
   * - ``mem_req_data[127:0]``
     - out
     - WRITE_BACK data, beat 0 first. 0 on a read.
   * - ``mem_req_last``
     - out
     - High on the last beat.
   * - ``mem_rsp_valid``, ``mem_rsp_ready``
     - in, out
     - Response handshake.
   * - ``mem_rsp_id[4:0]``
     - in
     - The id of the request that this beat answers.
   * - ``mem_rsp_data[127:0]``
     - in
     - Fill data, beat 0 first.
   * - ``mem_rsp_last``
     - in
     - High on the last beat.
   * - ``mem_rsp_excl``
     - in
     - The fill grants E. Read on the first beat of a fill.
   * - ``mem_rsp_err``
     - in
     - The memory side failed the request. Read on the first beat.

.. list-table::
   :header-rows: 1

   * - Op
     - Request beats
     - Response beats
   * - READ_SHARED
     - 1
     - 4; the line is installed in E if ``mem_rsp_excl`` else S
   * - READ_UNIQUE
     - 1
     - 4; ``mem_rsp_excl`` must be 1, and the line is installed in E
       before the WRITE that asked for it makes it M
   * - WRITE_BACK
     - 4
     - 1 acknowledge beat, ``last`` = 1, data ignored

Each bank has at most two reads (one a fill buffer) and two write-backs
(one an eviction buffer) outstanding, so at most 32 ids are live and an id
is never reused before its response has ended. Responses may return in any
order and may interleave between ids, but the beats of one fill arrive in
order. A READ_SHARED or READ_UNIQUE that ends with ``mem_rsp_err`` installs
its line as usual, and every core response served from that fill, WRITE
acknowledges included, and only those, carries ``coreN_rsp_err``. The beats
of one WRITE_BACK are never interleaved with another request.

The memory side must meet these rules, on which the coherence of the
cache depends:

- It acknowledges a WRITE_BACK without waiting for any snoop response. It
  may hold ``mem_req_ready`` low for as long as it likes, also while a snoop
  to this cache is outstanding: snoop responses never wait on memory
  requests.
- A snoop of a line that is in a bank's eviction buffer is answered dirty,
  with the line, while the bank's WRITE_BACK of that line is still sent or
  in flight. A WRITE_BACK of a line that reaches the memory side after a
  dirty snoop response for that line from the same bank, and before any
  later fill of that line to that bank, carries the data that the snoop
  response already delivered. The memory side acknowledges it and must not
  write its data.
- A snoop to a line that is sent before the first beat of this cache's
  fill of that line is ordered before the fill. The fill's data already
  takes that snoop into account.
- Once it has sent a fill of a line to this cache, it sends a snoop of that
  line only after the fill's first beat has transferred.
- It answers a read of a line only after it has received the response to
  every earlier snoop of that line that it sent to this cache.
- It resets with ``rst_n``: after a reset no response arrives for a
  request from before it.

Snoop port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``snp_req_valid``, ``snp_req_ready``
     - in, out
     - Request handshake, one beat a snoop.
   * - ``snp_req_op[1:0]``
     - in
     - 0 SNP_SHARED, 1 SNP_INVALID. 2 and 3 are treated as SNP_INVALID.
   * - ``snp_req_id[3:0]``
     - in
     - Snoop id, returned on the response.
   * - ``snp_req_addr[39:0]``
     - in
     - Address of the line.
   * - ``snp_rsp_valid``, ``snp_rsp_ready``
     - out, in
     - Response handshake.
   * - ``snp_rsp_id[3:0]``
     - out
     - Id of the snoop.
   * - ``snp_rsp_hit``
     - out
     - The line was valid in the cache.
   * - ``snp_rsp_dirty``
     - out
     - The line was M; the data beats carry it.
   * - ``snp_rsp_err``
     - out
     - A tag parity error was found in the snooped set.
   * - ``snp_rsp_data[127:0]``
     - out
     - The line when dirty, beat 0 first, else 0.
   * - ``snp_rsp_last``
     - out
     - High on the last beat: the fourth when dirty, else the only one.

.. list-table:: Snoop outcome by state
   :header-rows: 1

   * - State
     - SNP_SHARED
     - SNP_INVALID
   * - M
     - hit, dirty, 4 data beats; becomes S
     - hit, dirty, 4 data beats; becomes I
   * - E
     - hit, 1 beat; becomes S
     - hit, 1 beat; becomes I
   * - S
     - hit, 1 beat; stays S
     - hit, 1 beat; becomes I
   * - I
     - miss, 1 beat
     - miss, 1 beat

The snoop side must accept snoop responses without waiting for any other
transfer of this cache. Several snoops may be outstanding, to one bank or many. Responses from
different banks may return in any order, so the snoop side must not reuse
an id while a snoop with that id is outstanding. Snoops to one bank reach it
in the order of the snoop port and are answered in that order. The beats of
one snoop response are never interleaved with another.

APB slave
---------

An AMBA APB slave on ``pclk`` with 12-bit addresses and 32-bit data.
``apb_pready`` may be held low to add wait states. Its value outside the
access phase has no meaning. ``pclk`` may be stopped while no APB transfer
is in flight. A configuration transfer then waits until it runs again, and
so does a reset of ``presetn``. An access to an address
not in the table below, or a write to a read-only register, completes with
``apb_pslverr`` = 1, writes nothing and reads 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control.
   * - ``apb_paddr[11:0]``
     - in
     - Byte address; bits 1:0 are ignored.
   * - ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``
     - in, out
     - Write and read data.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - Completion and error.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] SLEEP_EN: subarrays may sleep
   * - 0x004
     - DECAY_TICK
     - RW
     - 1024
     - [15:0] cycles of ``clk`` between two decay ticks; 0 acts as 1
   * - 0x008
     - DECAY_LIMIT
     - RW
     - 8
     - [3:0] ticks of idleness after which a subarray sleeps
   * - 0x00C
     - WAKE_TIME
     - RW
     - 8
     - [5:0] cycles from a wake grant until the subarray may be accessed
   * - 0x010
     - PARITY_INJECT
     - RW
     - 0
     - [7:0] one bit a bank. Writing 1 arms the bank: the next tag write
       of that bank, one that clears a found error included, stores an
       inverted parity bit. Writing 0 leaves a bit unchanged. ``rst_n``
       drops an arming that no tag write has used, and a bit that still
       reads 1 is carried by the transfer after the reset. A bit reads 1
       until the configuration transfer that carries it has been
       acknowledged.
   * - 0x014
     - CFG_STATUS
     - RO
     - 0
     - [0] BUSY: a configuration transfer is in flight; [1] CURRENT: the
       ``clk`` side holds the APB configuration. CURRENT is 0 from a
       configuration write, or from a reset of either domain, until the
       transfer that follows has been acknowledged.
   * - 0x020
     - WAKE_DEMAND
     - RO
     - 0
     - [31:0] demand wakes granted since ``rst_n``, wrapping. A wake is
       counted by the class that the scheduler sees when it grants, so a
       hint wake that a demand joins within two cycles of the grant counts
       as a hint.
   * - 0x024
     - WAKE_HINT
     - RO
     - 0
     - [31:0] hint wakes granted since ``rst_n``, wrapping
   * - 0x100 + 8b
     - BANK_STATUS (bank ``b``)
     - RO
     - 0
     - [7:0] SLEEPING, [15:8] WAKING, [23:16] HINT_PENDING, bit ``w`` for
       way ``w``
   * - 0x104 + 8b
     - BANK_PARITY (bank ``b``)
     - RO
     - 0
     - [15:0] tag parity errors found since ``rst_n``, saturating

CTRL, DECAY_TICK, DECAY_LIMIT, WAKE_TIME and PARITY_INJECT live in the APB
domain and are copied into the ``clk`` domain by a configuration transfer.
A transfer starts after every write to one of them, after the release of
``presetn``, and after the release of ``rst_n`` (seen through
CFG_STATUS.CURRENT = 0). A write that arrives while a transfer is in
flight waits, with ``apb_pready`` low, until that transfer ends, and then
starts the next. A write that arrives while ``rst_n`` is asserted or the tag
clear runs waits in the same way until the transfer that follows the reset
has landed. Until the first transfer after ``rst_n`` has landed, the
``clk`` side uses the reset values with sleep disabled.

WAKE_DEMAND, WAKE_HINT, BANK_STATUS and BANK_PARITY live in the ``clk``
domain. A read of one of them holds ``apb_pready`` low while the value is
fetched across the crossing (and over the bank link for a bank register),
about 10 ``pclk`` cycles. While ``rst_n`` is asserted or the tag clear runs,
the read waits until it ends, and then returns the value after reset. A
read whose value was fetched before ``rst_n`` was asserted returns that
value.

Reset
-----

.. list-table::
   :header-rows: 1

   * - Event
     - What happens
   * - ``rst_n`` asserted
     - Every ready on the core, memory-side and snoop ports falls at once
       (asynchronously) and every valid on them falls at the next edge of
       ``clk``. A beat still valid at that edge belongs to a dropped response
       and is not a transfer. Requests and responses in flight are dropped. Tag contents,
       data and replacement state are lost. APB registers keep their values.
   * - ``rst_n`` released
     - After the synchronizer (two edges) each bank writes I with correct
       parity to all 64 sets of its tags, 64 cycles. All readies stay low
       until every bank has finished, then rise together. All subarrays are
       awake. A configuration transfer follows; until it lands sleep stays
       disabled.
   * - ``presetn`` asserted
     - ``apb_pready`` falls at once, and the APB registers return to their
       reset values at the next rising edge of ``pclk``. The ``clk`` side
       keeps running with its last configuration.
   * - ``presetn`` released
     - A configuration transfer copies the reset values to the ``clk`` side,
       so a reset of ``presetn`` alone returns the cache to the reset
       configuration (sleep disabled). ``apb_pready`` rises after the
       synchronizer.

No port accepts a transfer while the logic behind it is in reset, and an
access in the first cycle after its ready rises is taken normally.

Sleep and wake
--------------

Each bank has eight data subarrays, one a way. A subarray is awake,
sleeping or waking. A decay tick is issued every DECAY_TICK cycles in each
bank. At each tick the idle count of every awake subarray that was not
accessed since the last tick grows by one, and every access clears it.
When the count reaches DECAY_LIMIT while CTRL.SLEEP_EN is 1, the subarray
sleeps, unless the bank has scheduled it, its data stage is busy, or a
line buffer names it. Tags never sleep.

A demand access (READ, WRITE, a fill, a victim read, a snoop of an M line,
a replay) to a sleeping subarray stalls its bank and raises a demand wake
request. A HINT that hits a sleeping subarray raises a hint wake request,
sets the subarray's hint-pending flag and does not stall. The flag clears
at the next demand access to that subarray. An access to a waking
subarray waits for that wake and raises no new request.

Wake requests go to one scheduler at the top. It grants at most two banks a
cycle, in strict round-robin order over the banks regardless of class.
A subarray is awake WAKE_TIME cycles after its grant reaches the bank.

B0 changes two of these rules. Only demand requests compete while any
bank's registered request is a demand, in round-robin order among them, so
a hint wake waits while demands keep coming, and ``G`` is at most 6 for
demand wakes. A subarray whose hint-pending flag is set does not sleep.

Timing seen at the ports
------------------------

Edges are counted on ``clk``. Edge 0 is the edge at which a request's
first beat transfers.

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
   * - READ hit to an awake subarray, no other traffic
     - first response beat transfers at edge 8 when ``coreN_rsp_ready`` is
       high, beats 1 to 3 on the next three edges
   * - READ hit to a sleeping subarray, no other wake pending
     - the first beat comes ``G + WAKE_TIME + 1`` cycles later than for an
       awake subarray, where ``G`` = 3 is the wake grant delay (bank request
       register to grant at the bank)
   * - four ports streaming READ hits to awake subarrays in four different
       banks, all readies high
     - one response beat per port per cycle in the steady state
   * - tag clear after ``rst_n``
     - readies rise 64 to 70 cycles after the release

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ports, one line
     - Served in the order in which they reach the bank. The order between
       ports is free (round-robin at the bank's request crossbar).
   * - WRITE to a line in S, then READ of it, from one port or two
     - The READ waits behind the held WRITE and returns the written data.
   * - A request to a line that is being filled or evicted
     - Waits until the fill is installed or the write-back is acknowledged,
       then is served in arrival order.
   * - Snoop and core request to one line, both waiting in the bank
     - The snoop goes first. A core request already served, or held in the
       hold queue, is not affected.
   * - WRITE to a line in S, then a snoop of that line before the
       READ_UNIQUE fill
     - The S copy is dropped (written I) when the WRITE starts its
       READ_UNIQUE, so the snoop answers miss. The WRITE completes when its
       fill arrives.
   * - Snoop to a line whose fill has its first beat in the bank
     - Ordered after the fill. If the fill still waits for a beat when the
       bank takes the snoop, the snoop is answered without waiting for it:
       hit, one beat, not dirty, or miss if an earlier snoop of that fill was
       SNP_INVALID. The fill then installs the line in S after SNP_SHARED
       and in I after SNP_INVALID, and the requests held for the fill come
       after the snoop. A held WRITE finds the line S or I and sends a new
       READ_UNIQUE, a held READ that finds I sends a new READ_SHARED, and
       neither carries the first fill's ``mem_rsp_err`` if that fill ended
       I. If the last beat is in first, the install and the requests that it
       releases go ahead of the snoop, which answers from the result (after
       a held WRITE, hit and dirty with the written line). Which case applies
       depends on when the beats reach the bank, so the memory side must
       accept either outcome.
   * - Snoop to a line whose fill request is outstanding with no beat yet
     - Answers from the tags (normally a miss).
   * - Snoop to a line in an eviction buffer
     - Answers hit and dirty with the buffer's four beats, once the victim
       read is done, and without waiting for the write-back. A later snoop
       of the line answers miss. The
       WRITE_BACK is still sent, and the memory side drops its data if it
       arrives after the answer (see Memory-side port).
   * - A WRITE hit and a snoop of the same line in successive cycles
     - The snoop sees the line in M and answers dirty with the written data.
       A bank picks a new request only while no earlier one is between tag
       read and tag write.
   * - Two READ misses to one line in successive cycles
     - One fill. The second READ finds the first's fill buffer and waits in
       the hold queue for the install.
   * - A WRITE hit, then a snoop of its line, in one bank
     - The snoop answer carries the written data. The WRITE's acknowledge
       and the snoop answer leave the bank in classes of their own, so the
       acknowledge may reach its port after the snoop answer.
   * - Memory requests held back by ``mem_req_ready`` while a snoop of the
       same bank is outstanding
     - The snoop is answered. Memory requests and snoop responses have
       their own buffers and credits on the bank link.
   * - HINT then READ of one line, before the wake grant
     - The READ waits for the hint wake already started (no new request,
       the class becomes demand).
   * - Two banks' wake requests in one cycle, or more than two
     - At most two are granted a cycle, in round-robin order. In B0 demand
       requests go first (see Sleep and wake).
   * - Misses when the hold queue is full
     - The request stays in the bank's input buffer and is retried. Fills,
       replays and snoops go ahead of new core requests.
   * - APB write during a configuration transfer
     - Waits with ``apb_pready`` low, then starts the next transfer.
   * - Parity error found by a request
     - The way is invalidated without write-back and counted, and the
       request carries the error bit on its response. The data of that way
       is lost.

Errors
------

Every tag word carries even parity over its 25 tag bits and 2 state bits.
When a request or snoop reads a set and a valid or invalid way has a
parity error, that way is written I with correct parity, the bank's
BANK_PARITY count grows by one, and the request is looked up again. Its
response carries ``coreN_rsp_err`` or ``snp_rsp_err``. If that way held the
line in M, its data is lost and the cache does not report which line it
was. Fill installs and victim reads do not check parity, so an error in the
way that an install overwrites is never found or counted.

Bank link
---------

Inside Culion-L2 each bank ``l2_bank`` is joined to the top by one link.
Bank ports are registered at the bank edge, and every top-side signal is
driven from a register. The top is given 650 ps of each link cycle and the
bank 350 ps.

Inbound, top to bank:

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``in_valid``, ``in_class[1:0]``, ``in_last``
     - One beat. Class 0 core request, 1 snoop, 2 memory response,
       3 status request. ``in_last`` ends a message.
   * - ``in_info[3:0]``
     - Memory response beats: ``{buffer[1:0], excl, err}``. 0 otherwise.
   * - ``in_header[41:0]``
     - First beat of a core request ``{port[41:40], id[39:36], op[35:34],
       line[33:0]}`` or a snoop ``{0, id[39:36], op[35:34], line[33:0]}``,
       where ``line`` is ``addr[39:6]``. 0 on every other beat.
   * - ``in_data[127:0]``
     - The four data beats of a WRITE, beat 0 beside its header; memory
       response data beats, four for a fill and one ignored beat for a
       write-back acknowledge. 0 on a READ, HINT, snoop or status request,
       which take one beat.
   * - ``in_credit[1:0]``
     - From the bank: a one-cycle pulse when a core (bit 0) or snoop
       (bit 1) input entry is freed. The top starts with 3 core and 2 snoop
       credits a bank and spends one a message. Memory responses and
       status requests need no credit.

Beats of different classes may interleave. Beats of one class are never
interleaved with another message of that class. The top sends a bank at
most one status request until its answer has returned.

Outbound, bank to top. The bank sends three classes of message: core
responses with status answers, memory requests, and snoop responses. The
beats of one message are sent in order, and no beat of another message of
the same class comes between them. Beats of different classes may
interleave, and idle cycles may occur between beats.

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``out_valid``, ``out_kind[1:0]``, ``out_last``
     - One beat. Kind 0 core response, 1 memory request, 2 snoop
       response, 3 status.
   * - ``out_port[1:0]``, ``out_id[3:0]``
     - Core response: port and id. Snoop response: id.
   * - ``out_flags[2:0]``
     - Core response ``{0, 0, err}``; snoop response
       ``{dirty, hit, err}``.
   * - ``out_data[127:0]``
     - Core response and snoop response data beats; memory request header
       ``{buffer[43:42], op[41:40], addr[39:0]}`` followed by four data
       beats for a WRITE_BACK; status ``{parity[39:24],
       hint_pending[23:16], waking[15:8], sleeping[7:0]}``. 0 on a WRITE
       acknowledge.
   * - ``out_credit[2:0]``
     - From the top: a one-cycle pulse when one beat slot of a class's
       buffer at the top is freed. Bit 0 core responses and status answers,
       5 slots; bit 1 memory requests, 2 slots; bit 2 snoop responses,
       2 slots. The bank starts with a credit for each slot and spends one
       a beat of that class.

Other bank signals:

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``wake_req``, ``wake_class``
     - Bank wake request, registered; class 1 demand, 0 hint.
   * - ``wake_grant``
     - One-cycle grant from the top's scheduler. The top ignores the
       bank's request for the two cycles after a grant. The bank acts on the
       grant at the edge where it arrives, so its ``wake_req`` registered at
       that edge already reflects the grant.
   * - ``cfg_sleep_en``, ``cfg_tick_interval[15:0]``,
       ``cfg_decay_limit[3:0]``, ``cfg_wake_time[5:0]``
     - Configuration, static between transfers.
   * - ``cfg_inject``
     - One-cycle pulse that arms the parity injection.
   * - ``init_done``
     - The bank has finished its tag clear after reset.
   * - ``rst_n``
     - Synchronous reset from the top's synchronizer.
