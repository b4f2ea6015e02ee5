R20: release 2.1, the SINGLE_COMMIT ECO signed off
====================================================

Date 2026-12-22, on a new machine of the same kind, 15 cores, all OpenROAD
steps at ``THREADS=7``. One clone in a folder of its own under /var/cache,
with three make calls and one release run:

1. A fresh clone of commit 0560569, ``make eco THREADS=7``: release 2.0 from
   the RTL to its routed repair (``build/pnr/5_eco.odb``), 1 h 27 min.
2. After a fast-forward to commit 43657ab, which changes no input of release
   2.0's stages, ``make eco-signoff THREADS=7``: the ECO's reference
   synthesis, edit, routing, routed repair, fill, GDS and abstract, then the
   sign-off command on ``signoff/hebe_rcu_eco.toml`` with ``--record`` and
   the six own checks, 56 min.
3. ``make eco-views THREADS=7``: the ECO's hand-off views, ``check_views``
   and ``check_views_bad``, beside
4. ``signoff run signoff/hebe_rcu_eco.toml --release -j 4 --out
   build/signoff/hebe_rcu_eco_release``, 23 min.

Release 2.0's sign-off was not run again in this folder. A second fresh
clone, R20b, ran ``make signoff THREADS=7`` in one call beside it (see One
make signoff from a fresh clone).

Release 2.0, rebuilt
--------------------

Every stage printed R19's figures to the last digit::

   5_2_drt   Timing: setup WNS -4.2 ps, TNS -6.0 ps at SS, hold WNS 0.9 ps at SS and -4.6 ps at FF, extracted
   5_3_eco_2 Timing: setup WNS 0.3 ps, TNS 0.0 ps at SS, hold WNS 14.8 ps at SS and 4.1 ps at FF, extracted after repair round 2
   5_3_eco_3 ECO: round 3 has nothing to repair

Stage times on this machine: placement 9.8 minutes, the clock tree 4.1,
the balance passes 3.2, global route 8.0, detailed route 26.2, and the
three repair rounds 13.6, 13.1 and 1.1.

The pass-on check of the ECO's repair
-------------------------------------

In R19 round 3 of the ECO's routed repair read round 2's wires at -0.6 ps
on one port path and stopped in its repair with a tool error (RSZ-0074),
while sign-off's ``slack`` found +2.1 ps on the same database. The routed
repair's own test loads SS and FF in one session. OpenSTA keeps one
reference pin for each port delay there, so the flow sets each delay again
for every corner's pick, and each corner is timed against the worse of them
(``flow/stage.tcl``). Sign-off reads one corner and one mode a session.

``eco/check_round.tcl`` times a database in one corner and one mode, with the
mode's own constraints (``func`` with ``scan_en`` held, ``shift``), as
sign-off reads them. The ECO now runs it on round 2's database at SS and FF
in both modes and passes that database on when all four sessions are met;
only otherwise does round 3 repair. Before it went into the flow it was run
by hand on two databases of this build:

================================= ==================== ==================== ==================== ====================
Database                          SS ``func``          SS ``shift``         FF ``func``          FF ``shift``
================================= ==================== ==================== ==================== ====================
``5_route`` (before repair)       setup -4.2, hold     setup +1048.3, hold  setup +183.2, hold   setup +1111.0, hold
                                  -1.7: missed         +8.3: met            -4.6: missed         -0.1: missed
Release 2.0's ``5_3_eco_2``       setup +2.0, hold     setup +1048.3, hold  setup +180.1, hold   setup +1111.0, hold
                                  +13.4: met           +16.5: met           +4.1: met            +4.1: met
================================= ==================== ==================== ==================== ====================

On release 2.0's round 2 the four sessions give sign-off's figures (setup
+1.965 ps at SS and +180.1 ps at FF, hold +13.4 ps at SS and +4.065 ps at
FF, R19), where the flow's two-corner session reads the same wires at
+0.3 ps. On the routed database before repair the check reads missed, as it
must. Slack in ps.

The ECO
-------

::

   5_1_edit       ECO: 97 cells added, 96 of them patch logic
                  ECO: flop clocked from clknet_leaf_98_clk_regs (root clk), 5.0 um from its leaf buffer; HOLD is on clknet_leaf_98_clk_regs
                  ECO: flop stitched into chain 6 ahead of u_apb.exceptions\[0\]_reg, 0.5 um away
                  ECO: 97 cells added, 145 nets changed, 48 of them lose their wires
   5_2_edit_route Routing: detailed route left 0 DRC violations
                  Timing: setup WNS 1.9 ps, TNS 0.0 ps at SS, hold WNS 15.1 ps at SS and -2.2 ps at FF, extracted after repair round 0
   5_3_eco_2      ECO: 3 new or resized cells
                  ECO: 5 nets changed, 2 of them still had wires, which are removed
                  ECO: wires of 202 scan-enable nets removed
                  Timing: setup WNS 1.9 ps, TNS 0.0 ps at SS, hold WNS 15.2 ps at SS and 4.1 ps at FF, extracted after repair round 2
   5_3_eco_check  ECO: check of 5_3_eco_2 at SS in func: setup 2.1 ps, hold 13.4 ps, 0 slew violations, met
                  ECO: check of 5_3_eco_2 at SS in shift: setup 1048.3 ps, hold 16.5 ps, 0 slew violations, met
                  ECO: check of 5_3_eco_2 at FF in func: setup 180.3 ps, hold 4.1 ps, 0 slew violations, met
                  ECO: check of 5_3_eco_2 at FF in shift: setup 1111.0 ps, hold 4.1 ps, 0 slew violations, met
   5_3_eco_3      ECO: round 3 has nothing to repair, with each corner and mode timed alone

The edit, its routing and round 2 did as in R19: 97 cells from the edit and
3 from round 2 (one hold buffer on the new flop's D and two slew buffers).
Stage times: edit 0.5 min, its routing 11.5, round 2 13.1, the check 2.0,
fill and GDS 2.0. The finish stage's own report, in the flow's two-corner
session, reads the finished wires at -0.6 ps on one port path; sign-off
reads +2.1 ps.

Sign-off of the ECO
-------------------

``make eco-signoff`` ended::

   SIGNOFF PASS hebe_rcu: 30 passed; not applicable: antenna, levels, faults, record
   signoff: PASS, all 6 checks passed

and the release run::

   SIGNOFF PASS hebe_rcu: 31 passed; not applicable: antenna, levels, faults

=========================================== ========================= =========================
Figure (sign-off report)                    Release 2.0 (R18, R19)    Release 2.1 (R20)
=========================================== ========================= =========================
Setup WNS, ``func``, SS / TT / FF           +1.965 / +125.8 / +180.1  +2.082 / +128.1 / +180.3
Hold WNS, SS / TT / FF                      +13.4 / +6.9 / +4.065     +13.4 / +8.5 / +4.086
Worst slew at SS, against 320 ps            281 ps                    281.4 ps
Port skew of ``clk``, SS / TT / FF          18.4 / 22.7 / 27.0 ps     18.5 / 22.8 / 27.0 ps
Router markers, DRC, LVS                    0, pass, pass             0, pass, pass
Standard cells placed                       69,510                    69,610
Cells added / removed / moved / resized                               100 / 0 / 0 / 0
Nets rerouted                                                         250 (at most 500)
Static IR drop, VDD / VSS                   1.448% / 1.41%            1.448% / 1.410%
Power on the workload at TT                 134.83 mW                 134.84 mW
Bench, gatesim                              pass, 24 of 24            16 of 16 and 24 of 24,
                                                                      ``single_commit`` included
``single_commit_rate``                                                1.000 (goal at least 1.0)
Commit and rename rate, recovery, squash    4.00, 4.00, 4, 2          4.00, 4.00, 4, 2
Mutants, all / control                      27 of 30 / 20 of 20       27 of 30 / 20 of 20
=========================================== ========================= =========================

``equiv`` proves the routed netlist against the synthesized patched RTL:
510 of 510 outputs, 6,351 of 6,351 registers' next states, clocks and resets,
and 2,000 of 2,000 macro inputs. ``frozen`` finds no change to the ports,
pins, pin order, outline or the placement of release 2.0's cells. The worst
setup path at SS runs from an op-record register file's read data into
``u_map_table.map[426]_reg``, as in release 2.0; at TT and FF it starts at
``ren_ready``. Worst hold at FF: ``u_free_list.entry_bank[1].entries[156]_reg``
to ``entries[151]_reg/SI``. ``r20_worst_paths.txt`` holds the slack items.

Own checks on the ECO's database: ``scan_sim`` shifts all 17 chains end to
end (chain 6, with the new flop, 393 flops); ``xcheck`` finds no unknown
control output after reset on the patched RTL; ``floorplan`` and
``abstract`` hold; ``clock_tree`` puts the ``clk`` port registers 17.3 ps
from the mean at SS and 26.7 ps at FF, against the aim of 30 ps.

The hand-off views of the ECO (``build/eco/views``) pass ``check_views`` at
SS, TT and FF, underated and with the SDC's derates, and ``check_views_bad``
fails as it must. The largest output hold optimism of the models, from the
missing early clock-to-output, is 23.6, 16.9 and 12.8 ps at SS, TT and FF
underated, as in R19.

``r20_eco_route.png`` is the finished database (``final.png``, scaled).
``runs/signoff.csv`` is the ``--record`` of the second call.

One make signoff from a fresh clone
-----------------------------------

R20b is a fresh clone of commit bebde16 in a second folder, with one call of
``make signoff THREADS=7``, from 02:55 to 05:38 (2 h 42 min, beside R20 and
a CI run). While its release 2.0 half was in detailed routing, the clone was
fast-forwarded to 43657ab, which changes the ECO's pass-on check and no
input of release 2.0's stages; the ECO half's make started after that and
read the new files. It ended::

   SIGNOFF PASS hebe_rcu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: PASS, all 6 checks passed
   ...
   SIGNOFF PASS hebe_rcu: 30 passed; not applicable: antenna, levels, faults, record
   signoff: PASS, all 6 checks passed
   signoff: release 2.0 exit 0, ECO exit 0

Release 2.0's figures are R18's to the last digit (setup +1.965 ps at SS,
hold +4.065 ps at FF, 69,510 cells), and every figure of the ECO's sign-off
report equals R20's but the RTL simulation time; its ``--record`` wrote the
same ``runs/signoff.csv``. The ECO's stages took 31.2 minutes from the edit
to the abstract (routing 10.7, round 2 15.2, the check 2.5).

Not run
-------

- The ECO's hand-off views were checked only by ``check_views``; no parent
  design has read them.
- Sign-off holds hold at TT, which neither the routed repair nor the
  pass-on check loads; the repair's hold margin of 4 ps covers it here
  (+8.5 ps).
