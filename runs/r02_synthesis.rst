R02 synthesis
=============

Run R02 synthesized the finished RTL with ``make synth`` (``flow/synth.tcl``)
and timed the netlist with ``make sta-synth``. This is the netlist that R05
placed. The logs are ``build/synth/synth.log``,
``build/synth/hebe_rcu.stat.txt``, ``build/synth/func.timing.log``,
``build/synth/func.timing.rpt`` and ``build/synth/shift.timing.log``.

Result
------

Synthesis maps every register to ``DFFHQNx1``, takes the 67 clock gates
from the RTL, and maps the logic to LVT with the ABC delay script at
1,176 ps. The summary at the end of ``hebe_rcu.stat.txt`` reads:

::

    Summary
      cells 64249
      flops 6350
      clock_gates 67
      macros 16
      slvt 0
      buffers 6729

The floorplan stage later measured the netlist from the LEF outlines:

::

    Floorplan: 64249 instances, cells 7216.3 um2, 16 macros 2689.8 um2, total 9906.1 um2

Netlist timing at SS with ideal clocks and no wires:

::

    sta: func check_setup clean
    sta: func worst setup slack 171.9 ps, worst hold slack -17.0 ps
    sta: shift Warning: There are 1136 unconstrained endpoints.
    sta: shift, scan_en free check_setup clean
    sta: shift worst setup slack 1078.0 ps, worst hold slack -17.0 ps

================================ =================================================== ==========
Check                            Path                                                Slack (ps)
================================ =================================================== ==========
``func`` worst setup             ``ren_ready`` to ``u_map_table.map[245]``           +171.9
``func`` register to register    Record macro to ``u_map_table.map[372]``            +327.6
``shift`` worst setup                                                                +1,078.0
Worst hold                       ``cmp_cause[11]`` to ``report_cause[11]``           -17.0
================================ =================================================== ==========

The hold miss is at a port register with 0 ps minimum input delay and ideal
clocks. It is left to hold repair after the clock tree. The register to
register figure starts at a macro, so it is an estimate.

The 1,136 unconstrained endpoints in ``shift`` are the registers behind the
clock gates. OpenSTA passes no clock edge through an ``ICGx1`` whose test pin
is held at 1, so ``sta-synth`` checks ``shift`` again with ``scan_en`` free,
and that check is clean.

Choices
-------

Three other ABC scripts gave 7 to 8% fewer cells but about 50 ps less
slack, so the delay script was kept. Allowing the ``xp`` cells gave 59.7k
cells but about 5,000 ``HB1xp67`` buffers, and was not adopted. Only the
adopted run's logs are in ``build/synth``, so the trial figures are given as
reported.

=================== ================ ================
Item                R01              R02
=================== ================ ================
Cells               78,535           64,249
Flops               6,349            6,350
Clock gates         67               67
Buffers             8,504            6,729
SLVT cells          not kept         0
=================== ================ ================

Not checked
-----------

The netlist has not been simulated or checked for equivalence with the RTL.
The FF corner was not timed.
