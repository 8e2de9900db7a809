# Bordeaux-RDS

Bordeaux-RDS is the multipath NVMe/TCP read splitter of one 400GbE port of a storage initiator offload
chip. It takes host read commands of up to 2 MiB from the queue engine, cuts them into segments, issues
each segment on the least loaded connection of the command's path group, checks the C2HData PDUs that
come back (digests, window, sub-command lookup, data offset) and writes their payload into host memory
through a 32 KB staging buffer, one 256-bit beat per cycle at 1.5625 GHz. This repository holds the RTL,
its testbench and models, the constraints, and the flow that takes it to an ASAP7 layout.

![Routed layout of run R07: macro rows along the north and south edges, logic and datapath between them](doc/images/rds_layout.png)

## Targets and results

Figures are from run R07 (RTL of commit 77bd5c8, flow of commit d6b3648) and from the whole sign-off run S3 on
that layout, unless the row names another run. Run R08 (flow of commit b553c32) changes only the clock leaves
of the routed ECO stage; its setup, hold, cell count and loop figures equal R07's. `runs/runs.rst` has every run.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock | 640 ps (1.5625 GHz) | setup WNS +16.9 ps at SS | S3 |
| Hold at SS and FF | at least 0 | +19.4 ps at SS, +10.6 at TT, +2.8 at FF | S3 |
| Setup and hold uncertainty | 20 ps and 8 ps | in the SDC, sdc check passes | S3 |
| Port budgets (PDU 288, command 256, sub-command 256, host write 320, completion 224, AHB 1000 ps) | from the mean clock arrival | met, clocks check passes | S3 |
| Core clock insertion delay | at most 380 ps | 286.5 ps latest sink, SRAM clock pins included | R07, routed clock report |
| Core clock skew | at most 60 ps | 56.9 ps in the project's clock-tree check on the final layout (61.2 ps on R07) | R08, clock-tree check |
| SLVT share | at most 32% of cells | 8.0% | R07, `make checks` |
| Starting utilization | 62% | 61.2% (outline rounded to 1.08 um) | R07, floorplan check |
| Outline | 1.5 to 1 | 241.38 x 160.92 um | R07 |
| Static IR drop | at most 2% per rail | **2.78% VDD, 2.44% VSS** at 13.5 mW a macro | S3 |
| Throughput | 1000 beats per 1000 cycles | 1000 | S3, bench workload |
| Window loops | at least 70 ps at SS, routed | debit 128.2 ps, credit 117.8 ps | R07, `make loop-slack` |
| Routing | M1 to M7, no violation | 0 router violations, DRC and LVS pass | S3 |
| Placed cells | about 85,000 | 93,224 (84,916 at trial placement) | R07, R02 |
| SRAM macros | 41 at 96 connections | 40 at `NUM_CONN` = 80 | R02 |
| Spare gates | near the connection state and the register block | 60 in three clusters | R07 |
| Coverage and mutants | 90%; 85% and 70% | 99.3% lines, 99.3% branches; 29 of 30, 20 of 20 | S3 |
| ECO (underflow clamp) | meets timing on the routed base, at most 200 cells | **misses setup by 151 ps** with 96 cells | R06, `make eco-layout` |

## Status

**Not signed off.** The whole sign-off run S3 on R07 ends OPEN: 27 checks pass and only the static IR drop fails, which stands in `signoff/pending` with its reason. The record file `runs/signoff.csv` was written by S3.

Closed:

- RTL, testbench, reference model and Murphi models, with the review cases covered by the tests, models and
  runs that `doc/design_review.rst` names; the RTL is frozen at commit 77bd5c8, and the outline with it.
- Layout at full size from committed files: 40 macros, 16 scan chains, 60 spare gates, no routing overflow or
  router violation, GDS and the hand-off views (`make views`).
- Hold at FF, the debit loop's reserve and the electrical items, by the routed ECO stage and the flow's loop
  target (run R07).
- In S3: lock, placement, size, structure, grid, design, bench, coverage, mutants, equivalence, RTL against the final netlist, crossings, macros, electrical, slack in both modes at SS, TT and FF, corners, parasitics, power, routing, gate-level simulation, DRC, LVS, clocks, constraints, exceptions, SDC and the throughput goal.

Open:

- Static IR drop: 2.78% on VDD and 2.44% on VSS against 2%, at the die-edge ends of the pin channels. The locked limits add 5 mW to
  each macro's Liberty power, so the analysis counts 13.5 mW a macro where the requirements assume 5 mW; this
  limit misstates the requirement and the item stands in `signoff/pending` with that reason.
- The project's clock-tree check on the tree stage's database (placement parasitics, the default of
  `make checks`) read 71.0 ps of skew in R07. The target is met on the final layout from R08 on (56.9 ps),
  where the routed ECO stage takes early clock leaves one size down.
- The ECO: the clamp, timed on the routed base (`make eco-layout`), misses setup by 151 ps, so by the
  specification the ECO takes the fallback, which is not built yet and must first be redesigned against the
  base netlist (*Bordeaux-RDS design review*, case AC-3). No ECO layout revision, sign-off
  configuration or hand-off exists yet.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs the reference
model's unit tests, the sign-off command on the function checks (lock, design, bench, mutants), the layout
flow at full size as far as it goes, the project's flow and floorplan checks, the sign-off command's early
checks on the placed layout, and an equivalence check of the flow's last netlist against the RTL.

| Command | What it does |
| --- | --- |
| `make ci` | the test command |
| `make synth floorplan place cts grt route final views` | the layout flow, stage by stage, into `build/flow` and `build/views` |
| `make checks`, `make checks-test` | the project's own checks, and each on the bad input that it must fail |
| `make model`, `make model-cex` | the Murphi models, and the counterexample of each fix (outside CI) |
| `make signoff` | the layout from a clean checkout to GDS and views, the whole sign-off, then the project's checks |
| `make eco-plan eco-layout eco-final eco-equiv` | the underflow ECO on the base's final database, into `build/flow_eco` |

The project needs the installed `signoff` command, which is its sign-off: only its `SIGNOFF PASS` counts
as signed off. Synthesis, place and route, simulation and equivalence use the installed tools that
`tools/README.rst` names with their versions; OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout
do the rest. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power and budgets
- `doc/interface.rst`: ports, fields, registers and outcomes, the reference for verification
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review table
- `runs/runs.rst`: the table of layout runs, with a record of each run that decided something
