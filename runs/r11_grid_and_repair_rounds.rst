R11: denser power grid, repair rounds at global route, routed repair
=====================================================================

R10 left three sign-off misses with known causes: the static drop of the
grid (R09), FF hold misses that the repair at global route did not hold
once the changed nets were routed again, and slews that the extracted wires
raised over Liberty's limit. This run took the same netlist through the flow
again with these changes:

* power grid with M7 and M8 at 5.4 um and M9 at 10.8 um (commit d9430cd);
* clock nets routed on M4 to M7 (eecf3f9);
* at global route, slew repaired with a 20% margin and setup with 10 ps, and
  up to three further rounds of setup and hold repair after the changed nets
  are routed again (0a94a33);
* the routed repair on, with a 4 ps hold margin, and a full detailed route
  from the global routes if the router stops with DRT-1231.

Synthesis and the floorplan are R10's, copied from its build folder; every
later stage ran under make at ``THREADS=7``, beside other jobs.

Placement and clock tree
------------------------

Placement gave R10's figures to the tenth of a picosecond (setup WNS
-48.7 ps, TNS -29,481 ps with ideal clocks), so the grid above M6 does not
change it. The clock tree stage gave R10's figures too: setup -9.7 ps, TNS
-47.5 ps, hold +13.3 ps at SS and +0.5 ps at FF, 3205 hold buffers.

A trial that was not kept: input captures with less than 15 ps of setup
slack were moved onto clock buffers of their own before the tree's repair
(useful skew). It moved 1148 registers onto 84 buffers and the tree stage
ended at setup -28.2 ps, TNS -814.6 ps, against -9.7 ps without it. The
worst path then carried two hold buffers ahead of the delayed capture, since
the inputs' minimum delay is 0 and a later capture clock needs a longer
minimum path. The step was removed.

Global route
------------

From ``build/pnr/logs/5_1_grt.log``::

   Routing: global route overflow 0
   Timing: setup WNS -62.0 ps, TNS -10595.9 ps at SS, hold WNS 13.0 ps at SS and -18.9 ps at FF, global route estimate before repair
   [INFO RSZ-0032] Inserted 435 hold buffers.
   Timing: 0 hold buffers on paths under 10 ps of setup slack, 0 removed
   Timing: repair round 1 starts at setup -7.4 ps and hold -17.7 ps
   [INFO RSZ-0032] Inserted 347 hold buffers.
   Timing: 0 hold buffers on paths under 10 ps of setup slack, 0 removed
   Timing: repair round 2 starts at setup 8.0 ps and hold 2.6 ps
   Timing: setup WNS 8.0 ps, TNS 0.0 ps at SS, hold WNS 14.8 ps at SS and 2.6 ps at FF, global route estimate

With clock nets on M4 and up, FF hold before repair was -18.9 ps on 397
endpoints, against -28.0 ps on 840 in R10, where one leaf stage on M2 took
83 ps at FF. The first hold repair ended at +5.0 ps in its own view, as in
R10, and the estimate after the changed nets were routed again showed
-17.7 ps; the worst path then was a write-address input of a checkpoint
register file, launched from a flop behind the rename write gate. A second
round in the same session left +2.6 ps, which a separate trial on this
database had also shown (+4.1 ps). The step that takes back hold buffers on
setup paths removed none here; in a trial on R10's clock tree database it
removed 28 of 116 such buffers and cut TNS from -131 ps to -76 ps with WNS
unchanged.

The new grid's M7 straps take about a fifth of the layer, and global routing
still ended without overflow.

Detailed route
--------------

::

   Routing: detailed route left 0 DRC violations
   Timing: setup WNS -9.4 ps, TNS -9.5 ps at SS, hold WNS 13.1 ps at SS and -1.4 ps at FF, extracted
   Clock: clk, 2118 port registers, insertion 287.9 to 388.3 ps (mean 335.3), 53.0 ps from the mean against an aim of 30 ps
   5_2_drt 1999 s

Setup lost 17 ps from the global-route estimate. The worst path is again
from ``ren_ready``, now into ``u_map_table.map[37]_reg``; its last stage but
one, ``_085234_`` (NAND2x1), drives 14.8 fF of routed wire at 167 ps slew and
takes 71 ps. Eight pins were over the 320 ps slew limit at SS, worst
329 ps.

Routed repair
-------------

``make eco`` read the routed database with its SPEF and changed 52 cells:
7 slew buffers on 6 nets, 4 resizes and 41 hold buffers for a 4 ps margin.
The router then stopped on a pin whose cell it had not changed::

   [ERROR DRT-1231] Pin u_scoreboard.cause\[543\]_reg/SE does not have access point

A first retry that removed the wires of the 350 nets around that flop
stopped again, on ``u_checkpoint.checkpoint_entry[53].branch_seq[4]_reg/SE``.
The stage was changed to remove every signal wire on the first such stop and
route the whole design again from the global routes. That route ran its
passes and kept 181 markers (99 shorts, 45 end-of-line keep-outs, 19 cut
spacings and others). 57 of the 198 net names in the shorts are the nets of
the seven new slew buffers (``net14779`` to ``net14785``). Since a full route
of the repaired placement fails where the route of the unrepaired one was
clean, the fault lies in the repaired placement, probably in where the slew
buffers went; that was not examined further. The reroute round was stopped,
the stage is off again (``ROUTED_REPAIR=0``), and finish took the routed
database as it came from the router.

Sign-off
--------

``make signoff THREADS=7 ROUTED_REPAIR=0`` on that database, from the commit
of this record's flow (beabc05). Verdict::

   SIGNOFF FAIL hebe_rcu (not signed off): 25 passed; failed: ir; open: slack, electrical

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result
   * - ir
     - Both drops are now under the limit: 1.45% on VDD (10.1 mV) and 1.40% on
       VSS (9.8 mV), against 7.68% and 7.52% in R10. The check failed only
       because the pending row for the drop no longer matched a failure; the
       row is removed.
   * - slack
     - Open. ``setup/func/SS: -0.002301 ns``, ``ren_ready`` to
       ``u_map_table.map[37]_reg/D``, 1 of 13795 endpoints.
       ``hold/func/FF: -0.005062 ns``, ``dec_src1[9]`` to
       ``u_rename.skid_group[401]_reg/D``, 32 endpoints; the ``shift`` mode
       misses on the same. Hold at SS and TT passes, and the scan hops of R10
       no longer miss.
   * - electrical
     - Open. ``slew/func/SS: 8 pins over``, worst ``_067634_/A1`` 0.3292 ns
       against 0.32 ns; TT and FF pass.
   * - clocks
     - Pass, 16 of 16.
   * - drc
     - Pass on 65 of 324 windows. 86,103 markers lie in the 16 rules that
       stock blocks also break and are not judged, against 31,427 in R10;
       the denser grid accounts for the rise, which was not broken down.
   * - others
     - lock, placement, size, structure, design, grid, crossings, equiv, lvs,
       rtl, coverage, macros, power (134.53 mW), parasitics, corners, routing,
       bench (16 of 16), exceptions, constrained, sdc, gatesim (24 of 24),
       mutants (the three survivors of R03) and goals pass.

The FF hold misses are input paths. The minimum input delay is 0 from the
register at the mean arrival, timed with the early derate, while the capture
clock takes the late one. Sign-off picks that register at each corner: the
effective constraints name ``u_rename.skid_group[62]_reg/CLK`` at FF and
``u_scoreboard.cause[166]_reg/CLK`` at SS. The flow reads the constraints
once for both corners, and its last FF figure was -1.4 ps on a
register-to-register path, so it did not see these input misses. The worst
such path, from ``timing/func/FF/hold.rpt``::

   0.0000    0.1847   input external delay
   0.0014    0.1861 v dec_src1[9] (in)
   0.0165    0.2026 v input9970/Y (BUFx2_ASAP7_75t_L)
   0.0251    0.2276 v _074691_/Y (AO21x1_ASAP7_75t_L)
             0.2276   data arrival time
   0.0009    0.2175 ^ u_rename.skid_group[401]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.0100    0.2275   clock uncertainty
   0.0052    0.2327   library hold time
            -0.0051   slack (VIOLATED)

The worst setup path, from ``timing/func/SS/setup.rpt``, ends as in the
flow's report above: ``_085234_`` (NAND2x1) at 167 ps slew into
``_085236_`` (AOI21x1) and ``u_map_table.map[37]_reg/D``.

With the pending rows brought to these figures and the drop's row removed,
``signoff run --only ir,slack,electrical`` on the same database gave ``PASS
ir 2 of 2``, and slack and electrical ``OPEN`` on their rows only.

Own checks, from ``build/signoff_full/summary.txt``:

========== ====== ==============================================================
Check      Result Detail
========== ====== ==============================================================
scan_sim   PASS   17 chains shift end to end on ``final.odb``
xcheck     PASS   No control output unknown after reset
floorplan  PASS   Utilization 0.590 over the L, SLVT 2.3% (1605 of 69,324 cells)
clock_tree FAIL   ``clk`` 53.0 ps from the mean at SS and 50.9 ps at FF, aim 30 ps
abstract   PASS   L with the notch free
========== ====== ==============================================================

``route_changed_nets`` and ``destroy_wires_near`` in ``flow/stage.tcl`` are
no longer called; they stay so that the file, which the stages from the
clock tree on take as an input, is the one that built R11.

Next steps: a routed repair of the hold and slew misses alone, placed away
from the register-file channels; the setup endpoint needs one cell upsized
on the routed database; and the flow should time each corner with the
reference register that sign-off picks for it.

.. image:: r11_route.png
   :width: 400
   :alt: Routed hebe_rcu of R11
