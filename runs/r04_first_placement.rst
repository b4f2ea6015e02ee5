R04 first placement
===================

Run R04 was the first placement of a synthesized netlist of the block. It
failed on timing. The netlist had been synthesized before ``apb_presetn``
was registered. R05 later ran in the same ``build/pnr`` folder and replaced
its logs, so the two failing paths are given as they were reported.

=============================================================== ===========
Path (``func``, SS, ideal clocks)                               Setup slack
=============================================================== ===========
``apb_presetn`` to ``u_apb.u_presetn_sync.first_stage_reg``     -2,879.1 ps
``scan_en`` to ``u_rename.u_write_gate.u_icg/SE``               -323.8 ps
=============================================================== ===========

Cause
-----

``apb_presetn`` has a 4,000 ps input delay on ``apb_pclk``. In that netlist
it went straight into the first stage of its synchronizer on ``clk``, so the
path fell under the 1,176 ps bound between the two clocks, which the
external delay alone exceeds.

The flow leaves ``scan_en`` free so that repair sees the shift paths, and
the paths from it were then timed at the core period. To meet slew on the
scan-enable net, which reaches every scan flop and clock gate,
``repair_design`` built a chain of about 30 ``BUFx16f`` buffers, and the far
end of the chain missed at the clock gate of the rename write registers.

Global placement also ran in routability mode. Its congestion estimate
flagged about 37% of the tiles on the L, and it ran 14 rounds for little
gain.

Fix
---

* ``rtl/rcu_apb.sv`` registers ``apb_presetn`` on ``apb_pclk`` before it
  crosses. The port path now ends at ``u_apb.presetn_apb_reg`` within its
  4 ns APB budget, and the crossing starts at a flop.
* ``constraints/func.sdc`` bounds every path from ``scan_en`` at 6 ns, the
  shift mode's budget, when ``::scan_en_free`` is set. Sign-off never sets
  it, and holds ``scan_en`` at 0.
* The scan stitch step removes the buffers that placement put on
  ``scan_en`` and builds its own tree by location (201, 26 and 4 buffers in
  R05).
* Routability mode is off. Global routing of the final placement showed 0
  overflow and 658 mm of wire. Its log is not in ``build``.

=========================================== ===================== =====================
Item                                        R04                   R05
=========================================== ===================== =====================
Worst setup                                 -2,879.1 ps           -48.7 ps
``apb_presetn`` path                        -2,879.1 ps into the  Ends at
                                            ``clk`` synchronizer  ``u_apb.presetn_apb_reg``
                                                                  on ``apb_pclk``
Worst ``apb_pclk`` setup path               not kept              +1,605.8 ps
``scan_en`` to ``u_write_gate.u_icg/SE``    -323.8 ps             bounded at 6 ns, not
                                                                  among the worst paths
``scan_en`` buffering                       about 30 ``BUFx16f``  tree of 231 ``BUFx4f``
                                            in series             in three levels
Global placement                            routability mode,     timing-driven only
                                            14 rounds
=========================================== ===================== =====================

Not checked
-----------

The TNS, hold, cell count and run times of R04 were not kept. The slack of
the ``scan_en`` paths in R05 is not reported on its own, because the saved
report lists only the worst paths of each group.
