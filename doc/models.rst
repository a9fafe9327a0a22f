Culion-L2 protocol models
=========================

Two Murphi models check the coherence protocol of one bank. The message
model (``formal/l2_messages.m``) follows the messages between the bank, the
core ports, the memory side and the snoop port, together with the MESI state
of the lines. The pipeline model (``formal/l2_pipeline.m``) follows the same
bank cycle by cycle through T0, T1, T2 and the data stage, with its input
buffers, hold queue, line buffers, sleep controller and wake token.
``make model`` builds both with Rumur into ``build/model/`` and prints the
result, state count and run time of each. It is not part of CI.

Properties
----------

Both models check the same properties. A message that a state does not
expect also stops the run with an error. Examples are a READ_UNIQUE fill
without ``excl``, a fill for a line that the bank already holds, a snoop
response that memory did not ask for, and a wake grant with no sleeping
subarray.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - At most one cache holds a line in E or M, counting this bank and the
       other caches.
   * - Data
     - A READ returns the last value written to its line, here or in another
       cache, and every valid copy holds that value. A snoop of an M line
       returns it. Memory is never written with an older value, by a
       write-back or by snoop data.
   * - Order
     - A core request is served only when no earlier request to its line is
       still in the bank.
   * - Deadlock
     - From every reachable state there is a path on which every request,
       fill, write-back and snoop finishes. This is a Rumur liveness
       property, so it also catches a livelock.

The rest of the system is one other cache and the memory side, per line.
The other cache asks for a line by having memory snoop the bank
(SNP_SHARED to read it, SNP_INVALID to own it). Memory answers a read of
the bank by first taking the line back from the other cache, and grants
``excl`` when no other copy is left. Memory keeps the three rules of the
interface (Culion-L2 interface, section Memory-side port), completed as
described under Findings.

Message model
-------------

The bank holds one set of one way, and two lines map to it, so that a fill
of one line evicts the other. Up to three core requests (READ, WRITE or
HINT, to either line) are in the bank at once, in two input entries and a
hold queue of two. A WRITE carries one of two data values, which is enough
to tell a stale line from the last one. The bank has two fill buffers, two
eviction buffers and two snoop entries. Each step of the bank (placing a
request, a replay, an install, a snoop answer) is atomic, and the steps
interleave freely with each other and with the environment. The model
therefore covers every order in which these steps and the messages can
occur.

Pipeline model
--------------

The pipeline model has one rule per clock edge. In each cycle T0 picks a
fill install, else the oldest replay whose line is free, else the first
snoop unless a line buffer blocks it, else the oldest core request. It
compares the line with the hold queue and the line buffers and reads the tag
word. T1 compares, checks the wake state, and then acts or stalls and
re-reads the tag. T2 writes the tag word. The data stage is a busy count of
``BEATS`` cycles a line, twice that for an install with a dirty victim, and
T1 stalls while it is busy. A core input entry is freed only when T1 places
its request. A request that finds the hold queue full, or no free fill
buffer, leaves T1 and is picked again later.

The sleep controller may put the idle subarray to sleep at any edge. The
scheduler may grant in any cycle in which it sees the bank's request, so the
grant comes three or more cycles after the bank raised it. The model has one
set of one way, two fill buffers, one eviction buffer, two snoop entries and
``WAKE_TIME`` of 1.

Sizes and run times
-------------------

With two lines and three core requests the pipeline model passes 23
million states without finishing in five minutes, so it runs in two sizes. The two-line run covers eviction and two fills at once.
The one-line run fills both input entries and the hold queue. With the
rules below, all three runs find no error.

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Core requests
     - ``BEATS``
     - States
     - Rules fired
     - Time
   * - ``l2_messages``
     - 2
     - 3
     - (none)
     - 2,610,324
     - 12,866,903
     - 96 s
   * - ``l2_pipeline``
     - 2
     - 2
     - 2
     - 4,529,352
     - 17,623,918
     - 166 s
   * - ``l2_pipeline_one_line``
     - 1
     - 4
     - 4
     - 122,989
     - 380,331
     - 4 s

Times are wall-clock on four threads, with other jobs on the machine, and
the two-line pipeline run has taken up to 190 s. Most of each run is the
liveness proof, which follows the state search. The
message model with four core requests takes 520 s, so that case is left to
the one-line pipeline run.

Findings
--------

Each finding below gives the trace, the rule that it forced, and a test for
the top-level testbench. The message model's constants
``SNOOP_AFTER_FILL_BEAT``, ``FILL_AFTER_SNOOP_RESPONSE`` and
``WRITE_BACK_ACK_FREE``, and the pipeline model's ``ONE_REQUEST_IN_T0_T1``,
each set false, reproduce findings 1 to 3 and the first trace of finding 4.

1. Snoop ahead of a fill
~~~~~~~~~~~~~~~~~~~~~~~~

A WRITE misses and the bank sends READ_UNIQUE. Memory answers with ``excl``,
and then the other cache asks for the line, so memory snoops the bank. The
snoop reaches the bank before the first fill beat and is answered miss from
the tags. The fill then installs E, and memory gives the other cache the
line as well, so both own it. The interface only says that a snoop sent
before the first beat is ordered before the fill. We add the converse. Once
the memory side has sent a fill of a line, it transfers a snoop of that line
only after the first beat of the fill has transferred. Inside Culion-L2 the
top delivers memory response beats and snoops to a bank in the order in
which they transferred at the ports.

*Test.* The memory model answers a WRITE miss with READ_UNIQUE and sends
SNP_INVALID of the same line in the cycle after the first fill beat. The
snoop must wait for the install and the replayed WRITE, and return hit and
dirty with the written data. A later READ of the line must miss and return
that data from memory.

2. Fill ahead of a snoop response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The other cache asks for a line, memory snoops the bank, and the bank
answers miss. Before memory has taken that response, a WRITE of the line
misses and memory answers its READ_UNIQUE with ``excl``, since it still sees
no other copy. The bank installs E, and memory then takes the snoop response
and gives the line to the other cache too. The interface says that the
fill's data already takes an earlier snoop into account, which can only hold
if memory has the response. We read the rule strictly. The memory side
answers a read of a line only after it has taken the response to every snoop
of that line that it sent to this cache before.

*Test.* Send SNP_SHARED of a line and, while its response is still in flight,
a READ of the same line from a core. The testbench's memory model must hold
the READ_SHARED until the snoop response has ended, and its ownership check
must never see two owners.

3. Write-back acknowledge held for a snoop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill of line B evicts a dirty line A, and the WRITE_BACK of A is
outstanding when memory snoops A. The snoop waits in the bank for the
acknowledge, later snoops wait behind it, and a memory side that
acknowledges only after the snoop response deadlocks. This confirms the
interface's rule that memory acknowledges a WRITE_BACK without waiting for
any snoop response.

*Test.* Evict a dirty line and snoop it before the memory model acknowledges
the write-back. The snoop must be answered miss after the acknowledge, and
memory must then hold the written data.

4. T0 working beside T1
~~~~~~~~~~~~~~~~~~~~~~~

If T0 picks in the cycle in which T1 acts, it works from state that T1 is
about to change. Two READs of one missing line in consecutive cycles then
both send READ_SHARED, because the second compares with the line buffers
before the first has taken its fill buffer. With that compare extended to
the request in T1, the next trace is a replayed WRITE that hits E in T1
while T0 picks a snoop of the same line. The snoop reads E rather than the M
that T2 is about to write, answers clean and leaves S, and the written data
never reaches memory. We decided that T0 picks only while T1 is empty. A
READ hit keeps the data stage busy for four cycles, so the next request,
picked two cycles later, still waits for it and hits keep one beat a cycle.
A snoop without data takes two cycles, or three when it writes the tag.

*Test.* Two READs of one missing line from two ports in consecutive cycles
must give exactly one READ_SHARED. SNP_SHARED of a line in the cycle after a
WRITE hit to it in E must return dirty with the written data.

5. Tag macro read and write in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag macros (``fakeram7_64x28``) have a single port, which the T0 read
and the T2 write must share. If T0 read in a cycle in
which T2 writes, it would see the old word. A held READ, picked while T2
installs its fill, then reads I, misses again and sends a second
READ_SHARED, whose fill finds the line already valid. We decided that T0
reads nothing in a cycle in which T2 writes, which adds a cycle after each
tag write.

*Test.* A READ miss with a second READ of the same line held behind it must
give one READ_SHARED, and the held READ must hit after the install.

6. Full hold queue
~~~~~~~~~~~~~~~~~~

With one line, a WRITE miss and a READ fill the hold queue. A third request
to the line stalls T1, and a snoop of the line arrives before memory has
answered the fill. Memory holds the fill until the snoop response, and the
snoop cannot pass the stalled T1, so nothing moves. With the interface's
rule, which leaves such a request in its input entry, the one-line run finds
no deadlock with both input entries and the hold queue full.

*Test.* With ``HOLD_DEPTH`` 2, send four requests to one missing line from
two ports and a snoop of that line before its fill. Every request must
complete in order and the snoop must be answered.

7. Stale wake request
~~~~~~~~~~~~~~~~~~~~~

After a grant the scheduler ignores the bank's request for two cycles. That
is enough only if the bank's request register drops at the edge at which the
bank takes the grant, that is, its next value already counts the grant. If
the register follows the subarray state a cycle later, or if the scheduler
ignores only one cycle, the old request reaches the scheduler a third time
and a second grant arrives with nothing to wake.

*Test.* An RTL assertion holds that no grant reaches a bank while none of
its subarrays sleeps and waits for a wake. A demand READ to a sleeping
subarray must raise WAKE_DEMAND by exactly one.

8. Sleep at the edge that schedules a subarray
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the decay count may put a subarray to sleep at the edge at which T1 hands
it to the data stage, the data stage runs on a deselected macro. A request
in T1 must therefore block sleep by itself, not only through a busy data
stage. Removing the wake check from a fill install or from a snoop of an M
line breaks the same property, which confirms that every user of a subarray
needs the check.

*Test.* Set DECAY_TICK and DECAY_LIMIT so that the limit is reached in the
cycles around a READ hit, moving the READ by one cycle per run, and check
the data and the response time of each.

9. Replay of a blocked line
~~~~~~~~~~~~~~~~~~~~~~~~~~~

If a replay could be picked while its line still has a line buffer, and T1
then dropped it, T0 would pick it again in every cycle ahead of the snoops.
Memory would wait for a snoop response that never comes, and the liveness
property fails. A held request is therefore picked only when its line has no
line buffer and no older held request. This needs no separate test beyond
findings 1 and 6.

Decisions
---------

The interface leaves the following open, and the models take them as
stated.

- The victim is chosen when the fill is installed, not at the miss. It may
  therefore fall asleep during the memory latency, and the install wakes
  it. A clean victim (S or E) is dropped without a message, and only an M
  victim is written back.
- An install whose victim is M waits for a free eviction buffer. T1 drops
  it and T0 picks it again.
- A WRITE to an S line keeps its hold entry while its READ_UNIQUE is
  outstanding. If a snoop takes the S copy meanwhile, the fill installs as
  for a miss. A replay that misses again keeps its hold entry and takes a
  new fill buffer when one is free.
- A HINT is never held. It probes the tags when T1 places it and may pass a
  held request to its line, whose data it cannot change, so it is left out
  of the order check.
- A snoop that waits for a line buffer holds back the later snoops, since
  snoops are answered in order, but no fills, replays or core requests.
- The data stage serves one request at a time, and T1 stalls while it is
  busy.
- A HINT that hits a sleeping subarray keeps its wake request until the
  grant. The hint-pending flag is only status in A0, so a subarray that
  sleeps again with the flag set raises no new request.
- Memory snoops the bank for every request of another cache. A memory side
  that skips snoops to lines the bank cannot hold only removes behaviour.

What the models leave out
-------------------------

Both models have one set of one way. The replacement order, the choice
among eight ways and the choice between two sleeping subarrays at a grant
are not covered. The port crossbars, request ids, the order of responses
across banks and the outbound link with its credits are not modeled, and
the outbound link always has room. Tag parity errors, ``mem_rsp_err``,
resets, the APB registers and status requests are left out. The wake class
is not modeled, since the A0 scheduler ignores it, and neither is the B0
scheduler or the B0 sleep block.

The message model has at most three core requests. In the pipeline model
the data moves at T1, and the data stage only counts its cycles. The four
beats of a fill arrive as one event. ``BEATS`` is 2 in the two-line run, and
that run has at most two core requests, so a full hold queue is checked only
with one line, where no eviction happens. The other cache writes a line
only when it gains it and never evicts on its own.
