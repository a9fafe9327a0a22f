Culion-L2 specification
=======================

Culion-L2 is the 256 KB second-level cache of the efficiency cluster. It is
built on ASAP7 for a 1.0 GHz core clock and has eight banks of eight ways with
64-byte lines, four core ports, a memory-side port, a snoop port and an APB
slave for its registers.

Access is sequential. A request reads the eight tags of its set first, and
only the data subarray of the way that hits is enabled in the next cycle. A
subarray that has been idle for a programmed time is deselected and its clock
is gated. Its supply stays on, so it keeps its contents and a hit to it is
still a hit. The hit is only later, because the bank must first get a wake
token from the top and then wait the programmed wake time.

Everything seen at the pins (ports, operations, registers, reset behaviour and
the cases where requests meet) is defined in the *Culion-L2 interface*. This
document explains how the design delivers it and does not repeat those tables.

Organisation
------------

=================  ===========================================================
Item               Value
=================  ===========================================================
Banks              8, one hardened partition (``l2_bank``) placed as
                   ``u_bank0`` to ``u_bank7``
Sets, ways         64 sets of 8 ways a bank
Line               64 bytes, four 128-bit beats
Capacity           8 banks x 64 sets x 8 ways x 64 bytes = 256 KB
Tag macro          one ``fakeram7_64x28`` a way, one word a set (25-bit tag,
                   2-bit MESI state, even parity bit)
Data subarray      one ``fakeram_256x128`` a way, word address
                   ``set * 4 + beat``
Replacement        tree pseudo-LRU, 7 bits a set in flip-flops, updated by
                   READ and WRITE hits that start their data job (replays
                   included) and by fill installs, not by snoops, HINTs,
                   misses or victim reads
Macros             64 tag and 64 data, 128 in all
=================  ===========================================================

Address bits 8:6 select the bank, so consecutive lines go to consecutive banks
and a streaming core spreads its traffic over all eight. Bits 14:9 are the set
and bits 39:15 the tag. For example, address ``0x00_8001_2A40`` is beat 0 of
set 21 in bank 1 with tag ``0x10002``, and the next line, ``0x00_8001_2A80``,
is set 21 of bank 2.

The design has two levels. The top (``culion_l2``) runs on ``clk`` at 1.0 GHz
and ``pclk`` at 100 MHz, asynchronous to each other. The bank (``l2_bank``)
runs on ``clk`` only. Both have a functional mode (func) and a scan shift mode
(shift). The top holds everything between the pins and the banks.

=====================  =======================================================
Unit                   Job
=====================  =======================================================
Core ingress, egress   one per port next to its pins, each with a two-entry
                       skid buffer. A reserved op is dropped here.
Request crossbar       one per bank with its inbound link register. Memory
                       response beats go first, then snoops, status requests
                       and core beats, the four ports in round-robin order. A
                       WRITE holds the core side until its last beat.
Response crossbar      one per port, round-robin over the banks at line
                       boundaries, fed from a five-beat buffer per bank
Memory and snoop       round-robin over the banks' memory requests and snoop
muxes                  responses, each port driven from a skid buffer. Memory
                       responses enter through one register with a registered
                       ready and are routed by ``mem_rsp_id``, snoops by
                       address bits 8:6.
Wake-token scheduler   grants wake tokens to the banks (see Sleep and wake)
APB registers          configuration, its crossing to ``clk``, status reads
=====================  =======================================================

Each request crossbar's round-robin starts from port 0 after ``rst_n``. The
lowest port that asks wins the first contest, and after each grant the ports
after the winner come first, so of two ports that ask in the same cycle
after a reset, the lower one is served first.

Operations and coherence
------------------------

Cores send READ, WRITE and HINT. A READ returns the whole line in four beats.
A WRITE carries a whole line and is acknowledged with one beat, which leaves
with the write of the last beat into the cache. A HINT only probes the tags
and has no response. On the memory side a miss sends READ_SHARED (READ_UNIQUE
for a WRITE), and a dirty victim is written back with WRITE_BACK. The snoop
port takes SNP_SHARED and SNP_INVALID and answers with four data beats when
the line was M, else with one beat.

Each line in the cache is in one MESI state, held in its tag word. The table
gives all transitions. Requests that wait in the hold queue appear with their
final effect, and the waiting itself is described in the next sections.

=======  =============  =========  ============================================
State    Event          Next       Action
=======  =============  =========  ============================================
I        READ           E or S     Miss. The request is held and READ_SHARED is
                                   sent. The fill installs E when
                                   ``mem_rsp_excl`` is set, else S, and the
                                   replayed READ returns four beats.
I        WRITE          M          Miss. The request is held and READ_UNIQUE is
                                   sent. The fill installs E, and the replayed
                                   WRITE writes the line, makes it M and
                                   acknowledges.
I        HINT           I          Nothing.
I        snoop          I          Miss, one beat.
S, E, M  READ           unchanged  Hit, four beats.
S, E, M  HINT           unchanged  A sleeping subarray gets a hint wake request
                                   and its hint-pending flag is set.
S        WRITE          M          A miss whose victim is its own way. The way
                                   is set I, READ_UNIQUE is sent, the fill
                                   installs E and the replayed WRITE makes it M.
E, M     WRITE          M          Hit. The line is written and acknowledged
                                   with no memory request.
S, E     SNP_SHARED     S          Hit, one beat.
M        SNP_SHARED     S          Hit, dirty, the line in four beats.
S, E     SNP_INVALID    I          Hit, one beat.
M        SNP_INVALID    I          Hit, dirty, the line in four beats.
S, E     victim         I          Set I when the miss is placed, no
                                   write-back.
M        victim         I          Set I when the miss is placed, then read
                                   into an eviction buffer and written back.
                                   The buffer is freed at the acknowledge.
any      parity error   I          Written I without write-back, counted and
                                   flagged on the response (see Errors).
=======  =============  =========  ============================================

A WRITE to an S line gives up its copy when it misses, so a snoop of that line
while READ_UNIQUE is outstanding answers miss. The memory side orders such a
snoop before the fill, and the fill still installs E.

Bank pipeline
-------------

A bank has three tag stages, T0, T1 and T2, and a data stage.

T0
   picks the next request in this order: eviction reads, fill installs,
   replays from the hold queue, snoops, new core requests. It compares the
   line with the hold queue and the line buffers, registers the raw equality
   bits, and drives the set to the eight tag macros.

T1
   works on the registered tag read. In one cycle it compares all eight ways,
   checks parity and state, masks T0's equality bits with the present state of
   the queue and the buffers, and checks the wake state of the way it will
   use. It then starts a data-stage job, places the request, or stalls.

T2
   writes the tag word and the pseudo-LRU bits.

Data stage
   performs four single-port reads or writes of one subarray, one beat a
   cycle, and passes read beats through the way mux to the output register.
   T1 drives beat 0 itself.

T0 picks only while T1 is empty, T2 is not writing, and the data stage will
be free by the time the request reaches T1. The tag macros have one port, and
a pick beside a busy T1 would work from state that T1 is about to change (the
*Culion-L2 protocol models*, findings 4 and 5). A READ hit holds the data stage
for four cycles and the next request reaches T1 as its last beat is read, so
back-to-back hits still give one beat a cycle.

Status requests from the top do not enter the tag pipeline. The bank answers
them from its sleep controllers and its parity counter.

The T1 loop
~~~~~~~~~~~

The path from the tag macros' outputs to the data macro's enable is the
tightest in the bank. We budget it at the slow corner (SS, 0.63 V, 100 C) with
5% OCV.

=================================================================  =====
Part                                                               ps
=================================================================  =====
Tag macro clock to output (240 with the 10% derate of a
typical-only view)                                                 218
Compare of eight ways, parity                                      150
Wake check and enable                                              80
Wire to the farthest data macro                                    100
Data macro setup                                                   55
Setup uncertainty                                                  30
Total (655 with the derate), of a 1000 ps cycle                    633
=================================================================  =====

The hold-queue and line-buffer compares stay out of the loop, because T0
registers them and T1 only masks them. During a stall T1 re-reads its own
set, so it always works on a live tag read and no tag value is held in flops.
At placement the loop ends 110 ps early at the enable of way 5 (run 005). The
tag macro timing comes from a typical-only model, so these figures are
estimates.

Misses, victims and the hold queue
----------------------------------

Core and snoop input entries are strict FIFOs. A WRITE is eligible once its
fourth data beat is in the bank's input register, a cycle before the beat is
written into the entry and two before T1 can read it. An entry and its credit are released only once T1
has placed the request, except that a WRITE hit keeps its entry until the
data stage has read its last beat from it. A head that T1 cannot place waits in its entry until
a queue or buffer changes, and is then tried again. T1's own changes reach the
queue and the input buffers one cycle late, which is still before the next
request can reach T1. A HINT never waits and is never held.

The hold queue has ``HOLD_DEPTH`` entries, a parameter of ``l2_bank`` (2 to
8) that is 2 by default (see Sizes). Each entry holds a whole request with a
line of write data. A core request enters it when it misses or when its line
matches a held request or a line buffer. Without the match a READ could hit
on an S line ahead of an earlier WRITE to it that waits for ownership. The
oldest ready replay is offered to T0 from registers, and the offer is
withheld for one cycle after any change of the queue, so a served or waiting
entry is never replayed. A replay whose line still has a line buffer or an
older held request is marked not ready by T1 and offered again after the next
change. It keeps its entry until it completes. Hits never enter the queue,
which is why its depth does not change the hit rate while it has room.

Each bank has two fill buffers and two eviction buffers, each holding a line
with its address and state. A miss chooses its victim in T1 and takes a fill
buffer, and an eviction buffer as well when the victim is M. T2 then sets the
victim's tag I, and the read goes out with the buffer number in
``mem_req_id``. A core miss that finds no fill buffer (or no eviction buffer
for an M victim, or a full hold queue) stays in its input buffer and retries,
and a replay in the same case keeps its entry. Fills, replays and snoops go
ahead of new core requests in T0, so the queue always drains.

The victim is the lowest-numbered invalid way that no open fill of the set has reserved,
else the pseudo-LRU tree's way, whose walk turns away from a side with every
way reserved. A dirty victim is read into its eviction buffer in a separate
pass through T0 and T1, and its WRITE_BACK goes out from there. Fill beats go
straight into their buffer, and after the last beat the install goes through
T0 and T1 like any other access to the victim way. Installs and victim reads
do not check parity, so an error in the way that an install overwrites is
never found or counted. A core request to a line
in an eviction buffer waits until the write-back is acknowledged.

Snoops are not compared with the hold queue. A snoop waits in its input entry
only for the victim read of an eviction buffer that holds its line, which
ends without help from outside the bank. A snoop of a line whose fill has
its first beat in the bank is ordered after that fill, but it does not wait
for the install, because the memory side may hold the later beats until it
has the answer. While the fill still waits for a beat, the snoop is answered
at once from the state that the fill will install, hit and clean in one
beat, or miss if an earlier snoop of the same fill was SNP_INVALID. The fill
buffer keeps the outcome: SNP_SHARED clears its E grant and SNP_INVALID
marks it dropped, so the install writes S or I. The requests held for the
fill replay after the install as usual, which orders them after the snoop.
One that then finds the line S (a WRITE) or I fetches it again, and a
dropped fill's ``mem_rsp_err`` is not passed to them. Once the last beat is
in, T0 takes the install ahead of the snoop, which then answers from the
tags, normally after the replays that the install releases. Any other snoop
answers from the tags, even while a core request to the line is held,
because the memory side orders such a snoop before the fill. Every snoop
answer goes through the data stage in order. An M line is read in four
beats, and any other answer is a one-beat job without a macro access.

A snoop to a line in an eviction buffer whose victim read is done is answered
from the buffer, hit and dirty with its four beats, whether or not the
WRITE_BACK has left the bank. That answer hands the line over, so the buffer
is marked and any later snoop of the line answers miss until the write-back
is acknowledged. The WRITE_BACK is not cancelled. The memory
side receives the same data twice, in either order, and drops the data of a
WRITE_BACK that arrives after the dirty answer (*Culion-L2 interface*,
section Memory-side port). A snoop that waited for the write-back's
acknowledge instead would depend on ``mem_req_ready``, and a memory side that
holds it low until the snoop is answered would deadlock.

Sleep and wake
--------------

Decay
~~~~~

Each bank runs the decay scheme of 'A leakage-aware L2 cache management
technique for producer-consumer sharing in low-power chip multiprocessors',
section 3.3, at the size of a data subarray instead of a cache block. A
bank-wide counter gives a tick each DECAY_TICK cycles. At a tick the 4-bit
idle count of each awake subarray grows by one if the subarray was not
accessed since the previous tick, and any access clears it. The count
saturates at 15. With the reset values (DECAY_TICK 1024, DECAY_LIMIT 8) a
subarray sleeps after 8,192 to 9,216 idle cycles.

The count differs from section 3.3 in one point. There a block's counter
grows at every tick and an access clears it, so with limit L and tick
interval T the block turns off (L-1)T to LT cycles after its last access.
Our count grows only at a tick with no access since the previous tick, so a
subarray sleeps LT to (L+1)T cycles after its last access.

The reference schemes switch the supply of a decayed block off, which loses
its data. The ASAP7 library has no header switches, so we deselect the macro
(``ce_in`` low) and close its clock gate instead. The contents stay, the
leakage stays, and the saving is the macro's clock energy (see Power and IR
drop). As in 'Replication-Aware Leakage Management Technique in Embedded
Multiprocessors with Private L2 Caches', section II, the tags do not sleep, so
snoops and lookups always see the true state.

=========  ===========================================================  ========
From       Condition                                                    To
=========  ===========================================================  ========
awake      idle count at least DECAY_LIMIT, CTRL.SLEEP_EN is 1, and     sleeping
           nothing blocks sleep
sleeping   the bank takes a wake grant and picks this subarray          waking
waking     WAKE_TIME cycles after the grant                             awake
=========  ===========================================================  ========

Sleep is blocked while T1 schedules the subarray, while its data stage is
busy, and while a line buffer names it. A line buffer names a fill's target
way, and an eviction's source way until its read is done. The clock gate is
open while the subarray wakes, and with WAKE_TIME 0 it is awake at the grant
edge. Until the first configuration transfer after ``rst_n`` has landed,
SLEEP_EN is taken as 0. Clearing SLEEP_EN stops further subarrays from
sleeping, and those that sleep stay asleep until an access wakes them.

All users of a data subarray pass the T1 wake check: READ and WRITE hits,
fill installs, victim reads, snoops that must return an M line, and replays.
A sleeping target raises a demand wake and stalls the bank until the subarray
is awake. An access to a waking subarray waits for that wake and raises
nothing new. A stall lasts at most the grant wait plus the wake time, so snoops
and fills wait at most that long and do not wait on the hold queue.

Hints
~~~~~

A HINT probes the tags only. When it hits a sleeping subarray, that
subarray's hint-pending flag is set, a hint wake is requested, and the bank goes
on without a stall. The flag clears at the next demand access to the
subarray. In A0 the flag is reported in BANK_STATUS and has no effect on sleep,
so a subarray woken by a hint decays again like any other if its demand access
does not come. B0 blocks sleep while the flag is set. The hint wake request is
kept apart from the flag and clears when the subarray wakes, so a hinted
subarray that decays again does not ask again.

Wake tokens
~~~~~~~~~~~

Each bank has one registered wake request line to the top with a class bit.
The line is high while a subarray waits for a demand wake or holds a hint
wake request. The class is demand whenever an access waits on a wake, else
hint. The bank picks the subarray when the grant arrives, a waiting demand
first, so each grant wakes one subarray and the wake time counts from that
grant.

The scheduler sits in the middle of the hub band. It grants at most two banks
a cycle. Each wake starts a macro's clock and adds about 2.7 mW in one cycle,
and two a cycle keep the current step to about 5.4 mW. A0 grants in strict
round-robin order over the banks, regardless of class. The class still reaches
the scheduler, where it selects the WAKE_DEMAND or WAKE_HINT counter.

After a grant the scheduler ignores that bank's request for two cycles,
because its input register still holds the old value. That is enough because
the bank acts on the grant at the edge where it lands. The grant has no input
register at the bank, so the request registered at that edge already counts
it (the *Culion-L2 protocol models*, finding 7), and the bank can raise a new
request at once.

======  ==================================================
Edge    Wake round trip
======  ==================================================
0       bank wake request register
1       scheduler input register
2       grant register
3       the bank takes the grant (limit 3)
======  ==================================================

This is the wake grant delay ``G`` = 3 when no other wake is pending. A live
request is passed over only by a decision that grants two banks ahead of it,
so with all eight banks asking it is granted by the fourth decision and ``G``
is at most 6. Assertions in the scheduler hold both bounds.

A READ hit to a sleeping subarray returns its first beat ``G + WAKE_TIME + 1``
cycles later than a hit to an awake one. T1 finds the way asleep in the cycle
where it would have enabled the macro, and the wake request register loads at
the edge where the macro would have captured its address. The grant arrives
``G`` edges later, the subarray is awake ``WAKE_TIME`` edges after that, and
one more T1 cycle finds it awake and enables it. With the reset values and no
other traffic the first beat comes at edge 8 + 3 + 8 + 1 = 20.

Bank link and flow control
--------------------------

Each bank is joined to the top by one link, defined signal by signal in the
*Culion-L2 interface*, section Bank link. A core request or snoop carries its
header (port, id, op and line address) on 42 wires of its own beside the
128-bit lane, so a WRITE takes four beats on the link, as at the core port,
and a READ, HINT or snoop takes one. Status reads use the same link as
internal requests. Bank ports are registered at the bank edge and all
top-side signals are driven from a register in the hub, so the link is one
cycle of wire. The top is given 650 ps of the cycle and the bank 350 ps.

An earlier link sent the header as a beat of its own on the data lane. A
WRITE then took five cycles of the link for four beats of data, and a port
streaming WRITE hits reached 0.8 beat a cycle against the limit of one.

Both directions use credits. Outbound, the bank sends three classes of
message, and each has its own credits and its own buffer at the top:

===============================  =====  ===================================
Class                            Slots  Drained by
===============================  =====  ===================================
core responses, status answers   5      the response crossbar, APB status
memory requests                  2      the memory-side mux
snoop responses                  2      the snoop mux
===============================  =====  ===================================

Beats of different classes may interleave on the link, so a class that its
consumer holds back never stops the others. In particular a snoop response
never waits behind a memory request, because a memory side that is itself a
coherence point may hold ``mem_req_ready`` low until its snoop is answered.
With one shared buffer, memory requests queued ahead of the answer would
deadlock the two.

A bank's data stage delivers one beat a cycle, and the outbound credit loop
must not slow it. A beat's credit is spent when its read is issued, and the
credit comes back as follows.

======  ================================================================
Edge    Outbound credit loop
======  ================================================================
k       the data macro captures the read, and the credit is spent
k + 1   the bank output register loads the beat
k + 2   the beat is written into the class's buffer at the top
k + 3   it leaves the buffer for the port's skid buffer, and the top
        registers the class's ``out_credit`` pulse
k + 4   the bank's link input register captures the pulse, which counts
        at once
k + 5   the next read spends that credit
======  ================================================================

A credit is away for five cycles, so five credits (and five buffer slots a
bank at the top) carry one beat a cycle, where a single slot would carry one
beat in five. The core buffer also lets a port's response crossbar switch
banks at a line boundary without a bubble, because the next bank's beats are
already waiting. Memory requests and snoop responses are not part of the hit
rate, and two slots carry two beats in five cycles. With no other traffic a
WRITE_BACK spans eleven cycles on the link and seven at the memory port, and a
dirty snoop answer six at the snoop port.

Memory requests and status answers are sent from registers and take the link
in cycles that the data stage leaves free. A status answer shares the core
class's credits with the data stage, so it waits until the data stage is idle. While one is waiting and its class
has a credit, it claims the link, which stops T1 from starting a new job. A
claim without a credit would let a held ``mem_req_ready`` stop the bank's
pipeline, so it is dropped until the credit returns. Snoop answers and core
responses from the data stage spend their own class's credit beat by beat,
and a job whose class runs out waits in the data stage for the next credit.

Inbound, a bank has three core entries and two snoop entries. A core entry
is released when T1 places its request, a WRITE hit's once the data stage has
read its fourth beat, and a snoop entry when T1 places the snoop.

======  ================================================================
Edge    Inbound core credit loop, WRITE hit
======  ================================================================
j       the top's link register sends the header with beat 0, spending a
        credit, and beats 1 to 3 follow at j + 1 to j + 3
j + 4   the bank input register holds beat 3
j + 5   T0 has picked it and the tag macros capture the set
j + 6   T1 has found the hit, and the data macro captures beat 0
j + 9   the data macro captures beat 3, the entry is freed and
        ``in_credit[0]`` is registered
j + 10  the top's link register captures the pulse
j + 11  the top's credit count grows by one
j + 12  the next header can spend that credit
======  ================================================================

A core entry is away for twelve cycles on a WRITE hit and six on a READ. A
port streaming WRITE hits to one bank sends a line every four cycles, so three
entries carry one beat a cycle, and two would carry two lines in twelve
cycles (0.67 beat a cycle). Fill beats and status requests need no credit,
because their buffers are reserved before they are asked for.

Hit latency
-----------

A READ hit to an awake subarray with no other traffic returns its first beat
at edge 8, against a limit of 10. Beats 1 to 3 follow on the next three edges.

======  =======================================  ===========================
Edge    Register                                 Work in the cycle before
======  =======================================  ===========================
0       request transfer at the port             the core drives the request
1       request crossbar register                bank from address bits 8:6
2       bank input register                      link wire
3       tag macros capture the set               T0
4       data macro captures the beat 0 address   T1
5       bank output register                     data read, way mux
6       top response buffer                      link wire
7       port output register                     response crossbar
8       first beat transfers at the port         the core takes it
======  =======================================  ===========================

Configuration and status
------------------------

The APB registers are listed in the *Culion-L2 interface*, section Registers.
CTRL, DECAY_TICK, DECAY_LIMIT, WAKE_TIME and PARITY_INJECT live on ``pclk`` and
are copied to the ``clk`` side by a configuration transfer. The transfer is a
four-phase request/acknowledge handshake, and each flag passes a two-flop
synchronizer. The ``pclk`` side loads a holding register and then raises the
request. The ``clk`` side sees the request, loads its configuration from the
holding register and raises the acknowledge. The ``pclk`` side then drops the
request, and the ``clk`` side drops the acknowledge. The data are loaded only
while the request says they are stable, and the holding register changes only
while both flags are low.

The transfer ends when the ``pclk`` side sees the acknowledge low, about seven
``pclk`` cycles after it started (CFG_STATUS.BUSY). The ``clk`` side turns each
PARITY_INJECT bit into a one-cycle ``cfg_inject`` pulse for its bank.

A transfer starts after each write to one of these registers, after the
release of ``presetn``, and whenever the ``pclk`` side sees CFG_STATUS.CURRENT
at 0, which is the case after ``rst_n``. The constraints bound the data paths of
the crossing to one ``clk`` period, so the data are settled long before the
synchronized flag arrives.

WAKE_DEMAND, WAKE_HINT, BANK_STATUS and BANK_PARITY live on ``clk``. A read of
one of them crosses with the same kind of handshake. For a bank register the
top sends a status request over the bank link, the bank answers with a status
beat, and the value is held in a register until the ``pclk`` side has taken it.
A status read takes about ten ``pclk`` cycles, during which ``apb_pready`` is
low.

Reset
-----

``rst_n`` resets the whole ``clk`` domain, the memory and snoop sides
included, and ``presetn`` resets the APB domain. Both are asserted
asynchronously and released through a two-flop synchronizer at the top, and
both are synchronous everywhere else, because ASAP7 scan flops have no reset
pin. The banks see only the synchronized ``rst_n``, which each bank registers
once more. No port accepts a transfer while the logic behind it is in reset.
Each ready is gated by a second synchronizer of ``rst_n`` (``u_port_reset``)
that does nothing else, so that it falls as soon as the reset is asserted and
its path to the pin does not wait for the reset's buffer tree.

``rst_n`` alone
   All transfers in flight on the core, memory and snoop ports are dropped,
   and the tags, data, replacement state and counters are lost. After the
   release each bank writes I with correct parity to all 64 sets of its tags
   and zeroes their pseudo-LRU bits, and all readies stay low until all banks
   have finished. ``init_done`` rises 65 cycles after the bank's ``rst_n``
   input, and the readies rise 69 cycles after the release at the pin.
   Without this clear a gate-level start from all ones gives each way a valid
   line with passing parity, and the first miss writes garbage back. The APB
   registers keep their values. CFG_STATUS.CURRENT falls, so a configuration
   transfer follows, and sleep stays disabled until it lands. A status read
   that arrives meanwhile waits and returns the value after reset.

``presetn`` alone
   ``apb_pready`` falls and the APB registers take their reset values. The
   ``clk`` side keeps running with its last configuration. A transfer in
   flight is abandoned. Its request drops with the reset, the ``clk`` side then
   drops its acknowledge, and the next transfer starts only once the
   acknowledge is low. After the release that transfer copies the reset
   values, so the cache returns to the reset configuration with sleep
   disabled. The counters and the cache contents are kept.

A reset must follow each scan test, because the tags then hold random values.

Errors
------

Each tag word carries even parity over its 25 tag bits and 2 state bits. When
a request or snoop reads a set and finds a parity error, every way of the set
that has one is written I with correct parity and without write-back in one
pass, BANK_PARITY counts each of them, and the request is looked up again. Its
response carries ``coreN_rsp_err`` or ``snp_rsp_err``. A HINT that finds an
error has no response, so only the count shows it.

==========  ==================================================================
Way state   What a parity error loses
==========  ==================================================================
I           nothing
S or E      nothing, the line is fetched again on its next use
M           the modified data. The request that found the error misses and
            returns memory's older copy with the error bit, and the cache
            does not report which line was lost.
==========  ==================================================================

A fill that ends with ``mem_rsp_err`` installs its line as usual, and only
the core responses served from that fill carry the error bit. For test,
``cfg_inject`` arms the bank, and its next T2 tag write stores an inverted
parity bit, a write that clears a found error included. ``rst_n`` drops an
arming that no T2 write has used.

Clocking
--------

``clk`` runs at 1.0 GHz in func and 10 ns in shift, and reaches all registers
and macros except the APB block. ``pclk`` runs at 100 MHz, asynchronous to
``clk``, and clocks only the APB block and its synchronizers. There is no
divided or generated clock.

``clk`` enters on the south edge into the hub band, where a trunk runs east with
branches to the top's registers and up to each bank's ``clk`` pin. Each bank's
``clk`` pin is clocked early by the bank's insertion delay, as its timing
views give it, so that bank and top registers line up at the link. Inside a
bank each data macro's clock passes its sleep clock gate, an integrated clock
gate whose test enable is ``scan_en``. The tag macros sit on the ungated tree.
At the top the 40 response-buffer slots are gated by the same clock-gate
wrapper, and only the free slot after the last beat is clocked.

Floorplan
---------

Top
~~~

The top is an L of two bank rows above a hub band along the south edge, with
the notch for the cluster's power-management block at the northeast corner.
All banks are placed R0 with their link pins on the south edge. The south row
(``u_bank0`` to ``u_bank4``) faces the band directly. The north row
(``u_bank5`` to ``u_bank7``) sits over ``u_bank0`` to ``u_bank2``, and its links
cross the channel and then pass over the bank below on M7. The hub sits at the
west end of the band, below ``u_bank0`` and next to the core pins.

.. code-block:: text

   +------+-------+-------+-------+
   |      |  b5   |  b6   |  b7   |    notch, no pins
   | west +-------+-------+-------+-----------+-----------+
   | band |  b0   |  b1   |  b2   |    b3     |    b4     |
   |      +-------+-------+-------+-----------+-----------+
   |      | hub band: crossbars, muxes, scheduler, APB   |
   +------+-----------------------------------------------+
      memory, snoop, APB, clock, reset and scan pins on the south edge

The positions below are those of run 111 in um, from the southwest corner.

=============================  =========================  ==============
Item                           x                          y
=============================  =========================  ==============
Hub band                       0 to 789.48                0 to 79.92
West band                      0 to 29.95                 79.92 to 529.74
South row, ``b`` = 0 to 4      29.95 + 153.79 b           79.92 to 297.81
North row, ``b`` = 5 to 7      29.95 + 153.79 (b - 5)     309.69 to 527.58
Notch                          491.33 to 789.48           309.69 to 529.74
=============================  =========================  ==============

Banks are snapped to the M3, M5 and M7 tracks and to whole rows, so the
channels are 11.61 um within a row and 11.88 um between the rows. The die is
789.48 x 529.74 um less the 298.2 x 220.1 um notch, about 0.353 mm2, of which
the banks take 70%. Die and core are polygons, so the notch lies outside the
die. No cell stands in a channel or over a bank, so configuration, reset and
``scan_en`` reach each north-row pin from a driver of its own in the band
below it.

Pins are placed by edge.

=====================  ======================================  ========
Edge                   Pins                                    Layers
=====================  ======================================  ========
West                   the four core ports, 1,252 pins in      M4, M6
                       45 um stretches from 5 to 185 um above
                       the south corner
South                  memory side, snoop, APB, clock, reset,  M5
                       ``scan_en`` and 77 scan chains, 742
                       pins. Each bank's chains sit under its
                       own column.
North, east, notch     none
=====================  ======================================  ========

Split over two layers, the core pins take about 626 a layer over 180 um, one
each 0.29 um, which is one in six M4 tracks or one in four or five M6 tracks.
From the west band they reach the hub on M3, M5 and M7.

The top routes signals on M2 to M7. Over a bank only M7 is free, so the north
row's links and other vertical wires cross banks on M7, and horizontal wires
stay in the band. M8 and M9 carry only the top's supply mesh.

Wires against tracks
~~~~~~~~~~~~~~~~~~~~

A bank link has 344 wires that belong to it alone.

======================================  =====
Group                                   Wires
======================================  =====
Inbound beat, header and credit         180
Outbound beat and credits               144
Wake request, class and grant           3
``init_done``                           1
Scan in and out, eight chains           16
======================================  =====

The configuration bus, ``rst_n`` and ``scan_en`` (30 wires) run once along the
band. Six links pass east of the hub, so the band's cross-section at the hub's
east edge carries about 2,100 wires. The 80 um band has 1,666 M4 tracks (48 nm
pitch) and 1,250 M6 tracks (64 nm), 2,916 in all, so the links take 72% of
them and M2 is left for local wiring. A 12 um channel holds only about 750
horizontal tracks on M2, M4 and M6, which is why no link runs in a channel.
Before the header wires were added (design review R15) a link had 300 wires
and took 63% of the tracks.

The global route of run 111 has no overflow. The table gives its routed
length over the track length at each place.

===============================  ======  ======  ======  ======  ======  ======
Place                            M2      M3      M4      M5      M6      M7
===============================  ======  ======  ======  ======  ======  ======
Hub's east edge                  27%     18%     39%     12%     42%     10%
Over ``u_bank0`` to ``u_bank2``  closed  closed  closed  closed  closed  11%
===============================  ======  ======  ======  ======  ======  ======

The channel under the north row is at most 8.5% full on any layer.

The farthest link, to ``u_bank4``, is about 700 um long. At the slow corner
that is about 300 ps of repeated M4 or M6 wire, which fits the top's 650 ps
share of the link cycle.

Bank
~~~~

The bank die is 142.18 x 217.89 um with a core margin of 1.08 um, at 53.1%
utilization after placement, counting macros, cells and taps over the core
area (run 005). It routes on M2 to M6 and has its supply pins on M6.

==========================================  ===================================
Item                                        Area (um2)
==========================================  ===================================
Eight data macros, 16.72 x 84.0 um each     8 x 1,404.5 = 11,236
Eight tag macros, 14.63 x 6.0 um each       8 x 87.8 = 702
Cells after placement (run 005)             3,978
Core, 140.02 x 215.73 um                    30,207 (53% macros and cells)
==========================================  ===================================

The data macros stand in four columns of two, turned R180, MX, R180 and MX
from west to east. The ``fakeram`` pins are all on one long edge, so each
column faces one of two 36.6 um logic channels, and the turns bring the
address, enable and clock pins to each macro's south end. The 47.7 um logic
band along the south edge holds the pipeline, the hold queue and the line
buffers, with two tag macros under each column at its top. Every bank pin is
on the south edge on M5, next to the top's hub band. Taps stand 25 um apart.

Power and IR drop
-----------------

The macros dominate the power. The Liberty charges 1.345 pJ at each clock edge,
rising and falling, which is 2.7 mW for each macro clocked at 1 GHz whether or
not it is enabled. The eight tag macros are not gated and draw 21.5 mW a
bank. Sign-off adds 1.0 mW to each data macro and 0.2 mW to each tag macro
on top of the Liberty's figures, and counts all data macros as enabled.
That bounds any single enabled one, because drop only grows with current.

The bank estimate at the typical corner, in mW, is as follows.

==========================================  ===============  =========
Part                                        one awake        all awake
==========================================  ===============  =========
Tag macros, clock                           21.5             21.5
Data macros, clock                          2.7              21.5
Macro leakage, 16 x 0.129                   2.1              2.1
Sign-off adders, 8 x 1.0 + 8 x 0.2          9.6              9.6
Logic and clock tree                        about 5          about 5
Bank                                        about 40         about 60
==========================================  ===============  =========

With about 30 mW at the top, the die draws about 350 mW with one subarray a
bank awake, about 1 W/mm2. The reset configuration has sleep disabled, so all
data macros are clocked until software enables sleep. We therefore size the grid
for the all-awake case, about 500 mW.

The static IR-drop limit is 3% per rail. Drops at the two levels add, so the
limit is split into 1% inside a bank (7 mV at 0.7 V) and 2% at the top (14 mV).
The top's M8 and M9 mesh is fed at points about 30 um apart on M9, which stand
for the chip grid. Each point then feeds about 900 um2, about 1.3 mA at
1 W/mm2. Inside a bank dense M5 and M6 straps run over the logic band, where
the tag macros draw half of the bank's current.

Timing budgets and constraints
------------------------------

Setup is closed at SS, 0.63 V, 100 C and hold at both the slow and the fast
corner, with 5% OCV, 30 ps setup and 8 ps hold uncertainty. At most 35% of the
cells may be SLVT. The first placed timing at the slow corner, with scan flops,
clock gates, OCV and uncertainty, must be within about 5% of the period. Long
paths are fixed in the RTL while that is cheap.

=====================  =====================================================
Clock or interface     Budget
=====================  =====================================================
``clk``                1000 ps in func, 10 ns in shift
``pclk``               10 ns, asynchronous to ``clk``
Core ports             400 ps outside, input and output
Memory side            500 ps outside
Snoop                  550 ps outside
APB                    4 ns outside, on ``pclk``
Bank link              650 ps for the top, 350 ps for the bank, both ways
=====================  =====================================================

Each port register sits next to its pins. The core ingress and egress
registers are in the west band, and the memory-side, snoop and APB registers
are at the south edge of the hub. The output skid buffers keep every port
ready away from the response buffers' pop logic, a path that had missed by
about 170 ps.

There are no multicycle paths. The only exceptions are at the crossings
between ``clk`` and ``pclk`` and at the reset inputs. Their data paths are
bounded to one ``clk`` period instead of being cut, and hold is not checked
between unrelated edges. Each exception carries its reason in the constraints.

Both levels meet that target at placement. The bank has a worst slack of
+0.051 ns (run 005), on the path from the wake grant into the request
register. The top has -0.035 ns WNS and -0.283 ns TNS at placement
and +0.065 ns after the global route (run 111). The bank views rest on the
typical-only macro models, so these figures are estimates.

Test
----

Scan is mux-D with SDFH flops. Chains hold at most 1,000 flops, do not mix
clock domains, and are stitched by location after the first global placement.
The reset synchronizer flops stay off the chains. During shift ``scan_en``
opens all clock gates through their test enables, so the data macros are clocked
and may be written with random data. The reset that follows a test clears the
tags, so none of that data can be read.

===================  ===========  =============================================
Chains               Domain       Flops
===================  ===========  =============================================
0 to 63, 8 a bank    ``clk``      every bank register, at most 830 a chain
64 to 80             ``clk``      at most about 960 a chain
81                   ``pclk``     the APB block
===================  ===========  =============================================

The top's 18 chains hold about 15,550 scan flops, its registers less the six
flops of its three reset synchronizers, with the spare flops. The outbound
buffers of design review R14 added about 4,500 registers, and twelve ``clk``
chains then held up to 1,357 flops (run 129), so the top has seventeen. The
82 chains in all are the scan ports of the *Culion-L2 interface*.

Spare cells and the B0 stepping
-------------------------------

Spare groups mix gates (NAND2, NOR2, AOI22, OAI22, INV, BUF and XOR2, inputs
tied) with scan flops that sit on existing clock leaves and scan chains. They
take at least 2% of each level's cell area and are placed by region at a pitch
of at most 20 um, so that each placed cell lies within 20 um of a group. A
macro channel wider than 20 um gets two columns of groups. A bank's 18,300 um2
outside its macros needs about 46 groups at that pitch. A script measures the
distance from each placed cell to its nearest group and adds groups where it
fails.

At the top, a group carries its flop only where a register of the
free-running clock lies within 60 um, so that the flop can join that
register's clock leaf. The east half of the hub band holds the response
buffers' slots, whose leaves are all behind clock gates, so its groups hold
gates only (70 of the top's 174 groups in run 141). The west band keeps rows
only up to 15 um above the last core port, since no logic needs to stand
higher and groups there found no leaf.

A0 tapes out with the spares. B0, the next stepping, is metal-only. Every layer
below M1 and all placement stay as in A0, and each change uses at most 30 spare
gates and flops. A0 already carries, as real functions, what B0 needs: the
class of each wake request at the scheduler, where it drives the wake counters,
and the hint-pending flag of each subarray, which BANK_STATUS reports.

=================================  ============  =============================
B0 change                          Where         Spare cells
=================================  ============  =============================
The scheduler grants demand wakes  top           28 (run 159). Three spare
before hint wakes, replacing                     flops register the
strict round-robin between them                  demand-present term of the
                                                 incoming requests, each with
                                                 an OAI22 of its own behind 4
                                                 AOI22 and 4 NAND2 (the half
                                                 with the latest wake line
                                                 has a NAND2 for each copy),
                                                 and an AOI22 a bank takes
                                                 the place of the inverter in
                                                 front of its eligible gate.
                                                 Two spare flops copy the
                                                 class registers that stand
                                                 far from their masks, and 4
                                                 buffers relay the long
                                                 wires. A0's ECO stage keeps
                                                 setup margin on these paths
                                                 for it.
A subarray whose hint-pending      bank master,  14 a bank (run 029): a NOR2
flag is set may not sleep          all eight     a subarray on its sleep
                                   instances     entry, five inverters and a
                                                 buffer
=================================  ============  =============================

In B0, hint requests compete only while no bank's registered request is a
demand. The term is registered with the requests, so a demand that waits
out the two cycles after its grant still holds hints off. A first form
computed it from the eligible requests in the same cycle, and its ECO put
five levels of spare gates on the arbitration path, which missed setup at
SS by 0.451 ns.

Two directed tests cover the changes, and both fail on A0.
``test=demand_first`` lets every subarray sleep (DECAY_TICK 4, DECAY_LIMIT
2, WAKE_TIME 8), sends HINTs to all eight ways of one set in seven banks,
and then a demand READ to a sleeping subarray of the eighth bank 2 to 12
cycles after the first HINT, 120 demands in all. A demand's grant delay is
its latency less the awake latency, the wake time and one T1 cycle. B0
grants a demand at its first decision unless two other demands are ahead
of it, so the bound is 3 cycles. A0 gave 4 to 6 for 89 of the demands.
``test=hint_sleep`` hints two sleeping ways of one bank and lets them idle
past their decay count (DECAY_TICK 64, DECAY_LIMIT 2). BANK_STATUS must
show them awake with the flag set until a READ clears it, after which they
decay and sleep. A0 puts them to sleep with the flag set.

Each change is a script on the A0 routed database. The RTL change is a patch
that the build applies to a copy, the changed netlist is proved equivalent to
it, and B0 has its own sign-off configuration with the same locked limits and
a frozen table. A layer comparison shows that the front end has not changed.

Verification
------------

The top testbench is self-checking and is written from this document and the
*Culion-L2 interface*, not from the RTL. A reference model predicts each
response and the final memory image, and the bench compares them beat by
beat. The bench prints four figures. The sign-off goals read three of them,
and the run itself fails when the WRITE-hit rate is below its bound.

=====================================  ========================================  =====
Line                                   Meaning                                   Bound
=====================================  ========================================  =====
``FIGURE beats_per_port_cycle``        response beats per port per cycle over    >= 1
                                       the steady window of the workload run,
                                       all four ports streaming READ hits to
                                       awake subarrays in four different banks
``FIGURE write_beats_per_port_cycle``  request beats per port per cycle over     >= 1
                                       the WRITE phase of the workload run, all
                                       four ports streaming WRITE hits to lines
                                       held in four different banks
``FIGURE hit_latency_cycles``          edges from a READ's request transfer to   <= 10
                                       its first response transfer, hit to an
                                       awake subarray, no other traffic
``FIGURE wake_grant_cycles``           extra latency of a demand READ to a       <= 3
                                       sleeping subarray with no other wake
                                       pending, less WAKE_TIME and the one T1
                                       cycle
=====================================  ========================================  =====

The sign-off bench allows twelve runs, so a run may chain tests
(``+test=sleep,first_decay``), each starting again from power-on.

================================================  ==================================
Bench run                                         Covers
================================================  ==================================
``test=workload``                                 the sustained READ and WRITE
                                                  streams above, and the activity
                                                  for power
``test=latency,first_grant``                      the awake and sleeping hit
                                                  latencies, then the first contest
                                                  after ``rst_n`` at each bank's
                                                  request crossbar, port 0 against
                                                  each other port
``test=miss``                                     clean and dirty victims, sleeping
                                                  victims, a victim whose decay
                                                  expires during the fill, eight
                                                  banks filling at once,
                                                  ``mem_rsp_err``, and a memory side
                                                  that holds ``mem_req_ready`` low
                                                  while a snoop is unanswered
``test=snoop,held_fill_beats,snoop_every_bank``   both snoops in each state, an M
                                                  line in a sleeping way, snoops
                                                  against fills, eviction buffers
                                                  (with the WRITE_BACK held, and a
                                                  second snoop of the line) and held
                                                  requests, then snoops after a
                                                  fill's first beat while the memory
                                                  side holds the later beats until
                                                  it has the answer, and in every
                                                  bank a snoop of each fill buffer
                                                  before and after beat 0 and of a
                                                  dirty victim 0 to 15 cycles after
                                                  the miss that evicts it
``test=sleep,first_decay,pending_victims``        decay timing and what blocks it,
                                                  HINT then a demand to another
                                                  sleeping way, HINT then READ of the
                                                  same line before the grant,
                                                  back-to-back wake requests, all
                                                  eight banks waking at once, then
                                                  the first sleep after ``rst_n``
                                                  against its decay bounds, then two
                                                  dirty victims pending in each of
                                                  four sets, with the ways they keep
                                                  awake and their write-backs
``test=hold``                                     ``HOLD_DEPTH`` 2 with five misses
                                                  to one bank from four ports while
                                                  fills and snoops complete, WRITE
                                                  then READ of an S line from one
                                                  port and from two, a WRITE hit and
                                                  a snoop of its line in successive
                                                  cycles, two READ misses to one line
                                                  back to back
``test=reset_core,clear_reset``                   ``rst_n`` alone in mid-traffic, and
                                                  an access in the first cycle after
                                                  the readies rise, then ``rst_n``
                                                  pulses shorter than a cycle and a
                                                  reset during the tag clear
``test=reset_apb,status_reset``                   ``presetn`` alone in mid-traffic
                                                  and during a transfer, and an
                                                  access in the first cycle after it
                                                  ends, then ``presetn`` during a
                                                  status fetch that outlasts it
``test=apb,status_behind_writeback``              all registers, errors on bad
                                                  addresses, transfers and status
                                                  reads, then a status read while
                                                  write-backs wait at a memory port
                                                  that holds them
``test=parity,parity_wait``                       an injected error under an M line,
                                                  then a READ and a snoop of it, then
                                                  an error found by a request that
                                                  must wait
``test=random``                                   a random mix of all operations on
                                                  all ports, seeds 1 and 2
================================================  ==================================

The sign-off command runs the bench on the synthesized and final netlists as
well. Our own netlist runs are a four-state check that no control output is
unknown after reset (``make xcheck``), runs of both levels from all-ones and
random states (``make states``) and a scan shift through each chain (``make
scan-shift``).

The RTL was frozen at commit 2c0501a, after the link change of design
review R12 to R15 and its bench runs. A later change to
the RTL names its reason in the commit message: a sign-off report, a review
finding or a failing test. From the freeze on, CI runs coverage (90% of lines
and branches) with the bench and the mutants.

Changes after the freeze, each with its reason:

==========  ===================================================================
Commit      Change and reason
==========  ===================================================================
99636b2     seventeen top clk scan chains (82 scan ports): the twelve chains of
            whole run 129 held up to 1,357 flops against the 1,000 limit
eeed478     the bank's assertions judge the design once a reset has acted: the
            top's gate-level runs of whole run 129 tripped one from a random
            start state before any reset
1afe5cc     the core entries of the bank's inbound link are read through copies
            padded to the index range, and the reset flag of the assertions is
            a register that only assertions read: synthesis reported reads past
            the end of the three entries (SV-276), the placed bank's
            equivalence with the RTL stayed undecided in CI, sign-off's design
            check refused an ifdef on the synthesis tool, and its coverage
            build failed test=miss with the index function of eeed478
2149d8a     a snoop after a fill's first beat is answered at once from the
            state that the fill will install, and status answers leave beside
            a held memory request (design review R16 and R17): with the
            memory side holding the fill's later beats until the snoop's
            answer, the snoop, the fill and the READ behind it never
            completed, and test=status_behind_writeback found a
            status answer still waiting 402 ns after its read behind a
            held WRITE_BACK
==========  ===================================================================

The protocol is model-checked in Murphi at the smallest size where requests
collide. ``formal/l2_messages.m`` models the messages against the MESI state,
and ``formal/l2_pipeline.m`` models the bank pipeline cycle by cycle with its
hold queue, line buffers and wake stalls. Both check ownership, data, order
and deadlock, and ``make model`` runs them outside CI. Their findings, the
decisions they take and what they leave out are kept in the *Culion-L2
protocol models*. Findings 4, 5, 7, 8 and 9 there are pipeline rules that the
RTL follows. The models choose a victim at the install and claim an eviction
buffer then, where the RTL does both at the miss, so the RTL's victim handling
is checked by the bench alone.

Sizes
-----

The first estimates were 22,000 cells a bank and 15,000 for the top's own
logic. Synthesis gave the following, and the planned sizes are corrected to
match. Nothing was padded or cut. The measured sizes are those of the
netlists of runs 027 and 158, after the bank mend of commit 2149d8a.

===================  ========  ===============================================
Item                 Planned   Measured at synthesis
===================  ========  ===============================================
Bank                 24,300    24,284 cells, 6,330 registers (run 027)
Top, own logic       37,000    36,378 cells, 15,361 registers (run 158)
8 banks and the top  231,400   230,650 cells
===================  ========  ===============================================

``HOLD_DEPTH`` moves the bank's size most. At depths 3 and 4 trial synthesis
gave 25,065 and 27,322 cells with 6,323 and 6,892 registers (run 050), about
570 registers and 2,100 cells an entry, so the default is 2, the depth nearest
the first estimate. The third core entry added about 570 registers a bank.

The top came out at about two and a half times its first estimate. The
response buffers take about 9,600 cells (8 banks x 5 beats x about 141 bits),
the memory and snoop buffers of the outbound classes about 4,300 more
registers, the core ingress skid buffers about 5,200 cells, the crossbars about
7,800, and the output skid buffers on the core, memory and snoop outputs about
6,500. The sign-off size check allows one and a half times the locked 30,000
cells at synthesis (45,000), and the top takes 36,378 of them (run 158).

Layout adds cells to both netlists. ``make cell-classes`` counts them on the
routed layouts by class, from the names that the flow and the repair
commands give new cells. Layouts repeat exactly, so the counts below are
those of the layouts judged by runs 027 and 158 as long as the flow and the
netlists stay as they are.

=========================  ======  =======  ==================================
Class                      Bank    Top      Made by
=========================  ======  =======  ==================================
Synthesized                24,284  36,378
Timing and slew repair     2,723   14,189   setup repair (rebuffer), slew and
                                            load repair, gate remapping
Port buffers               220     1,921    buffers on every port, and the
                                            top's budget buffers
Spares                     917     2,037    spare groups, their ties and the
                                            repeaters of their clock
Clock tree                 161     1,399    tree builder, and the top's own
                                            bank clock drivers and delays
Hold                       570     1,723    hold repair
North-row drivers          0       97       drivers and repeaters of the
                                            north-row bank links
Tie                        0       14       async set and reset ties
Removed by repair          -238    -309
Routed                     28,637  57,449   without fill, taps and macros
=========================  ======  =======  ==================================

Most of the top's growth is repair on the long wires between the hub band
and the banks: 8,756 of its 14,189 repair cells are setup rebuffers and
5,075 are slew and load buffers. A recovery pass could take some of this
back. Power recovery in setup repair and the removal of buffers on paths
with ample slack would trim the rebuffers, and port buffers could go where
a pin's budget leaves room. How much would come back was not measured, and
no recovery is applied, since A0 and B0 are signed off on these layouts.
