R14: clock gates and far leaves balanced after the tree
=======================================================

R14 was the designed attempt at the port-register clock spread, run from a
clean clone of commit a2a5de3 (``make signoff THREADS=7``). It did not reach
sign-off, and the change is not in the flow (commit 1b745b3 takes it back).

Cause
-----

On R11's routed database the port registers of ``clk`` reached their clock
from 287.9 to 388.3 ps at SS (mean 335.3 ps). The clock enters at the rename
corner on the west edge. Two groups stood apart from the rest, which lay
within 310 to 362 ps:

* early: registers behind clock gates, ``u_apb.address_core[0]_reg`` behind
  the APB access gate (287.9 ps), ``u_apb.renames[24]_reg`` behind the
  counter gate (299.4 ps), and checkpoint entries behind their own gates
  (305 to 310 ps);
* late: 79 map-table registers at x 53 to 83 um, y 120 to 144 um, on six
  leaf buffers (377 to 388 ps). Their branch buffer ``clkbuf_5_13__f``
  stood at (58.4, 82.3) um, so the wire to the leaves was about 50 um long
  and took 37.7 ps at SS, against a few picoseconds for most leaves.

The completion registers on the east edge and the store-commit registers
under the notch were not among the outliers.

Change
------

After the tree and before timing repair (``flow/cts.tcl`` of a2a5de3):

* a leaf over ``LEAF_REACH_UM`` (30 um) from its branch buffer moves to a
  branch buffer of the same tree and depth at most half as far;
* a clock gate whose port registers all arrive over ``GATE_EARLY_PS``
  (20 ps) before the mean gets a BUFx12f ahead of its clock pin.

The tree stage moved 7 of 334 leaves and delayed four gates (the APB access
and counter gates, checkpoint entries 33 and 38)::

   Clock: clk, 2118 port registers, insertion 294.4 to 357.0 ps (mean 327.3), 32.9 ps from the mean
   Clock: u_apb.u_access_gate.u_icg delayed, its latest port register 294.4 ps against a mean of 327.3 ps
   Clock: clk, 2118 port registers, insertion 300.5 to 357.0 ps (mean 327.3), 29.7 ps from the mean

None of the six map-table leaves had a branch buffer of its depth within
half its distance, so the late side was left as it was.

Result
------

================================ ============================ ============================
Stage                            R13 (without the change)     R14 (with it)
================================ ============================ ============================
Tree, placement estimate         292.0 to 357.1 ps, 33.8 ps   299.8 to 357.1 ps, 31.1 ps
Global route estimate            304.0 to 388.6 ps, 47.3 ps   315.0 to 386.4 ps, 36.9 ps
Detailed route, extracted        284.0 to 372.0 ps, 50.0 ps   300.2 to 371.2 ps, 37.4 ps
================================ ============================ ============================

The gate buffers took the early side from 50 ps to 34 ps before the mean,
and the spread is now bound by the late side, 37.4 ps after the mean, still
over the 30 ps aim.

The rest of the run differed from R13 as well. After detailed routing,
setup was -35.3 ps (TNS -743.7 ps) against R13's -18.3 ps, on the same
``ren_ready`` paths into ``u_rename.decode_group``. The first round of the
routed repair resized 14 cells and swapped pins on 7, which its view read as
+0.2 ps, but one of the swaps moved a pin of the net of ``place5721``
(BUFx24, 76 loads, 87 fF), whose wires were then routed again::

   Timing: setup WNS -26.2 ps, TNS -621.7 ps at SS, hold WNS 20.1 ps at SS and -13.2 ps at FF, extracted before repair round 2
   ECO: round 2 starts at setup -26.2 ps, hold -13.2 ps and 26 slew violations

The pin swap took ``_073362_`` from A2 to A1 on that net, so the whole net
lost its wires. The 26 slew violations are all loads of that net, up to
345 ps. Repair by sizing and pin swaps cannot split such a net: the second
round changed 6 cells and ended at setup -28.8 ps with 25 slew violations,
and the run was stopped in the third round.

Trial: the routed repair without pin swaps
------------------------------------------

The routed repair was then run by hand on R14's routed database, with the
setup repair of commit 1b745b3 changed in two flags: ``-skip_pin_swap`` added
and ``-skip_buffering`` taken out. The file was a copy outside the
repository, and the change is not committed::

   round 1  ECO: round 1 starts at setup -35.3 ps, hold -0.5 ps and 0 slew violations
   round 1  [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
   round 1  [INFO RSZ-0045] Inserted 3 buffers, 3 to split loads.
   round 1  [INFO RSZ-0051] Resized 13 instances: 6 up, 0 up match, 0 down, 7 VT
   round 1  [INFO RSZ-0032] Inserted 24 hold buffers.
   round 1  Routing: detailed route left 0 DRC violations
   round 1  Timing: setup WNS 0.5 ps, TNS 0.0 ps at SS, hold WNS 20.0 ps at SS and -13.2 ps at FF, extracted after repair round 1
   round 2  Routing: detailed route left 0 DRC violations
   round 2  Timing: setup WNS 0.7 ps, TNS 0.0 ps at SS, hold WNS 20.1 ps at SS and 4.1 ps at FF, extracted after repair round 2
   round 2  Clock: clk, 2118 port registers, insertion 300.2 to 371.4 ps (mean 333.9), 37.5 ps from the mean

The repair closed setup with 8 buffers and 13 resized cells (an earlier
version of this record said it put in no buffer, which the round's log does
not bear out); what changed is that no pin swap took the wires off the
76-load net. Fill, GDS and sign-off were not run on this
result, and the TT corner, which the repair does not load, was not timed.
With the repair left without pin swaps, this clock tree change can be tried
again in a full run. It does not reach the 30 ps aim alone, since the late
side stays at 37.5 ps.
