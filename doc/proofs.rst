Culion-L2 RTL proofs
====================

A bank keeps a data subarray awake while one of its line buffers names the
subarray's way. ``l2_line_buffers`` drives this as ``named_ways``, the OR of
``fill_way`` over valid fill buffers and of ``evict_way`` over eviction
buffers that are valid and not yet read (``evict_read_done`` low). We prove
with SymbiYosys that the eviction term never adds a way, so ``named_ways``
always equals the fill term alone. The mutant that sticks bit 2 of the
eviction term at 0 (``rtl/l2_line_buffers.sv`` line 271, a survivor of the
bank's mutant check) therefore changes no output.

The same run proves that T1 never parks a snoop (``snoop_park`` in
``l2_tag_pipe``). Since a snoop no longer waits for a fill, it waits only for
the victim read of an eviction buffer, and that wait always meets a freed
buffer in the same cycle (``recheck``), which drops the park. The mutant
that sticks ``~recheck`` at 0 (``rtl/l2_tag_pipe.sv`` line 496, the bank's
other survivor besides the clock mutant) is therefore equivalent too.

Why it holds
------------

T1 takes an eviction buffer only together with a fill buffer, in the same
cycle and for the same victim way. The fill buffer is freed only at the end
of its install, and T0 picks an unread eviction buffer ahead of any install.
The victim read then runs four beats in the data stage, which serves one
job at a time. The install of the partner fill can reach T1 at the earliest
in the cycle of the victim's last capture, and the read is done one edge
later, long before the install ends. For example, a READ miss whose victim
is M in way 2 takes fill buffer 0 and eviction buffer 0, both naming way 2,
and fill buffer 0 keeps naming way 2 until the victim has been read.

T0 likewise picks every unread eviction buffer before any snoop, and T0 can
pick again only in the cycle in which the data stage issues the victim's
last beat. A snoop that finds its line in an unread buffer is therefore in
T1 at the earliest in the cycle of that beat's capture, which is a line
buffer event and so raises ``recheck`` in the same cycle.

Set-up
------

The proof runs on the whole ``l2_bank`` from reset (``formal/named_ways.sby``,
checker ``formal/named_ways_check.sv`` bound into the bank). The tag and data
macros and the clock gates are black boxes whose outputs are free in every
cycle, which only adds behaviour. Every bank input is free, including the
link traffic, credits, wake grants, configuration and later resets. The only
assumption is that ``rst_n`` is low in the first cycle. No memory-side rule
is needed: an acknowledge that frees an eviction buffer clears its valid and
read flags together, so even one that the memory side should never send
cannot leave an unread buffer behind.

The bank registers ``rst_n`` once, so its state is unknown until one cycle
after that copy (``reset_n``) is low. Every property holds from then on.
The RTL's own assertions are not read, because the formal frontend does not
take the concurrent assertions of ``l2_out_arb``, and they play no part in
the proof.

The checker keeps one ghost register a buffer: ``partner[e]``, the fill
buffer that was taken in the same cycle as eviction buffer ``e``.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Property
   * - ``u_covered``
     - Every way named by a valid, unread eviction buffer is named by a valid
       fill buffer.
   * - ``u_named``
     - ``named_ways`` equals the OR of ``fill_way`` over valid fill buffers.
   * - ``u_t1_kind``
     - At most one of ``t1_evict``, ``t1_install``, ``t1_replay``,
       ``t1_snoop`` and ``t1_core`` is set.
   * - ``u_t1_idle_stage``
     - T1 never holds a request while the data stage is busy.
   * - ``u_busy_beat``
     - While the data stage is busy, its beat counter is 1, 2 or 3.
   * - ``u_installing``
     - ``fill_installing`` of a fill buffer is set exactly while the data
       stage runs an install of that buffer.
   * - ``u_t1_install``
     - An install in T1 names a valid fill buffer that is not installing.
   * - ``u_read_place``
     - An eviction buffer whose read has started and is not done has its
       read in the data stage, or its last beat in the capture register
       with the stage idle.
   * - ``u_no_install``
     - While an eviction buffer is valid and its read has not started, no
       install is in T1 or in the data stage.
   * - ``u_partner``
     - The partner of a valid, unread eviction buffer is a valid fill buffer
       that is not installing and names the same way.

   * - ``u_no_park``
     - ``snoop_park`` is never set.
   * - ``u_started``
     - While any request other than a victim read is in T1, every valid
       eviction buffer has started its read.
   * - ``u_last_capture``
     - A capture with the data stage idle is the last beat of a line.

``u_covered``, ``u_named`` and ``u_no_park`` are the goals, and the others
make them inductive. Three covers show that the assumptions leave the
interesting cases reachable: a valid, unread eviction buffer
(``u_victim_waits``), an install of its partner in T1 during the victim's
last capture (``u_install_behind_read``), the closest that the two can come,
and a snoop in T1 that finds its line in an unread eviction buffer
(``u_snoop_waits``).

Results
-------

``make prove-named-ways`` runs the proof and the covers, and fails unless
both pass. ``make prove-named-ways-fails`` runs the same checker as a bounded
check on a copy of the line buffers whose fill buffer is not taken when an
eviction buffer is, and fails unless that ends in a counterexample from
reset. ``make prove-snoop-park-fails`` does the same on a copy of the tag
pipeline whose park ignores ``recheck``, and fails unless ``u_no_park`` is
broken. Results are in ``build/formal/``. Each run uses Yices 2 through
``smtbmc``, and at most two solver processes.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Result
     - Time
   * - ``prove-named-ways``
     - k-induction, depth 4
     - pass
     - 2 s
   * - ``prove-named-ways``
     - covers, up to 90 cycles
     - all three reached, at cycles 69, 75 and 75
     - 117 s
   * - ``prove-named-ways-fails``
     - bounded check of the broken copy, up to 90 cycles
     - ``u_covered``, ``u_named`` and ``u_partner`` fail at cycle 69
     - 30 s
   * - ``prove-snoop-park-fails``
     - bounded check of the broken copy, up to 90 cycles
     - ``u_no_park`` fails at cycle 75
     - 32 s

Reset and the tag clear take the first 66 cycles, so the covers and the
counterexample come later.

What is left out
----------------

The proof is about ``named_ways`` and the snoop park alone and says nothing of the data that
the buffers carry. The tag contents are free, so no property of the cache's
coherence is used or checked here (``doc/models.rst`` covers the protocol).
