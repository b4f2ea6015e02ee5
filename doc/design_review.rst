Hebe-RCU design review
======================

The plan was reviewed against the requirements before design work began.
Each reviewer hunted one kind of fault (ordinary operation, limits and
errors, budgets) and reported only faults shown with a concrete failing
case. The plan was then fixed, and the specification carries every fix.
The ``SINGLE_COMMIT`` control bit, added after release 2.0, was reviewed in
the same way against the requirements and the interface before its RTL was
written (findings 14 and 15), and its fixes are in both documents.

The last column names the testbench run or the flow step that must show the
fix. The reference model's own checks (``tests/test_model.py``) exercise the
model's side of findings 1, 2, 5, 9 and 13, but they say nothing about the RTL.
The status of each finding is given after the table.

.. list-table::
   :header-rows: 1
   :widths: 4 18 30 8 26 14

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - Commit freed old tags from op records read before rename wrote them
     - A staging read one group ahead held records of squashed ops, or of
       nothing after reset, when commit caught up with rename or after a
       mispredict near the head. A live tag was freed and handed out twice,
       and staging behind a one-cycle macro could not keep four commits per
       cycle.
     - High
     - Commit is decided from the scoreboard alone. The four banks are read at
       the commit-pointer register and old tags and store commit follow one
       cycle later. A record is written two edges after rename and read at
       least four cycles after.
     - Bench runs ``mispredict`` and ``workload``
   * - 2
     - Commit could retire wrong-path ops in cycle 2 of a mispredict
     - Branch 40 waits at the commit head while 41 to 43 (two writes and a
       store) are done. Its report sets done at edge 2 while the window still
       ends at 44, so commit retires 41 to 43, sends a wrong-path store commit
       and frees tags that the restore maps again.
     - High
     - The window is cut to end after the branch at edge 2, the edge that
       marks the branch done and loads the squash.
     - Bench run ``mispredict``
   * - 3
     - Decode could not tell which mispredict the block accepted
     - A squashed branch reports a mispredict in cycle 3, or two branches
       report in one cycle. Decode, flushing on raw reports, follows the wrong
       one, and the block renames that path as correct.
     - High
     - New output ``dec_flush`` with ``dec_flush_seq``, driven with the squash
       and at an exception. Decode flushes only on it.
     - Bench run ``mispredict``
   * - 4
     - Exception restore could read a macro word at the edge it was written
     - The group that holds the faulting op's nearest younger checkpoint is in
       R when the exception is detected. Its snapshot and records reach the
       macros at the edge of the first read, and a stale snapshot is restored.
     - High
     - Rename is held from detection. The first macro read comes two edges
       after the last group left R.
     - Bench run ``exception``
   * - 5
     - Rename was not held during the exception walk
     - A fault with 100 ops behind it and no younger checkpoint walks for 25
       cycles with every stall condition false. A new group reads a squashed
       mapping, and the walk later hands its tags out again.
     - High
     - ``dec_ready`` is low from exception detection until the walk ends.
     - Bench run ``exception``
   * - 6
     - ``ren_ready`` to ``dec_ready`` had 141 ps
     - 1,176 - 530 - 470 - 35 ps leaves 141 ps for two port buffers, logic and
       about 67 um of wire, about 30 ps short at SS.
     - High
     - One-group skid entry at the decode port, ``dec_ready`` from a flop.
     - Bench run ``stalls``, and placed timing at SS
   * - 7
     - Region D could not hold its macros
     - Four 6.08 um macros with two 8 um pin channels need 40.3 um, 48.3 um
       with halos, in a 40 um region.
     - High
     - Region D widened to x 72 to 120.
     - Floorplan stage and ``scripts/check_floorplan.py``
   * - 8
     - An APB access across a core reset alone failed and took effect, or took
       effect twice
     - A write reaches the core, then a short ``rst_n`` clears the core's end
       of the handshake. After reset the core sees the request still high and
       writes again, while the APB side may already have ended the access with
       an error.
     - Medium
     - The core-side end of the crossing is reset by the synchronized
       ``apb_presetn``. It decides each outcome and, during a core reset,
       acknowledges with an error bit and does nothing.
     - Bench run ``core_reset``
   * - 9
     - A second branch in a group corrupted the map and free list
     - Lane 0 holds branch X and lane 2 branch Y, with one checkpoint. Whichever
       branch mispredicts, an op between them is either restored away while
       live or left mapped while squashed.
     - Medium
     - The group is split at the second branch, the rest is renamed in the next
       cycle with its own checkpoint, and ``MULTI_BRANCH`` is set.
     - Bench run ``protocol``
   * - 10
     - Region B was overfull at 52% while region C was nearly empty
     - B needed 5,904 um² in 5,440 um², and C held 12%.
     - Medium
     - B and C split at y 132.
     - Placement density per region in the first placed run
   * - 11
     - The fallback outline handed off a square footprint
     - A notch blocked on every layer in the abstract leaves the data TLB no
       room and the store-commit pins unreachable.
     - Medium
     - The abstract is an L with the notch unobstructed, whatever the flow uses
       inside.
     - Hand-off LEF read-back (``make check_abstract``)
   * - 12
     - The two power meshes had no crossing layer pair
     - M6 and M8 are both horizontal, so the lower and upper meshes meet only
       where straps happen to overlap.
     - Medium
     - Sparse narrow M7 straps connect each adjacent pair.
     - Power grid and static IR drop at sign-off
   * - 13
     - The squash number was not defined, and the order rule the queues were
       given needs the commit pointer
     - Ops 0 to 127 are live and op 0 faults. If ``sq_seq`` named the last op
       kept (255), op 127 would be 128 ahead of it, a signed 8-bit compare
       would call it older, and it would survive, report later under a reused
       number and let a new op commit unexecuted. Runs that never fault the
       oldest op of a full window pass.
     - Medium
     - ``sq_seq`` and ``dec_flush_seq`` carry the first squashed number
       (branch plus one, or the faulting op). A queue removes an op *s* when
       ``(s - sq_seq) mod 256 < 128``, which is exact with at most 128 live
       ops.
     - Bench run ``full_window``
   * - 14
     - The cycle from which a ``CTRL`` write takes effect could not be placed
       from the ports
     - Four done stores wait at the commit pointer in every cycle, and
       ``CTRL`` is written with ``0x6``. The interface named edge *w* only as
       the edge at which the core side performs the write, at least two
       ``apb_pclk`` cycles before ``apb_pready``, which leaves a span of about
       17 ``clk`` cycles. The RTL puts it at the fourth ``clk`` edge after the
       ``apb_pclk`` edge that ends the first access cycle, about 22 cycles before
       ``apb_pready``. A testbench that applies the write to its model at
       ``apb_pready`` expects four stores per cycle on ``stc_*`` in these
       cycles while the block sends one, and a testbench that accepts either
       rate cannot check that cycle *w* follows the new value.
     - Medium
     - The interface gives edge *w* once, for every register write, as the
       fourth ``clk`` edge after the ``apb_pclk`` edge that ends the first
       access cycle, or the fifth when the synchronizer resolves late in
       silicon. The specification derives it from the crossing.
     - The ``single_commit`` testbench run
   * - 15
     - An abandoned ``CTRL`` write could still set ``SINGLE_COMMIT``
     - A write of ``0x6`` to ``CTRL`` ends its first access cycle with
       ``apb_presetn`` high, and ``apb_presetn`` falls 1 ns later. The request
       has already risen, so the core side loads the bit about 3 ns after the
       fall, and ``apb_pready`` never rises. The interface said only that the
       access is abandoned and that the bit keeps its value over an APB reset,
       so a test of an APB reset alone with this write in flight expects the
       bit clear, and the block sets it.
     - Low
     - The interface states that an abandoned write takes effect at its edge
       *w* if ``apb_presetn`` was high at the edge that ends its first access
       cycle, and has no effect otherwise. The specification gives the reason.
     - The ``single_commit`` testbench run, with a ``CTRL`` write in flight
       when ``apb_presetn`` falls

The bench runs ``apb_reset``, ``apb``, ``storm`` and ``random`` (seeds 1 and
2) are not tied to a single finding. Every bench run applies the queue rule of
finding 13 at each squash and compares it with the window order.

The review of ``SINGLE_COMMIT`` also worked through a write in the cycle of a
four-op commit, the bit set with an exception behind done ops, a change
during a mispredict restore and during an exception walk, the read-back, each
reset alone, ``stc_*`` and ``COMMITS`` around the change, and the bit clear.
It found no other fault.

Status
------

The status below rests only on the recorded runs. A passing bench run shows
the cases that the run drives, with the project's own macro models. In run
R18 sign-off ran the twelve bench runs on the RTL (``bench``) and on the
synthesized and final netlists (``gatesim``, 24 of 24), on the final
database of the block. In run R20 it ran the twelve runs of release 2.1,
``single_commit`` among them, on the patched RTL and on the ECO's
synthesized and final netlists (24 of 24).

.. list-table::
   :header-rows: 1
   :widths: 4 16 80

   * - No.
     - Status
     - Evidence
   * - 1
     - Covering runs pass
     - ``mispredict`` and ``workload`` pass in runs R03, R13, R15 and R18, in
       R13, R15 and R18 also on the final netlist.
   * - 2
     - Covering run passes
     - ``mispredict`` passes in runs R03, R13, R15 and R18, in R13, R15
       and R18 also on the final netlist.
   * - 3
     - Covering run passes
     - ``mispredict`` passes in runs R03, R13, R15 and R18, in R13, R15
       and R18 also on the final netlist.
   * - 4
     - Covering run passes
     - ``exception`` passes in runs R03, R13, R15 and R18, in R13, R15
       and R18 also on the final netlist.
   * - 5
     - Covering run passes
     - ``exception`` passes in runs R03, R13, R15 and R18, in R13, R15
       and R18 also on the final netlist.
   * - 6
     - Covering run passes
     - ``stalls`` passes in runs R03, R08, R13, R15 and R18. ``dec_ready``
       is driven from a flop, so no path runs from ``ren_ready`` to the
       ``dec_ready`` port. In the sign-off timing of run R18 the worst setup
       path of the block, +2.0 ps at SS, runs from an op-record register
       file's read data into the map table (``u_map_table.map[426]_reg``);
       at TT and FF the worst setup path starts at ``ren_ready`` and ends in
       ``u_rename.decode_group[341]_reg`` (+125.8 and +180.1 ps).
   * - 7
     - Covering run passes
     - The floorplan check passes in runs R05, R13, R15 and R18, with all 16 macros legal
       in their regions and 9 um pin channels. Region D is 51.5 um wide after
       scaling.
   * - 8
     - Covering run passes
     - ``core_reset`` passes in runs R03, R13, R15 and R18, in R13, R15
       and R18 also on the final netlist.
   * - 9
     - Covering run passes
     - ``protocol`` passes in runs R03, R13, R15 and R18, in R13, R15
       and R18 also on the final netlist.
   * - 10
     - Covering run passes
     - Placed density in run R05 is A 0.55, B 0.40, C 0.50, D 0.35 and E 0.50
       (standard-cell area over the region area outside the macros). B is no
       longer overfull and C no longer nearly empty.
   * - 11
     - Covering check passes
     - ``make abstract check_abstract`` on the routed databases of runs R07,
       R13, R15 and R18 writes an L with nothing over the notch, and all six rules of the
       read-back hold, among them the 36 ``stc_`` pins on the notch's inner
       edges. ``make check_abstract_bad`` fails on an M4 obstruction over the
       box, as it must. No parent design has read the abstract.
   * - 12
     - Covering run passes
     - The grid is connected (sign-off ``grid`` passes in runs R07, R08,
       R10, R11, R13, R15 and R18). With M7 and M8 straps at 21.6 um the
       static drop was 7.7% on VDD and 7.5% on VSS (R08, R10); with both at
       5.4 um it is 1.45% and 1.41% against 2% (R18).
   * - 13
     - Covering run passes
     - ``full_window`` passes on the RTL in the sign-off bench of runs R08,
       R13, R15 and R18 (16 of 16 items), and on the final netlist in R13,
       R15 and R18. It faults the oldest op and mispredicts on the
       youngest of a full window, at commit pointers 0 and 200. With the queue
       rule replaced by a signed compare against the last kept op,
       ``full_window`` fails and the other eleven runs still pass.
   * - 14
     - Covering run passes
     - ``single_commit`` passes on the patched RTL in the ECO's bench
       (``make test-eco`` in the CI run of commit 946024e, and sign-off
       ``bench`` in R20, 16 of 16 items), on the ECO's synthesized and final
       netlists (``gatesim`` in R20, 24 of 24), and fails on release 2.0's
       RTL. It predicts edge *w* of every ``CTRL`` write from the APB timing
       and checks that the commit of that cycle follows the new value.
   * - 15
     - Covering run passes
     - ``single_commit`` passes on the patched RTL and on the ECO's final
       netlist as above. It lets
       ``apb_presetn`` fall before and after the end of a ``CTRL`` write's
       first access cycle, with the bit set and clear, and checks that the
       write has no effect in the first case and takes effect in the second.

After the review, the mispredict restore moved from edge 3 to edge 4, and the
first correct-path group from edge 4 to edge 5. The spare cycle of the
five-cycle bound now carries the checkpoint index to the snapshot macros.
Run R03 measured 4 cycles to the restore and 2 to the squash, inside the
bound of 5, but the change itself has not been reviewed again.
