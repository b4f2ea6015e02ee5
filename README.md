# Hebe-RCU

Hebe-RCU is the rename, recovery and commit unit of one core of an
out-of-order server processor. It sits between decode and the core's six
issue queues. Each cycle it renames four decoded ops onto 256 physical tags,
tracks up to 128 ops by sequence number, commits up to four in program order,
and after a mispredicted branch or an exception it restores the rename map
from one of 64 checkpoints and squashes the queues. It is one flat block,
`hebe_rcu`, implemented in ASAP7 at 850 MHz with sixteen SRAM macros, on an
L-shaped outline that leaves the northeast third of its box to the
load-store unit's data TLB.

<img src="doc/images/hebe_rcu_routed.png" width="300" alt="Routed hebe_rcu: L outline, eight checkpoint macros in the left leg, eight op-record and PC macros in the lower leg">

*Routed layout from run R18 (commits 002f887 and d6cb82d).*

## Targets and results

Release 2.1, which adds the `SINGLE_COMMIT` bit of `CTRL` as an ECO on release
2.0's routed database, is signed off in run R20: the ECO's sign-off ended
`SIGNOFF PASS hebe_rcu: 30 passed`, its release run `31 passed`, and the own
checks `scan_sim`, `xcheck`, `floorplan`, `clock_tree` and `abstract` pass on
its database. `signoff/pending` is empty. R20 ran in one clone: `make eco`
from a fresh clone of 0560569 rebuilt release 2.0 to its routed repair with
every figure of R19, and after a fast-forward to 43657ab `make
eco-signoff`, `make eco-views` and the release run finished the ECO (see the
[R20 record](runs/r20_single_commit_release.rst)). Beside it, R20b ran `make
signoff THREADS=7` in one call from a fresh clone (of bebde16, fast-forwarded
to 43657ab during detailed routing, which changes no input of release 2.0):
both configurations ended SIGNOFF PASS with all six own checks, in 2 hours 42
minutes, with R18's and R20's figures to the last digit.

Release 2.0 is the database of R18, whose flow R19 ran again in one pass of
`make signoff THREADS=7` from a fresh clone, with every figure of R18 to the
last digit ([R18 record](runs/r18_two_corner_balance_signoff.rst),
[R19 record](runs/r19_single_commit_eco.rst)). Rows that the ECO does not
change name R18.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns, no negative slack | +2.1 ps setup at SS, +128.1 ps at TT, +180.3 ps at FF, in `func` (release 2.0: +2.0, +125.8, +180.1) | R20, 0560569 + 43657ab |
| Hold at SS, TT and FF, both modes | no negative slack | +13.4 ps at SS, +8.5 ps at TT, +4.1 ps at FF (release 2.0: +13.4, +6.9, +4.1) | R20, 0560569 + 43657ab |
| Slew, capacitance, fanout | Liberty's limits | no pin over; worst slew 281 ps at SS and 278 ps at FF against 320 ps | R20, 0560569 + 43657ab |
| Port-register arrival, `clk` | within 30 ps of the mean (plan); sign-off 58.8 ps | own check 17.3 ps at SS and 26.7 ps at FF; sign-off 18.5, 22.8 and 27.0 ps at SS, TT and FF | R20, 0560569 + 43657ab |
| Sustained commit rate | at least 3.99 per cycle | 4.00 on the RTL and on the final netlist | R20 (`+test=workload`) |
| Sustained rename rate | at least 3.99 per cycle | 4.00 on the RTL and on the final netlist | R20 (`+test=workload`) |
| Commit rate with `SINGLE_COMMIT` set | 1 op per cycle (release 2.1) | 1.000 on the RTL and on the final netlist | R20 (`+test=single_commit`) |
| Mispredict report to restored map and free-list head | at most 5 cycles | 4 on the RTL and on the final netlist | R20 (`+test=mispredict`) |
| Mispredict report to squash at the queues | at most 5 cycles | 2 on the RTL and on the final netlist | R20 (`+test=mispredict`) |
| Box area | at most 29,500 um² | 29,488 um² (171.72 um square, L of 19,659 um²) | R18, 002f887 + d6cb82d |
| Size | about 48,000 cells as placed (plan) | 64,233 synthesized (release 2.0); 69,610 standard cells routed, 100 of them added by the ECO | R20, 0560569 + 43657ab |
| Utilization over the L | 52% at floorplan | 52.4% at floorplan, 59.1% routed | R20, 0560569 + 43657ab |
| SLVT share | at most 28% of cells | 1.6% | R20, 0560569 + 43657ab |
| Macros | 16, N or MY, pins toward channels | 16, legal, 9 um channels | R18, 002f887 + d6cb82d |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 for signals (clock nets M4 to M7), supply pins on M9 | R18, 002f887 + d6cb82d |
| Static IR drop | at most 2% per rail | 1.45% on VDD, 1.41% on VSS | R20, 0560569 + 43657ab |
| Routing, DRC, LVS | clean | no router marker; DRC and LVS pass (register files as black boxes) | R20, 0560569 + 43657ab |
| Power | (recorded) | 134.8 mW on the workload at TT | R20, 0560569 + 43657ab |

The size is over the plan's estimate. The window cannot move to 96, since
the sequence arithmetic needs a power of two, so the specification's planned
size has been corrected to the measured one. It stays well under the
sign-off bar of 96,000 cells.

Sign-off counts each register file at its Liberty power (4.7 mW) plus the
2 mW of `power.macro_mw`, where the specification assumes 2 mW per macro. The
register-file views are typical-only, so every timing, power and IR figure
that rests on them is an estimate.

Runs are recorded in [runs/](runs/README.rst). Figures marked with a run name
come from that run only.

## Releases

Release 2.1 is the database of run R20 and its hand-off views in
`build/eco/views`: release 2.0's routed database with the `SINGLE_COMMIT`
ECO (`eco/`, `flow/eco.mk`, `signoff/hebe_rcu_eco.toml`). The ECO adds 100
cells (97 by the edit, 3 by its routed repair), moves, removes and resizes
none, and reroutes 250 nets. `signoff run signoff/hebe_rcu_eco.toml
--release -j 4` on R20's build, at commit 43657ab, ended:

    SIGNOFF PASS hebe_rcu: 31 passed; not applicable: antenna, levels, faults

R20's ECO views pass `make check_views` at SS, TT and FF, and
`check_views_bad` fails as it must (R20 record).

Release 2.0 is the database of run R18 and its hand-off views, the first
that is signed off. `signoff run signoff/hebe_rcu.toml --release -j 3` on
R18's build, at commit d6cb82d, ended:

    SIGNOFF PASS hebe_rcu: 30 passed; not applicable: frozen, antenna, levels, faults

R18's hand-off views pass `make check_views` (R18 record).

Release 1.0 was the database of run R13 (commit 1b745b3), whose release run
ended `SIGNOFF PASS hebe_rcu: 30 passed`, but which was not signed off:
the own check `clock_tree` failed at 50.1 ps ([R13 record](runs/r13_signoff_view_and_routed_repair.rst)).
The same release run on the build of run R15 (commit b18dad5) passed as
well, with `clock_tree` at 37.5 ps ([R15 record](runs/r15_fresh_clone_signoff.rst)).

## What is closed and what is open

Closed:
- Specification, interface, review table and a Python reference model
  (`doc/`, `model/`).
- RTL of every unit at full size, with the sixteen macros behind wrappers and
  the project's own macro simulation models. The RTL is frozen as of commit
  82a31b8; a later change needs a reason from a report, a review or a failing
  test, named in its commit.
- Self-checking testbench of twelve runs, 3 s together in Verilator. In R18,
  sign-off `bench`, `coverage` (100% of lines and branches), `mutants` (27 of
  30 and 20 of 20) and `gatesim` (24 of 24 on the synthesized and the final
  netlist) pass.
- The flow from RTL to GDS under make: synthesis, floorplan, power grid, scan
  swap and stitching (17 chains), placement, clock tree, global and detailed
  routing, the routed repair in up to three rounds, fill, GDS, the hand-off
  abstract and the hand-off views.
- Every check of the sign-off command passes in R18, as in R13, R15 and R17
  (see Releases for the release runs), and on the ECO of release 2.1 in R20.
- The `SINGLE_COMMIT` ECO of release 2.1, under make on release 2.0's routed
  database: the edit finds every register and pin by name, adds the new scan
  flop beside `HOLD` on its clock leaf and in chain 6, and places the patch
  logic by its loads; the touched nets are routed, one repair round follows,
  and a pass-on check times its database one corner and one mode a session
  as sign-off does. In R20 sign-off's `equiv` proves the routed netlist
  against the patched RTL, `frozen` finds release 2.0's ports, pins, outline
  and placement unchanged, and `gatesim` runs `single_commit` on the final
  netlist.
- Port-register clock arrival of `clk`: 17.2 ps from the mean at SS and
  26.7 ps at FF against the plan's 30 ps aim (own check `clock_tree`,
  R18). The latest port registers, at the top of the left leg, hang on
  leaves that their branch buffers, standing among the register files, reach
  over up to 78 um of wire. A buffer ahead of each early clock gate, with
  far leaves moved to nearer branch buffers, took the spread from 50.1 ps
  (R13) to 37.5 ps (R14, R15). A balance step on the global routes, in two
  passes of their own before the global route stage (`flow/balance.tcl`),
  then takes out buffers above late subtrees and delays early ones. Judged
  at SS alone it met the aim at SS and missed it at FF, 28.3 and 34.1 ps in
  R17, since the late tail is wire, which weighs more against the faster
  cells at FF. It now delays the subtrees, one at a time, that lower the
  larger of the two corners' spreads most (R17 and R18 records).
- In R17 and R18 every round of the routed repair ended with 0 router
  markers. Where the router stops without an access point on a kept pin (DRT-1231), the round
  writes its database and routes again in a new session; routed again in
  the same session, R16's repair had kept 165 markers (R16 record).
- Own checks beside sign-off: `make scan-sim` flushes all 17 chains,
  `make xcheck` shows no unknown control output after reset in a four-state
  Icarus run, `make check_floorplan` holds the floorplan, SLVT and scan
  targets, `make check_abstract` reads the abstract back, and
  `make check_views` holds the Liberty models to the flat block. Each is seen
  to fail on a bad input (`make scan-sim-bad`, `xcheck-bad`,
  `check_floorplan_bad`, `check_abstract_bad`, `check_views_bad`).

Open:
- In the flow's own two-corner sessions the finish stage of the ECO reads
  its wires at -0.6 ps on one port path, where sign-off and the ECO's
  pass-on check, one corner a session, read +2.1 ps (R20). The two-corner
  reading is pessimistic by a few picoseconds on port paths, but the routed
  repair of release 2.0 still judges its rounds by it.
- Three mutants survive, 27 of 30 caught against a bar of 26. No port can
  show any of them at the specified clocks; the reasons stand as comments in
  `signoff/hebe_rcu.toml` (R12), since sign-off has no key that sets aside a
  single mutant.
- The Liberty models carry no on-chip variation. `check_views` holds them,
  with the SDC's derates on their arcs, to 10.5 ps on outputs and to
  10.5 ps plus a tenth of the clock insertion on inputs (up to 45 ps at SS),
  and they carry no early clock-to-output, so output hold timed from them is
  up to 23.6 ps optimistic at SS (R19, see the integration notes). No parent
  design has read the abstract or the models.
- The `duplicates` report lists repeated code that was not taken into
  shared procedures, since that would change the scripts after the run of
  record: `flow/synth_units.tcl` repeats the 24 lines of cell mapping of
  `flow/synth.tcl`, and `flow/balance.tcl` repeats the buffer insertion of
  `flow/cts.tcl` (9 lines) and the buffer removal of `flow/grt.tcl`
  (9 lines).
- The routed repair's setup pass runs without buffer removal, since that
  move crashed the tool (signal 11) on R18's routed database in round 2.

## Hand-off views

`make views` builds every view from the final database into `build/views/`:
the GDS with fill, the LEF abstract, a Liberty model at SS, TT and FF, the
final netlist and the netlist with supply pins, SPEF at each corner, a
standalone SDC for `func` and `shift`, and the pin order table, which is
committed as `doc/hebe_rcu_pins.txt` and held to the built one by sign-off.
`make check_views` times the models in a small parent against the flat
block at each corner. The integration notes are in
[doc/integration.rst](doc/integration.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `sim/` | Simulation models of the two register-file macros |
| `tb/` | The self-checking testbench |
| `model/` | The Python reference model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Technology set-up, synthesis and the OpenROAD stages |
| `scripts/` | The project's own checks (floorplan and SLVT, clock tree, abstract, views, scan flush, reset simulation), the pin order and the parasitic correlation |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, review table, integration notes |
| `runs/` | Run table and records |
| `tests/` | Model test and the deliberately bad inputs |
| `eco/` | The `SINGLE_COMMIT` ECO of release 2.1: patches of the RTL, model and testbench, the patch logic and the edit of the routed database |

## Building

You need the machine's EDA tools on `PATH` (Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, Python 3 and the `signoff` command. `signoff`
is the project's sign-off tool and is required; only its verdict SIGNOFF PASS
counts as signed off.

| Command | What it does |
|---|---|
| `make platform` | Copies the ASAP7 views that the flow uses into `build/platform` |
| `make synth` | Synthesizes `hebe_rcu` to `build/synth/hebe_rcu.synth.v` |
| `make sta-synth` | Times the synthesized netlist in both modes at SS |
| `make place` | Floorplan, power grid, scan swap, placement and the timing report |
| `make check_floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-withdrawn` | Shows that a design using the withdrawn macro fails to build |
| `make cts grt route finish` | Clock tree, port-register balance and global routing, detailed routing, fill, final netlist and GDS |
| `make eco` | Routed repair in up to three rounds on the extracted wires, each routed again in a new session after a router stop |
| `make abstract check_abstract` | Hand-off LEF of the L and its read-back check |
| `make views check_views` | Hand-off views in `build/views` and the check of the Liberty models against the flat block |
| `make eco-src eco-synth` | Copies the RTL, model and testbench to `build/eco/src`, applies the patches in `eco/`, and synthesizes the patched RTL as the ECO's reference netlist |
| `make eco-route eco-finish eco-views` | The ECO on release 2.0's routed database in `build/eco/pnr`: the edit, routing of the touched nets, one routed repair round, a pass-on check of its database at SS and FF in both modes, each in a session of its own, and a second round only where that check finds a miss; then fill, GDS, abstract and the hand-off views in `build/eco/views` with their checks |
| `make eco-signoff` | Sign-off of the ECO (`signoff/hebe_rcu_eco.toml`) and the own checks on its database, with a summary in `build/eco/signoff_full/summary.txt` |
| `make signoff` | Builds release 2.0 to GDS and runs the whole `signoff run` with `--record` and the own checks (summary in `build/signoff_full/summary.txt`), then does the same for the ECO |
| `make correlate` | Compares the global-route estimate with the extraction and refits `flow/layer_rc.tcl` |
| `make port-clocks` | Clock insertion at the port registers at SS, TT and FF, for the integration notes |
| `make synth-units` | Hierarchical synthesis report of the units, for the specification's Size section |
| `make scan-sim`, `make xcheck` | Scan-shift flush of every chain, four-state reset simulation |

Each stage saves its database under `build/` and reruns only when the
content of its inputs changes. `THREADS` (default 7) sets the thread count of
every OpenROAD step; runs repeat exactly only at one count. `ROUTED_REPAIR=0`
skips the routed repair. In R18 on 7 threads, synthesis took 1.5 minutes,
placement 12.7, the clock tree 4.5, the two balance passes 3.7, global
route 8.9, detailed route 29.9, the three rounds of routed repair 20.8, 18.0 and 1.5,
fill, GDS and abstract 3.1, and the sign-off command about 29
minutes. In R20, on another machine of the same kind, the ECO took 29
minutes from the edit to the abstract (routing 11.5, repair 13.1, pass-on
check 2.0) and its sign-off command 21.

## Test

The test command is:

    make -j2 test

It runs the model test, the sign-off checks `lock`, `design`, `bench`,
`mutants` and `coverage`, synthesis timing, the flow through placement with
the floorplan check, and `signoff run --early` on the placed database.
`.ci/run` from a clean clone of commit e4b8bf7 passed in 18 minutes, most of
it in timing-driven global placement, with the function checks on 4 cores
beside the flow on 8.
