R05 placement
=============

Run R05 placed the R02 netlist with the flow of afdc0c9 (``make place
check_floorplan``) and then ran the early sign-off checks on the placed
database. It is the current state of the back end. The logs are
``build/pnr/logs/*.log``, ``build/pnr/reports/3_place_timing.rpt``,
``build/pnr/reports/check_floorplan.rpt`` and ``build/signoff_early.log``.

.. image:: r05_place.png
   :width: 400px
   :alt: Placed hebe_rcu on its L outline, with eight snapshot macros in region B and eight record and PC macros in region D

Floorplan and placement
-----------------------

::

    Floorplan: 64249 instances, cells 7216.3 um2, 16 macros 2689.8 um2, total 9906.1 um2
    Floorplan: box 171.72 x 171.72 um, core L 18921.3 um2, utilization 0.524 (target 0.52)
    Macro: 8 x fakeregfile_64x64, pin channels 9.00 um
    Macro: 8 x fakeregfile_32x46, pin channels 9.00 um
    Scan: swapped 6350 flops to SDFH, scan enable on scan_en
    Scan: chain 16 on apb_pclk   83 flops, ends at u_apb.hold_write_data\[6\]_reg
    Scan: scan enable level 0, 201 buffers
    Scan: scan enable level 1, 26 buffers
    Scan: scan enable level 2, 4 buffers
    Scan: 17 chains, 6350 flops

The floorplan logs now in ``build/pnr/logs`` come from a later rerun of the
floorplan stage. It wrote a ``1_floorplan.odb`` with the same MD5 sum as
the one recorded in ``2_pdn.md5``, so the power grid and placement stages
did not rerun, and their logs are those of R05.

Legalization moved every cell without a failure:

::

    Total cells:                   64135
    Total Placement Failures:          0
    max displacement           31.2 u

The floorplan check passes:

::

    ok   utilization at floorplan 0.524 (range 0.50 to 0.60)
    ok   utilization now 0.561 over a core L of 18921 um2 (ceiling 0.65)
    ok   macros: 16 in regions, N or MY, on grid, with halos and pin channels
    ok   pins: 1149 signal pins on their edges and layers
    ok   routing layers M2 to M7, pins on M4 and M5
    ok   notch free of cells, rows and grid
    ok   placement legal (check_placement)
    ok   scan: 17 chains over 6350 flops, lengths 83 to 392
    Region  area um2  macros um2  cells um2  density
    A           4478           0       2465     0.55
    B           7188        1873       2142     0.40
    C           2580           0       1294     0.50
    D           2986         817        760     0.35
    E           2488           0       1256     0.50
    Check: floorplan rules hold

Timing
------

Timing is at SS with ideal clocks, scan flops and clock gates in place, 5%
OCV and 35 ps setup uncertainty, and wires estimated from placement.

::

    Timing: setup WNS -48.7 ps, TNS -29481.0 ps, hold WNS 8.5 ps at SS with ideal clocks

The worst path, shortened:

::

    Startpoint: ren_ready (input port clocked by clk)
    Endpoint: u_map_table.map[285]_reg
                          530.0  530.0 ^ input external delay
         3   10.6   70.7   43.5  575.9 ^ input10011/Y (BUFx2_ASAP7_75t_L)
         6   11.7   90.1   51.3  775.3 ^ _072879_/Y (NOR3x2_ASAP7_75t_L)
        12   14.0   36.9   70.4  939.4 ^ place6173/Y (BUFx6f_ASAP7_75t_L)
        10   13.3   64.3   55.9 1103.4 v _088099_/Y (AND2x2_ASAP7_75t_L)
                    21.1    0.1 1160.3 ^ u_map_table.map[285]_reg/D (SDFHx1_ASAP7_75t_L)
                                 -48.7   slack (VIOLATED)

The worst paths start at ``ren_ready``, which leaves 611 ps inside the
block after its 530 ps external delay. They run through the rename fire
logic, which decides whether the group in R moves on, and its
buffered fan-out into the map table write logic and the decode register
(``u_rename.decode_group[304]``, -47.6 ps). They end in registers and never
at ``dec_ready``, which is driven from a flop. The miss is inside this
stage's bound of -59 ps (5% of the 1,176 ps period). No fix has been made
yet. Timing repair after the clock tree has not been run.

============================== ===================================================
Item                           R05
============================== ===================================================
Die                            171.72 x 171.72 um box, drawn as an L polygon
Utilization over the L         0.524 at floorplan, 0.561 placed (18,921 um²)
Instances                      64,135 standard cells, 4,982 tap and boundary
                               cells, 16 macros (69,133)
SLVT cells                     0
Macros                         16 in N or MY, 9 um pin channels, 1.08 um halos
Pins                           1,149 on their edges
Scan chains                    16 of 391 or 392 flops on ``clk``, one of 83 on
                               ``apb_pclk``, none ending on a synchronizer
                               first stage
Worst setup                    -48.7 ps (``ren_ready`` to ``u_map_table.map[285]``)
TNS                            -29,481 ps
Register to register           +43.5 ps
Outputs                        +186.7 ps
Worst hold                     +8.5 ps (``cmp_cause[23]`` to ``report_cause[23]``)
============================== ===================================================

Against R02, which timed the same netlist with no wires and without scan
flops, the worst setup moved from +171.9 ps to -48.7 ps and the worst hold
from -17.0 ps to +8.5 ps.

Stage times
-----------

========================= ========
Step                      Time (s)
========================= ========
Init and box              12
Macros                    1
Pins                      2
Taps and power grid       46
Scan swap                 2
Global placement          825
Scan stitch               3
Repair and legalization   111
Timing report             26
========================= ========

The later floorplan rerun reset ``times.txt``, so these times are as
reported for R05.

Early sign-off
--------------

``signoff run signoff/hebe_rcu.toml --early build/pnr/3_place.odb`` ran on
a copy of the placed database with the same MD5 sum:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 16 s
            note: only taps were judged, by the rows and by the 64135 of 64135 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 129 s
    PASS  constrained  19 of 19 items passed, 129 s
    PASS  sdc          23 of 23 items passed, 131 s
    figures: timed_endpoints=28644 exceptions=6 excepted_endpoints=324 max_delays_ns=1.176

The verdict is SIGNOFF PARTIAL, because an early run covers only these five
checks.

Not checked
-----------

* The register to register and output figures are not in the saved report,
  which lists only the worst paths of each group. They are given as
  reported.
* The ``shift`` mode and the FF corner were not timed on the placed design.
* No clock tree, routing, DRC or IR drop has been run. Every path that
  starts or ends at a macro rests on typical-only Liberty and is an
  estimate.
