R16: port registers balanced on the global routes
=================================================

R16 is ``make signoff THREADS=7`` from a fresh clone of commit f99b0a4 (on
the branch ``balance``) with an empty build folder. f99b0a4 adds the port-register balance
of ``flow/balance.tcl`` ahead of the global route stage: two passes, each a
session of its own that routes globally, measures the port registers of
``clk`` on that estimate, delays each tree cell whose port registers all
arrive over 15 ps before the mean with a buffer ahead of its clock input,
and takes out each buffer of one or two tree loads whose port registers all
arrive after the mean (see the R15 record for the cause and the trials that
led to it). The same flow, merged with main, passed ``.ci/run`` from a
clean clone in 25 minutes.

Balance
-------

::

   5_0_balance_1 Clock: clk, 2118 port registers, insertion 313.5 to 380.7 ps (mean 344.4), 36.3 ps from the mean against an aim of 30 ps
   5_0_balance_1 Clock: clkbuf_4_7_0_clk_regs taken out, 232 port registers at 346.3 to 380.7 ps against a mean of 344.4 ps
   5_0_balance_1 Clock: clkbuf_4_0_0_clk_regs taken out, 169 port registers at 360.7 to 370.8 ps against a mean of 344.4 ps
   5_0_balance_1 Clock: clk balanced on the global routes, 11 cells delayed and 2 buffers taken out
   5_0_balance_2 Clock: clk, 2118 port registers, insertion 330.6 to 380.6 ps (mean 348.7), 31.8 ps from the mean against an aim of 30 ps
   5_0_balance_2 Clock: clkbuf_4_6_0_clk_regs taken out, 165 port registers at 354.4 to 380.6 ps against a mean of 348.7 ps
   5_0_balance_2 Clock: clkbalance_1_7 taken out, 19 port registers at 349.0 to 350.3 ps against a mean of 348.7 ps
   5_0_balance_2 Clock: clk balanced on the global routes, 10 cells delayed and 2 buffers taken out
   5_1_grt       Clock: clk, 2118 port registers, insertion 331.6 to 374.3 ps (mean 349.2), 25.2 ps from the mean against an aim of 30 ps
   5_1_grt       Timing: setup WNS -68.6 ps, TNS -2301.5 ps at SS, hold WNS 4.7 ps at SS and -11.3 ps at FF, global route estimate before repair
   5_1_grt       Timing: setup WNS 1.9 ps, TNS 0.0 ps at SS, hold WNS 17.3 ps at SS and 0.6 ps at FF, global route estimate

Pass 1 took out the two-load buffers above the north leaves
(``clkbuf_4_7_0``) and the south-west corner (``clkbuf_4_0_0``), and pass 2
the one above ``clkbuf_5_12`` and ``clkbuf_5_13`` (``clkbuf_4_6_0``), whose
registers the first pass had made the latest. The early subtrees, among them
``clkbuf_4_10_0``, ``clkbuf_4_9_0`` and ``clkbuf_5_8__f`` near the root
buffer, got a BUFx12f each. Pass 2 also took out one buffer that pass 1 had
put in, whose registers had come out after the mean. The delays cost setup
on the paths between delayed and undelayed registers: before repair the
global route stage read setup at -68.6 ps and TNS at -2301.5 ps, against
-51.6 ps and -705.7 ps in R15, and its repair put in 678 hold buffers in
one round (R15: 467 and 180 in two) and ended at setup +1.9 ps.

Pass 1 listed its buffers in another order than the trial on R15's copy did,
and so named the buffer that pass 2 took out ``clkbalance_1_7`` where the
trial had ``clkbalance_1_6``: the order follows the port registers, which
come from a sort of cell handles. The figures were the same to the last
digit, but a run may not repeat the names exactly.

Detailed routing
----------------

::

   5_2_drt Routing: detailed route left 0 DRC violations
   5_2_drt Timing: setup WNS -20.7 ps, TNS -288.0 ps at SS, hold WNS 10.8 ps at SS and -2.6 ps at FF, extracted
   5_2_drt Clock: clk, 2118 port registers, insertion 310.2 to 358.7 ps (mean 330.8), 28.0 ps from the mean against an aim of 30 ps

On the extracted routed database the port registers of ``clk`` lie within
28.0 ps of their mean at SS, inside the plan's 30 ps aim for the first time
(R15: 37.4 ps at this point). The global-route estimate had read 25.2 ps.
Setup after routing is better than in R15 (-20.7 ps against -35.3 ps).

Routed repair, round 1
----------------------

::

   5_3_eco_1 ECO: round 1 starts at setup -20.7 ps, hold -2.6 ps and 0 slew violations
   5_3_eco_1 [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   5_3_eco_1 [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
   5_3_eco_1 [INFO RSZ-0032] Inserted 56 hold buffers.
   5_3_eco_1 ECO: 65 new or resized cells
   5_3_eco_1 Routing: attempt 1 stopped at u_free_list.entry_bank\[3\].entries\[208\]_reg/SI without an access point, the wires of 227 nets around it removed
   5_3_eco_1 Routing: detailed route left 165 DRC violations
   5_3_eco_1 Routing: round 1 reroutes 12887 nets near 165 markers

The router stopped with DRT-1231 once, now on the SI pin of a kept scan
flop, and the stage's retry removed the wires of the 227 nets around it. The
second attempt ended with 165 markers (107 rechecks, 26 metal spacing, 20
end-of-line keep-outs, 6 shorts and 6 others), most of them between the
rerouted scan-enable nets and the supply rails on M2 and M3, and the stage
then rerouted the 12,887 nets near them.

Stopped
-------

::

   5_3_eco_1 Routing: round 1 left 165 DRC violations
   5_3_eco_1 Routing: round 2 reroutes 12887 nets near 165 markers

The first reroute of the 12,887 nets near the markers left the same 165
markers, so the repair was not converging, and the run was stopped in the
second reroute, about 70 minutes into the routed repair. R16 therefore has no
final database, no sign-off and no own-check figure, and the spread at FF was
not measured. The balance step stays on the branch ``balance`` (commit
f99b0a4) and is not in the flow of main.

What the run shows: on the extracted routes the spread meets the aim
(28.0 ps at SS), and setup after routing is 14.6 ps better than in R15. What
it has not shown is a routed repair that ends with 0 markers on this tree.
The markers sit mostly between the rerouted scan-enable nets and the supply
rails, and the router stop was on an SI pin, which the repair's SE-net rule
does not cover; that is where the next attempt starts.

Afterwards: the routed repair of commit e465a59 on R16's routed database
-----------------------------------------------------------------------

R16's ``5_route.odb`` and ``5_route.spef`` were copied to a folder of their
own and the three repair rounds were run on them with the flow files of
commit e465a59 at 8 threads. No earlier stage was run again, so this is a
trial of the repair stage, not a run of the flow.

First, two detailed routes of the database that round 1 had written before
routing (``5_3_eco_1_placed.odb``), each in a new session at 7 threads:

- routed as it was, the router stopped with the same DRT-1231 at
  ``u_free_list.entry_bank[3].entries[208]_reg/SI``, in the third pass, as
  in R16. No new or resized cell stands within 8 um of that flop;
- with the wires of the 227 nets around that flop removed first, as R16's
  retry had done, it ended with 0 markers (3,987, 360, 161, 6 and 0 after
  its passes).

R16's second attempt had run in the session of the stopped one and ended
with 165 markers, the count that the stopped run had shown when it stopped,
which no later pass changed. Commit e465a59 therefore writes the database
and ends the session with status 3 after a DRT-1231, and make routes it
again in a new session (up to three). With it:

::

   5_3_eco_1 ECO: round 1, session 1
   5_3_eco_1 ECO: round 1 starts at setup -20.7 ps, hold -2.6 ps and 0 slew violations
   5_3_eco_1 [ERROR DRT-1231] Pin u_free_list.entry_bank\[3\].entries\[208\]_reg/SI does not have access point
   5_3_eco_1 ECO: round 1, session 2
   5_3_eco_1 Routing: detailed route left 0 DRC violations
   5_3_eco_1 Timing: setup WNS 2.9 ps, TNS 0.0 ps at SS, hold WNS 15.0 ps at SS and 4.0 ps at FF, extracted after repair round 1
   5_3_eco_1 Clock: clk, 2118 port registers, insertion 310.2 to 358.7 ps (mean 330.8), 27.9 ps from the mean against an aim of 30 ps
   5_3_eco_2 ECO: round 2 has nothing to repair
   5_3_eco_3 ECO: round 3 has nothing to repair

Round 1 took 35 minutes with both sessions. The project's clock tree check
(``scripts/check_clock_tree.tcl``) on the repaired database and its SPEF
then gave:

::

   ok   clk at SS, 2118 port registers, insertion 310.2 to 358.7 ps (mean 330.8), 27.9 ps from the mean against an aim of 30 ps
   FAIL clk at FF, 2118 port registers, insertion 194.9 to 250.4 ps (mean 217.2), 33.3 ps from the mean against an aim of 30 ps

The balance had looked at SS only. The latest port registers at both
corners are those on the north leaves of ``clkbuf_5_14`` and
``clkbuf_5_15``, 25 to 28 ps after the mean at SS but 31 to 33 ps at FF,
since the wires from those branch buffers to their leaves weigh more
against the faster cells; the earliest are a few gated registers, 21 to
22 ps before the mean at FF. At FF the mean lay 5.5 ps before the middle
of the range. R17 and R18 take this up.
