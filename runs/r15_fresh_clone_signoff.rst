R15: one-pass make signoff from a fresh clone
=============================================

R15 is ``make signoff THREADS=7`` from a fresh clone of commit b18dad5 with
an empty build folder, run once from synthesis to the sign-off command and
the own checks. b18dad5 brings back the clock tree change of R14 (leaf moves
and gate delays, ``LEAF_REACH_UM`` 30 and ``GATE_EARLY_PS`` 20) and runs the
routed repair's setup pass without pin swaps, the change that the R14 trial
made by hand.

Stages
------

From ``build/pnr/logs`` (7 threads; synthesis took 75 s)::

   3_2_global 548 s   3_4_detail 74 s   4_cts 308 s   5_1_grt 564 s
   5_2_drt 1787 s     5_3_eco_1 966 s   5_3_eco_2 927 s   5_3_eco_3 96 s

Up to detailed routing the run repeats R14 line for line (same stage inputs,
same thread count)::

   4_cts     Clock: 7 of 334 leaves moved onto a nearer branch buffer
   4_cts     Clock: clk, 2118 port registers, insertion 294.4 to 357.0 ps (mean 327.3), 32.9 ps from the mean against an aim of 30 ps
   4_cts     Clock: u_apb.u_access_gate.u_icg delayed, its latest port register 294.4 ps against a mean of 327.3 ps
   4_cts     Clock: u_apb.u_counter_gate.u_icg delayed, its latest port register 304.5 ps against a mean of 327.3 ps
   4_cts     Clock: u_checkpoint.checkpoint_entry\[33\].u_gate.u_icg delayed, its latest port register 302.0 ps against a mean of 327.3 ps
   4_cts     Clock: u_checkpoint.checkpoint_entry\[38\].u_gate.u_icg delayed, its latest port register 300.9 ps against a mean of 327.3 ps
   4_cts     Timing: setup WNS 4.9 ps, TNS 0.0 ps at SS, hold WNS 19.1 ps at SS and 2.3 ps at FF, placement estimate
   5_1_grt   Routing: global route overflow 0
   5_1_grt   Timing: setup WNS -51.6 ps, TNS -705.7 ps at SS, hold WNS 15.6 ps at SS and -7.2 ps at FF, global route estimate before repair
   5_1_grt   Timing: setup WNS 0.4 ps, TNS 0.0 ps at SS, hold WNS 21.3 ps at SS and 4.6 ps at FF, global route estimate
   5_1_grt   Clock: clk, 2118 port registers, insertion 315.0 to 386.4 ps (mean 351.8), 36.9 ps from the mean against an aim of 30 ps
   5_2_drt   Routing: detailed route left 0 DRC violations
   5_2_drt   Timing: setup WNS -35.3 ps, TNS -743.7 ps at SS, hold WNS 15.8 ps at SS and -0.5 ps at FF, extracted
   5_2_drt   Clock: clk, 2118 port registers, insertion 300.2 to 371.2 ps (mean 333.8), 37.4 ps from the mean against an aim of 30 ps

Setup lost 35.7 ps from the global-route estimate to the extraction (R13:
27 ps), again on the ``ren_ready`` paths into ``u_rename.decode_group``.

Routed repair
-------------

::

   5_3_eco_1 ECO: round 1 starts at setup -35.3 ps, hold -0.5 ps and 0 slew violations
   5_3_eco_1 [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
   5_3_eco_1 [INFO RSZ-0045] Inserted 3 buffers, 3 to split loads.
   5_3_eco_1 [INFO RSZ-0051] Resized 13 instances: 6 up, 0 up match, 0 down, 7 VT
   5_3_eco_1 [INFO RSZ-0032] Inserted 24 hold buffers.
   5_3_eco_1 ECO: 44 new or resized cells
   5_3_eco_1 ECO: 70 nets changed, 38 of them still had wires, which are removed
   5_3_eco_1 Routing: detailed route left 0 DRC violations
   5_3_eco_1 Timing: setup WNS 0.5 ps, TNS 0.0 ps at SS, hold WNS 20.0 ps at SS and -13.2 ps at FF, extracted after repair round 1
   5_3_eco_2 ECO: round 2 starts at setup 0.5 ps, hold -13.2 ps and 0 slew violations
   5_3_eco_2 ECO: 5 new or resized cells
   5_3_eco_2 Routing: detailed route left 0 DRC violations
   5_3_eco_2 Timing: setup WNS 0.7 ps, TNS 0.0 ps at SS, hold WNS 20.1 ps at SS and 4.1 ps at FF, extracted after repair round 2
   5_3_eco_2 Clock: clk, 2118 port registers, insertion 300.2 to 371.4 ps (mean 333.9), 37.5 ps from the mean against an aim of 30 ps
   5_3_eco_3 ECO: round 3 has nothing to repair
   6_1_fill  Fill: 239066 filler cells placed
   6_1_fill  Timing: setup WNS 0.5 ps, TNS 0.0 ps at SS, hold WNS 20.1 ps at SS and 4.1 ps at FF, extracted

No pin was swapped, so no net outside the changed cells lost its wires, and
both rounds routed to 0 markers. The result equals the R14 trial's.
Sign-off
--------

``make signoff`` then built the abstract and the pin order view and ran the
sign-off command and the own checks on that database. Its summary::

   SIGNOFF PASS hebe_rcu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   check          status log
   signoff        PASS   build/signoff_full/signoff.log
   scan_sim       PASS   build/signoff_full/scan_sim.log
   xcheck         PASS   build/signoff_full/xcheck.log
   floorplan      PASS   build/signoff_full/floorplan.log
   clock_tree     FAIL   build/signoff_full/clock_tree.log
   abstract       PASS   build/signoff_full/abstract.log
   signoff: FAIL, 5 of 6 checks passed

The whole ``make signoff`` took 121 minutes (``time``: real 120m53s), of
which the sign-off command took about 25 and its longest checks were
``mutants`` (1,470 s) and ``drc`` (1,412 s).

From sign-off's report (``build/signoff/hebe_rcu/report.json``):

======================================= ===================== =====================
Figure                                  R13                   R15
======================================= ===================== =====================
Setup, ``func``, SS / TT / FF           +1.6 / +138 / +193 ps +2.1 / +127 / +179 ps
Hold, SS / TT / FF                      +8.3 / +8.6 / +4.0 ps +20.1 / +9.5 / +4.1 ps
Worst slew, SS / FF (limit 320 ps)      287 / 277 ps          278 / 306 ps
Static drop, VDD / VSS                  1.45% / 1.43%         1.45% / 1.44%
Power at TT on the workload             134.5 mW              134.6 mW
Standard cells placed                   69,428                69,515
Cell area                               8,321.6 um²           8,328.8 um²
Wire length                             564,349 um            565,349 um
Router markers, DRC markers             0, 0                  0, 0
Sign-off port skew of ``clk`` at SS     43.5 ps               41.3 ps
Own check ``clock_tree``, SS / FF       50.1 / 40.5 ps        37.5 / 32.2 ps
======================================= ===================== =====================

The worst setup path now runs from ``ren_ready`` into
``u_map_table.map[174]_reg`` (+2.1 ps), and the worst hold path from
``u_commit.freed_tag[24]_reg`` into ``u_rename.write_record[121]_reg`` at FF
(+4.1 ps); both are in ``r15_worst_paths.txt`` beside this record, as sign-off
reported them. ``r15_route.png`` is the routed layout (``build/pnr/final.png``,
scaled). ``runs/signoff.csv`` is the one that this run's ``--record`` wrote.

The function checks ran on this database as well: ``bench`` 16 of 16,
``coverage`` 100% of lines and branches, ``mutants`` 27 of 30 (one more
proved equivalent) and 20 of 20, and ``gatesim`` 24 of 24 on the synthesized
and the final netlist, which print commit and rename rates of 4.000, 4 cycles
to the restore and 2 to the squash, as on the RTL.

Own checks: ``scan_sim``, ``xcheck``, ``floorplan`` (utilization 0.524 at
floorplan and 0.590 routed, SLVT 1.5%, 1,038 of 69,515 cells) and
``abstract`` pass. ``clock_tree`` fails::

   FAIL clk at SS, 2118 port registers, insertion 300.2 to 371.4 ps (mean 333.9), 37.5 ps from the mean against an aim of 30 ps
   FAIL clk at FF, 2118 port registers, insertion 192.9 to 252.8 ps (mean 220.6), 32.2 ps from the mean against an aim of 30 ps

The gate delays took the early side from 50 ps (R13) to 34 ps before the
mean at SS, and the spread is bound by the late side, 37.5 ps after it.

The release run, ``signoff run signoff/hebe_rcu.toml --release -j 3 --out
build/signoff_release/hebe_rcu``, then ran in R15's folder (commit b18dad5,
with the ``runs/signoff.csv`` that the ``--record`` run wrote, which is the
committed one) and ended in 40 minutes::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hebe_rcu: 30 passed; not applicable: frozen, antenna, levels, faults

The same pass at the final flow commit
--------------------------------------

Commit 040e7d1 corrected a comment in ``flow/eco.tcl`` (the routed repair
had put in 8 setup buffers, not none). The routed repair's stage stamp hashes
that file, so a clone of a later commit runs the routed repair again. To see
that pass, R15's folder was copied with its dates, 040e7d1 pulled into the
copy, and ``make signoff THREADS=7`` run there. It started at the changed
stamp (``5_eco.md5 changed``, then ``5_3_eco_1``), repeated the three rounds
line for line, and ended as above in 73 minutes::

   SIGNOFF PASS hebe_rcu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: FAIL, 5 of 6 checks passed   (clock_tree: 37.5 ps at SS, 32.2 ps at FF)

``6_final.odb`` is byte for byte the same as R15's. The two SPEF files
differ only in their ``*DATE`` line; the two GDS files differ in 810 bytes,
which were not traced further.

Hand-off views and port clocks
------------------------------

``make views check_views check_views_bad THREADS=4`` built the views from
this database in 7.6 minutes and passed. With the derates unset, the Liberty
models in a parent lie within 7.2 ps of the flat block at SS, 4.6 ps at TT
and 3.1 ps at FF (largest at ``scan_out[16]``, tolerance 10 ps); with the
SDC's derates on the flat block only they are up to 36.3, 31.9 and 28.6 ps
apart, at ``ren_ready``. The bad case, ``sq_trap_valid``'s clock-to-output
scaled by 1.1, failed as it must (53.1 ps).

``make port-clocks`` gave the insertion that the integration notes quote:

====== ======== ========= ======== ======== ========= ==============
Corner Clock    Registers Min (ps) Max (ps) Mean (ps) From mean (ps)
====== ======== ========= ======== ======== ========= ==============
SS     apb_pclk 83        71.3     74.2     72.5      1.7
SS     clk      2118      300.2    371.4    333.9     37.5
TT     apb_pclk 83        52.4     55.4     53.7      1.7
TT     clk      2118      231.6    294.8    261.0     33.8
FF     apb_pclk 83        41.6     44.7     43.0      1.8
FF     clk      2118      192.9    252.8    220.6     32.2
====== ======== ========= ======== ======== ========= ==============

Where the late side comes from
------------------------------

The late side was traced on the routed database of this run's routed repair
(as run by hand on R14's database, the same database; extracted, SS). Every
port register over 30 ps after the mean lies under one of two branch
buffers, ``clkbuf_5_14__f_clk_regs`` at (27.1, 113.5) um and
``clkbuf_5_15__f_clk_regs`` at (39.1, 102.7) um, which stand in the channels
between the register files and drive leaves at the top of the left leg, y 129
to 151 um. Along the path to a latest leaf the clock arrives at each buffer's
input and output as follows (ps)::

   buffer                     placement estimate   extracted
   clkbuf_0_clk_regs          124.0 / 147.4        115.2 / 137.7
   clkbuf_1_0_0_clk_regs      153.6 / 179.2        151.4 / 180.5
   clkbuf_2_1_0_clk_regs      187.7 / 218.5        193.9 / 226.7
   clkbuf_4_7_0_clk_regs      225.0 / 251.5        234.2 / 262.0
   clkbuf_5_15__f_clk_regs    254.6 / 286.4        265.3 / 298.3
   clkbuf_leaf_104_clk_regs   319.3 / 355.8        330.3 / 366.3
   earliest leaf, for comparison:
   clkbuf_leaf_199_clk_regs   275.7 / 301.6        273.9 / 299.6

The wire from ``clkbuf_5_15__f_clk_regs`` to ``clkbuf_leaf_104_clk_regs``,
78 um long, takes 32 ps, against 3.5 ps from the earliest leaf's branch
buffer. The extracted wires along this path take 11 ps more than the
placement estimate gives, which is why the tree stage reads the spread
about 7 ps short (31.1 ps there, 37.5 ps routed). The earliest port
registers, 279 of them from 300 to 318 ps, all hang under
``clkbuf_2_2_0_clk_regs``, the branch nearest the root buffer.

Trials on the late side
-----------------------

Cells were first moved on a copy of that database and the placement estimate
read again (spread 29.7 ps as it stands):

============================================================ ===============
Change                                                       Spread, ps
============================================================ ===============
both branch buffers moved to their leaves' centre             31.2
``clkbuf_5_15`` alone moved there                             37.8
both branch buffers BUFx24, the late leaves BUFx16f           30.5
the late leaves BUFx16f                                       29.7
``clkbuf_4_7_0`` taken out (branch buffers on its driver)     28.0
``clkbuf_5_15``'s eight leaves hung on ``clkbuf_4_7_0``      48.6
============================================================ ===============

A branch buffer moved to its leaves moves the long wire to its input, where
its driver's slower edge costs as much as the shorter output wire saves;
upsizing loads the driver in the same way. Taking out ``clkbuf_4_7_0``
saves one buffer stage, 11 ps at the north leaves. ``clock_tree_synthesis
-obstruction_aware`` built the same tree (``[WARNING CTS-0128]
-obstruction_aware is obsolete``).

A balance step was then written for the global route stage, where the
estimate's spread is within 1 ps of the extracted one (R14: 36.9 ps against
37.4 ps): a tree cell whose port registers all arrive over 15 ps before the
mean gets a buffer ahead of its clock input, and a buffer that drives only
tree cells and whose port registers all arrive after the mean is taken out.
It ran on a copy of this run's tree database. In a first version, which took
out buffers of any fanout::

   Clock: clk, 2118 port registers, insertion 313.5 to 380.7 ps (mean 344.4), 36.3 ps from the mean against an aim of 30 ps
   Clock: clkbuf_5_15__f_clk_regs taken out, 103 port registers at 363.5 to 380.7 ps against a mean of 344.4 ps
   Clock: clk balanced on the global routes, 11 cells delayed and 2 buffers taken out
   Clock: clk, 2118 port registers, insertion 321.0 to 396.9 ps (mean 341.4), 55.5 ps from the mean against an aim of 30 ps

Taking out ``clkbuf_5_15`` hung its eight leaves on the net of
``clkbuf_4_7_0``, whose slower edge made the leaves under ``clkbuf_5_14``
about 20 ps later (last line of the table above). In the second version only
buffers with one or two loads are taken out, and the step runs twice, each
time on a new global route::

   Clock: clkbuf_4_0_0_clk_regs taken out, 169 port registers at 360.7 to 370.8 ps against a mean of 344.4 ps
   Clock: clkbuf_4_7_0_clk_regs taken out, 232 port registers at 346.3 to 380.7 ps against a mean of 344.4 ps
   Clock: clk balanced on the global routes, 11 cells delayed and 2 buffers taken out
   Clock: clk, 2118 port registers, insertion 328.0 to 382.5 ps (mean 346.3), 36.2 ps from the mean against an aim of 30 ps
   Clock: clkbuf_4_6_0_clk_regs taken out, 165 port registers at 350.4 to 382.5 ps against a mean of 346.3 ps
   Clock: clk balanced on the global routes, 10 cells delayed and 2 buffers taken out
   Clock: clk, 2118 port registers, insertion 329.0 to 374.0 ps (mean 347.8), 26.2 ps from the mean against an aim of 30 ps
   Timing: setup WNS -74.5 ps, TNS -1736.1 ps at SS, hold WNS 2.1 ps at SS and -15.0 ps at FF, global route estimate before repair
   [ERROR EST-0104] inconsistent parasitics state

The spread came to 26.2 ps on the estimate, with setup before repair at
-74.5 ps (TNS -1736.1 ps) against -51.6 ps (TNS -705.7 ps) without the
step. Both versions then stopped in the first repair with EST-0104. Two
more runs on the same copy narrowed it down: with the delays alone (no
buffer taken out) the first repair stopped in the same way, and with no
change at all the second global route aborted the tool. The repair cannot
follow the step in the same session, so the step is not in the flow, and
nothing after the estimate was run.

What is still open
------------------

The own check ``clock_tree`` misses the plan's 30 ps aim at 37.5 ps (SS) and
32.2 ps (FF), and its row stays in ``signoff/pending``. The balance step
reached the aim on the estimate only here; run R16 then ran it in sessions
of its own, ahead of the global route stage (R16 record).
