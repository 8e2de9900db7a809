# Bordeaux-RDS

Bordeaux-RDS is the multipath NVMe/TCP read splitter of one 400GbE port of a storage initiator offload
chip. It takes host read commands of up to 2 MiB from the queue engine, cuts them into segments, issues
each segment on the least loaded connection of the command's path group, checks the C2HData PDUs that
come back (digests, window, sub-command lookup, data offset) and writes their payload into host memory
through a 32 KB staging buffer, one 256-bit beat per cycle at 1.5625 GHz. This repository holds the RTL,
its testbench and models, the constraints, the flow that takes it to an ASAP7 layout, and the underflow ECO.

The block ships in two revisions. In the base revision a window underflow is fatal and the count wraps. The
underflow ECO (level `rds_eco`) saturates the count at zero and reports the first offending connection in
`UNDERFLOW_INFO`; it is a script on the base's final database, with its RTL and testbench changes as patches
in `eco/`.

![Routed layout of the base, release run R22: macro rows along the north and south edges, logic and datapath between them](doc/images/rds_layout.png)

## Release 1.1

Figures are from the release run R22 (`runs/r22-release.rst`): `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
from a clean checkout of commit 319e7fe, in an empty build folder, in 168 minutes. It built the base, its
views, the ECO on the base's final database and the ECO's views, and ran the whole sign-off of the base (S16) and
of the ECO (S17) and the project's checks on each. The drop on the 40 um bump grid comes from `make ir-grid` on
each layout of the same checkout after it.

**Both revisions are signed off:** `SIGNOFF PASS rds` (28 passed; frozen, antenna, rebuilt, levels, faults and
record not applicable) and `SIGNOFF PASS rds_eco` (29 passed). The project's checks passed on both layouts.
Excerpts are in `runs/excerpts/s16-s17-signoff.txt`.

Hand-off for chip integration: `make views` and `make eco-views` write each revision's GDS, LEF, Liberty and
SPEF at SS, TT and FF, netlist, standalone SDC of each mode and timing reports of each mode and corner into
`build/views` and `build/views_eco`; `doc/integration.rst` says which view belongs to which revision.

### What changed since release 1.0

- The specification's limits now count every SRAM macro at 5 mW on top of its abstract Liberty power, so the
  block draws about 335 mW at TT in the drop analysis instead of 135 mW. On the release 1.0 layout that gave
  1.93% on VDD, at SRAM clock buffers at the ends of channel rows where the macro halo had cut the nearest M5
  strap (run R19).
- The grid has a VDD and VSS M5 strap pair at both ends of every channel row between two macros (run R20). The
  drop on the specification's feed fell to about 1.1% on both rails. The rest of the flow is unchanged, and the
  new placement met setup with more margin.
- The testbench drives `test_mode`, bounds the time from a header error to the abort's first lost-byte
  completion, and releases the AHB slave's reset one edge late in some first-cycle accesses. Each of these
  kills a mutant that had survived.
- The review table's AC-2, AC-3 and SR-6 say what was built (the clamp), and CR-7 to CR-12 are entered with
  their cover. The RTL is unchanged.

## Targets and results

Every figure is from run R22 at commit 319e7fe: the sign-off command's reports (S16 for the base, S17 for the
ECO) unless the row names one of the project's scripts, which ran on the same final layouts (`make checks`,
`make loop-slack`, `make eco-checks`, `make ir-grid`).

| Target | Limit | Base (S16) | Underflow ECO (S17) |
| --- | --- | --- | --- |
| Core clock | 640 ps (1.5625 GHz) | setup +21.0 ps at SS | setup +13.1 ps at SS |
| Hold at SS, TT and FF | at least 0 | +17.6 ps SS, +9.6 ps TT, +0.36 ps FF | +17.6 ps SS, +9.6 ps TT, +1.79 ps FF |
| Port budgets | from the mean clock arrival | clocks check passes (core clock port registers within 17.1 ps of the mean, limit 32) | passes (17.4 ps) |
| Core clock insertion delay | at most 380 ps | 259.4 ps (clock-tree script, SS) | 260.2 ps |
| Core clock skew | at most 60 ps | 34.1 ps (clock-tree script, SS) | 34.6 ps |
| SLVT share | at most 32% of cells | 11.9% (SLVT script) | 12.2% |
| Starting utilization | 62% | 61.27% (floorplan script) | 61.32% with the ECO's cells |
| Static IR drop, specification's feed, 5 mW a macro | at most 2% per rail | 1.03% VDD (7.18 mV), 1.15% VSS (8.08 mV), 334.9 mW at TT | 1.03% VDD, 1.15% VSS, 335.0 mW |
| Static IR drop, 40 um bump grid (not a limit) | aim 2% | 3.27% VDD, 3.35% VSS (`make ir-grid`): missed | 3.27% VDD, 3.35% VSS: missed |
| Equivalence | proven | equiv 6 of 6, rtl passes; the project's step passes | equiv 6 of 6, rtl passes; the project's step passes |
| Window loops | at least 70 ps at SS | debit 174.4 ps, credit 108.3 ps (loop script) | debit 71.4 ps with the clamp, credit 107.4 ps |
| Routing and DRC | M1 to M7, no violation | routing, DRC (85 of 425 windows) and LVS pass | pass |
| Placed cells | about 85,000 | 93,709 (flow) | 93,809 |
| ECO disturbance | at most 200 added or moved | - | 100 added, 4 moved, 0 removed: 104 (disturbance script) |
| Scan | 16 chains | 16,509 flops; scan shift passes | 16,524 flops, chain 6 of 1,108; scan shift passes |
| Coverage and mutants | 90%; 85% and 70% | 99.3% lines and branches; 28 of 30, control 20 of 20 | 99.3%; 28 of 30, control 20 of 20 |

## Status

Closed: every specification target above, in both revisions, in run R22. `signoff/pending` is empty.

Open and known weaknesses:

- The 40 um bump grid misses 2% on both rails (3.27% and 3.35%). It is not a specification limit. The worst
  nodes lie near the die corners, 35 to 44 um from the nearest bump of their net, and the spread through M8 and
  M9 sets the drop. Three grid trials (run R21) reached at best 2.21% and 2.31% and were not adopted.
- Hold at FF keeps 0.36 ps (base) and 1.79 ps (ECO) on a write data pin of a sub-command table macro, whose
  timing is the kit's typical-only estimate. The ECO's debit loop keeps 71.4 ps against 70.
- The sign-off DRC runs the kit's deck on a sample of 85 of the die's 425 windows of each run. Two further
  draws on the release layout, seeds 21 and 22, were clean.
- Mutant survivors: the default draw leaves two (`rds_conn_state.sv` take credit term, `rds_lookup.sv` line
  362). The seed 5 draw leaves five after this release's tests: three that no port can show, one that first
  acts after 8.4 million aborts, and one (`clear_pending` stuck) that changes only timing the specification
  leaves free. Reasons are in the review table, CR-9.
- The rtl check rests 77 (base) and 74 (ECO) compare points, the data digest syndrome registers among them, on
  random cycles instead of a proof.
- The pre-release whole sign-off of the ECO on run R20 (S15) was stopped by the machine's out-of-memory killer
  while another sign-off ran beside it; the ECO's whole sign-off is S17 of the release run.
- The SRAMs are the kit's abstract macros with typical-only timing; every figure that involves them is an
  estimate.

CI (`make ci`, through `.ci/run` in a fresh clone with an empty HOME) passed at commit 319e7fe in 2763 s on two
threads a lane, beside the release run. Later commits change only documents and records.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs three lanes side
by side: the reference model's unit tests, the sign-off command's function checks (lock, design, bench,
mutants, coverage) and its early checks on the placed base; the same function and early checks for the ECO;
and the base's flow at full size through detailed routing with the project's flow and floorplan checks and an
equivalence check, followed by the ECO's layout stage and the equivalence of the routed ECO netlist with the
patched RTL.

| Command | What it does |
| --- | --- |
| `make ci` | the test command |
| `make synth floorplan place cts grt route final views` | the layout flow, stage by stage, into `build/flow` and `build/views` |
| `make checks`, `make checks-test` | the project's own checks, and each on the bad input that it must fail |
| `make model`, `make model-cex` | the Murphi models, and the counterexample of each fix (outside CI) |
| `make signoff` | both revisions from a clean checkout to GDS and views, the whole sign-off of each, then the project's checks on each |
| `make eco-layout eco-final eco-views` | the underflow ECO on the base's final database, into `build/flow_eco` and `build/views_eco` |
| `make eco-netlist` | the ECO's synthesis-level netlist (the base's synthesis netlist with the patch), sign-off's equivalence reference for the ECO |
| `make eco-checks`, `make eco-disturbance-test` | the project's checks, disturbance count and equivalence on the ECO, and the count on a bad layout |
| `make ir-grid` | the drop check of the sign-off command with the feed points of a 40 um bump grid, for the base or, with `IR_GRID_CONFIG=signoff/rds_eco.toml IR_GRID_FLOW=build/flow_eco`, the ECO |
| `make grid-trial TRIAL_PATCH=...` | a patched grid built again on the routed base and judged by the drop check alone, at both feeds |
| `make loop-slack`, `make clock-tree` | window loop slack and clock skew and insertion delay on the final layout |

The project needs the installed `signoff` command, which is its sign-off: only its `SIGNOFF PASS` counts
as signed off. Synthesis, place and route, simulation and equivalence use the installed tools that
`tools/README.rst` names with their versions; OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout
do the rest. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power and budgets
- `doc/interface.rst`: ports, fields, registers and outcomes, the reference for verification
- `doc/integration.rst`: integration notes for both revisions, with the hand-off views
- `doc/design_review.rst`: the review table
- `runs/runs.rst`: the table of layout runs, with a record of each run that decided something
