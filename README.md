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

*Routed layout from run R11 (commit beabc05).*

## Targets and results

The design is **not signed off**. `make signoff` from a clean checkout
(R10, commit e87b50e) built the design from RTL to GDS and ran the sign-off
command in both modes at every corner and the own checks, and ended
`SIGNOFF OPEN` with 25 checks passed and every miss on a pending row. The
present flow (R11, with a denser power grid and repeated repair at global
route) brings the static IR drop under its limit and leaves three misses:
setup by 2.3 ps on one endpoint, hold by 5.1 ps at FF on 32 input paths, and
8 pins over the slew limit at SS. Each stands in `signoff/pending` with its
figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns, no negative slack | -2.3 ps setup, 1 endpoint from `ren_ready` | R11 |
| Hold at SS, TT and FF | no negative slack | met at SS and TT; -5.1 ps at FF on 32 paths from the decode inputs | R11 |
| Slew, capacitance, fanout | Liberty's limits | 8 pins over 320 ps at SS (worst 329 ps), met at TT and FF; capacitance and fanout met | R11 |
| Port-register arrival | within 30 ps of the mean (plan); sign-off 58.8 ps | 53.0 ps at SS, 50.9 ps at FF on `clk`, 1.9 ps on `apb_pclk`; sign-off `clocks` passes | R11 |
| Sustained commit rate | at least 3.99 per cycle | 4.00 | R11 (`+test=workload`) |
| Sustained rename rate | at least 3.99 per cycle | 4.00 | R11 (`+test=workload`) |
| Mispredict report to restored map and free-list head | at most 5 cycles | 4 | R11 (`+test=mispredict`) |
| Mispredict report to squash at the queues | at most 5 cycles | 2 | R11 (`+test=mispredict`) |
| Size | about 48,000 cells as placed (plan) | 64,233 synthesized; 69,324 standard cells routed | R11 |
| Utilization over the L | 52% at floorplan | 52.4% at floorplan, 59.0% routed | R11 |
| SLVT share | at most 28% of cells | 2.3% | R11 |
| Macros | 16, N or MY, pins toward channels | 16, legal, 9 um channels | R11 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 for signals (clock nets M4 to M7), supply pins on M9 | R11 |
| Static IR drop | at most 2% per rail | 1.45% on VDD, 1.40% on VSS | R11 |
| Routing, DRC, LVS | clean | no router marker; DRC and LVS pass (register files as black boxes) | R11 |
| Power | (recorded) | 134.5 mW on the workload, 107.4 mW of it in the register files | R11 |

The size is over the plan's estimate. The window cannot move to 96, since
the sequence arithmetic needs a power of two, so the specification's planned
size has been corrected to the measured one. It stays well under the
sign-off bar of 96,000 cells.

Sign-off counts each register file at its Liberty power (4.7 mW) plus the
2 mW of `power.macro_mw`, where the specification assumes 2 mW per macro. The
IR figure above rests on that count, and the register-file views are
typical-only, so their timing and power are estimates.

Runs are recorded in [runs/](runs/README.rst). Figures marked with a run name
come from that run only.

## RTL freeze

The RTL is frozen as of commit 82a31b8, the last change to `rtl/`. The
sign-off runs R07, R08, R10 and R11 called for no RTL change. A later RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

## What is closed and what is open

Closed:
- Specification, interface, review table and a Python reference model
  (`doc/`, `model/`).
- RTL of every unit at full size, with the sixteen macros behind wrappers and
  the project's own macro simulation models.
- Self-checking testbench of twelve runs, 3 s together in Verilator. In R08,
  sign-off `bench`, `coverage` (100% of lines and branches), `mutants` (90%
  and 100%) and `gatesim` (24 of 24 on both netlists) pass, and all four
  pass again in R10 and R11.
- The flow from RTL to GDS under make: synthesis, floorplan, power grid, scan
  swap and stitching (17 chains), placement, clock tree, global and detailed
  routing, fill, GDS and the hand-off abstract.
- In R11, sign-off `equiv`, `rtl`, `structure`, `crossings`, `placement`,
  `macros`, `grid`, `routing`, `drc`, `lvs`, `clocks`, `sdc`, `constrained`,
  `exceptions`, `corners`, `parasitics`, `power` and `goals` pass, and the
  static drop is 1.45% against 2%. `ir` failed in that run only on the
  pending row it had outgrown; with the row removed, a check run of `ir`,
  `slack` and `electrical` on the same database passes `ir`.
- `make signoff` from a clean checkout ran to a verdict (R10, 1 h 40 min).
- Own checks beside sign-off: `make scan-sim` flushes all 17 chains,
  `make xcheck` shows no unknown control output after reset in a four-state
  Icarus run, `make check_floorplan` holds the floorplan, SLVT and scan
  targets, `make check_abstract` reads the abstract back. Each is seen to fail
  on a bad input (`make scan-sim-bad`, `xcheck-bad`, `check_floorplan_bad`,
  `check_abstract_bad`).

Open, each in `signoff/pending`:
- Setup at SS, -2.3 ps on one `ren_ready` path into the rename map (R11).
- Hold at FF, -5.1 ps on 32 paths from the decode inputs into the rename
  skid buffer (R11). Sign-off times the input budgets from a reference
  register that it picks at each corner; the flow reads the constraints once
  for both corners and did not see these paths.
- Slew on 8 pins at SS (R11).
- The routed repair stage (`ROUTED_REPAIR=1`) that would mend these left 181
  router markers in R11 even after a full detailed route, and is off.
- Port-register spread of `clk`, 53.0 ps against the plan's 30 ps aim (R11).

Also open: three mutants survive, each changing no output under legal
stimulus (R03); the abstract has not been read by a parent design.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `sim/` | Simulation models of the two register-file macros |
| `tb/` | The self-checking testbench |
| `model/` | The Python reference model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Technology set-up, synthesis and the OpenROAD stages |
| `scripts/` | The project's own checks: floorplan and SLVT, clock tree, abstract, scan flush, reset simulation |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, review table, integration notes |
| `runs/` | Run table and records |
| `tests/` | Model test and the deliberately bad inputs |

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
| `make cts grt route finish` | Clock tree, global and detailed routing, fill, final netlist and GDS |
| `make abstract check_abstract` | Hand-off LEF of the L and its read-back check |
| `make signoff` | Builds everything to GDS, then runs the whole `signoff run` with `--record` and the own checks, with a summary in `build/signoff_full/summary.txt` |
| `make scan-sim`, `make xcheck` | Scan-shift flush of every chain, four-state reset simulation |

Each stage saves its database under `build/` and reruns only when the
content of its inputs changes. `THREADS` (default 7, the count of R11) sets
the thread count of every OpenROAD step; runs repeat exactly only at one
count. The routed repair (`make eco`) runs only with `ROUTED_REPAIR=1`,
since its route was not clean in R08 or R11. In R10, `make signoff` from a
clean checkout took 1 hour 40 minutes on 8 threads: placement 13 minutes,
clock tree 6, global route 12, detailed route 32, and the sign-off command
28. In R11 global routing took 14 minutes with its repair rounds and
detailed routing 33 on 7 threads.

## Test

The test command is:

    make -j2 test

It runs the model test, the sign-off checks `lock`, `design`, `bench` and
`mutants`, synthesis timing, the flow through placement with the floorplan
check, and `signoff run --early` on the placed database. `.ci/run` from a
clean clone of commit 2ab9509 took about 25 minutes, most of it in
timing-driven global placement, with the function checks on 4 cores beside
the flow on 8.
