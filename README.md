# Bordeaux-RDS

Bordeaux-RDS is the multipath NVMe/TCP read splitter of one 400GbE port of a storage initiator offload
chip. It takes host read commands of up to 2 MiB from the queue engine, cuts them into segments, issues
each segment on the least loaded connection of the command's path group, checks the C2HData PDUs that
come back (digests, window, sub-command lookup, data offset) and writes their payload into host memory
through a 32 KB staging buffer, one 256-bit beat per cycle at 1.5625 GHz. This repository holds the RTL,
its testbench and models, the constraints, and the flow that takes it to an ASAP7 layout.

![Routed layout of run R05: macro rows along the north and south edges, logic and datapath between them](doc/images/rds_layout.png)

## Targets and results

Figures are from run R05 (RTL of commit 77bd5c8, flow of commit aeebada) and from the whole sign-off run S1 on
that layout, unless the row names another run. `runs/runs.rst` has every run.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock | 640 ps (1.5625 GHz) | setup WNS +12.7 ps at SS | S1 |
| Hold at SS and FF | at least 0 | +21.1 ps at SS, **-0.8 ps at FF** (2 endpoints) | S1 |
| Setup and hold uncertainty | 20 ps and 8 ps | in the SDC, sdc check passes | S1 |
| Port budgets (PDU 288, command 256, sub-command 256, host write 320, completion 224, AHB 1000 ps) | from the mean clock arrival | met, port skew 17.0 ps | S1 |
| Core clock insertion delay | at most 380 ps | 273.8 ps latest sink, SRAM clock pins included | R05, flow clock report |
| Core clock skew | at most 60 ps | 44.4 ps over flops and SRAM clock pins | R05, flow clock report |
| SLVT share | at most 32% of cells | 7.2% | R05 |
| Starting utilization | 62% | 61.2% (outline rounded to 1.08 um) | R05, floorplan check |
| Outline | 1.5 to 1 | 241.38 x 160.92 um | R05 |
| Static IR drop | at most 2% per rail | **4.80% VDD, 4.38% VSS** | S1 |
| Throughput | 1000 beats per 1000 cycles | 1000 | S1, bench workload |
| Window loops | at least 70 ps at SS, routed | **debit 63.8 ps**, credit 77.5 ps | R05, `make loop-slack` |
| Routing | M1 to M7, no violation | 0 router violations, DRC and LVS pass | S1 |
| Placed cells | about 85,000 | 92,616 (84,916 at trial placement) | R05, R02 |
| SRAM macros | 41 at 96 connections | 40 at `NUM_CONN` = 80 | R02 |
| Coverage and mutants | 90%; 85% and 70% | 99.3% lines, 99.3% branches; 28 of 30, 20 of 20 | S1 |


## Status

**Not signed off.** The whole sign-off run S1 fails on three items, which stand in `signoff/pending` with their
figures: hold at FF (-0.8 ps on two staging macro data inputs), static IR drop (4.80% and 4.38% against 2%), and
the record file that a passing run writes. The debit window loop holds 63.8 ps of the 70 ps that the ECO's
clamp needs. The record of run R05 gives the cause and the next fix of each.

Closed:

- RTL, testbench, reference model and Murphi models, with the review cases covered by the tests, models and
  runs that `doc/design_review.rst` names; the RTL is frozen at commit 77bd5c8, and the outline with it.
- Layout at full size from committed files: 40 macros, 16 scan chains, clock tree within its limits, no
  routing overflow or router violation, GDS and the hand-off views (`make views`).
- In S1: equivalence, RTL against the final netlist, crossings, structure, DRC, LVS, gate-level simulation,
  power, electrical, clocks, constraints and the throughput goal.

Open:

- The three failing sign-off items and the debit loop's margin.
- Spare gates near the connection state and the register block are not placed yet.
- The ECO (`eco/underflow_saturate.patch`) is timed at placement only, not on the routed base, and has no
  layout revision, sign-off configuration or hand-off yet.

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
