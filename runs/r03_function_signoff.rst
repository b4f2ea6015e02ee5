R03 function sign-off checks
============================

Run R03 ran the sign-off checks that need only the RTL and the testbench,
first on the design of 82a31b8 and then again after the testbench changes of
5868774. The commands were:

::

    signoff run signoff/hebe_rcu.toml --only lock,design,bench
    signoff run signoff/hebe_rcu.toml --only mutants,coverage

The logs are ``build/signoff_bench.log``, ``build/signoff_mutants.log``,
``build/mut_work.log`` and the work folder ``build/mut_work``.

Bench
-----

All eleven testbench runs pass at the 1.176 ns core period.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        15 of 15 items passed, 34 s
    figures: bench_commit_rate=4 bench_rename_rate=4 bench_workload_start_ns=273.42 bench_workload_end_ns=1684.6 bench_cycles=1920 bench_recovery_cycles=4 bench_squash_cycles=2

=========================================== ======== ===============
Figure                                      Measured Bound
=========================================== ======== ===============
Sustained commit rate (per cycle)           4.0      at least 3.99
Sustained rename rate (per cycle)           4.0      at least 3.99
Mispredict report to restored map (cycles)  4        at most 5
Mispredict report to squash (cycles)        2        at most 5
=========================================== ======== ===============

Mutants
-------

The first mutant run passed its thresholds but left five survivors:

::

    PASS  coverage     3 of 3 items passed, 36 s
    PASS  mutants      2 of 2 items passed, 186 s
            note: survivor 1 (all): rtl/rcu_apb.sv:142: bit 26 of a constant inverted in 'apb_presetn ? read_data_apb : '0', in the logic of u_apb.apb_prdata (Yosys's $mux, pin A, bit 26 of 32)
            note: survivor 9 (all): rtl/rcu_op_store.sv:95: u_op_store.bank_macros[1].u_pc.read_enable stuck at 1
            note: survivor 27 (all): rtl/rcu_apb.sv:105: '!request' stuck at 1, in the logic of u_apb.start
            note: survivor 30 (all): rtl/rcu_recovery.sv:335: 'checkpoint_live != 7'd0' stuck at 1, in the logic of u_recovery.snapshot_read
            note: survivor 101 (control): rtl/rcu_scoreboard.sv:108: u_scoreboard.hit[29] stuck at 1 as the condition of 'if (hit[entry]) begin', in the logic of u_scoreboard.cause

Survivors 1 and 101 showed two gaps in the testbench. The testbench now
checks the APB outputs in every cycle of an APB reset, which catches
survivor 1, and holds trap causes while older ops complete, with entry 29
among them, which catches survivor 101. It also sweeps the walk-back head
over every free-list slot. The run after these changes, which also repeated
the bench:

::

    PASS  bench        15 of 15 items passed, 43 s
    PASS  coverage     3 of 3 items passed, 44 s
    PASS  mutants      2 of 2 items passed, 168 s
            note: survivor 9 (all): rtl/rcu_op_store.sv:95: u_op_store.bank_macros[1].u_pc.read_enable stuck at 1
            note: survivor 27 (all): rtl/rcu_apb.sv:105: '!request' stuck at 1, in the logic of u_apb.start
            note: survivor 30 (all): rtl/rcu_recovery.sv:335: 'checkpoint_live != 7'd0' stuck at 1, in the logic of u_recovery.snapshot_read

======================== ============ =============
Item                     82a31b8      5868774
======================== ============ =============
Mutants caught (all)     26 of 30     27 of 30
Mutants caught (control) 19 of 20     20 of 20
Lines covered            740 of 740   740 of 740
Branches covered         249 of 249   249 of 249
======================== ============ =============

In both runs one further mutant was proved equivalent.

The three remaining survivors change no output under legal stimulus:

* Survivor 9 keeps PC bank 1 reading in every cycle. The PC banks feed only
  ``sq_trap_pc``, and in the cycle in which an exception is detected the
  unmutated design reads the same word.
* Survivor 27 lets the APB hold registers reload during an access. They are
  reloaded only with values that the APB protocol requires the master to
  hold, and the core side copies them about 3.5 ns after the request, before
  the next APB edge.
* Survivor 30 reads a snapshot when no checkpoint is live. The extra read
  reaches the map only through a restore, which is gated by an unmutated
  registered copy of the same condition, and every later restore reads
  again.

Not checked
-----------

Every check ran on the RTL with the project's own macro models. Gate-level
simulation, equivalence and the clock-domain crossing check were not run.
