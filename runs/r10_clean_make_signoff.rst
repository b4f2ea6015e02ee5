R10: make signoff from a clean checkout
======================================

A fresh clone of commit e87b50e, with an empty ``build/``, ran
``make signoff THREADS=8`` from start to end: synthesis, floorplan, power grid,
scan swap and stitching, placement, clock tree, global and detailed routing,
fill, GDS, the hand-off abstract, the whole ``signoff run --record`` in both
modes at every corner, and the project's own checks. No stage was run by
hand and no file was copied in. It is the first ``make signoff`` that built
its own database; R08 had run the same checks on stages put together by hand.
The run took 1 hour 40 minutes on a machine that also ran other jobs.

Stages
------

From ``build/pnr/logs/times.txt`` and the make log::

   3_2_global 704 s, 3_4_detail 88 s
   Timing: setup WNS -9.7 ps, TNS -47.5 ps at SS, hold WNS 13.3 ps at SS and 0.5 ps at FF, placement estimate
   4_cts 333 s
   Timing: setup WNS -63.3 ps, TNS -10450.8 ps at SS, hold WNS 6.1 ps at SS and -28.0 ps at FF, global route estimate before repair
   Timing: setup WNS -0.6 ps, TNS -0.9 ps at SS, hold WNS 3.3 ps at SS and -19.9 ps at FF, global route estimate
   5_1_grt 743 s
   Routing: detailed route left 0 DRC violations
   Timing: setup WNS -5.8 ps, TNS -19.6 ps at SS, hold WNS -0.4 ps at SS and -18.3 ps at FF, extracted
   Clock: clk, 2118 port registers, insertion 298.4 to 392.3 ps (mean 341.9), 50.4 ps from the mean against an aim of 30 ps
   5_2_drt 1935 s
   Fill: 239431 filler cells placed
   GDS: wrote build/pnr/final.gds with 136 cells and 0 errors

Every figure equals R08's, so the stages repeat exactly at 8 threads, and the
database that R08 signed was the one that the flow builds.

Verdict
-------

``SIGNOFF OPEN hebe_rcu (not signed off): 25 passed; open: ir, slack,
electrical``. Each open check failed only on items that have a row in
``signoff/pending``, with the same figures as R08:

* ``setup/func/SS: -0.005563 ns``, ``ren_ready`` to
  ``u_rename.skid_group[29]_reg/D``, 5 of 13795 endpoints.
* ``hold/func/FF: -0.018343 ns``, 73 endpoints; TT -10.7 ps on 15, SS
  -0.4 ps on 1; the ``shift`` mode misses on the same paths.
* ``slew/func/SS: 64 pins over``, worst ``place8743/A`` 0.3734 ns against
  0.32 ns; 20 pins at TT, 32 at FF.
* ``drop/VDD: 7.6816 %`` and ``drop/VSS: 7.5169 %`` against 2%.

Passed: lock, size, placement, structure, design, crossings, equiv, grid,
lvs, macros, routing, coverage, parasitics, corners, power (134.48 mW), rtl,
bench (16 of 16), exceptions, constrained, clocks, sdc, gatesim, drc (65 of
324 windows drawn), mutants (three survivors, as in R03) and goals. Not
applicable: frozen, rebuilt, antenna, levels, faults, record. ``--record``
wrote ``runs/signoff.csv`` with the figures that it already held.

The worst setup and hold paths are those shown in the R08 record, with the
same start, end and slack.

Own checks, from ``build/signoff_full/summary.txt``:

========== ====== ==============================================================
Check      Result Detail
========== ====== ==============================================================
signoff    OPEN   As above
scan_sim   PASS   17 chains shift end to end on ``final.odb`` (86 s)
xcheck     PASS   No control output unknown after reset
floorplan  PASS   Floorplan rules hold
clock_tree FAIL   ``clk`` 50.4 ps from the mean at SS and 47.0 ps at FF, aim 30 ps
abstract   PASS   L with the notch free
========== ====== ==============================================================

``make signoff`` therefore ended with ``signoff: FAIL, 4 of 6 checks
passed``, and make stopped on that error. The scan chain list was written by the
placement stage of this run, so the failure of R08's first ``scan_sim`` did
not recur.

.. image:: r10_route.png
   :width: 400
   :alt: Routed hebe_rcu of R10
