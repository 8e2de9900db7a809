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

![Routed layout of the base, run R15: macro rows along the north and south edges, logic and datapath between them](doc/images/rds_layout.png)

## Release 1.0

Figures are from the release run R15 (`runs/r15-release.rst`): `make signoff` from a clean checkout of commit
6d8c446 built the base, its views, the ECO and its views, and ran the whole sign-off of the base (S8) and of
the ECO. The project's checks passed on the base. On the ECO they found 133.8 ps of clock skew, from two new
flops hung on leaves that also drive clock gates; commit ad2a943 fixed the leaf choice, and the ECO's stages,
views, sign-off (S10) and checks ran again in the same checkout on the same base database. Rows name the
source where it is not S8 or S10. `runs/runs.rst` has every run.

**Neither revision is signed off.** Both sign-offs end OPEN: 26 checks pass for each, and the open items stand
in `signoff/pending` with their figures (see Status below).

Hand-off for chip integration: `make views` and `make eco-views` write each revision's GDS, LEF, Liberty and
SPEF at SS, TT and FF, netlist, standalone SDC of each mode and timing reports of each mode and corner into
`build/views` and `build/views_eco`; `doc/integration.rst` says which view belongs to which revision.

## Targets and results

| Target | Limit | Base (S8, run R15) | Underflow ECO (S10) |
| --- | --- | --- | --- |
| Core clock | 640 ps (1.5625 GHz) | setup +17.2 ps at SS | setup +9.8 ps at SS |
| Hold at SS and FF | at least 0 | +22.3 ps SS, +13.9 TT, +1.95 FF | +22.3 ps SS, +13.9 ps TT, +2.25 ps FF |
| Setup and hold uncertainty, 5% OCV | 20 ps and 8 ps | in the SDC, sdc check passes | same SDC, passes |
| Port budgets (PDU 288, command 256, sub-command 256, host write 320, completion 224, AHB 1000 ps) | from the mean clock arrival | met, clocks check passes | met, clocks check passes |
| Core clock insertion delay | at most 380 ps | 274.0 ps | 274.1 ps |
| Core clock skew | at most 60 ps | 54.7 ps | 54.7 ps |
| SLVT share | at most 32% of cells | 10.3% | 10.4% |
| Starting utilization | 62% | 61.21% (outline rounded to 1.08 um) | unchanged outline |
| Outline | 1.5 to 1, at most 38,843 um2 | 241.38 x 160.92 um, 38,842.9 um2 | frozen, frozen check passes |
| Static IR drop | at most 2% per rail | **2.33% VDD, 2.10% VSS** | **2.33% VDD**, same grid and cells |
| Clock-domain crossings | every crossing synchronized | **AHB reset synchronizer's first stage feeds the ready logic** | **same** |
| Equivalence | proven | equiv and rtl pass; the project's step passes | rtl passes, the project's step proves the ECO netlist equal to the patched RTL; **the command's equiv leaves 32 CRC registers undecided** |
| Throughput | 1000 beats per 1000 cycles | 1000 | 1000 |
| Window loops | at least 70 ps at SS, routed | debit 191.2 ps, credit 117.3 ps | debit 90.3 ps with the clamp, credit 117.3 ps |
| Routing | M1 to M7, no violation | 0 router violations, DRC and LVS pass | 0, DRC and LVS pass |
| Placed cells | about 85,000 | 94,587 | 94,689 |
| ECO disturbance | at most 200 added or moved | - | 102 added, 0 moved, 96 resized in place (threshold voltage), 0 removed; 237 nets rerouted |
| SRAM macros | 41 at 96 connections | 40 at `NUM_CONN` = 80 | frozen |
| Coverage and mutants | 90%; 85% and 70% | 99.3% lines and branches; 28 of 30, control 20 of 20 | 99.3% lines, 99.3% branches; 28 of 30, control 20 of 20 |

Bold figures miss their target. The base's figures equal those of R12 and S7, since the release run rebuilt the
same layout. Window loop slack, clock tree, SLVT share and utilization come from the project's scripts on the
same final layouts (`make checks`, `make loop-slack`, `make eco-checks`).

## Status

Open, each in `signoff/pending` with its figure and cause:

- Static IR drop, both revisions: 2.33% on VDD and 2.10% on VSS against 2%, at the SRAM clock buffers at the
  die-edge ends of the pin channels, with each macro at its own Liberty power (8.5 mW on average, where the
  requirements assume 5 mW). Wider M8 and M9 straps (run R13) took VDD to 2.23% only and cost setup, so the
  drop lies mostly between M7 and the rails over the staging macros. Closing it needs more M6 and M7 over those
  macros, which takes tracks from the pin channels; not tried.
- Crossings, both revisions: the CR-1 fix qualifies the held first access with the AHB reset synchronizer's
  first stage, which can go metastable when `ahb_hresetn` rises near an `ahb_hclk` edge. A version with the pin
  driving the port directly failed a bench case (commit 5288a90). A system that releases `ahb_hresetn`
  synchronously to `ahb_hclk` never makes the stage metastable.
- The sign-off command's equivalence on the ECO (marked `tool:`): it leaves the next states of the 32 data
  digest syndrome registers undecided, because the ECO patches the base netlist while the reference is the
  patched RTL synthesized anew, whose XOR trees differ. The project's equivalence step (`make eco-equiv`)
  proves the whole ECO netlist equal to the patched RTL, and the command's rtl check passes.

Known weaknesses:

- The ECO's clamp cannot be seen at the ports: the range failure behind every underflow aborts the
  connection, and the abort zeroes the count before anything reads it. A copy of the patched RTL without the
  clamp passes every bench run; the clamp rests on the equivalence proof and the model's unit tests.
- Two mutants of the base survive (`rds_lookup.sv` line 362, `rds_conn_state.sv` line 267). Both were traced
  through every bench run without changing any port.

CI (`make ci`, through `.ci/run` in a fresh clone with an empty HOME) passed at commit f02ec2b in 2523 s, on
two threads for each of its three lanes while the ECO's sign-off ran beside it. The 30-minute aim was missed by
about 12 minutes under that load; an earlier run at commit 6d8c446 took 2555 s the same way.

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
| `make eco-checks`, `make eco-disturbance-test` | the project's checks, disturbance count and equivalence on the ECO, and the count on a bad layout |
| `make ir-grid` | the drop check of the sign-off command with the feed points of a 40 um bump grid |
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
