Hebe-RCU specification
======================

Hebe-RCU is the rename, recovery and commit unit of one core of a server
processor. It sits between decode and the core's six issue queues (four main,
two bypass). Every cycle it renames up to four decoded ops onto physical tags,
gives each a sequence number, and commits up to four completed ops in program
order. When a branch mispredicts, it restores the rename state from a
checkpoint and squashes the queues. When an op raises an exception, it
restores the nearest younger checkpoint and walks the op records back to the
faulting op.

The block is one hardened level, ``hebe_rcu``, implemented flat in ASAP7 at
850 MHz. It contains sixteen SRAM macros and 64,135 standard cells as placed
in run R05. The recovery scheme follows the tag-tracked machine of "Hal Reveals
Multichip SPARC Processor" (Microprocessor Report, March 1995). Sequence
numbers and the window between the commit and allocation pointers come from
its section "Register Windows Complicate Renaming". The per-branch map
checkpoint with a one-cycle restore, and the exception that restores the
first checkpoint after the fault and then steps back four ops at a time, come
from its section "Branches Cause Checkpoints". Hebe-RCU steps back four ops
per cycle instead of four every two cycles.

What you see at the ports and registers is defined in the Hebe-RCU
interface. This page describes how the block produces it. Where the interface leaves a cycle
or an order free, this page fixes it, and the reference model follows this
page.

Units
-----

================================== ===================================================== ==================
Module                             Function                                              Main state
================================== ===================================================== ==================
``hebe_rcu``                       Port registers, reset pipeline, wiring                2 reset flops
``rcu_rename``                     Decode register (D) with one skid entry, dependency   4 group registers
                                   override, sequence numbers, renamed-op register (O)
``rcu_map_table``                  64 entries of 8 bits. 12 reads, 4 writes, one 512-bit 512 flops
                                   restore and 4 walk writes per cycle
``rcu_free_list``                  192-entry tag FIFO. 4 allocations at the head, 4      1,536 flops
                                   frees at the tail, head restore and walk-back
``rcu_checkpoint``                 64 checkpoints in round-robin order. Free-list head   64 x 17 flops,
                                   and branch sequence number per checkpoint, snapshot   8 macros
                                   macros
``rcu_op_store``                   Op records and PCs, four banks by sequence number     8 macros
``rcu_scoreboard``                 128 entries of done, exception and 5-bit cause        896 flops
``rcu_commit``                     Commit pointer, commit decision, freed tags, store
                                   commit, exception detection
``rcu_recovery``                   Mispredict selection, squash copies, ``dec_flush``,
                                   trap report, restore and walk sequencing
``rcu_apb``                        APB slave, registers, counters, crossings
``rcu_sram_64x64``                 Wrapper around ``fakeregfile_64x64``
``rcu_sram_32x46``                 Wrapper around ``fakeregfile_32x46``
``rcu_clock_gate``, ``rcu_sync``   Wrappers around ``ICGx1_ASAP7_75t_*`` and a
                                   two-flop synchronizer
================================== ===================================================== ==================

A sequence number is an 8-bit value, a 7-bit index and a wrap bit. The
``WINDOW`` parameter sets the scoreboard depth and the used depth of each
op-record bank. It is 128. One 32-word macro per bank covers a window of up
to 128, so a larger window would break the sixteen-macro count. The window
test and the wrap bit work modulo a power of two, so 96 is not a legal
window, and 64 is below the accepted range of 96 to 192. The window therefore
stays at 128, and the size in this page is the measured one (see Size).

Pipeline
--------

Cycle *n* is the cycle after clock edge *n*, as in the Hebe-RCU interface.

Rename
~~~~~~

A group that decode presents in cycle 0 with ``dec_ready`` high moves as
follows.

========= ==========================================================================
When      Action
========= ==========================================================================
Edge 1    Group captured in D, or in the skid entry when D holds a stalled group
Cycle 1   Rename (R): 12 map reads, override from older lanes of the group, up to
          four tags from the head flops, sequence numbers, checkpoint allocation
Edge 2    Map table and free-list head written, group loaded into O
Cycle 2   ``ren_*`` driven
Edge 3    Op records, PCs and (for a branch group) the snapshot written to the macros
========= ==========================================================================

The four tags at the head of the free list are held in flops and refilled
from the FIFO off the allocation loop. A group with two branches is split
at the second branch. The lanes below it are renamed in cycle 1, and the
rest stays in D and is renamed in cycle 2 with its own checkpoint. The split
sets ``MULTI_BRANCH``.

The checkpoints form a circular FIFO of 64. A branch group takes the entry at
the allocation pointer, and the snapshot holds the map and the free-list head
just after the branch lane. An op that is not a branch carries the
allocation pointer minus one as its ``ren_ckpt`` (63 after reset). A
committed branch releases the oldest entry. A mispredict keeps the branch's
own entry and rewinds the allocation pointer to the entry after it. An
exception releases every entry and rewinds the pointer to the oldest live
one, so the checkpoint numbers after an exception are those that the
faulting op and its successors had before.

Stalls and the skid entry
~~~~~~~~~~~~~~~~~~~~~~~~~

The group in D waits in R when any stall condition listed in the Hebe-RCU
interface holds. ``dec_ready`` is a flop. It is set at an edge when D and
the skid entry together hold at most one group and no recovery or walk is
active after that edge, and ``HOLD`` and the internal core reset were
inactive in the cycle that the edge ends. A group that decode presents in the first
cycle of a stall is therefore still taken, into the skid entry, and
``dec_ready`` is low from the next cycle. ``ren_ready`` reaches only flops
(the O register, D, the skid entry and the ``dec_ready`` flop).

Completion and commit
~~~~~~~~~~~~~~~~~~~~~

A completion report in cycle 0 moves as follows.

========= ==========================================================================
When      Action
========= ==========================================================================
Edge 1    ``cmp_*`` captured in region E
Cycle 1   Window filter, mispredict selection, decode to the 128 entries
Edge 2    Scoreboard written (done, exception, cause)
Cycle 2   Commit decided from the scoreboard alone. The four op-record banks and
          the PC banks are read at the commit-pointer register
Edge 3    Commit pointer advanced, records registered
Edge 4    Old tags loaded into the register between regions E and B, ``stc_*``
          registers loaded, branch checkpoints released
Cycle 4   ``stc_*`` driven
Edge 5    Old tags written at the free-list tail
========= ==========================================================================

Commit takes the longest run of up to four done ops without an exception
that starts at the commit pointer and stays inside the window. A report
that is outside the window in cycle 1 is dropped and counted in ``STALE``.
When two ports report one sequence number in one cycle, the higher port is
recorded.

While ``SINGLE_COMMIT`` is set, the run is cut to its first op. The bit is a
third ``CTRL`` flop in ``rcu_apb``, beside ``HOLD`` and ``COUNT_EN``, loaded
by the core-side write and cleared by the core reset only. ``rcu_commit``
reads it in the cycle of the decision, so a write that loads it at edge *w*
governs the decision of cycle *w*. Ops decided earlier are retired at the
following edges as in the table above. Exception detection still looks only
at the op at the commit pointer, and the mispredict restore and the
exception walk do not read the bit. With the bit clear the decision is that
of release 2.0.

Mispredict recovery
~~~~~~~~~~~~~~~~~~~

The report is in cycle 0. The spare cycle inside the five-cycle bound is
spent on a register that carries the checkpoint index from region E to the
snapshot macros in region B.

========= ==========================================================================
When      Action
========= ==========================================================================
Edge 1    Report captured
Cycle 1   Oldest mispredict in the window selected
Edge 2    Six squash registers and ``dec_flush`` loaded with branch + 1. Allocation
          pointer set to branch + 1, which cuts the window. Branch marked done. D,
          skid and O cleared, and the group that transfers at this edge dropped.
          Checkpoint index registered next to the macros. ``dec_ready`` cleared
Cycle 2   ``sq_*`` and ``dec_flush`` driven
Edge 3    Snapshot macros take the read address
Cycle 3   Snapshot at the macro outputs
Edge 4    Map table and free-list head restored, younger checkpoints released,
          ``dec_ready`` set
Edge 5    First correct-path group captured, on ``ren_*`` in cycle 6
========= ==========================================================================

The squash time is 2 cycles and the recovery time 4, against the bound of 5
for both. An older mispredict selected while a recovery runs starts again
from its own edge 2. The pending restore still takes place at its edge 4,
and only the new one sets ``dec_ready``.

Exception walk-back
~~~~~~~~~~~~~~~~~~~

The faulting op is done at the commit pointer in cycle 0. The group in R in
cycle 0 is still renamed, and it appears on ``ren_*`` in cycle 1.

=========== ========================================================================
When        Action
=========== ========================================================================
Edge 1      ``dec_ready`` cleared, rename held
Edge 2      Squash, ``dec_flush`` and trap report loaded with the faulting op.
            Window emptied, D, skid and O cleared
Edge 3      Snapshot macros take the address of the oldest live checkpoint
Edge 4      Map table and free-list head restored from it, if one is live
Edge 4+k    Walk step *k* (1 to *K*): up to four records, youngest first, write
            their old tags into the map and move the head back by one per
            destination
Edge 4+K    Every checkpoint released, ``dec_ready`` set, high from cycle 4+K
=========== ========================================================================

The walk covers *N* ops, from the oldest live checkpoint's branch down to
the faulting op, or from the youngest op when no checkpoint is live, and
*K* = ceil(*N*/4). With *N* at most 128, ``dec_ready`` is high again by cycle
36. The last group left R at edge 1 and its macros are written at edge 2,
one edge before the first read.

Memories
--------

All sixteen macros are 1R1W with separate read and write clocks, both on
``clk``, and one cycle of read latency. Every pin is on the west edge on M4.
The kit's Liberty for them is typical only, so every figure that depends on
them carries a 10% derate and is marked as an estimate. The kit's Verilog
model has the wrong ports, so the wrappers use the project's own model,
which returns the old word when a read and a write meet on one address. The
block never issues that case.

=================== ======================= ===== ==================================================
Store               Macro (size in um)      Count Organization
=================== ======================= ===== ==================================================
Snapshots           ``fakeregfile_64x64``   8     Word = checkpoint index. Macro *m* holds
                    (8.36 x 28.0)                 registers 8\ *m* to 8\ *m*\ +7, 8 bits each
Op records          ``fakeregfile_32x46``   4     Bank *b* holds index mod 4 = *b*, word = index / 4
                    (6.08 x 16.8)
PCs                 ``fakeregfile_32x46``   4     As the op records
=================== ======================= ===== ==================================================

A group's lanes have consecutive sequence numbers, so each op-record and PC
bank takes at most one write per cycle. Commit and the walk read four
consecutive numbers, one per bank. The op record uses 31 of the 46 bits.

======= =================== =========================================
Bits    Field               Use
======= =================== =========================================
5:0     ``dst``             Architectural destination
6       ``dst_en``          Destination written
14:7    ``old_tag``         Tag freed at commit, written back by the walk
22:15   ``new_tag``         Tag allocated at rename
28:23   ``ckpt``            ``ren_ckpt`` of the op
29      ``branch``          Releases a checkpoint at commit
30      ``store``           Drives ``stc_*`` at commit
45:31                       Unused, written as zero
======= =================== =========================================

The technology set-up (``make platform``) builds a run-time copy of the
ASAP7 platform outside the checkout without the withdrawn
``fakeram7_64x256`` views, so any reference to that shape fails the build.

Clocks, resets and modes
------------------------

============ ============== ============================ ===================
Clock        Port           Period in ``func``           Period in ``shift``
============ ============== ============================ ===================
``clk``      ``clk``        1.176 ns (850 MHz)           10 ns
``apb_pclk`` ``apb_pclk``   10 ns, asynchronous to clk   10 ns
============ ============== ============================ ===================

The modes are ``func`` and ``shift``. Setup is closed at SS (0.63 V, 100 C)
and hold at SS and FF, with 5% OCV, 35 ps setup and 10 ps hold uncertainty.
Every flop is a scan flop with a synchronous reset. After synthesis the
flops are swapped to ASAP7 ``SDFHx1``, which inverts, and stitched by
location into 16 chains on ``clk`` and one on ``apb_pclk``. Clock gates are
``ICGx1`` with the scan enable tied to ``scan_en``.

``rst_n`` passes two flops before it reaches the core logic. The internal
reset is active in cycle *n* when ``rst_n`` was low in cycle *n*-2, and the
flops take their reset values at the edge that ends such a cycle. The
outputs are therefore low from the third cycle after ``rst_n`` falls, and
``dec_ready`` rises in the third cycle after ``rst_n`` rises.

The APB crossing is a four-phase request and acknowledge through
``rcu_sync``. Its core-side end runs on ``clk`` but is reset by the
synchronized ``apb_presetn``, not by ``rst_n``. It decides the outcome of
each access in the core domain and acknowledges with an error bit, without
any effect, while the core is in reset. A core reset alone therefore never
repeats or half-completes an access. A write loads its register at the
``clk`` edge at which the acknowledge rises, one cycle after the core side
captures the request. Counted from the ``apb_pclk`` edge at which the request
rises, that is the fourth ``clk`` edge (two for the request synchronizer, one
to capture, one to write), which is edge *w* of the Hebe-RCU interface. The
acknowledge then passes the two-flop synchronizer
and one more ``apb_pclk`` flop, so the new value is in place at least two
``apb_pclk`` cycles before the cycle in which ``apb_pready`` ends the write.
An APB reset alone leaves ``CTRL`` and all core state as they are. It does
not stop a write whose request has already risen, because the synchronized
reset reaches the core side at least one ``apb_pclk`` cycle and two ``clk``
edges after the request, and the write needs only four or five ``clk``
edges. Such a write takes effect although the access is abandoned.

``apb_presetn`` is registered on ``apb_pclk`` before it enters its
synchronizer. The port then keeps its 4 ns APB budget, and the crossing
starts at a flop instead of at a port whose external delay alone exceeds
the one-period crossing bound (run R04).

Floorplan
---------

The outline is an L. The northeast notch (x above *S*/2 and y above *S*/3,
where *S* is the side of the bounding box) belongs to the data TLB of the
load-store unit and holds no rows, power grid, pins or cells. Every stage of
the flow carries the L polygon, so the die is drawn as an L and no blockage
stands in for the notch. The hand-off abstract must also be an L with the
notch unobstructed, so that the data TLB can be placed there and the
store-commit pins reached from it.

Box size
~~~~~~~~

The floorplan stage sizes the box from the synthesized netlist. The core is
inset by a margin *m* = 1.08 um (four rows) on every edge, the notch edges
included, so the core L covers (*S* - 2\ *m*)² - *S*\ ²/3. *S* moves in
steps of 1.62 um, which puts *S*/2 on the 0.054 um site grid and *S*/3 on the
0.27 um row grid. The stage takes the step whose utilization lies nearest to
52%. With the netlist of run R02 this works out as follows.

=========================================== ===============
Quantity                                    Value
=========================================== ===============
Standard-cell area (R02 netlist)            7,216.3 um²
Macro area (16 macros, LEF outlines)        2,689.8 um²
Core L needed at 52%                        19,050 um²
*S* = 171.72 um: core L, utilization        18,921 um², 52.4%
*S* = 173.34 um: core L, utilization        19,287 um², 51.4%
Chosen box                                  171.72 x 171.72 um
=========================================== ===============

The plan drew the regions, macro rows and pin spans on a 160 um box. The
flow keeps those coordinates and scales them by *S*/160 = 1.073, so the
regions keep their proportions when the box grows. The coordinates below are
the scaled ones.

Regions
~~~~~~~

================= =========================== ======================================================== ==========
Region            Place (um, scaled)          Contents                                                 Placed
                                                                                                       density
================= =========================== ======================================================== ==========
A, rename corner  x 0 to 77.3, y 0 to 58.0    D, skid, R and O registers, map table, dependency logic  0.55
B, checkpoint     x 0 to 85.9, y 58.0 to      8 snapshot macros in two rows of four, free list,        0.40
                  141.7                       checkpoint control
C, control        x 0 to 85.9, y 141.7 to     APB, crossings, counters                                 0.50
                  171.7
D, op store       x 77.3 to 128.8, y 0 to     8 record and PC macros in two rows of four, recovery     0.35
                  58.0                        control, squash registers at the south edge
E, completion     x 128.8 to 171.7, y 0 to    Completion registers, scoreboard, commit, store-commit   0.50
                  58.0                        registers under the notch edge
================= =========================== ======================================================== ==========

The placed density is the standard-cell area over the region area outside
the macros, as the floorplan check reports it for run R05. The plan's
estimate (with macros counted) had regions B and E above 60% and region C at
20%. Note that the plan's 54 um edge is not exactly a third of 160 um, so
regions D and E reach 0.72 um above the notch edge (y 57.24 um), where there
are no rows.

Macros
~~~~~~

Macros stay in N or MY orientation, so their M4 pins leave horizontally.
They are placed in pairs, an MY macro and an N macro with their pins facing
a shared channel of 9 um (at least 8 um), and carry a 1.08 um halo. Origins
snap to 0.054 um in x and 2.16 um in y. A row of four snapshot macros takes
4 x 8.36 + 2 x 9 = 51.4 um of the 85.9 um of region B. A row of four
record and PC macros takes 4 x 6.08 + 2 x 9 = 42.3 um, 46.6 um with the
outer halos, of the 51.5 um of region D.

The channels are sized for about five hold buffers on each macro input. A
channel beside two record macros (106 inputs each, 16.8 um high) holds
9 x 16.8 x 0.5 = 75.6 um² of cells at half density, about 1,040
``BUFx2`` (0.073 um²) or 4.9 per input. Beside two snapshot macros (144
inputs each, 28 um high) the figure is 6.0 per input. During global
placement a partial blockage holds each channel, between the halos, to 50%
density. It is made soft before legalization, because the detailed placer
treats a partial blockage as a full one and would empty the channel.

Pins
~~~~

Pins sit on M4 on the vertical edges and on M5 on the horizontal ones, with
one free track between neighbours. The spans below are those of run R05.

======================== ============================== ===== ============== =====
Pins                     Edge                           Layer Span (um)      Count
======================== ============================== ===== ============== =====
``clk``, ``rst_n``       West, at the rename corner     M4    1.6 to 4.8     2
``dec_*``                West                           M4    6.4 to 103.0   430
``ren_*``                South, west half               M5    2.1 to 83.7    317
``sq_*``                 South, east half               M5    88.0 to 169.6  114
``cmp_*``                East edge of the lower leg     M4    2.1 to 55.8    132
``stc_*``                Horizontal edge of the notch   M5    130.9 to 169.6 36
``apb_*``, ``scan_*``    North edge of the left leg     M5    2.1 to 83.7    118
======================== ============================== ===== ============== =====

Power grid
~~~~~~~~~~

=========== ========== ========== =============================================
Layer       Width (um) Pitch (um) Use
=========== ========== ========== =============================================
M1, M2      0.018      0.54       Rails on the cell rows
M5          0.12       5.4        Straps, and 2.4 um pitch over each macro to
                                  pick up its M4 supply pins
M6          0.288      5.4        Straps
M7          0.544      5.4        Straps joining M6 to M8
M8          1.6        5.4        Straps, 1.1 um apart within a pair
M9          1.6        10.8       Straps and the block's supply pins
=========== ========== ========== =============================================

M6 and M8 are both horizontal, so the M7 straps are what connect the lower
mesh to the upper one. Tap cells are placed every 25 um in each row, with end
caps at the row ends beside the outline and the macro halos. Signals are
routed on M2 to M7. The clock enters at the rename corner, the macro clock
pins hang on the register tree, and the tree aims at 30 ps of skew. The
static IR drop limit is 2% per rail, with 2 mW assumed per macro. With M7
and M8 at 21.6 um the drop was 7.7% (runs R08 and R10); at 5.4 um it is
1.45% on VDD and 1.40% on VSS (run R11), with sign-off counting each register
file at its Liberty power plus 2 mW.

Size
----

The netlist of run R02 and its placement in run R05 measure as follows.

=================================== ============= ==================
Item                                R02 (netlist) R05 (placed)
=================================== ============= ==================
Instances, macros included          64,249        69,133
Standard cells                      64,233        64,135
Flops                               6,350         6,350 (``SDFHx1``)
Clock gates (``ICGx1``)             67
Buffers                             6,729
SLVT cells                          0             0
Tap and boundary cells                            4,982
Macros                              16            16
Standard-cell area                  7,216 um²
Macro area (LEF outlines)           2,690 um²     2,690 um²
Utilization over the L                            52.4% at floorplan,
                                                  56.1% placed
=================================== ============= ==================

The placed count differs from the synthesized one because placement adds
port buffers and both adds and removes repair buffers, and the scan stitch
replaces the buffers on ``scan_en`` with its own tree.

The plan estimated 46,500 standard cells (about 48,000 as placed) and
6,355 um² of standard-cell area, from the table below. The measured count is
38% above the estimate and the area 14% above it. The window cannot shrink
to bring the count down (see Units), so this page takes the measured size as
the design's size. It stays well under the sign-off bar of 96,000 cells.

The flow's netlist is flat and gives no split by unit. ``make synth-units``
synthesizes the same RTL a second time with the hierarchy kept, maps each
module on its own with the flow's cells and settings, and writes
``build/synth/units.rpt``. Each unit below includes its own clock gates,
synchronizers and macro wrappers. The macros themselves are left out of the
cells and the area. The figures come from ``make synth-units`` at commit 749de48, on
the frozen RTL of 82a31b8.

=================== ================== ======== ====== ========== ========
Unit                Module             Cells    Flops  Area (um²) Share
=================== ================== ======== ====== ========== ========
``u_map_table``     ``rcu_map_table``  19,857   512    1,992.9    25.1%
``u_scoreboard``    ``rcu_scoreboard`` 16,137   899    1,696.0    21.3%
``u_free_list``     ``rcu_free_list``  11,131   1,587  1,345.5    16.9%
``u_rename``        ``rcu_rename``     7,790    1,540  995.3      12.5%
``u_checkpoint``    ``rcu_checkpoint`` 7,232    1,102  902.5      11.3%
``u_apb``           ``rcu_apb``        2,457    343    303.4      3.8%
``u_op_store``      ``rcu_op_store``   3,131    0      298.6      3.8%
``u_recovery``      ``rcu_recovery``   2,777    146    291.3      3.7%
``u_commit``        ``rcu_commit``     682      92     78.3       1.0%
Top level           ``hebe_rcu``       308      134    48.9       0.6%
Total                                  71,502   6,355  7,952.5    100%
=================== ================== ======== ====== ========== ========

No logic is optimized across a unit's ports in this run, so the units add
up to 11% more cells and 10% more area than the flat netlist of run R02
(64,233 cells, 7,216 um²). Use the table for the shares of the units, and
the flat figures above for the size of the block.

The plan's estimate used the kit's ``SDFHx1`` (0.365 um²) for every flop and
an assumed 0.10 um² for every other cell.

=================================== ======= ======== =============
Part (plan's estimate)              Flops   Cells    Area (um²)
=================================== ======= ======== =============
Map table with 12 reads and restore 512     9,000    1,035
Free list                           1,536   8,000    1,206
Scoreboard with six ports           900     8,000    1,038
Checkpoint control                  1,100   3,000    591
Rename and op-store pipeline        1,500   6,000    997
Commit, recovery, walk-back         300     4,000    479
APB, crossings, counters            600     2,500    409
Buffers, clock tree, hold repair            6,000    600
Standard cells                      6,448   46,500   6,355
8 snapshot macros                                    1,873
8 record and PC macros                               817
Total                                                9,045
=================================== ======= ======== =============

Timing budgets
--------------

The core period is 1,176 ps. The budget inside the block is the period minus
the external delay and the 35 ps setup uncertainty. Every port is driven by
``BUFx2_ASAP7_75t_L`` and loaded with 10 fF, and minimum port delays are 0.

=================================== ============ ============== ====================================
Interface                           External     Inside block   Path inside the block
=================================== ============ ============== ====================================
``dec_*`` in                        470 ps       671 ps         Port to D and skid registers
``dec_ready``, ``dec_flush*`` out   470 ps       671 ps         Flop to west pins
``ren_*`` out                       530 ps       611 ps         O register to south pins
``ren_ready`` in                    530 ps       611 ps         Port to O enable and R stall only
``sq_*`` out                        620 ps       521 ps         Six squash copies at the south edge
``cmp_*`` in                        620 ps       521 ps         Port to capture registers in region E
``stc_*`` out                       470 ps       671 ps         Registers under the notch edge
``rst_n`` in                        470 ps       671 ps         Port to the first reset flop
``apb_*``                           4 ns         5,965 ps       On ``apb_pclk``
Any port in ``shift``               4 ns         5,965 ps       On the 10 ns shift clocks
=================================== ============ ============== ====================================

Paths through the APB crossing carry a maximum delay of one core period
instead of a false path. The synchronizer decides when the request is seen,
and the bound keeps the data that travels with it stable by then.

Hazards
-------

============================================== ===============================================================
Hazard                                         How the design avoids it
============================================== ===============================================================
Commit frees a tag from a record that is not   Commit decides from the scoreboard alone and reads the records
written yet                                    at the commit-pointer register. A record is written two edges
                                               after its rename cycle and read at least four cycles after it
Wrong-path ops commit in cycle 2 of a          The window is cut at the same edge that marks the branch done
mispredict
Decode follows a mispredict that the block     Decode flushes only on ``dec_flush``, which carries the
did not take                                   accepted squash number
Late report of a squashed op marks a new op    Reports are filtered against the window. The first new number is
                                               allocated at edge 6, and a report in cycle 3 is filtered in
                                               cycle 4
Exception restore reads a snapshot at the      Rename is held from edge 1. The last group leaves R at edge 1,
edge it is written                             is written at edge 2 and the first read is at edge 3
Rename during the walk hands out walked tags   ``dec_ready`` stays low until the last walk step
``ren_ready`` to ``dec_ready`` in one cycle    Skid entry, ``dec_ready`` from a flop
(141 ps)
Two branches share one checkpoint              The group is split at the second branch
Four-tag head flops stale after a restore      The head flops refill in the cycle after the restore. The first
                                               new group is renamed one cycle later
A released checkpoint is overwritten while a   Checkpoints are released only at commit or squash of their
recovery reads it                              branch, and a recovery reads only a live one
Core reset cuts an APB handshake               The core-side end of the crossing is reset by the APB reset
Read and write of one macro word at one edge   Never issued (records written two edges after rename and read
                                               at commit or during a held walk)
============================================== ===============================================================

Implementation flow
-------------------

The flow runs under make from a clean checkout. You need the tools and the
ASAP7 platform listed in the README. Every stage writes under ``build/``,
which is not committed, and each OpenROAD step writes its log to
``build/pnr/logs`` and its elapsed time to ``build/pnr/logs/times.txt``.

========================= ===================================================== ===========================================
Command                   Stage                                                 Saves
========================= ===================================================== ===========================================
``make platform``         Run-time copy of the ASAP7 views without              ``build/platform/asap7``
                          ``fakeram7_64x256``
``make synth``            Yosys: flops to ``DFFHQNx1``, logic to LVT with the   ``build/synth/hebe_rcu.synth.v``,
                          ABC delay script at 1,176 ps                          ``synth.log``, ``hebe_rcu.stat.txt``
``make sta-synth``        Netlist timing in ``func`` and ``shift`` at SS,       ``build/synth/func.timing.rpt``,
                          ideal clocks and no wires                             ``shift.timing.rpt`` and their logs
``make floorplan``        Box, L die and rows, macros, pins                     ``build/pnr/1_floorplan.odb``
``make pdn``              Taps, end caps, power grid, supply check              ``build/pnr/2_pdn.odb``
``make place``            Scan swap, timing-driven global placement, scan       ``build/pnr/3_place.odb``,
                          stitch, port buffers, repair, legalization, timing    ``reports/3_place_timing.rpt``,
                          report and picture                                    ``reports/scan_chains.txt``, ``place.png``
``make check_floorplan``  Floorplan and scan targets on the placed design       ``build/pnr/reports/check_floorplan.rpt``
``make cts``              Clock tree with a buffer for each register-file clock ``build/pnr/4_cts.odb``
                          pin off the register tree, SDC read again, repair
                          at SS and FF
``make grt``              Global route and repair on the global routes          ``build/pnr/5_1_grt.odb``
``make route``            Antennas, detailed route, reroute around any marker   ``build/pnr/5_route.odb``
                          left, extraction
``make eco``              With ``ROUTED_REPAIR=1``, slew, setup and hold        ``build/pnr/5_eco.odb``
                          repair on the extracted wires, legalization of the
                          changed cells, reroute of the changed nets; by
                          default a copy of the routed database
``make finish``           Fill, final netlist, GDS stream-out, picture          ``build/pnr/6_final.odb``, ``final.v``,
                                                                                ``final.gds``
``make abstract``         Hand-off abstract, an L with the notch left free      ``build/pnr/hebe_rcu.lef``
``make signoff``          Everything above, the sign-off command in both modes  ``build/signoff_full/summary.txt``
                          at every corner, and the project's own checks
========================= ===================================================== ===========================================

Each back-end stage also keeps the databases of its steps
(``1_1_init.odb`` to ``3_3_scan_stitch.odb``), so you can open the design
between any two steps. The settings live in ``flow/config.mk`` and
``flow/backend.mk``, grouped by stage, and you can override any of them on
the make command line (``THREADS``, ``PLACE_DENSITY``).

A back-end stage reruns only when the content of its inputs changes. Each
one depends on a stamp file (``1_floorplan.md5``, ``2_pdn.md5``,
``3_place.md5``) that holds the MD5 sums of its inputs (the previous
database or the netlist, LEF, Liberty, SDC and scripts) and the values of the
settings it reads. The stamp is rewritten only when that content differs, so
a touched file, or a netlist synthesized again to the same bytes, does not
rerun the stage. A rerun that produces the same database likewise leaves
the later stages alone. Synthesis follows file times as usual. To force a
stage, delete its stamp, or run ``make clean_pnr``.

The flow reads the ``func`` constraints with ideal clocks
(``::clock_tree_built`` at 0) until the clock tree is built. It also sets
``::scan_en_free``, which stops ``func.sdc`` from holding ``scan_en`` at 0
as sign-off does, so that repair also sees the shift paths and the clock
gates' test pins. ``scan_en`` only changes between shift and capture at the 10 ns test
clock, so with ``::scan_en_free`` set, ``func.sdc`` bounds every path from it
at 6 ns, the shift mode's budget, and repair buffers its fan-out for slew
only. The buffers that placement puts on ``scan_en`` are then removed by the
scan stitch, which builds its own tree by location: the loads are sorted
along a Hilbert curve, 32 per leaf buffer and 8 per buffer above
(``BUFx4f``, 201, 26 and 4 buffers in run R05). The same step cuts the
``clk`` flops into 16 chains and puts the ``apb_pclk`` flops into one, and no
chain ends on the first stage of a synchronizer.

OpenSTA passes no clock edge through an ``ICGx1`` whose test pin is held
at 1, so in ``shift`` it leaves the registers behind the clock gates
unclocked. ``make sta-synth`` therefore checks ``shift`` a second time with
``scan_en`` free, and only that check must be clean.

Reference model
---------------

The cycle-level reference model is ``model/hebe_rcu_model.py`` (Python 3.11,
no other packages). You create a ``HebeRcuModel`` and call ``step`` once per
cycle with a dictionary of input ports. It returns the outputs of that
cycle, which come from flops and so do not depend on the inputs given.
``outputs`` returns them without a clock edge. Buses are packed integers in
the lane order of the Hebe-RCU interface. Fields under a low enable or valid bit
are driven as zero. The APB handshake is not modelled. ``read_register``
and ``write_register`` act on the core-side registers between two steps.

``python3 tests/test_model.py`` runs the model against hand-worked cases and
a random run and exits non-zero on a failure. Its ``--help`` explains how to
run the same cases on a copy of the model with one rule broken.
