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
``excl`` when no other copy is left. Memory keeps the rules of the
interface (*Culion-L2 interface*, section Memory-side port), completed as
described under Findings.

The memory side is a coherence point. From the moment a snoop that it sent
is unanswered, it may hold ``mem_req_ready`` low, and it raises it again
when it has taken the response to every snoop. In the models it may drop
ready at any such moment, and while ready is low it takes no read and no
WRITE_BACK. In the same way it may hold back the later beats of a fill whose
first beat has transferred, until it has the response to every snoop of that
line, or it may send them at once (finding 13). It drops the data of a
WRITE_BACK that reaches it after a dirty snoop response for that line and
before the next fill of the line, and acknowledges it as usual. The models
keep that flag only while such a WRITE_BACK is on its way, because no other
WRITE_BACK of the line can come before the next fill.

Message model
-------------

The bank holds one set of one way, and two lines map to it, so that a fill
of one line evicts the other. Up to two core requests (READ, WRITE or
HINT, to either line) are in the bank at once, which is the smallest number
at which two requests meet on one line. A WRITE carries one of two data
values, which is enough to tell a stale line from the last one. The bank
has two fill buffers, two eviction buffers and two snoop entries. Each step
of the bank (placing a request, a replay, an install, a snoop answer) is
atomic, and the steps interleave freely with each other and with the
environment. The model therefore covers every order in which these steps
and the messages can occur.

Memory requests and snoop responses leave the bank in two classes of their
own. Reads and WRITE_BACKs on their way may reach the memory side in any
order, which includes the order of the link, and the snoop side takes a
response whenever it is sent. Core responses are not modeled. A core takes
them without waiting for anything, so they can delay the bank's data stage
but add no dependency. The constant ``SNOOP_RESPONSES_OWN_CLASS`` set false
puts every snoop response behind the memory requests sent before it, as on
the earlier link with one shared buffer.

A fill reaches the bank in two steps, its first beat and then the rest, and
it is installed after the last beat. A snoop of a line whose fill has its
first beat in the bank is answered at once, hit and clean, or miss if an
earlier snoop of that fill was SNP_INVALID. SNP_SHARED clears the fill's E
grant and SNP_INVALID marks it dropped, so the install writes S or I. A
dropped fill still takes its victim. The requests held for the fill replay
after the install, and a WRITE that finds S or any request that finds I
fetches the line again (finding 13).

A snoop of a line in an eviction buffer is answered from the buffer, hit
and dirty with its data, without waiting for the write-back. The buffer
answers one snoop only, and a later snoop of its line answers miss
(finding 11).

Pipeline model
--------------

The pipeline model has one rule per clock edge. In each cycle T0 picks a
fill install, else the oldest replay whose line is free, else the first
snoop, else the oldest core request. It compares the line with the hold
queue and the line buffers and reads the tag word. T1 compares, checks the
wake state, and then acts or stalls and re-reads the tag. T2 writes the tag
word. The data stage is a busy count of ``BEATS`` cycles a line, twice that
for an install with a dirty victim, and T1 stalls while it is busy. A core
input entry is freed only when T1 places its request. A request that finds
the hold queue full, or no free fill buffer, leaves T1 and is picked again
later.

The sleep controller may put the idle subarray to sleep at any edge. The
scheduler may grant in any cycle in which it sees the bank's request, so the
grant comes three or more cycles after the bank raised it. The model has one
set of one way, two fill buffers, one eviction buffer, two snoop entries and
``WAKE_TIME`` of 1.

Snoops meet fills and the eviction buffer as in the message model. A snoop
of a line whose fill has its first beat in answers clean and leaves the data
stage alone. A snoop of the line in the eviction buffer answers from it with
four beats, a data stage job that needs no awake subarray. The data stage
serves one job at a time, so that answer always follows the victim read of
the install. The memory side is the same coherence point, and memory
requests reach it without a link in between.

Sizes and run times
-------------------

Each run must end within five minutes on two threads, so the models are cut
to the smallest sizes at which requests meet. An earlier form of the
message model with three core requests explored 20.6 million states in 26
minutes, and it now has two. The pipeline model with two lines and two core
requests explored 9.4 million states in 423 s even without the coherence
point, so the two-line run has one core request at a time and the one-line
run has four. The two-line run covers eviction, the snoop answered from the
eviction buffer and a memory side that holds ``mem_req_ready`` low. The
one-line run fills both input entries and the hold queue. Both runs, like
the message model, cover snoops that meet a fill whose later beats are
held. With the rules below, all three runs find no error.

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
     - 2
     - (none)
     - 3,839,651
     - 20,405,587
     - 165 s
   * - ``l2_pipeline``
     - 2
     - 1
     - 2
     - 1,918,154
     - 8,239,294
     - 82 s
   * - ``l2_pipeline_one_line``
     - 1
     - 4
     - 4
     - 644,322
     - 2,465,790
     - 26 s

Times are wall-clock on two threads, with other jobs on the machine. Most
of each run is the liveness proof, which follows the state search.
``make model-fails`` ends within a few seconds.

Findings
--------

Each finding below gives the trace, the rule that it forced, and a test for
the top-level testbench. Each of these constants, set false, reproduces a
finding. The table gives the check that stops the run and the states
explored until then, which vary a little from run to run because two
threads search at once. A deadlock is a state that no rule can change.
``make model-fails`` builds the message model with
``SNOOP_ANSWERED_FROM_STARTED_FILL`` false and passes only if it stops in a
deadlock.

.. list-table::
   :header-rows: 1

   * - Model
     - Constant
     - Finding
     - Result
   * - ``l2_messages``
     - ``SNOOP_AFTER_FILL_BEAT``
     - 1
     - One owner per line, 27,106 states
   * - ``l2_messages``
     - ``FILL_AFTER_SNOOP_RESPONSE``
     - 2
     - One owner per line, 11,068 states
   * - ``l2_messages``, ``l2_pipeline``
     - ``SNOOP_ANSWERED_FROM_EVICTION_BUFFER``
     - 3
     - Deadlock, 902,295 and 396,431 states
   * - ``l2_pipeline_one_line``
     - ``ONE_REQUEST_IN_T0_T1``
     - 4, first trace
     - One fill per line, 318 states
   * - ``l2_messages``
     - ``SNOOP_RESPONSES_OWN_CLASS``
     - 10
     - Deadlock, 10,661 states
   * - ``l2_messages``
     - ``EVICTION_BUFFER_ANSWERS_ONCE``
     - 11
     - Stale snoop data, 804,122 states
   * - ``l2_messages``
     - ``STALE_WRITE_BACK_DROPPED``
     - 12
     - Stale write-back, 422,314 states
   * - ``l2_messages``, ``l2_pipeline``
     - ``SNOOP_ANSWERED_FROM_STARTED_FILL``
     - 13
     - Deadlock, 15,770 and 2,532 states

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

*Test.* The memory model answers a WRITE miss with READ_UNIQUE, leaves gaps
between the fill beats and sends SNP_INVALID of the same line in the cycle
after the first beat. The snoop must answer hit and clean in one beat, the
fill must install I, and the WRITE must send a new READ_UNIQUE and complete.
A later READ of the line must hit and return the written data. Without the
gaps all beats can reach the bank ahead of the snoop, and then the WRITE
goes first and the snoop returns hit and dirty with the written data.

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

3. Snoop waiting for a write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A WRITE to line A and a READ of line B both miss. A is installed and the
WRITE makes it M, and then the install of B evicts A, whose WRITE_BACK is
sent. Memory snoops A and B for the other cache and holds
``mem_req_ready`` low. Under the earlier rule the snoop of A waited in the
bank for the write-back's acknowledge, memory does not take the WRITE_BACK
while the snoop is unanswered, and nothing moves. The earlier rule that
memory acknowledges a WRITE_BACK without waiting for a snoop response was
not enough, because a coherence point may refuse the WRITE_BACK itself. A
snoop of a line in an eviction buffer is now answered from the buffer, hit
and dirty with the line, once the victim read is done. The WRITE_BACK is
still sent. Findings 11 and 12 follow from this rule. With both this
constant and ``SNOOP_RESPONSES_OWN_CLASS`` false, as on the earlier bank,
the first deadlock found is the one of finding 10 (21,949 states). The
pipeline model gives the same trace with one core request at a time, after
the victim's subarray has gone to sleep.

*Test.* Evict a dirty line, and let the memory model snoop it and hold
``mem_req_ready`` low until the snoop response has ended. The snoop must
return hit and dirty with the written data, and the WRITE_BACK must follow
once ready is high.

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

10. Snoop response behind a memory request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A WRITE to line B misses, and its READ_UNIQUE waits on the outbound link.
Memory snoops B for the other cache and holds ``mem_req_ready`` low. The
bank answers miss, but with one buffer for every outbound message the
answer queues behind the READ_UNIQUE, which memory will not take before
the answer, so both wait forever. Memory requests and snoop responses
therefore have classes of their own, with their own credits and buffers at
the top (*Culion-L2 specification*, section Bank link and flow control).
Core responses were left out, since a core takes them without waiting for
anything.

*Test.* The memory model holds ``mem_req_ready`` low from each snoop until
its response has ended. With misses waiting for the memory side, snoops of
the same and of other lines must be answered, and the misses must complete
afterwards.

11. Second snoop of an eviction buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start is as in finding 3. The other cache asks to own A, and the bank
answers SNP_INVALID dirty from the eviction buffer. The other cache writes
a new value, evicts the line to memory and asks to read it again, so memory
snoops A a second time before it has taken the WRITE_BACK. If the buffer
answered dirty again, memory would take the old value from it and the
other cache would read a stale line. We decided that an eviction buffer
answers one snoop and a later snoop of its line answers miss, since memory
already holds the data after the first answer. The interface states the
same rule (*Culion-L2 interface*, section Where requests meet).

*Test.* Evict a dirty line and hold ``mem_req_ready`` low. Snoop the line
with SNP_INVALID, let another agent write and evict it, and snoop it with
SNP_SHARED. The second answer must be miss, and memory must end with the
other agent's value.

12. Stale write-back after a dirty answer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start is as in finding 11, up to the write of the other cache. The
WRITE_BACK of A then reaches memory with the old value and overwrites the
new one, and a later READ of A returns the old value. The model stops at
the write with its stale write-back check. This confirms the interface's
rule that memory acknowledges such a WRITE_BACK and drops its data.

*Test.* Evict a dirty line, snoop it with SNP_INVALID while the memory
model holds ``mem_req_ready`` low, and let another agent write the line
before ready is high. A later READ of the line from a core must return the
other agent's value.

13. Snoop waiting for the rest of a fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A WRITE to a line misses and memory answers its READ_UNIQUE with ``excl``.
After the first fill beat the other cache asks to read the line, so memory
snoops the bank, and it holds the later beats until it has the answer.
Nothing in the interface makes the rest of a fill independent of snoop
responses. Under the earlier rule the snoop waited for the install, which
needs the last beat, and nothing moves. A READ in place of the WRITE gives
the same deadlock, which the pipeline model finds with one core request. The
bank now answers such a snoop at once from the state that the fill will
install (*Culion-L2 specification*, section Bank pipeline). The answer is hit
and clean in one beat, or miss if an earlier snoop of the same fill was
SNP_INVALID. The install then writes S after SNP_SHARED and I after
SNP_INVALID. The requests held for the fill replay after the install, so
they are ordered after the snoop, and a WRITE that finds S or any request
that finds I fetches the line again.

*Test.* ``held_fill_beats``. The memory model grants E on a fill and holds
its later beats until it has the answer to a snoop of the line sent after
beat 0. Each such snoop must be answered while the fill is still at beat 0,
hit and clean in one beat, or miss after an earlier SNP_INVALID of the fill.
After SNP_SHARED the line must be S, so a READ hits and a WRITE sends a new
READ_UNIQUE. After SNP_INVALID the READs held for the fill must share one
new READ_SHARED and carry no error of the first fill, and the WRITEs held
for it must share one new READ_UNIQUE.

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
  outstanding. If a snoop takes the S copy before the first fill beat, the
  fill installs as for a miss. A replay that misses again keeps its hold
  entry and takes a new fill buffer when one is free.
- A HINT is never held. It probes the tags when T1 places it and may pass a
  held request to its line, whose data it cannot change, so it is left out
  of the order check.
- A snoop that waits for the victim read of an eviction buffer holds back
  the later snoops, since snoops are answered in order, but no fills,
  replays or core requests.
- The data stage serves one request at a time, and T1 stalls while it is
  busy.
- A HINT that hits a sleeping subarray keeps its wake request until the
  grant. The hint-pending flag is only status in A0, so a subarray that
  sleeps again with the flag set raises no new request.
- Memory snoops the bank for every request of another cache. A memory side
  that skips snoops to lines the bank cannot hold only removes behaviour.

What the models leave out
-------------------------

Both models have one set of one way. The replacement order, the choice among
eight ways and the choice between two sleeping subarrays at a grant are not
covered. The port crossbars, request ids and the order of responses across
banks are not modeled. The message model has the outbound classes but not
their credits, and in the pipeline model the outbound link always has room.
Tag parity errors, ``mem_rsp_err`` (so also the rule that a dropped fill
passes no error on), resets, the APB registers and status requests are left
out. The wake class is not modeled, since the A0 scheduler ignores it, and
neither is the B0 scheduler or the B0 sleep block.

The message model has at most two core requests, so a full hold queue and a
third request beside an eviction are not covered at message level. In the
pipeline model the data moves at T1, and the data stage only counts its
cycles. The beats of a fill arrive as two events, the first and the rest.
The two-line run has one core request at a time, so two fills at once, and a
request that meets another beside an eviction, are checked only in the
message model, without cycles. A full hold queue is checked only with one
line, where no eviction happens. In the pipeline model the other cache
writes a line only when it gains it and never evicts on its own.

The victim is read at the install in both models, and an install whose
victim is M waits for a free eviction buffer. The specification instead
chooses the victim and takes the eviction buffer at the miss, which the
models do not follow. With one set, one way and two lines, an install can
never find both eviction buffers busy, but with more lines and a memory side
that refuses WRITE_BACKs while a snoop is unanswered, an install that waits
for an eviction buffer could hold up a snoop of its own line. Taking the
buffer at the miss avoids that wait.
