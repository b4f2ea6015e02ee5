R18: two-corner balance, SIGNOFF PASS with every own check
==========================================================

R18 ran in a fresh clone of commit 002f887 with an empty build folder, in two
make calls in the same folder:

1. ``make signoff THREADS=7`` at 002f887, 81 minutes. It ran synthesis,
   placement, the clock tree, the two balance passes, global and detailed
   routing and the first round of the routed repair, and stopped in the
   second round: the tool crashed (signal 11) in the setup repair.
2. ``make signoff THREADS=7`` after a fast-forward to commit d6cb82d, 80
   minutes. d6cb82d changes ``flow/eco.tcl`` only, to run the setup repair
   without buffer removal, and adds records. No input of an earlier stage
   changed, so make started at the routed repair (``5_eco.md5 changed``)
   and ran to the end of the own checks.

The first call's logs were kept apart before the second call overwrote them.
Its first repair round and the second call's first round printed the same
figures line for line.

002f887 balances the port registers of ``clk`` at SS and FF (see the R17
record for why and for the trials on R17's tree): in each of the two
passes it measures the delay of a tree buffer that drives one load at each
corner, then delays, one at a time, the tree cells whose port registers all
arrive before the mean at both corners and whose delay lowers the larger of
the two corners' spreads most. The buffers taken out above late subtrees
are as before.

Balance and global route
------------------------

::

   5_0_balance_1 Clock: clk at SS, 2118 port registers, insertion 318.5 to 388.2 ps (mean 349.5), 38.8 ps from the mean against an aim of 30 ps
   5_0_balance_1 Clock: clk at FF, 2118 port registers, insertion 204.0 to 266.0 ps (mean 230.3), 35.8 ps from the mean against an aim of 30 ps
   5_0_balance_1 Clock: a tree buffer with one load takes 19.3 ps at SS and 11.2 ps at FF
   5_0_balance_1 Clock: clk predicted after 11 delays, 29.2 ps from the mean at SS and 30.2 ps at FF
   5_0_balance_1 Clock: clk balanced on the global routes, 11 cells delayed and 2 buffers taken out
   5_0_balance_2 Clock: clk at SS, 2118 port registers, insertion 332.7 to 387.4 ps (mean 359.3), 28.1 ps from the mean against an aim of 30 ps
   5_0_balance_2 Clock: clk at FF, 2118 port registers, insertion 212.2 to 264.4 ps (mean 236.4), 28.0 ps from the mean against an aim of 30 ps
   5_0_balance_2 Clock: a tree buffer with one load takes 24.5 ps at SS and 14.2 ps at FF
   5_0_balance_2 Clock: clk predicted after 27 delays, 20.2 ps from the mean at SS and 21.4 ps at FF
   5_0_balance_2 Clock: clk balanced on the global routes, 27 cells delayed and 5 buffers taken out
   5_1_grt       Clock: clk at SS, 2118 port registers, insertion 339.0 to 380.5 ps (mean 363.2), 24.1 ps from the mean against an aim of 30 ps
   5_1_grt       Clock: clk at FF, 2118 port registers, insertion 224.5 to 262.2 ps (mean 238.8), 23.4 ps from the mean against an aim of 30 ps
   5_1_grt       Timing: setup WNS -54.6 ps, TNS -7131.2 ps at SS, hold WNS -7.0 ps at SS and -12.1 ps at FF, global route estimate before repair
   5_1_grt       Timing: setup WNS 1.3 ps, TNS 0.0 ps at SS, hold WNS 7.9 ps at SS and 2.1 ps at FF, global route estimate

The clock tree stage and both balance passes printed the same lines as the
trial on a copy of R17's tree (R17 record), so the name order of commit
54aff4c repeats the balance. The prediction counts only the delays; the
buffers taken out in the same pass (in pass 2 four of pass 1's delay
buffers, whose port registers had come out late) move the result, and the
next pass or the global route stage shows it. The delays cost setup between
delayed and undelayed registers: the global route stage repaired from TNS
-7131 ps with 911 resized cells, 140 buffers and 425 hold buffers.

Detailed routing and routed repair
----------------------------------

::

   5_2_drt   Routing: detailed route left 0 DRC violations
   5_2_drt   Timing: setup WNS -4.2 ps, TNS -6.0 ps at SS, hold WNS 0.9 ps at SS and -4.6 ps at FF, extracted
   5_2_drt   Clock: clk at SS, 2118 port registers, insertion 328.4 to 362.7 ps (mean 345.4), 17.3 ps from the mean against an aim of 30 ps
   5_2_drt   Clock: clk at FF, 2118 port registers, insertion 214.6 to 254.3 ps (mean 227.5), 26.7 ps from the mean against an aim of 30 ps
   5_3_eco_1 ECO: round 1 starts at setup -4.2 ps, hold -4.6 ps and 0 slew violations
   5_3_eco_1 [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   5_3_eco_1 [INFO RSZ-0032] Inserted 98 hold buffers.
   5_3_eco_1 Routing: detailed route left 0 DRC violations
   5_3_eco_2 ECO: round 2 starts at setup -6.1 ps, hold 3.8 ps and 0 slew violations

First call, round 2::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _072855_/Y
   ...
   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)
   5_3_eco_2 failed after 142 s

Second call, round 2 with ``-skip_buffer_removal``::

   5_3_eco_2 [INFO RSZ-0051] Resized 6 instances: 4 up, 0 up match, 0 down, 2 VT
   5_3_eco_2 [INFO RSZ-0032] Inserted 4 hold buffers.
   5_3_eco_2 Routing: detailed route left 0 DRC violations
   5_3_eco_2 Timing: setup WNS 0.3 ps, TNS 0.0 ps at SS, hold WNS 14.8 ps at SS and 4.1 ps at FF, extracted after repair round 2
   5_3_eco_3 ECO: round 3 has nothing to repair

The same round 2 had been run with d6cb82d on a copy of the first call's
round-1 database before the second call reached it, with the same result.
Every round routed to 0 markers in its first session; no router stop on a
pin occurred in this run. The repair's setup came out 1.9 ps worse after
rerouting than it had left it in round 1 (rerouted nets and 98 hold
buffers), which round 2 mended.

Sign-off
--------

::

   SIGNOFF PASS hebe_rcu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   scan_sim: PASS (exit 0)
   xcheck: PASS (exit 0)
   floorplan: PASS (exit 0)
   clock_tree: PASS (exit 0)
   abstract: PASS (exit 0)
   signoff: PASS, all 6 checks passed

``clock_tree``::

   ok   clk at SS, 2118 port registers, insertion 328.4 to 362.7 ps (mean 345.5), 17.2 ps from the mean against an aim of 30 ps
   ok   clk at FF, 2118 port registers, insertion 214.7 to 254.3 ps (mean 227.6), 26.7 ps from the mean against an aim of 30 ps
   ok   apb_pclk at SS, 83 port registers, insertion 70.9 to 74.0 ps (mean 72.2), 1.8 ps from the mean against an aim of 30 ps
   ok   apb_pclk at FF, 83 port registers, insertion 41.4 to 44.7 ps (mean 42.8), 1.8 ps from the mean against an aim of 30 ps

======================================= ===================== =====================
Figure (sign-off report unless named)   R15                   R18
======================================= ===================== =====================
Setup WNS, ``func``, SS / TT / FF       +2.1 / +127 / +179 ps +2.0 / +125.8 / +180.1 ps
Hold WNS, SS / TT / FF                  +20.1 / +9.5 / +4.1   +13.4 / +6.9 / +4.1 ps
Worst slew, SS / FF (limit 320 ps)      278 / 306 ps          281 / 278 ps
Static drop, VDD / VSS                  1.45 / 1.44%          1.45 / 1.41%
Power, workload at TT                   134.6 mW              134.8 mW
Standard cells routed                   69,515                69,510
Cell area                               8,329 um²             8,341 um²
SLVT share (own ``floorplan``)          1.5%                  1.6%
Port skew of ``clk``, SS / TT / FF      41.3 ps at SS         18.4 / 22.7 / 27.0 ps
Own check ``clock_tree``, SS / FF       37.5 / 32.2 ps        17.2 / 26.7 ps
======================================= ===================== =====================

Sign-off's port skew counts from the mean over all registers of ``clk``
(319.2, 248.1 and 209.0 ps at SS, TT and FF) against its 58.8 ps limit;
the own check counts from the mean over the port registers against the
plan's 30 ps aim.

The worst setup path runs from the read data of
``u_op_store.bank_macros[1].u_record.u_macro`` into
``u_map_table.map[426]_reg`` (+2.0 ps at SS); at TT and FF the worst setup
endpoint is ``ren_ready`` into ``u_rename.decode_group[341]_reg``. The worst
hold path at FF runs from ``u_rename.write_pc[94]_reg`` into the PC register
file ``u_op_store.bank_macros[0].u_pc.u_macro`` (+4.1 ps). Both are in
``r18_worst_paths.txt`` beside this record, as sign-off reported them.
``r18_route.png`` is the routed layout (``build/pnr/final.png``, scaled).
``runs/signoff.csv`` is the one that this run's ``--record`` wrote.

The function checks ran on this database as well: ``bench`` 16 of 16,
``coverage`` 100% of 740 lines and 249 branches, ``mutants`` 27 of 30 (one
more proved equivalent) and 20 of 20, and ``gatesim`` on the synthesized
and the final netlist pass.

Stage times
-----------

On 7 threads: synthesis 1.5 minutes, placement 12.7, the clock tree 4.5,
the two balance passes 3.7, global route 8.9, detailed route 29.9, the
routed repair 20.8, 18.0 and 1.5 (second call, beside other runs), fill,
GDS and abstract 3.1, and the sign-off command about 29 minutes.

Hand-off views and port clocks
------------------------------

``make views check_views check_views_bad THREADS=4`` then built the views
from this database and passed (``views rc=0``), beside the release run.
With the derates unset, the Liberty models in a parent lie within 7.2 ps
of the flat block at SS, 4.6 ps at TT and 3.1 ps at FF (largest at
``scan_out[16]``, tolerance 10 ps); with the SDC's derates on the flat block
only they are up to 40.1, 33.6 and 29.7 ps apart, at ``ren_ready``. The bad
case, ``sq_trap_valid``'s clock-to-output scaled by 1.1, failed as it must
(55.1 ps).

``make port-clocks THREADS=4``, one session per corner with only that
corner's Liberty loaded, gave the table that the integration notes quote:

====== ======== ========= ======== ======== ========= ==============
Corner Clock    Registers Min (ps) Max (ps) Mean (ps) From mean (ps)
====== ======== ========= ======== ======== ========= ==============
SS     apb_pclk 83        70.9     74.0     72.2      1.8
SS     clk      2118      328.4    362.7    345.5     17.2
TT     apb_pclk 83        52.2     55.3     53.5      1.8
TT     clk      2118      254.9    292.3    269.4     22.9
FF     apb_pclk 83        41.4     44.7     42.8      1.8
FF     clk      2118      214.7    254.3    227.6     26.7
====== ======== ========= ======== ======== ========= ==============

Release run
-----------

``signoff run signoff/hebe_rcu.toml --release -j 3 --out
build/signoff_release/hebe_rcu`` then ran in R18's folder (commit d6cb82d,
with the ``runs/signoff.csv`` that the ``--record`` run wrote, which is the
committed one), beside the views and a CI run, and ended in 39 minutes::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hebe_rcu: 30 passed; not applicable: frozen, antenna, levels, faults
