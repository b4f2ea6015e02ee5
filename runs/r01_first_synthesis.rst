R01 first synthesis
===================

Run R01 synthesized the first RTL draft, before the core RTL was finished.
No log of it remains. The figures below are as the synthesis engineer
reported them.

::

    78,535 cells, of which 8,504 BUFx2 inserted by ABC
    6,349 flops, 67 ICGx1, 16 macros

Cause
-----

The count was far above the plan's 46,500 standard cells. Two structures
were the main cost. Each of the four allocations read the 192-entry free
list through a 192:1 multiplexer, and the exception walk had write ports of
its own into the map table.

Fix
---

The free list was banked four ways, so that each allocation reads one bank
through a 48:1 multiplexer. The walk now writes through the map table's
rename write ports, which are idle during the walk because rename is held
until the walk ends. A trial synthesis of the block by the RTL author, with a
simpler ABC script than R01, went from 60,730 cells before these changes to
47,822 after. Its reports are ``build/rtl_core/stat_modules.txt`` and
``build/rtl_core/stat.txt``.

::

    60730 6.47E+03 cells
    47822 5.48E+03 cells

The trial mapped flops to ``DFFHQx4`` and allowed the ``xp`` cells, which
the flow does not use, so its counts cannot be compared with R01 or R02.

=================== ============ ============= ============ ===========
Item                R01          Trial, before Trial, after R02
=================== ============ ============= ============ ===========
Cells               78,535       60,730        47,822       64,249
Flops               6,349        6,349         6,349        6,350
Clock gates         67           67            67           67
Buffers             8,504        0             0            6,729
=================== ============ ============= ============ ===========

The extra flop in R02 is the register on ``apb_presetn`` (see R04).

Not checked
-----------

No timing, area or ABC script of R01 is recorded.
