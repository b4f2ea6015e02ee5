R17: the balance on main, the routed repair in new sessions, FF spread
======================================================================

R17 ran in a fresh clone with an empty build folder, in two make calls:

1. ``make route THREADS=7`` at commit 54aff4c, which merges the balance
   step of R16 into the flow and takes port registers and tree branches in
   the order of their names, so that the balance names its cells the same
   way in every run (R16 record). 74 minutes, synthesis to detailed route.
2. ``make signoff THREADS=7`` after a fast-forward to commit e465a59. That
   commit changes only ``flow/eco.tcl`` and the routed repair's recipe in
   ``flow/backend.mk``: after a DRT-1231 the repair writes its database and
   routes it again in a new session (see the R16 record). The stage stamps
   of every earlier stage were unchanged, so make started at the routed
   repair. 52 minutes to the end of the own checks.

Balance and routing
-------------------

::

   5_0_balance_1 Clock: clk, 2118 port registers, insertion 318.4 to 388.2 ps (mean 349.5), 38.8 ps from the mean against an aim of 30 ps
   5_0_balance_1 Clock: clk balanced on the global routes, 15 cells delayed and 2 buffers taken out
   5_0_balance_2 Clock: clk, 2118 port registers, insertion 325.3 to 384.1 ps (mean 346.0), 38.0 ps from the mean against an aim of 30 ps
   5_0_balance_2 Clock: clk balanced on the global routes, 10 cells delayed and 6 buffers taken out
   5_1_grt       Clock: clk, 2118 port registers, insertion 334.4 to 379.3 ps (mean 352.9), 26.5 ps from the mean against an aim of 30 ps
   5_1_grt       Timing: setup WNS 9.3 ps, TNS 0.0 ps at SS, hold WNS 14.3 ps at SS and 4.9 ps at FF, global route estimate
   5_2_drt       Routing: detailed route left 0 DRC violations
   5_2_drt       Timing: setup WNS -22.4 ps, TNS -631.9 ps at SS, hold WNS 12.5 ps at SS and 1.0 ps at FF, extracted
   5_2_drt       Clock: clk, 2118 port registers, insertion 311.2 to 358.0 ps (mean 329.6), 28.4 ps from the mean against an aim of 30 ps

The placed database was the same as R16's, byte for byte. The clock tree
stage differed in one leaf: ``clkbuf_leaf_68`` moved to ``clkbuf_5_12__f``
where R16 had moved it to ``clkbuf_5_13__f``, both 20.7 um away, since the
tie now goes to the first name. The balance then acted differently: 15 and
10 delays where R16 had 11 and 10. The stage reports gave the spread at SS
only.

Routed repair
-------------

::

   5_3_eco_1 ECO: round 1, session 1
   5_3_eco_1 ECO: round 1 starts at setup -22.4 ps, hold 1.0 ps and 0 slew violations
   5_3_eco_1 [INFO RSZ-0051] Resized 31 instances: 9 up, 0 up match, 0 down, 22 VT
   5_3_eco_1 [INFO RSZ-0032] Inserted 36 hold buffers.
   5_3_eco_1 ECO: 66 new or resized cells
   5_3_eco_1 Routing: detailed route left 0 DRC violations
   5_3_eco_2 ECO: round 2 starts at setup 1.6 ps, hold 3.3 ps and 0 slew violations
   5_3_eco_2 ECO: round 2 has nothing to repair
   5_3_eco_3 ECO: round 3 has nothing to repair

Round 1 routed to 0 markers in its first session (21 minutes); the router
did not stop on a pin, so the new-session path was not taken here.

Sign-off
--------

::

   SIGNOFF PASS hebe_rcu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ok   clk at SS, 2118 port registers, insertion 311.2 to 357.8 ps (mean 329.5), 28.3 ps from the mean against an aim of 30 ps
   FAIL clk at FF, 2118 port registers, insertion 196.4 to 250.9 ps (mean 216.9), 34.1 ps from the mean against an aim of 30 ps
   signoff: FAIL, 5 of 6 checks passed

From the sign-off report: setup +6.8 ps at SS, +134.3 ps at TT and
+192.9 ps at FF; hold +5.4, +7.0 and +3.3 ps; worst slew 286 ps against
320 ps; static drop 1.45% on VDD and 1.40% on VSS; power 134.6 mW; 69,306
standard cells; port skew 35.8 ps. ``scan_sim``, ``xcheck``, ``floorplan``
and ``abstract`` passed. ``clock_tree`` failed at FF, as in the R16 trial:
the balance had met the aim at SS and missed it at FF.

Trials on R17's clock tree
--------------------------

R17's ``4_cts.odb`` was copied to folders of its own, and the two balance
passes and the global route stage were run on it with other rules, at 4 or
7 threads, with the stage reports giving the spread at both corners (the
first two trials stopped before the repair's end):

.. list-table::
   :header-rows: 1

   * - Rule for a delay
     - Global route, SS
     - Global route, FF
   * - R17's: all port registers 15 ps before the mean at SS
     - 26.5 ps
     - 32.1 ps
   * - All port registers 15 ps before the middle of the range at both corners
     - 23.0 ps
     - 30.6 ps
   * - Delays taken one at a time where they lower the larger corner's spread most (commit 002f887)
     - 24.1 ps
     - 23.4 ps

With the middle as reference, SS came to within 0.3 ps of centred but FF
stayed 7.3 ps off, since a buffer adds 19 ps at SS and 11 ps at FF while
the late tail is wire. The third rule measures a tree buffer's delay at
each corner (19.3 ps at SS and 11.2 ps at FF in pass 1) and predicts the
spread at both corners for each candidate: pass 1 delayed 11 cells, among
them whole branches (``clkbuf_2_2_0`` with 279 port registers), and took
out ``clkbuf_4_0_0`` and ``clkbuf_4_7_0``; pass 2 delayed 27 and took out
5, four of them pass 1's delay buffers whose registers had come out late.
The global route stage then repaired from setup -54.6 ps (TNS -7131 ps)
and hold -12.1 ps at FF, with 425 hold buffers, to setup +1.3 ps and FF
hold +2.1 ps. That rule went into the flow (commit 002f887) and R18 runs it
from a fresh clone.
