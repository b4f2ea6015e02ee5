Hebe-RCU runs
=============

Every run that decided something has a record in this folder, failed runs
included. Timing is at SS (0.63 V, 100 C) with 5% OCV, 35 ps setup and 10 ps
hold uncertainty, and with ideal clocks until a clock tree is built. WNS,
TNS and hold are the worst setup slack, the total negative setup slack and
the worst hold slack of the ``func`` mode, in ps. A figure that rests on the
typical-only SRAM Liberty is an estimate. "n/a" marks a stage that the run
did not reach, and "not kept" a figure that was measured but has no log.

.. list-table::
   :header-rows: 1
   :widths: 5 9 12 11 7 7 6 6 5 10 12 14

   * - Run
     - Date
     - Commit or state
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
     - Outcome
   * - `R01 <r01_first_synthesis.rst>`_
     - 2026-12-19
     - First RTL draft, before e91357a
     - Synthesis
     - not kept
     - not kept
     - not kept
     - n/a
     - n/a
     - 78,535
     - not kept
     - Too large. Free list banked, walk moved onto the rename write ports
   * - `R02 <r02_synthesis.rst>`_
     - 2026-12-20
     - a896144
     - Synthesis and netlist timing
     - +171.9
     - 0
     - -17.0
     - n/a
     - n/a
     - 64,249
     - 7,216 um² cells, 2,690 um² macros
     - Netlist adopted for placement
   * - `R03 <r03_function_signoff.rst>`_
     - 2026-12-20
     - 82a31b8, then the testbench of 5868774
     - Sign-off on RTL (lock, design, bench, coverage, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Bench 15 of 15, mutants 27 of 30 and 20 of 20 after new tests
   * - `R04 <r04_first_placement.rst>`_
     - 2026-12-20
     - Flow before afdc0c9, netlist without the ``apb_presetn`` register
     - Placement
     - -2,879.1
     - not kept
     - not kept
     - n/a
     - n/a
     - not kept
     - not kept
     - Failed on ``apb_presetn`` and ``scan_en`` paths
   * - `R05 <r05_placement.rst>`_
     - 2026-12-20
     - afdc0c9
     - Placement, early sign-off
     - -48.7
     - -29,481
     - +8.5
     - n/a
     - n/a
     - 64,135 and 4,982 taps
     - 56.1% of the 18,921 um² L
     - Inside the placement bound of -59 ps, early sign-off passes
   * - `R06 <r06_clock_tree_and_global_route.rst>`_
     - 2026-12-20
     - 515f875 on the R05 database
     - Clock tree, global route; detailed route started
     - -4.9
     - -10.5
     - -25.0 at FF
     - 0
     - not finished
     - 64,135 and 4,982 taps, plus 5,181 hold buffers
     - 11,213 um² design area
     - FF hold misses at the register-file inputs; port-register skew 81 ps
   * - `R07 <r07_first_route_and_signoff.rst>`_
     - 2026-12-20
     - 304ae14 on the R06 database
     - Detailed route, fill, GDS, full sign-off run
     - -3.5
     - -10.3
     - -12.8 at FF
     - 0
     - 1
     - 70,366 placed
     - 8,377 um² cells, 39.0% of the box
     - SIGNOFF FAIL: routing, slack, clocks, electrical, ir, record
   * - `R08 <r08_signoff.rst>`_
     - 2026-12-20
     - 3211af9 to 0df75ad on the R05 database
     - Clock tree to GDS, ``make signoff``
     - -5.6
     - -18.6
     - -18.3 at FF
     - 0
     - 0
     - 69,461 placed
     - 8,319 um² cells, 38.8% of the box
     - SIGNOFF FAIL: slack, electrical; ir open. Routed repair left 163 markers
   * - `R09 <r09_ir_drop_study.rst>`_
     - 2026-12-20
     - Copies of the R05 database
     - Power-grid study
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - M7 and M8 at 5.4 um estimated at 1.4% drop, against 7.7%
   * - `R10 <r10_clean_make_signoff.rst>`_
     - 2026-12-20
     - e87b50e, clean checkout
     - ``make signoff`` from an empty build folder
     - -5.6
     - -18.6
     - -18.3 at FF
     - 0
     - 0
     - 69,461 placed
     - 8,319 um² cells, 38.8% of the box
     - SIGNOFF OPEN: slack, electrical and ir on their pending rows; clock_tree aim missed. Figures equal R08's
   * - `R11 <r11_grid_and_repair_rounds.rst>`_
     - 2026-12-20
     - d9430cd to beabc05 on R10's netlist
     - Power grid to GDS, ``make signoff`` (routed repair tried, then off)
     - -2.3
     - -2.3
     - -5.1 at FF
     - 0
     - 0
     - 69,324 placed
     - 8,325 um² cells
     - SIGNOFF FAIL: ir passes (1.45%) under a stale pending row, now removed; slack and electrical open. Routed repair left 181 markers
   * - `R12 <r12_function_handoff.rst>`_
     - 2026-12-20
     - f3b1f49 to 04c0d98, RTL and bench of 82a31b8
     - Function sign-off, gatesim on R11's netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 71,502 by unit, 64,233 flat
     - 7,952.5 um² by unit
     - mutants 27 of 30 and 20 of 20, coverage 100%, recovery 4 and squash 2 cycles, 4.00 commit and rename on RTL and netlists
   * - `R13 <r13_signoff_view_and_routed_repair.rst>`_
     - 2026-12-20
     - Clean clone of 81d51e5 to detailed route; routed repair at a2a5de3; sign-off at 1b745b3
     - ``make signoff``, release run
     - +1.6
     - 0.0
     - +4.0 at FF
     - 0
     - 0
     - 69,428 routed
     - 8,322 um² cells
     - SIGNOFF PASS; own check clock_tree misses its 30 ps aim at 50.1 ps
   * - `R14 <r14_clock_gate_balance.rst>`_
     - 2026-12-20
     - Clean clone of a2a5de3
     - Routed repair, stopped in round 3
     - -28.8
     - -632.1
     - +4.0 at FF
     - 0
     - 0
     - n/a
     - n/a
     - Port-register spread 37.4 ps after detailed route (R13: 50.0 ps); the routed repair rerouted a 76-load net after a pin swap and left setup and 25 slew misses. Change taken back
   * - `R15 <r15_fresh_clone_signoff.rst>`_
     - 2026-12-20
     - Fresh clone of b18dad5, one pass
     - ``make signoff``
     - +2.1
     - 0.0
     - +4.1 at FF
     - 0
     - 0
     - 69,515 routed
     - 8,329 um² cells
     - SIGNOFF PASS; own check clock_tree misses its 30 ps aim at 37.5 ps; balance on the global routes reached 26.2 ps on the estimate (trial)
   * - `R16 <r16_balance_on_global_routes.rst>`_
     - 2026-12-21
     - Fresh clone of f99b0a4 (branch ``balance``)
     - Routed repair, round 1, stopped
     - -20.7
     - -288.0
     - -2.6 at FF
     - 0
     - 165
     - n/a
     - n/a
     - Port-register spread 28.0 ps after detailed route (R15: 37.4 ps); the routed repair's first round stopped once with DRT-1231, left 165 markers and did not reduce them in a reroute of 12,887 nets; stopped. Afterwards, the repair of e465a59 on its routed database routed clean in a second session, at 27.9 ps at SS and 33.3 ps at FF
   * - `R17 <r17_routed_repair_sessions.rst>`_
     - 2026-12-21
     - Fresh clone of 54aff4c to detailed route, then e465a59
     - ``make signoff``
     - +6.8
     - 0.0
     - +3.3 at FF
     - 0
     - 0
     - 69,306 routed
     - 8,317 um² cells
     - SIGNOFF PASS; own check clock_tree 28.3 ps at SS but 34.1 ps at FF. The routed repair routed clean in its first session
   * - `R18 <r18_two_corner_balance_signoff.rst>`_
     - 2026-12-21
     - Fresh clone of 002f887; from the routed repair on, d6cb82d
     - ``make signoff``
     - +2.0
     - 0.0
     - +4.1 at FF
     - 0
     - 0
     - 69,510 routed
     - 8,341 um² cells
     - SIGNOFF PASS and all six own checks pass; clock_tree 17.2 ps at SS and 26.7 ps at FF. The first call stopped at a tool crash in the repair's buffer removal, which d6cb82d leaves out
   * - `R19 <r19_single_commit_eco.rst>`_
     - 2026-12-21
     - Fresh clone of ca8b09f
     - ``make signoff``
     - +2.0
     - 0.0
     - +4.1 at FF
     - 0
     - 0
     - 69,510 routed
     - 8,341 um² cells
     - Release 2.0 in one pass, 4 h 15 min: SIGNOFF PASS and all six own checks pass, every figure as in R18
   * - `R19 ECO <r19_single_commit_eco.rst>`_
     - 2026-12-21
     - R19's folder after a fast-forward to 0a42d99
     - ``make eco-signoff``
     - +1.9 (round 2)
     - 0.0
     - +4.1 at FF (round 2)
     - 0
     - 0
     - 69,610 routed
     - not kept
     - ECO of SINGLE_COMMIT: 100 cells added, routed to 0 markers; stopped in round 3 of the routed repair with RSZ-0074 at -0.6 ps setup by the flow's reference. Round 2 finished by hand passes sign-off's equiv, frozen, slack (+2.1 ps SS, +4.1 ps FF hold), electrical and routing; the rest not run
   * - `R20 <r20_single_commit_release.rst>`_
     - 2026-12-22
     - Fresh clone of 0560569 (``make eco``), then 43657ab (``make eco-signoff``, ``make eco-views``, release run)
     - Sign-off of the ECO with ``--release``, own checks, views
     - +2.1
     - 0.0
     - +4.1 at FF
     - 0
     - 0
     - 69,610 routed
     - 8,351 um² cells
     - Release 2.1 signed off: the ECO adds 100 cells and moves none; round 2's database passes the new pass-on check at SS and FF in both modes, so round 3 does not run. SIGNOFF PASS (30, and 31 with ``--release``), all six own checks, views checked
   * - `R20b <r20_single_commit_release.rst>`_
     - 2026-12-22
     - Fresh clone of bebde16, fast-forwarded to 43657ab during detailed routing
     - ``make signoff`` in one call: release 2.0 and the ECO
     - +2.1
     - 0.0
     - +4.1 at FF
     - 0
     - 0
     - 69,610 routed
     - 8,351 um² cells
     - Both configurations SIGNOFF PASS and all six own checks on both, in 2 h 42 min; release 2.0 as R18 and the ECO as R20 to the last digit
