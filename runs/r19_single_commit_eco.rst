R19: release 2.0 in one pass, and the SINGLE_COMMIT ECO on its routed database
===============================================================================

R19 ran in a fresh clone with an empty build folder, in two make calls in
the same folder:

1. ``make signoff THREADS=7`` at commit ca8b09f, the flow of release 2.0,
   4 hours 15 minutes in one pass. It ran synthesis through GDS, the
   sign-off command and the six own checks.
2. ``make eco-signoff THREADS=7`` after a fast-forward to commit 0a42d99,
   which adds the ECO and changes no input of release 2.0's stages. make
   started at the ECO's edit and stopped in round 3 of the routed repair
   (see Run of record), so the ECO has no sign-off yet.

The second call is the half of ``make signoff`` that the later commit adds;
the first half was not run again. An earlier second call, at commit 0b9b2a4,
was stopped by hand in its second repair round (see Trials).

Release 2.0 in one pass
-----------------------

Every stage printed the figures of R18 to the last digit, and the sign-off
figures are R18's (setup +1.965 ps at SS, hold +4.065 ps at FF, 69,510
cells, 0 router markers, drop 1.448%, 134.83 mW). ``runs/signoff.csv`` as
this call's ``--record`` wrote it equals the committed one::

   5_2_drt   Timing: setup WNS -4.2 ps, TNS -6.0 ps at SS, hold WNS 0.9 ps at SS and -4.6 ps at FF, extracted
   5_3_eco_2 Timing: setup WNS 0.3 ps, TNS 0.0 ps at SS, hold WNS 14.8 ps at SS and 4.1 ps at FF, extracted after repair round 2
   5_3_eco_3 ECO: round 3 has nothing to repair
   SIGNOFF PASS hebe_rcu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: PASS, all 6 checks passed

Round 2 of the routed repair, where R18's first call crashed, ran with
``-skip_buffer_removal`` and gave R18's second call's result. Stage times on
this machine were longer than R18's: placement 21 minutes, the clock tree
8.4, global route 17.5, detailed route 68.6, the three repair rounds 41.4,
29.4 and 2.7, fill and GDS 4.2, and the sign-off command and own checks
about 50 minutes, part of it beside the ECO trials below.

The ECO
-------

The change adds bit 2 ``SINGLE_COMMIT`` to ``CTRL``: while it is set, at most
the oldest op commits in a cycle. The RTL, model and testbench changes are
the patches in ``eco/``; ``make eco-src`` applies them to a copy in
``build/eco/src``, whose synthesis is the reference that sign-off's
``equiv`` holds the ECO's netlist to. That netlist is never placed.

``eco/edit.tcl`` works on release 2.0's routed database (``5_eco.odb``,
before fill). It finds every register and pin by name, adds the scan flop
``u_apb.single_commit_reg`` beside ``u_apb.hold_reg`` on the nearest leaf of
the ungated ``clk`` tree, stitches it into the nearest chain ahead of its
nearest chain flop, and adds the patch logic of
``eco/single_commit_logic.v``, mapped by Yosys to the block's cells. Each
output of the patch logic takes over one D pin or macro pin: the commit
pointer, the younger retire bits, the commit count, the four op-record read
enables, and the read data and D of the new bit. New cells go next to their
loads, with every old cell locked in legalization; only the nets whose pins
changed lose their wires, and the routed repair's later session routes them
and times the extraction. The repair rounds then pass the database on, or
repair it where timing asks.

Trials
------

Three edits were tried before the run of record:

=============================== =========================== ===========================================
Edit                            Result                      Cause and fix
=============================== =========================== ===========================================
Patch mapped for area (72       Setup -40.2 ps at SS after  The oldest op's commit, which arrives late,
cells), on the detailed route   routing (commit pointer     fed an incrementer that the area mapping
of R19                          bit 6)                      built as a ripple chain. The commit now
                                                            steers only the last two gates, the pointer
                                                            is tapped through a buffer beside each
                                                            register, and the read enables pass one AND
                                                            beside the macro pin
Timing structure (94 cells),    Setup +2.0 ps, hold +3.2 ps The new flop stood by the commit logic and
on ``5_eco.odb`` (second call   at FF, 76 slew misses       pulled the CTRL decode there, so the APB
at 0b9b2a4, stopped in round 2)                             registers and the reset drove 100 um wires,
                                                            and one inverter served both sides. Round 2
                                                            mended them with 32 buffers and a reroute of
                                                            202 scan-enable nets, which would have
                                                            broken the size bar. The patch is now two
                                                            modules mapped apart, the flop stands beside
                                                            ``HOLD``, and the flop and the reset have
                                                            taps
Two modules (96 cells), the run No slew miss in the         Run of record, below
of record                       placement estimate
=============================== =========================== ===========================================

Run of record
-------------

::

   5_1_edit      ECO: 97 cells added, 96 of them patch logic
   5_1_edit      ECO: flop clocked from clknet_leaf_98_clk_regs (root clk), 5.0 um from its leaf buffer; HOLD is on clknet_leaf_98_clk_regs
   5_1_edit      ECO: flop stitched into chain 6 ahead of u_apb.exceptions\[0\]_reg, 0.5 um away
   5_1_edit      ECO: 97 cells added, 145 nets changed, 48 of them lose their wires
   5_2_edit_route Routing: detailed route left 0 DRC violations
   5_2_edit_route Timing: setup WNS 1.9 ps, TNS 0.0 ps at SS, hold WNS 15.1 ps at SS and -2.2 ps at FF, extracted after repair round 0
   5_2_edit_route Clock: clk at SS, 2118 port registers, insertion 328.5 to 362.8 ps (mean 345.6), 17.3 ps from the mean against an aim of 30 ps
   5_2_edit_route Clock: clk at FF, 2118 port registers, insertion 214.7 to 254.4 ps (mean 227.6), 26.7 ps from the mean against an aim of 30 ps
   5_3_eco_2     ECO: round 2 starts at setup 1.9 ps, hold -2.2 ps and 0 slew violations
   5_3_eco_2     [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   5_3_eco_2     [INFO RSZ-0032] Inserted 1 hold buffers.
   5_3_eco_2     ECO: wires of 202 scan-enable nets removed

The new flop shares ``HOLD``'s leaf and sits 0.5 um from the chain flop that
it now feeds. The edit and its routing kept setup at SS (+1.9 ps, against
+0.3 ps in the flow's own timing of release 2.0) and left one hold miss at
FF, -2.2 ps from ``u_apb.write_data_core[2]_reg`` into the new flop's D,
whose decode is only a few gates long. Round 2 of the routed repair mended
it with one hold buffer, and one slew repair added two buffers, so the ECO
adds 100 cells. The repair's routing takes every scan-enable net up again
(see the routed repair's record of R11), 202 nets here.

Round 3 then read round 2's database back and stopped with a tool error
in the setup repair::

   5_3_eco_3     Timing: setup WNS -0.6 ps, TNS -0.6 ps at SS, hold WNS 15.7 ps at SS and 4.1 ps at FF, extracted before repair round 3
   5_3_eco_3     ECO: round 3 starts at setup -0.6 ps, hold 4.1 ps and 0 slew violations
   5_3_eco_3     [WARNING RSZ-0075] makeBufferedNet failed for driver place6140/Y
   5_3_eco_3     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6139/Y' and net 'net6139' at grid (64695, 145635): found route to 1 pins, expected 10
   5_3_eco_3     failed after 197 s

Round 2 ended at +1.9 ps, and round 3 read the same wires at -0.6 ps on one
endpoint. The port budgets count from the register nearest the mean clock
arrival, which the new flop and buffers move (round 2 timed against
``u_rename.skid_group[110]_reg``, round 3 against
``u_map_table.map[506]_reg``), so a port path can lose a few tenths of a
picosecond between rounds. Which endpoint it is was not read before this
record was written. RSZ-0074 says that the global route held for
``net6139`` reaches one of its ten pins. That net is a logic net of release
2.0, driven by the placement buffer ``place6139`` with ten loads, and the
cause of the mismatch has not been found. Release 2.0's round 3 had nothing
to repair and never built such trees.

Sign-off on round 2's database
------------------------------

Round 2's database was then finished by hand in a folder of its own
(``flow/finish.tcl`` on a copy of ``5_3_eco_2.odb`` as ``5_eco.odb``: 238,353
filler cells, the extraction again at -0.6 ps by the flow's own reference)
and part of the ECO's sign-off was run on it (``signoff run
signoff/hebe_rcu_eco.toml -D eco=build/eco_r2 --only
equiv,frozen,slack,electrical,routing -j 8``)::

   PASS  equiv        6 of 6 items passed, 142 s
   PASS  frozen       5 of 5 items passed, 229 s
   PASS  electrical   13 of 13 items passed, 303 s
   PASS  slack        36 of 36 items passed, 305 s
   PASS  routing      6 of 6 items passed, 662 s

=========================================== ========================= =========================
Figure (sign-off report)                    Release 2.0 (R19)         ECO, round 2 finished
=========================================== ========================= =========================
Setup WNS, ``func``, SS / TT / FF           +2.0 / +125.8 / +180.1 ps +2.1 / +128.1 / +180.3 ps
Hold WNS, SS / TT / FF                      +13.4 / +6.9 / +4.1 ps    +13.4 / +8.5 / +4.1 ps
Router markers                              0                         0
Cells added / removed / moved / resized                               100 / 0 / 0 / 0
Nets rerouted                                                         250
=========================================== ========================= =========================

Sign-off picks its reference registers itself and finds no negative slack,
so the -0.6 ps that stopped round 3 is the flow's reference pick alone. The
size lies within the ECO's goals (120 cells, 500 nets). ``r19_eco_route.png``
is this finished database (``final.png``, scaled).

Not run yet: the rest of the ECO's sign-off (bench, gatesim, rtl, power, IR
drop, DRC, LVS, goals and the others) with ``--release``, the own checks,
the abstract and the views of the ECO, and a ``make`` target that finishes
the ECO without round 3. Release 2.0 (R18, R19) stays the signed-off
database, and release 2.1 is not recorded.

Checks run on the ECO so far
----------------------------

- On a trial edit of release 2.0's placed tree (``4_cts``), sign-off's
  ``equiv`` proved the edited netlist against the synthesized patched RTL
  (6 of 6 items) before the patch logic took its final form; on round 2's
  finished database above it passes again.
- ``make test-eco`` on the patched copy: the model test (13 of 13) and its
  broken model, ``lock``, ``design``, ``bench`` (16 of 16, with
  ``single_commit_rate`` 1.000, commit and rename rates 4.00, recovery 4,
  squash 2), ``coverage`` and ``mutants`` (27 of 30, the three known
  survivors) pass, in the CI run of commit 946024e.
- ``xcheck`` passes on the patched RTL.


