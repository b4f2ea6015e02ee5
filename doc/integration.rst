Hebe-RCU integration notes
==========================

``hebe_rcu`` is the rename, recovery and commit unit of one core. You place
one hard block for each core, between decode and the core's six issue queues,
and the load-store unit's data TLB goes into the notch of its L outline. The
block hands out sequence numbers and keeps a live window of them as in the
section "Register Windows Complicate Renaming" of "Hal Reveals Multichip SPARC
Processor" (Microprocessor Report, March 1995), and it recovers from
per-branch checkpoints as in the section "Branches Cause Checkpoints" of the
same article.

The sign-off command and the project's own checks pass on the block in run
R18, whose database is Release 2.0, and in run R20, whose database is
Release 2.1: release 2.0 with the ``SINGLE_COMMIT`` ECO, 100 cells added and
none moved. The figures on this page come from run R18 unless another run is
named. Sign-off of R20 measured the mean clock insertion within 0.1 ps of
R18's and the port-register spread within 0.1 ps; ``make port-clocks`` was
not run on R20's database.

Hand-off views
--------------

``make views`` builds the views from the routed database into
``build/views/``.

=================== ============================================ ====================================
View                Content                                      File
=================== ============================================ ====================================
GDS                 Layout of ``hebe_rcu``, fill included        ``hebe_rcu.gds``
LEF                 Abstract of the L, with the notch free and   ``hebe_rcu.lef``
                    the supply pins on M9
Liberty             Timing model of the ports at SS, TT and FF   ``hebe_rcu_ss.lib``,
                                                                 ``hebe_rcu_tt.lib``,
                                                                 ``hebe_rcu_ff.lib``
Verilog             Final netlist                                ``hebe_rcu.v``
Verilog             Final netlist with supply pins               ``hebe_rcu_pg.v``
SPEF                Extracted parasitics at SS, TT and FF        ``hebe_rcu_ss.spef``,
                                                                 ``hebe_rcu_tt.spef``,
                                                                 ``hebe_rcu_ff.spef``
SDC                 Standalone constraints for the ``func`` and  ``hebe_rcu_func.sdc``,
                    ``shift`` modes                              ``hebe_rcu_shift.sdc``
Pin order table     Edge, layer and position of every signal pin ``hebe_rcu_pins.txt``
=================== ============================================ ====================================

``make check_views`` compares the Liberty model at each corner against the
flat block, timed from the netlist and SPEF views. The kit has one set of
extraction rules, so the three SPEF files carry the same parasitics.

The Liberty models carry no on-chip variation, because OpenROAD writes their
arcs with the SDC's 5% derates set aside. The SDC's global derates reach the
model's delay arcs and your nets in a parent, but not its setup and hold
arcs. Give the model's cell the SDC's cell derates on both kinds of arc:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 0.95 [get_lib_cells */hebe_rcu]
   set_timing_derate -cell_delay -late 1.05 [get_lib_cells */hebe_rcu]
   set_timing_derate -cell_check -early 0.95 [get_lib_cells */hebe_rcu]
   set_timing_derate -cell_check -late 1.05 [get_lib_cells */hebe_rcu]

``make check_views`` times the model of each corner in a parent that holds one
instance of it, and the flat block from the netlist and SPEF views, both
against the SDC of the views. It compares the two once with no derates and
once with the derates above on the model and the SDC's on the flat block, and
it fails if a held figure lies outside its limit or cannot be computed.

============================================= ================ =========== ==============================
Figure                                        Arc of the model No derates  With derates
============================================= ================ =========== ==============================
Clock-to-output (late) and output setup slack Clock-to-output  ±10 ps      ±10.5 ps
Input setup and hold slack                    Setup and hold   ±10 ps      -10.5 ps to 10.5 ps + 0.10 *c*
Clock-to-output (early) and output hold slack None             Shown       Shown
============================================= ================ =========== ==============================

Without derates the 10 ps covers the ideal edge at the ports with which the
arcs are written, since the first stage of a path then sees a faster
transition than behind the SDC's driving cell (up to 7.5 ps at SS in run R11).
With derates each limit follows from what one arc of the model folds. A
clock-to-output arc holds the launching register's clock insertion, its
clock-to-output and the path to the port. The flat block derates all three
late, as your parent derates the arc, so the figure and its limit scale by
1.05 (1.05 x 10 = 10.5 ps). A setup arc holds the path from the port less the
clock insertion *c* of the capturing register. The flat block derates the path
late and the clock early, but your parent scales the arc by one factor, so the
model's input setup slack is (1.05 - 0.95) x *c* = 0.10 *c* optimistic. Hold
is alike, with the path early and the clock late. ``check_views`` measures *c*
at each corner as the latest clock at a register that an input reaches. The
register's own setup or hold time moves the figure by 5% of itself, under 1 ps
for the kit's flip-flops. The input figures therefore cannot be held to
10.5 ps, and they are held to the wider limit instead.

``make check_views`` passes on the views built from the database of run R19.
With derates, the largest differences (model minus flat block) were these:

====== ========= ==================== ================================ =========================
Corner *c* (ps)  Input limit (ps)     Largest input difference (ps)    Largest output difference
                                                                       (ps)
====== ========= ==================== ================================ =========================
SS     345.4     -10.5 to 45.0        36.2 (``scan_in[9]``)            -7.6 (``scan_out[16]``)
TT     278.4     -10.5 to 38.3        26.7 (``scan_in[9]``)            -4.9 (``scan_out[16]``)
FF     242.2     -10.5 to 34.7        21.9 (``rst_n``)                 -3.2 (``scan_out[16]``)
====== ========= ==================== ================================ =========================

It passes on release 2.1's views (run R20) as well, with every figure in
the table within 0.1 ps, and with the same output hold optimism below.

At SS, for example, the flat block has 2.6 ps of setup slack at
``ren_ready`` and the derated model 31.1 ps. Take 0.10 *c* off the input
setup and hold slacks that the model gives you, or time the input paths with
the netlist and SPEF views.

The models give only the late clock-to-output, and a parent times output hold
with it, so the output hold slack that the model gives you is optimistic by
the difference between the block's late and early clock-to-output.
``check_views`` shows this and does not hold it. In run R19 the earliest
output and the worst output hold slack were these (model minus flat block),
together with the largest optimism at any one output:

====== ======= ============================ ============================ ==========================
Corner Derates Earliest clock-to-output     Worst output hold slack      Largest at one output
               (ps)                         (ps)                         (ps)
====== ======= ============================ ============================ ==========================
SS     None    9.2                          18.8                         23.6 (``sq_seq_q5[2]``)
SS     SDC     8.7                          17.8                         22.4 (``sq_seq_q5[2]``)
TT     None    5.4                          12.9                         16.9 (``sq_seq_q4[2]``)
TT     SDC     5.1                          12.3                         16.1 (``sq_seq_q4[2]``)
FF     None    3.7                          11.2                         12.8 (``sq_seq_q5[2]``)
FF     SDC     3.6                          10.6                         12.1 (``sq_seq_q5[2]``)
====== ======= ============================ ============================ ==========================

Time output hold with the netlist and SPEF views, or take the largest figure
of your corner off the output hold slack that the model gives you.

Use the SDC of the views in your own timing runs. The constraints in the
repository find their reference register (see Clocks) with a procedure of the
sign-off tool, which is not part of the hand-off.

Outline and notch
-----------------

The bounding box is 171.72 x 171.72 um, with the origin at its southwest
corner. The northeast notch (x 85.86 to 171.72 um, y 57.24 to 171.72 um) is
cut out, so the block covers an L of 19,659 um². The notch is reserved for the
data TLB. The block puts nothing there on any layer: no rows, cells, power
grid, pins or obstructions. The TLB, your routing and your power grid can
therefore use every layer in the notch, from the implant layers up to Pad.

Over the L, the abstract obstructs M1 to M9 and the threshold-voltage implant
layers. Your signal routing passes around the block, and only V9 and Pad are
free above it. The kit's technology LEF has no overlap layer to draw the L
with, so the abstract's ``SIZE`` is the whole box. A placer that checks
overlap against ``SIZE`` alone will report the TLB as overlapping the block,
so check the TLB against the obstructions instead.

The 36 store-commit pins sit on the horizontal edge of the notch and face up
into it. Leave room above them for their M5 wires, or place the TLB's own
store-commit pins opposite them.

Pins
----

The block has 1,149 signal pins. Each group sits on the edge that faces the
unit it talks to. Pins on the vertical edges are on M4 and pins on the
horizontal edges are on M5, with one free track between neighbours. The
centres below are those of the run R18 abstract, which equal run R13's.

======================= ================================ ===== ===================== =====
Pins                    Edge                             Layer Pin centres (um)      Count
======================= ================================ ===== ===================== =====
``clk``, ``rst_n``      West, at the rename corner       M4    y 2.41 to 4.04        2
``dec_*``               West                             M4    y 6.54 to 102.92      430
``ren_*``               South, west part                 M5    x 2.27 to 83.58       317
``sq_*``                South, east part                 M5    x 88.38 to 169.21     114
``cmp_*``               East edge of the lower leg       M4    y 2.36 to 55.60       132
``stc_*``               Horizontal edge of the notch     M5    x 131.48 to 169.02    36
``apb_*``, ``scan_*``   North edge of the left leg       M5    x 2.51 to 83.39       118
======================= ================================ ===== ===================== =====

Within a group the pins are sorted by port name, and the bits of a bus run
from bit 0 upward. Each group starts at the south end of a vertical edge or
the west end of a horizontal one. The wide pass-through buses
(``dec_payload``, ``dec_pc`` and ``ren_payload``) take the far end of their
group. The pin order table gives the edge, layer and position of every pin.
Order the pins of decode, the queues, the load-store unit and the APB master
to match it, so that the wires between the blocks do not cross.

Supplies and static drop
------------------------

The supply pins are the block's M9 straps. They are 1.6 um wide and run north
to south, in VDD and VSS pairs 1.6 um apart, one pair every 10.8 um.

===== ====== =================================== ===================================
Net   Straps Left leg (left edges, extent in y)  Lower leg, east of the left leg
===== ====== =================================== ===================================
VDD   15     7, x 8.88 to 73.68, y 1.07 to       8, x 84.48 to 160.08, y 1.07 to
             170.65                              56.24
VSS   16     8, x 5.68 to 81.28, y 1.07 to       8, x 92.08 to 167.68, y 1.07 to
             170.65                              56.24
===== ====== =================================== ===================================

The straps stop short of the box edges and M9 is obstructed around them, so
your grid reaches them from above, through V9 from Pad straps. In run R18 the
block drew 134.8 mW in the sign-off workload at TT, about 193 mA at 0.7 V.

The specification limits the static drop to 2% of the supply on each rail.
In a parent the drop of your grid and the drop inside the block add, so the
limit is shared between the two levels. The sign-off configuration names no
source points, so sign-off feeds each net over all of its M9 straps and holds
every point of them at the supply. With that, the block's own drop in run R18
was 1.45% on VDD (10.1 mV, at an op-record register file in the lower leg)
and 1.41% on VSS (9.9 mV, at a register-file clock buffer in the left leg).
That leaves your grid 0.55% on VDD (3.85 mV) and 0.59% on VSS (4.1 mV),
between its supply and any point of any strap. Because the block's figure assumes every strap held at the supply
along its whole length, connect to each strap at short intervals.

Clocks
------

================ ================================== ===================== ===============
Clock            Pin position                       Period in ``func``    Period in
                                                                          ``shift``
================ ================================== ===================== ===============
``clk``          West edge, at the rename corner    1.176 ns (850 MHz)    10 ns
``apb_pclk``     North edge, with the APB pins      10 ns, asynchronous   10 ns
                                                    to ``clk``
================ ================================== ===================== ===============

In ``shift`` mode ``scan_en`` is high, and ``scan_in`` and ``scan_out``
carry 16 chains on ``clk`` (bits 0 to 15) and one on ``apb_pclk`` (bit 16).
Keep ``scan_en`` low in functional operation.

Sign-off times every port budget from the clock edge at one reference
register, the register whose clock arrives nearest the mean arrival over all
the block's registers (midway between early and late). Give the block's clock
pins this mean as their insertion delay in your clock tree, so that your
registers on these interfaces are clocked together with the reference
register. Sign-off of run R18 measured these means.

============ ========= ========= =========
Clock        SS (ps)   TT (ps)   FF (ps)
============ ========= ========= =========
``clk``      319.2     248.1     209.0
``apb_pclk`` 65.6      48.8      39.2
============ ========= ========= =========

The port registers are the block's registers that an input reaches or that
drive an output. Their spread around the reference is already inside the
block's own timing. Use the table below when you check your tree at the
block's ports. The figures are the latest rising arrival at each register's clock pin, with the 5% late derate
of the constraints and a ``BUFx2_ASAP7_75t_L`` driving the clock pin.
``make port-clocks`` measured them on the routed database of run R18, in one
session per corner with only that corner's Liberty loaded, and writes the
table to ``build/reports_integration/port_clocks.rpt``.

====== ========== ========= ========= ========= ========= ==============
Corner Clock      Registers  Min (ps)  Max (ps) Mean (ps) From mean (ps)
====== ========== ========= ========= ========= ========= ==============
SS     apb_pclk          83      70.9      74.0      72.2            1.8
SS     clk             2118     328.4     362.7     345.5           17.2
TT     apb_pclk          83      52.2      55.3      53.5            1.8
TT     clk             2118     254.9     292.3     269.4           22.9
FF     apb_pclk          83      41.4      44.7      42.8            1.8
FF     clk             2118     214.7     254.3     227.6           26.7
====== ========== ========= ========= ========= ========= ==============

The specification aims the tree at 30 ps from the mean, and the run R18
tree meets that aim at every corner, with 26.7 ps at FF the largest. The
latest port registers are map-table registers at the top of the left leg,
whose branch buffers stand among the register files; the flow delays early
subtrees of the tree so that the mean sits between the earliest and the
latest at SS and FF. Sign-off holds every port register within 58.8 ps of
the mean over all registers given above, and run R18 passes that check at
18.4, 22.7 and 27.0 ps at SS, TT and FF.

Port budgets
------------

A budget is the maximum external delay that the constraints leave outside the
block. For an input it runs from the clock edge at the reference register to
the pin. For an output it runs from the pin to the capturing clock edge. The
minimum external delay is 0 on every port. The constraints drive every input
with ``BUFx2_ASAP7_75t_L`` and load every output with 10 fF, with 35 ps of
setup and 10 ps of hold uncertainty and 5% OCV.

================================================= ===== ============ ===================
Ports in ``func``                                 Dir   Clock        External delay
================================================= ===== ============ ===================
``dec_*`` inputs                                  in    ``clk``      470 ps
``dec_ready``, ``dec_flush``, ``dec_flush_seq``   out   ``clk``      470 ps
``ren_ready``                                     in    ``clk``      530 ps
``ren_*`` outputs                                 out   ``clk``      530 ps
``sq_*``                                          out   ``clk``      620 ps
``cmp_*``                                         in    ``clk``      620 ps
``stc_*``                                         out   ``clk``      470 ps
``rst_n``                                         in    ``clk``      470 ps
``apb_*`` inputs, ``apb_presetn`` included        in    ``apb_pclk`` 4 ns
``apb_*`` outputs                                 out   ``apb_pclk`` 4 ns
``scan_in[15:0]``, ``scan_out[15:0]``             in,   ``clk``      470 ps
                                                  out
``scan_in[16]``, ``scan_out[16]``                 in,   ``apb_pclk`` 470 ps
                                                  out
``scan_en`` (held low)                            in    both         470 ps
================================================= ===== ============ ===================

In ``shift`` every port has 4 ns against the 10 ns clock of its domain, and
``scan_en`` against both clocks. The APB outputs are forced low by
``apb_presetn`` without a register, so the path from ``apb_presetn`` to them
is combinational and shares one ``apb_pclk`` period with both 4 ns budgets.

Run R18 meets every budget at every corner in both modes. Its tightest
setup path at SS is inside the block, 2.0 ps, and at TT and FF it starts at
``ren_ready`` (125.8 and 180.1 ps); inside the block, hold has 13.4 ps at SS
and 4.1 ps at FF. Release 2.1 (run R20) has the same paths, at 2.1, 128.1
and 180.3 ps, and the same hold. Give ``ren_ready`` no more than its 530 ps.

Connecting the units
--------------------

Decode presents a group of up to four ops with any pattern of ``dec_valid``,
and the group transfers at the end of a cycle in which ``dec_ready`` and a
bit of ``dec_valid`` are high.
Decode may change or withdraw a group that has not transferred. Decode
should send at most one branch per group. A second branch is legal, but it
splits the group, costs a cycle and sets ``MULTI_BRANCH``. When ``dec_flush`` is high, decode
must discard every op it holds and afterwards present only the path that
starts at ``dec_flush_seq``.

The queues take a renamed group in a cycle in which both ``ren_ready`` and a
bit of ``ren_valid`` are high, and the group holds unchanged while
``ren_ready`` is low. They report each op once, on one completion port, and
the completion ports have no ready signal. ``cmp_mispredict`` may be set
only for an op that was renamed with ``ren_branch`` high, with its
``ren_ckpt`` returned on ``cmp_ckpt``. The block checks neither. A report
with ``cmp_exc`` high is an exception, and its ``cmp_mispredict`` bit is
ignored.

A mispredict reported in cycle 0 squashes the queues in cycle 2, and
``dec_ready`` is high again from cycle 4. When the faulting op of an
exception is done at the commit pointer in cycle 0, the squash starts from
that op in cycle 2, with the trap report on ``sq_trap_*`` in the same cycle,
and ``dec_ready`` returns within 40 cycles.

A squash is a one-cycle pulse on all six bits of ``sq_valid``, with the same
sequence number on ``sq_seq_q0`` to ``sq_seq_q5`` and on ``dec_flush_seq``.
Each queue takes its own bit and its own copy. A queue must remove every op
whose sequence number *s* gives ``(s - sq_seq) mod 256 < 128`` and keep every
other op, so it needs no commit pointer. It must never report a squashed op
later than the cycle after the pulse. In a cycle with ``sq_valid`` high,
``ren_valid`` is low.

Store commits leave on ``stc_*`` in program order, slot 0 first, two cycles
after the commit. The port has no ready signal, so the load-store unit must
take every one.

Resets
------

Both resets are synchronous and active low, so keep ``clk`` and
``apb_pclk`` running while they are asserted. No port accepts a transfer
while the logic behind it is in reset. At power-up, with both clocks running,
hold ``rst_n`` low until ``apb_presetn`` has been low at two ``apb_pclk``
edges, because the core-side end of the crossing is cleared only through
``apb_presetn``.

=================== ===================================================== =====================================================
                    ``rst_n`` alone                                       ``apb_presetn`` alone
=================== ===================================================== =====================================================
Timed on            ``clk``, seen by the core two cycles late             ``apb_pclk``, registered there and synchronized
                                                                          into ``clk`` for the core-side end of the crossing
Clears              Map table, free list, checkpoints, window,            The APB side of the crossing and its core-side end
                    scoreboard, rename registers, counters, ``CTRL``,
                    ``STATUS`` and ``TRAP``
Leaves              The APB side of the crossing                          ``CTRL``, the counters and all core state, so the
                                                                          core runs on with its last configuration
Ports               ``dec_ready``, ``ren_valid``, ``sq_valid``,           ``apb_pready``, ``apb_prdata`` and ``apb_pslverr``
                    ``sq_trap_valid``, ``stc_valid`` and ``dec_flush``    low in the same cycle as ``apb_presetn``
                    low from the third cycle after ``rst_n`` falls until
                    two cycles after it rises. A completion report in
                    cycle *n* ignored when ``rst_n`` was low in cycle
                    *n*-2
APB access          Ends with ``apb_pslverr`` and no effect if it         An access in flight is abandoned, and none is
                    reaches the core during the reset                     accepted while ``apb_presetn`` is low
=================== ===================================================== =====================================================

``dec_ready`` rises in the third cycle after ``rst_n`` is high again at the
earliest. An APB access started in the first cycle after either reset ends
completes normally, with ``apb_pslverr`` if the core is still in its reset
pipeline.

APB registers
-------------

The registers are 32 bits wide at word addresses, decoded on all 12 bits of
``apb_paddr``, and all of them live in the core clock domain. Every access
takes wait states while it crosses to ``clk`` and back. An access to an
address that is not listed, or a write to a read-only register, ends with
``apb_pslverr`` and has no effect. ``apb_prdata`` is zero except in the cycle
that ends a read without error.

=========== ============= ====== ============ ======================================================
Offset      Name          Access Reset        Fields
=========== ============= ====== ============ ======================================================
``0x000``   ``ID``        RO                  ``0x48524355``
``0x004``   ``CTRL``      RW     ``0x2``      Bit 0 ``HOLD`` (rename holds, ``dec_ready`` low).
                                              Bit 1 ``COUNT_EN`` (counters count).
                                              Bit 2 ``SINGLE_COMMIT`` (one commit per cycle,
                                              release 2.1)
``0x008``   ``STATUS``    RW1C   Bit 0 at 0   Bit 0 ``MULTI_BRANCH`` (sticky, write 1 to clear).
                                              Bit 8 ``EMPTY`` (window empty, read-only).
                                              Bit 9 ``RECOVERY`` (recovery or walk, read-only)
``0x00C``   ``WINDOW``    RO                  [7:0] commit pointer, [15:8] allocation pointer,
                                              [22:16] live checkpoints
``0x010``   ``FREE``      RO                  [8:0] free tags
``0x014``   ``COMMITS``   RW     0            Committed ops
``0x018``   ``RENAMES``   RW     0            Ops that leave on ``ren_*``
``0x01C``   ``MISPRED``   RW     0            Mispredict recoveries started
``0x020``   ``EXCEPT``    RW     0            Exceptions taken
``0x024``   ``STALE``     RW     0            Completion reports dropped outside the window
``0x028``   ``TRAP``      RO     0            [7:0] last trap sequence number, [12:8] last cause
=========== ============= ====== ============ ======================================================

A write to a counter sets its count. The edge at which each event counts,
and the increments that a write drops, are given in the Hebe-RCU interface,
section Registers. Counters wrap at 2^32 and count only while ``COUNT_EN`` is set. A
``MULTI_BRANCH`` event wins over a clear in the same cycle, and writes to the
read-only bits of ``STATUS`` are ignored. ``TRAP`` loads at every exception,
whatever ``COUNT_EN`` is.

Estimates
---------

The kit gives the register files one typical Liberty view, which every
corner reads with a 10% derate. These figures depend on that view and are
therefore estimates:

* the block's own setup and hold at SS and FF on paths into and out of the
  register files;
* the block's power, of which the register files take about 107 mW (16 at
  their Liberty power of 4.7 mW plus the 2 mW of the sign-off configuration);
* the static drop, which follows from that power, and the share of the drop
  limit that it leaves you.

Sign-off counts each register file at its Liberty power plus 2 mW, where the
specification assumes 2 mW per macro. Every port path starts or ends at a
flip-flop, except the combinational path from ``apb_presetn`` to the APB
outputs, so the port budgets and the clock insertion figures above do not
pass through the register files.
