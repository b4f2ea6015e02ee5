R06: clock tree and global route
================================

The placed database of R05 was taken through the new stages ``make cts`` and
``make route`` (commit 515f875). The register-file clock pins were taken off
the clock net before ``clock_tree_synthesis`` and hung on leaf buffers of the
register tree afterwards, the SDC was read again with
``::clock_tree_built`` set, so that the port budgets count from the mean
arrival at the registers, and timing was repaired at SS for setup and at SS
and FF for hold. After global routing the block was repaired again from the
global-route parasitics, because the routes cost 47 ps of setup and 27 ps of
hold at FF.

From ``build/pnr/logs/4_cts.log`` and ``5_route.log``::

   Clock: 32 register file clock pins hung on leaf buffers
   [INFO RSZ-0032] Inserted 4306 hold buffers.
   Timing: setup WNS -11.7 ps, TNS -103.3 ps at SS, hold WNS 7.3 ps at SS and 0.6 ps at FF, placement estimate
   Routing: global route overflow 0
   Timing: setup WNS -58.1 ps, TNS -12720.0 ps at SS, hold WNS 8.4 ps at SS and -26.9 ps at FF, global route estimate before repair
   [INFO RSZ-0032] Inserted 875 hold buffers.
   Timing: setup WNS -4.9 ps, TNS -10.5 ps at SS, hold WNS 11.6 ps at SS and -25.0 ps at FF, global route estimate
   Clock: clk, 2118 port registers, insertion 304.2 to 424.8 ps (mean 343.5), 81.3 ps from the mean against an aim of 30 ps

================================ ============ ============ ========== ==========
Point                            Setup WNS    Setup TNS    Hold SS    Hold FF
================================ ============ ============ ========== ==========
Placed, ideal clocks (R05)       -48.7 ps     -29,481 ps   +8.5 ps    not run
After the tree and repair        -11.7 ps     -103 ps      +7.3 ps    +0.6 ps
Global route, before repair      -58.1 ps     -12,720 ps   +8.4 ps    -26.9 ps
Global route, after repair       -4.9 ps      -10.5 ps     +11.6 ps   -25.0 ps
================================ ============ ============ ========== ==========

The remaining hold miss at FF is at the register-file inputs. The worst path
runs from ``u_rename.write_snapshot_tag[30]_reg`` to the ``wdata_in`` pins of
``snapshot_bank[7]``. The macro's ``wclk`` arrives at 310 ps, while the
launching flop behind the ``u_write_gate`` clock gate is clocked at 174 ps,
and the macro needs 50 ps of hold. The leaf buffer that the macro hangs on
already drives 17 loads. The next step is a buffer of its own for each
macro clock pin, driven from the leaf's input net, so that the macro clock
arrives with the registers that launch into it.

The port registers of ``clk`` are 81.3 ps from their mean arrival, against
the plan's aim of 30 ps, and ``report_clock_skew`` gives 223 ps of setup
skew on ``clk``. The clock gates' branches are not balanced against the free
ones, which is the known weakness of the tree builder on gated clocks.

Detailed routing was started on this database and was converging (18,628
violations after the first pass and 2,345 after the second, mostly
end-of-line and spacing on M2 and M3). The process then ended during the
third pass without writing a database, and its log ends with no error
message, so the cause is not known. It ran beside a CI run, with 20 threads
on 15 cores. No routed database, extraction, GDS or sign-off timing exists
yet, and the next run of ``make route`` starts detailed routing again. The stage times in
``times.txt`` also list four failed attempts of the new stages during their
development.
