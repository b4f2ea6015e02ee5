Hebe-RCU interface
==================

This page gives everything that is seen at the ports and registers of
``hebe_rcu``: the signals, their timing in cycles, the order in which
requests that meet on one entry or resource take effect, and what a reset
of each clock domain does. You can write a testbench or a model of the
block from this page alone.

Conventions
-----------

Cycle *n* is the cycle after rising edge *n* of ``clk``. A signal "in cycle
*n*" is the value that the receiving flop samples at edge *n+1*. Every
core-clock output of the block is driven from a flop. Lane *i* of a per-lane bus of
width *W* occupies bits ``[i*W +: W]``, and port *p* of a per-port bus
likewise. Lane 0 is the oldest op of a group. Every field of a lane whose
``dec_valid`` bit is low, and of a port whose ``cmp_valid`` bit is low, is
ignored.

A sequence number (``seq``) is 8 bits: a 7-bit index and a wrap bit. The
live window runs from the commit pointer (the oldest uncommitted op) up to,
but not including, the allocation pointer. A number *s* is in the window
when ``(s - commit) mod 256 < (alloc - commit) mod 256``. At most
``WINDOW`` = 128 ops are live. "Older" and "younger" compare
``(s - commit) mod 256``.

A physical tag is 8 bits (256 tags). An architectural register number is
6 bits (64 registers). A checkpoint index is 6 bits (64 checkpoints).

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ==========================================================
Port             Dir   Width Description
================ ===== ===== ==========================================================
``clk``          in    1     Core clock, 850 MHz
``rst_n``        in    1     Core reset, synchronous to ``clk``, active low
``apb_pclk``     in    1     APB clock, 100 MHz, asynchronous to ``clk``
``apb_presetn``  in    1     APB reset, synchronous to ``apb_pclk``, active low
``scan_en``      in    1     Scan shift enable. Held low in functional operation
``scan_in``      in    17    Scan chain inputs. Chains 0 to 15 on ``clk``, 16 on ``apb_pclk``
``scan_out``     out   17    Scan chain outputs. Low in the RTL; the chains are stitched after placement
================ ===== ===== ==========================================================

Decoded ops (west edge)
~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== =====================================================
Port                 Dir   Width Description
==================== ===== ===== =====================================================
``dec_valid``        in    4     Lane valid. Any pattern is allowed, not only a prefix
``dec_ready``        out   1     The block takes the group presented in this cycle
``dec_src1``         in    24    First source register, 6 bits per lane
``dec_src1_en``      in    4     First source is used
``dec_src2``         in    24    Second source register, 6 bits per lane
``dec_src2_en``      in    4     Second source is used
``dec_dst``          in    24    Destination register, 6 bits per lane
``dec_dst_en``       in    4     Destination is written
``dec_branch``       in    4     Op is a branch that takes a checkpoint
``dec_store``        in    4     Op is a store
``dec_queue``        in    12    Issue queue select, 3 bits per lane, passed through
``dec_payload``      in    128   Opaque payload, 32 bits per lane, passed through
``dec_pc``           in    184   Program counter, 46 bits per lane
``dec_flush``        out   1     Decode must discard every op it holds (one-cycle pulse)
``dec_flush_seq``    out   8     First sequence number that the flush removes
==================== ===== ===== =====================================================

A group transfers at edge *n+1* when ``dec_ready`` and at least one bit of
``dec_valid`` are high in cycle *n*. Decode may change or withdraw a group
that has not transferred. ``dec_ready`` comes from a flop and never depends
on an input in the same cycle.

Renamed ops (south edge, west half)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== =====================================================
Port                 Dir   Width Description
==================== ===== ===== =====================================================
``ren_valid``        out   4     Lane valid. Lane *i* carries the op of decode lane *i*
``ren_ready``        in    1     The queues take the group presented in this cycle
``ren_seq``          out   32    Sequence number, 8 bits per lane
``ren_src1_tag``     out   32    First source tag, 8 bits per lane
``ren_src2_tag``     out   32    Second source tag, 8 bits per lane
``ren_dst_tag``      out   32    New destination tag, 8 bits per lane
``ren_src1_en``      out   4     Copied from ``dec_src1_en``
``ren_src2_en``      out   4     Copied from ``dec_src2_en``
``ren_dst_en``       out   4     Copied from ``dec_dst_en``
``ren_branch``       out   4     Copied from ``dec_branch``
``ren_store``        out   4     Copied from ``dec_store``
``ren_queue``        out   12    Copied from ``dec_queue``
``ren_ckpt``         out   24    Checkpoint of the op, 6 bits per lane
``ren_payload``      out   128   Copied from ``dec_payload``
==================== ===== ===== =====================================================

A group transfers when ``ren_ready`` and at least one bit of ``ren_valid``
are high. While ``ren_ready`` is low the group is held unchanged.
``ren_ready`` reaches only flops. A tag, sequence number or checkpoint
field of a lane whose enable or valid bit is low is undefined.

Squash and trap report (south edge, east half)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================== ===== ======= =====================================================
Port                               Dir   Width   Description
================================== ===== ======= =====================================================
``sq_valid``                       out   6       Squash, one bit per queue (four main, two bypass)
``sq_seq_q0`` to ``sq_seq_q5``     out   8 each  First squashed sequence number, one copy per queue
``sq_trap_valid``                  out   1       Trap report (one-cycle pulse)
``sq_trap_cause``                  out   5       Exception cause of the faulting op
``sq_trap_seq``                    out   8       Sequence number of the faulting op
``sq_trap_pc``                     out   46      Program counter of the faulting op
================================== ===== ======= =====================================================

A squash is a one-cycle pulse on all six bits of ``sq_valid`` together,
with the same number on all six ``sq_seq_q*`` and on ``dec_flush_seq``. The
number is that of the first op squashed, which is the branch plus one for a
mispredict and the faulting op itself for an exception. A queue must remove
each op it holds whose sequence number *s* gives
``(s - sq_seq) mod 256 < 128``, and keep every other op, so it needs no
commit pointer. The rule is exact because at most 128 ops are live and
``sq_seq`` lies in the window or just past its end. ``(s - sq_seq) mod 256``
is then below 128 for every squashed op and at least 128 for every kept one.
A mispredict by the youngest op of a full window removes nothing, and an
exception on its oldest op removes all 128. Decode discards every op it holds
at ``dec_flush``, and the next op renamed after the flush gets
``dec_flush_seq``.

In a cycle with ``sq_valid`` high, ``ren_valid`` is low, and no renamed op
younger than the squash point is presented afterwards unless it was renamed
after the squash.

Completion ports (east edge of the lower leg)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== =====================================================
Port                 Dir   Width Description
==================== ===== ===== =====================================================
``cmp_valid``        in    6     Port valid. Ports 0 to 3 main queues, 4 and 5 bypass
``cmp_seq``          in    48    Sequence number, 8 bits per port
``cmp_exc``          in    6     The op raised an exception
``cmp_cause``        in    30    Exception cause, 5 bits per port
``cmp_mispredict``   in    6     The op is a branch that was mispredicted
``cmp_ckpt``         in    36    Checkpoint of the branch (its ``ren_ckpt``), 6 bits per port
==================== ===== ===== =====================================================

Completion ports have no ready signal. Each op is reported once. The queues
must not report a squashed op later than the cycle after ``sq_valid`` (cycle
3 of a recovery); the block allocates no sequence number again before cycle
5, so such a late report is always outside the window. A
report with ``cmp_exc`` high is an exception, and its ``cmp_mispredict``
bit is ignored. ``cmp_mispredict`` may be set only for an op that was
renamed with ``ren_branch`` high, with ``cmp_ckpt`` equal to its
``ren_ckpt``; the block does not check this.

Store commit (inner edge of the notch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== =====================================================
Port                 Dir   Width Description
==================== ===== ===== =====================================================
``stc_valid``        out   4     Store commit, one bit per commit slot
``stc_seq``          out   32    Sequence number of the committed store, 8 bits per slot
==================== ===== ===== =====================================================

Slot *j* carries the *j*-th op committed in one cycle, if that op is a
store. Store commits leave in program order: slot 0 first, then earlier
cycles before later ones.

APB (north edge of the left leg)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

APB3 slave on ``apb_pclk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in; ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr`` out. Every access takes wait states while it
crosses to the core clock and back. ``apb_prdata`` is zero except in the
cycle that ends a read without error.

A write takes effect at edge *w*, the fourth rising edge of ``clk`` after the
``apb_pclk`` edge that ends the first cycle of its access phase (the first
cycle with ``apb_psel`` and ``apb_penable`` high). A ``clk`` edge at the same
instant as that ``apb_pclk`` edge does not count. The RTL always gives the
fourth edge, but in silicon the request synchronizer can resolve one edge
late and make it the fifth. Edge *w* lies at least two ``apb_pclk`` cycles
before the cycle in which ``apb_pready`` ends the write. A read returns the
register as it stood in cycle *w*-1. An access ends with ``apb_pslverr``,
and has no effect, when the internal core reset is active in cycle *w*-1.
``apb_pclk`` may stop after the edge that ends an access and restart before
the next one.

Addresses are decoded on all 12 bits. The APB outputs are forced low while
``apb_presetn`` is low, in the same cycle, so no access ends in the first
cycle of an APB reset. They are the only outputs that are not driven
straight from a flop.

Operation
---------

Rename
~~~~~~

A group that transfers at edge *n* is renamed in cycle *n* and appears on
``ren_*`` from cycle *n+1*, if rename is not stalled. Within the group each
valid lane gets the next sequence number in lane order, so lane *i* gets the
allocation pointer plus the number of valid lanes below it.

Each source tag is the tag of the youngest older op in the same group that
writes that register, else the map table's entry. Each lane with
``dec_dst_en`` gets a new tag from the head of the free list, in lane order.
The map table then maps each destination to its new tag, and the youngest
lane wins when two lanes write one register. A lane without ``dec_dst_en``
still gets a sequence number, and its ``ren_dst_tag`` is undefined.

After reset the allocation and commit pointers are 0, the map table maps
register *r* to tag *r*, and the free list
holds tags 64 to 255 in that order, 64 at the head. Freed tags join the
tail in commit order (older op first). So the tags handed out are fully
determined by the op stream.

Checkpoints
~~~~~~~~~~~

A group with a branch takes the next checkpoint in round-robin order
(0, 1, ..., 63, 0, ...). The checkpoint holds the map table and the free-list
head as they stand just after the branch, so later lanes of that group are
not in it. ``ren_ckpt`` of each op is the checkpoint just before the next one to be
taken, so the branch lane and the lanes after it carry the new checkpoint,
and ops before the first branch after reset carry checkpoint 63. After a
mispredict the next checkpoint taken is the branch's own plus one. After an
exception the round-robin order returns to the oldest checkpoint that was
live, so the next one taken is that one (or, with none live, the next in
order).

A group with two or more branches is split: the lanes below the second
branch are renamed first, and the remaining lanes are renamed in a later
cycle as a group of their own (with their own checkpoint), keeping their
lane positions. A split whose first part is renamed in cycle *n* sets the
sticky ``MULTI_BRANCH`` status bit at edge *n+2*, even if a squash then drops
the group. A clear written at that edge loses.

A checkpoint is released at the edge after the commit pointer passes its
branch, or when its branch is squashed (see the recovery tables).

Stalls
~~~~~~

A group waits in the rename stage, and ``dec_ready`` falls, when any of
these holds:

* fewer free tags remain than the group has destinations (not reachable at
  ``WINDOW`` = 128, since at least 56 tags are always free);
* fewer window entries remain than the group has valid lanes;
* the group holds a branch and all 64 checkpoints are live;
* the renamed-op register is full and ``ren_ready`` is low;
* a mispredict recovery or an exception is in progress;
* the ``HOLD`` control bit is set.

Because ``dec_ready`` comes from a flop, a group presented in the cycle in
which a stall starts still transfers, and waits in a skid entry behind the
stalled one. ``dec_ready`` falls once both hold a group, and at once (from
the next cycle) for recovery, ``HOLD`` or reset. No group is lost or
repeated.

Completion
~~~~~~~~~~

A report at a completion port in cycle *n* is captured at edge *n+1*. If
its sequence number is in the window in cycle *n+1*, the op is marked done
at edge *n+2*, with its exception flag and cause. A report outside the
window (a stale report of a squashed op, or a number never allocated) is
dropped and counted in the ``STALE`` counter. Two ports may report the same
sequence number in one cycle only if decode and the queues are faulty; the
result is then that one of the two reports is recorded, which one is free.

Commit
~~~~~~

In each cycle the block commits the longest run, up to four, of done ops
without exception at the commit pointer, within the window. A committed op
with a destination frees its old tag (the tag that its destination mapped
to before it was renamed). A committed store appears on ``stc_*`` two cycles
after its commit cycle. A committed op whose report arrived in cycle *n* is
committed in cycle *n+2* at the earliest. The committed op count is added to
the ``COMMITS`` counter.

While the ``SINGLE_COMMIT`` bit of ``CTRL`` is set, only the op at the
commit pointer can commit in a cycle, and it commits when it is in the
window, done and without exception, as it would with the bit clear. A write
to ``CTRL`` loads the register at its edge *w* (see APB), and the commit of
cycle *w* is the first to follow the new value. Ops
committed before cycle *w* are reported unchanged, so after the bit is set
``stc_*`` can still carry up to four stores in cycle *w+1*, and from cycle
*w+2* only slot 0 is used. An exception is still taken when the faulting op
reaches the commit pointer, which with the bit set can be some cycles later.
Rename, completion, the mispredict restore, the exception restore and walk,
the squash and the counters do not read the bit, and ``stc_*`` and
``COMMITS`` follow the commits as always. With the bit clear the block
behaves exactly as release 2.0, cycle for cycle.

If the op at the commit pointer is done, without exception, in every cycle,
the bit set gives a commit rate of exactly 1.00 op per cycle. The testbench
reports this figure as ``single_commit_rate``.

Mispredict recovery
~~~~~~~~~~~~~~~~~~~

Let a mispredict report arrive in cycle 0.

========= ============================================================================
Cycle     What happens
========= ============================================================================
0         Report at ``cmp_*``
1         Report captured. Oldest mispredict in the window selected, ``dec_ready`` low
          from cycle 2
2         ``sq_valid`` and ``dec_flush`` high, with sequence number branch + 1. The
          window ends after the branch. Every group between decode and ``ren_*`` is
          dropped, so ``ren_valid`` is low
3         Snapshot read from the checkpoint macros
4         Map table and free-list head restored; ``dec_ready`` high again
5         First correct-path group can transfer at edge 5 and appear on ``ren_*`` in
          cycle 6
========= ============================================================================

The branch itself is marked done by its report and commits normally. Every
checkpoint younger than the branch is released; the branch keeps its own.
Ops older than the branch keep committing during the recovery.

The recovery time is measured from the report (cycle 0) to the first cycle
with ``dec_ready`` high again, 4 cycles, and the squash time from the report
to ``sq_valid``, 2 cycles. The specification bounds both at 5.

Several reports in one cycle: the oldest in the window is taken and the rest
are dropped. A later report of an op older than the branch being recovered
starts a new recovery at once (the squash is sent again with the older
number, and the restore time counts from the new report). A later report of
a younger op is outside the window and dropped.

Exceptions
~~~~~~~~~~

An exception is taken when the faulting op reaches the commit pointer and
is done. Nothing commits from that cycle on until the walk ends. Let the
fault be seen at the commit pointer in cycle 0.

========= ============================================================================
Cycle     What happens
========= ============================================================================
0         Faulting op done at the commit pointer
1         ``dec_ready`` low. Rename holds until the walk ends
2         ``sq_valid`` and ``dec_flush`` with the faulting op's sequence number;
          ``sq_trap_valid`` with its cause, number and PC. The window becomes empty
3 onward  The oldest live checkpoint (the nearest one younger than the fault) is read
          and restored, then the op records are walked back, youngest first, four per
          cycle, down to and including the faulting op. Each walked op with a
          destination writes its old tag into the map table and moves the free-list
          head back by one. With no live checkpoint, the walk starts at the youngest op
End       ``dec_ready`` high again. At most 128 ops are walked, so the walk ends
          within 40 cycles of cycle 0
========= ============================================================================

Afterwards the map table and the free-list head are exactly as they stood
before the faulting op was renamed (the tail keeps the tags freed since), every checkpoint is released, and the next
sequence number allocated is the faulting op's own. An exception seen at the
commit pointer in the cycle in which a mispredict would be selected (its
cycle 1) wins, and the mispredict is dropped, since every mispredicting
branch is younger. A mispredict selected one cycle earlier still squashes in
its own cycle 2, and the exception's squash follows two cycles later with the
older number. A report in cycle 0 still marks its op, which the squash
removes. Reports from cycle 1 on are outside the empty window, so they are
dropped and counted in ``STALE``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

========================================================= ==================================================
Case                                                      Outcome
========================================================= ==================================================
Two completion ports report one sequence number           One report is recorded; which one is free
Completion and allocation of one scoreboard entry         Cannot meet: an entry is allocated only while
                                                          outside the window, and reports outside the
                                                          window are dropped
Completion for an op squashed in cycle 2 of a recovery    Dropped (outside the window), up to and after
                                                          cycle 3
Exception seen at the commit pointer in a mispredict's    The exception is taken, the mispredict dropped
selection cycle
Two mispredicts in one cycle                              The older is taken, the younger dropped
Mispredict of an op older than one being recovered        New recovery from the older branch
Mispredict during an exception walk                       Dropped
Exception seen during a mispredict recovery               Taken; its squash follows the mispredict's
``CTRL`` write at edge *w* and commits in cycle *w-1*     The commits of cycle *w-1* follow the old
                                                          ``SINGLE_COMMIT`` and are reported unchanged.
                                                          Cycle *w* follows the new value
``SINGLE_COMMIT`` changed during a mispredict recovery    Restore and squash timing unchanged. Ops older
                                                          than the branch, then the branch, commit at the
                                                          new rate from cycle *w*
``SINGLE_COMMIT`` changed during an exception walk        No effect on the restore or the walk, in which
                                                          nothing commits. The first commit after the walk
                                                          follows the bit as it then stands
Macro read and write of one word at one edge              Never issued by the block. The memory models
                                                          return the old word
Group presented while ``dec_ready`` is low                Not taken. After ``dec_flush`` decode presents
                                                          only the correct path
Group in the skid entry at a squash                       Dropped
APB access during a core reset                            Ends with ``apb_pslverr``, no effect, when the reset
                                                          is active in cycle *w*-1
APB access during an APB reset                            Not accepted (``apb_pready`` low)
========================================================= ==================================================

Registers
---------

Registers are 32 bits wide at word addresses on ``apb_paddr``. An access to
an address not listed, or a write to a read-only register, ends with
``apb_pslverr`` and has no effect. Every register lives in the core clock
domain.

=========== ============= ====== ======================================================
Offset      Name          Access Fields
=========== ============= ====== ======================================================
``0x000``   ``ID``        RO     ``0x48524355``
``0x004``   ``CTRL``      RW     bit 0 ``HOLD``: rename holds, ``dec_ready`` low.
                                 bit 1 ``COUNT_EN``: counters count.
                                 bit 2 ``SINGLE_COMMIT``: at most one op commits per
                                 cycle. Reset ``0x2``
``0x008``   ``STATUS``    RW1C   bit 0 ``MULTI_BRANCH`` (sticky, write 1 to clear).
                                 bit 8 ``EMPTY`` (window empty, read-only).
                                 bit 9 ``RECOVERY`` (recovery or walk, read-only)
``0x00C``   ``WINDOW``    RO     [7:0] commit pointer, [15:8] allocation pointer,
                                 [22:16] live checkpoints
``0x010``   ``FREE``      RO     [8:0] free tags
``0x014``   ``COMMITS``   RW     Committed ops. A write sets the count
``0x018``   ``RENAMES``   RW     Ops that leave on ``ren_*``. A write sets the count
``0x01C``   ``MISPRED``   RW     Mispredict recoveries started. A write sets the count
``0x020``   ``EXCEPT``    RW     Exceptions taken. A write sets the count
``0x024``   ``STALE``     RW     Completion reports dropped. A write sets the count
``0x028``   ``TRAP``      RO     [7:0] last trap sequence number, [12:8] last cause
=========== ============= ====== ======================================================

Bits not listed read as zero, and writes to them are ignored.

Counters wrap at 2^32 and count only while ``COUNT_EN`` is set. ``COMMITS``
adds the ops committed in cycle *n* at edge *n+2*, the edge that shows their
stores on ``stc_*``, ``RENAMES`` adds a group taken from ``ren_*`` in cycle
*n* at edge *n+2*, ``MISPRED`` and ``EXCEPT`` count at the edge that ends the
squash cycle, and ``STALE`` adds a report of cycle *n* at edge *n+3*; a
counter written at edge *w* loses the increment of edge *w*, and a
``COUNT_EN`` written at edge *w* governs the increments from edge *w+1*.

``FREE`` is the count of the free-list FIFO: a rename in cycle *n* takes its
tags at edge *n+1*, the old tags of ops committed in cycle *n* return at edge
*n+3*, and a restore and each walk step move the head at their edges in the
recovery tables of the Hebe-RCU specification.

``RECOVERY`` is set in cycles 2 and 3 of a mispredict recovery and from cycle
1 to cycle 3+\ *K* of an exception, where *K* is the number of walk steps:
the cycles in which the recovery holds ``dec_ready`` low. A restart extends
them. Writes to the read-only bits of ``STATUS`` are ignored. ``TRAP`` loads at every
exception, whatever ``COUNT_EN`` is.

Resets
------

``rst_n`` resets the core domain: map table, free list, checkpoints,
window, scoreboard, rename registers, counters and ``CTRL`` (to ``0x2``, so
``SINGLE_COMMIT`` is clear). The block sees
it two cycles late, through a reset pipeline. From the third cycle after
``rst_n`` falls until two cycles after it rises, ``dec_ready``, ``ren_valid``, ``sq_valid``,
``sq_trap_valid``, ``stc_valid`` and ``dec_flush`` are low. A completion
report in cycle *n* is ignored when ``rst_n`` was low in cycle *n*-2.
``dec_ready`` rises in the third cycle after ``rst_n`` is high again at the
earliest. The APB side is not reset, and an access during a core reset ends
as the APB section gives.

``apb_presetn`` resets the APB side of the crossing and, through a
synchronizer, the core-side end of it. It resets neither ``CTRL``
(``SINGLE_COMMIT`` included) nor any other core state, so the core
runs on with its last configuration. While
``apb_presetn`` is low ``apb_pready`` is low. An access in flight when
``apb_presetn`` falls is abandoned, and ``apb_pready`` does not rise for it.
An abandoned write still takes effect at its edge *w* if ``apb_presetn`` was
high at the ``apb_pclk`` edge that ends the first cycle of its access phase,
even when edge *w* comes after ``apb_presetn`` has fallen. Otherwise it has
no effect.

An access started in the first cycle after either reset ends completes
normally (with ``apb_pslverr`` if the core is still in its reset pipeline).
