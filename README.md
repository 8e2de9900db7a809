# Bordeaux-RDS

Bordeaux-RDS is the multipath NVMe/TCP read splitter of one 400GbE port of a storage initiator offload
chip. It takes host read commands of up to 2 MiB from the queue engine, cuts them into segments, issues
each segment on the least loaded connection of the command's path group, checks the C2HData PDUs that
come back (digests, window, sub-command lookup, data offset) and writes their payload into host memory
through a 32 KB staging buffer, one 256-bit beat per cycle at 1.5625 GHz. This repository holds the RTL,
its testbench and models, the constraints, and the flow that takes it to an ASAP7 layout.

![Routed layout of run R12: macro rows along the north and south edges, logic and datapath between them](doc/images/rds_layout.png)

## Targets and results

Figures are from the release run of the base: `make signoff` from a clean checkout of commit ff65e3e, which
built layout run R12 and ran the whole sign-off S7 on it (`runs/r11-release-base.rst`), unless the row names
another source. The project's own checks ran on the same final layout. `runs/runs.rst` has every run.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Core clock | 640 ps (1.5625 GHz) | setup WNS +17.2 ps at SS | S7 |
| Hold at SS and FF | at least 0 | +22.3 ps at SS, +13.9 at TT, +1.95 at FF | S7 |
| Setup and hold uncertainty | 20 ps and 8 ps | in the SDC, sdc check passes | S7 |
| Port budgets (PDU 288, command 256, sub-command 256, host write 320, completion 224, AHB 1000 ps) | from the mean clock arrival | met, clocks check passes | S7 |
| Core clock insertion delay | at most 380 ps | 274.0 ps, SRAM clock pins included | R12, clock-tree check, final layout |
| Core clock skew | at most 60 ps | 54.7 ps on the final layout, 47.9 ps at the tree stage | R12, clock-tree check |
| SLVT share | at most 32% of cells | 10.3% | R12, `make checks` |
| Starting utilization | 62% | 61.21% (outline rounded to 1.08 um) | R12, floorplan check |
| Outline | 1.5 to 1, at most 38,843 um2 | 241.38 x 160.92 um, 38,842.9 um2 | S7, goals |
| Static IR drop | at most 2% per rail | **2.33% VDD, 2.10% VSS**, each macro at its own Liberty power | S7 |
| Clock-domain crossings | every crossing synchronized | **the AHB reset synchronizer's first stage feeds the ready logic** | S7 |
| Throughput | 1000 beats per 1000 cycles | 1000 | S7, bench workload |
| Window loops | at least 70 ps at SS, routed | debit 191.2 ps, credit 117.3 ps; debit 88.7 ps with the clamp in place | R12, loop-slack script |
| Routing | M1 to M7, no violation | 0 router violations, DRC and LVS pass | S7 |
| Placed cells | about 85,000 | 94,587 (84,916 at trial placement) | S7, R02 |
| SRAM macros | 41 at 96 connections | 40 at `NUM_CONN` = 80 | R02 |
| Coverage and mutants | 90%; 85% and 70% | 99.3% lines, 99.3% branches; 28 of 30 (2 survivors, see Open), control 20 of 20 | S7 |
| ECO clamp on the routed base | meets setup and hold, at most 200 cells | meets: setup +1.19 ps and hold +6.26 ps, worst over SS and FF, 103 cells (98 of the patch, 5 of hold repair) | R12, `make eco-layout` |

## Status

**Not signed off.** The release run's sign-off S7 ends OPEN, with 26 checks passing and two open, the drop and
one crossing, which stand in `signoff/pending` with their figures. The run took 58 minutes on eight threads,
layout included, and every project check passed on its final layout: floorplan check, SLVT share, clock-tree
check, scan shift through all 16 chains, four-state reset check on RTL and netlist, flow check and loop slack.
It wrote `runs/signoff.csv` (`SIGNOFF_FLAGS=--record`), so its record check compared nothing. CI passed at
commit ff65e3e in 1979 s on four threads.

Closed in this revision:

- AHB ready in reset (*Bordeaux-RDS design review*, case CR-1): `ahb_hreadyout` is high while `ahb_hresetn` is
  low, and an access in the first cycle after reset is still held until served. The testbench checks the port
  at every edge in reset.
- The base is ready for the underflow clamp (CR-2): the flow times each debit result bit as if it arrived with
  the underflow condition, and the clamp patch meets setup on the routed base.
- Clock balance (CR-3): the tree stage balances the flop leaves against the SRAM clock pins and meets the skew
  target on its own; the clock-tree check judges the final layout by default.
- Feed model of the drop (CR-4) in the specification, with the drop on a 40 um bump grid in the integration
  notes. Post-route repair is named as such (CR-5).

Open:

- Static IR drop: 2.33% on VDD and 2.10% on VSS against 2%, at the SRAM clock buffers at the die-edge ends of
  the pin channels, with each macro at its own Liberty power (8.5 mW on average, where the requirements assume
  5 mW). No further fix was tried in this revision.
- Crossings: the CR-1 fix qualifies the held access with the AHB reset synchronizer's first stage, which can go
  metastable when `ahb_hresetn` rises near an `ahb_hclk` edge, and sign-off rejects it. A version that let the
  pin drive the port directly passed the crossing check but failed a bench case (commit 5288a90). A system that
  releases `ahb_hresetn` synchronously to `ahb_hclk` never makes the stage metastable.
- Two mutants survive (`rds_lookup.sv` line 362, `rds_conn_state.sv` line 267). Both were traced through every
  bench run without changing any port, so no test can catch them.
- The underflow ECO revision (level `rds_eco`), its sign-off configuration and the hand-off of both revisions
  are not built yet. The clamp patch has only been timed on the base.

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
| `make ir-grid` | the drop check of the sign-off command with the feed points of a 40 um bump grid |
| `make loop-slack`, `make clock-tree` | window loop slack and clock skew and insertion delay on the final layout |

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
