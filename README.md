# Bordeaux-RDS

Bordeaux-RDS is the multipath NVMe/TCP read splitter of one 400GbE port of a storage initiator offload
chip. It takes host read commands of up to 2 MiB from the queue engine, cuts them into segments, issues
each segment on the least loaded connection of the command's path group, checks the C2HData PDUs that
come back (digests, window, sub-command lookup, data offset) and writes their payload into host memory
through a 32 KB staging buffer, one 256-bit beat per cycle at 1.5625 GHz. This repository holds the RTL,
its testbench and models, the constraints, the flow that takes it to an ASAP7 layout, and two ECOs.

The block ships in three revisions. In the base revision a window underflow is fatal and the count wraps. The
underflow ECO (level `rds_eco`) saturates the count at zero and reports the first offending connection in
`UNDERFLOW_INFO`; it is a script on the base's final database. The metal revision (level `rds_eco_metal`) is
the underflow ECO with `FATAL` bit 0 cleared together with `UNDERFLOW_INFO` bit 31 and `ERR_INFO` bit 31
clearable, so that `ahb_irq` can be lowered without a core reset. It changes only the wiring of the underflow
ECO's final database, with 11 spare gates taken into use, and shares its base layers. The RTL and testbench
changes of both ECOs are patches in `eco/`.

A 96-connection derivative (level `rds96`) is in work: the metal revision's function at `NUM_CONN` 96 with 41
SRAM macros, on an outline of its own. Its RTL and outline are frozen; it is laid out to GDS but not signed off
(see 96-connection derivative below). Release 1.2 stays the released state.

![Routed layout of the base, release run R25: macro rows along the north and south edges, logic and datapath between them](doc/images/rds_layout.png)

![Metal revision, release run R25: the 21 nets that its stage rerouted besides its spare cluster's tie net, in green, from the spare cluster beside the register block (right) to FATAL's next-state gate (left), over the south macro row](doc/images/rds_metal_area.png)

## Release 1.2

Figures are from the release run R25 (`runs/r25-release.rst`): `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
from a clean checkout of commit f2f96c7, in an empty build folder, in 120 minutes. It built the base, the
underflow ECO on the base's final database and the metal revision on the underflow ECO's final database, with
the views of each, and ran the whole sign-off of the base (S19), the underflow ECO (S20) and the metal revision
(S21) and the project's checks on each.

**All three revisions are signed off:** `SIGNOFF PASS rds` (28 passed; frozen, antenna, rebuilt, levels,
faults and record not applicable), `SIGNOFF PASS rds_eco` (29 passed) and `SIGNOFF PASS rds_eco_metal`
(29 passed; antenna, rebuilt, levels, faults and record not applicable). The metal revision's frozen check
found 0 changes in ports, pins, pin order, outline, clock tree, base layers and the M8, V8 and M9 layers
against the underflow ECO: no cell added, removed or moved. The project's checks passed on all three layouts. Excerpts are in `runs/excerpts/s19-s21-signoff.txt`.

Hand-off for chip integration: `make views`, `make eco-views` and `make metal-views` write each revision's GDS,
LEF, Liberty and SPEF at SS, TT and FF, netlist, standalone SDC of each mode and timing reports of each mode
and corner into `build/views`, `build/views_eco` and `build/views_metal`; `doc/integration.rst` says which view
belongs to which revision.

### What changed since release 1.1

- The metal revision is new (CR-13 of the review table). In the underflow ECO an underflow still set `FATAL`
  bit 0, which only a core reset clears, so a level-sensitive `ahb_irq` stayed high from the first underflow
  on, and `ERR_INFO` bit 31 never cleared. The change is written into *Bordeaux-RDS interface* (Window
  underflow, Error information, Where requests meet) and *Bordeaux-RDS specification* (Metal revision), and an
  independent reading of it against the interface found nine points, MR-1 to MR-9, all fixed.
- The metal stage (`make metal-layout`) plans the two clears by function on the underflow ECO's netlist, takes
  each input from the copy of its net with the most setup slack, leaves the underflow ECO's own clear without
  new load, and takes the spares with the least wire (runs R23 and R24). No cell was added, removed, moved or
  resized, and nothing was repaired.
- The testbench has a `clear` run for the metal revision, and a script (`make metal-mutants`) runs 22 control
  mutants of the new logic: all are caught.
- The base and the underflow ECO are unchanged: their final DEFs are byte for byte those of release 1.1, and
  their figures below equal release run R22's.
- The integration notes state the hold margin at the macro write data pins (CR-14) and what software does in
  each revision. CI has a lane for the metal revision and was timed alone (CR-15).

## Targets and results

Every figure is from run R25 at commit f2f96c7: the sign-off command's reports (S19, S20, S21) unless the row
names one of the project's scripts, which ran on the same final layouts (`make checks`, `make loop-slack`,
`make eco-checks`, `make metal-checks`). The 40 um bump grid row is from release 1.1 (R22, `make ir-grid`); the
grid is the same in all three revisions, and the metal revision's was not run.

| Target | Limit | Base (S19) | Underflow ECO (S20) | Metal revision (S21) |
| --- | --- | --- | --- | --- |
| Core clock | 640 ps (1.5625 GHz) | setup +21.0 ps at SS | setup +13.1 ps at SS | setup +12.9 ps at SS |
| Hold at SS, TT and FF | at least 0 | +17.6 ps SS, +9.6 ps TT, +0.36 ps FF | +17.6, +9.6, +1.79 ps | +17.6, +9.6, +1.79 ps |
| Port budgets | from the mean clock arrival | clocks check passes (core clock port registers within 17.1 ps of the mean, limit 32) | passes (17.4 ps) | passes (17.4 ps) |
| Core clock insertion delay | at most 380 ps | 259.4 ps (clock-tree script, SS) | 260.2 ps | 260.2 ps |
| Core clock skew | at most 60 ps | 34.1 ps (clock-tree script, SS) | 34.6 ps | 34.6 ps |
| SLVT share | at most 32% of cells | 11.9% (SLVT script) | 12.2% | 12.2% |
| Starting utilization | 62% | 61.27% (floorplan script) | 61.32% with the ECO's cells | 61.29% (from its synthesized netlist) |
| Static IR drop, specification's feed, 5 mW a macro | at most 2% per rail | 1.03% VDD (7.18 mV), 1.15% VSS (8.08 mV), 334.9 mW at TT | 1.03% VDD, 1.15% VSS, 335.0 mW | 1.03% VDD, 1.15% VSS, 335.0 mW |
| Static IR drop, 40 um bump grid (not a limit) | aim 2% | 3.27% VDD, 3.35% VSS (R22): missed | 3.27% VDD, 3.35% VSS (R22): missed | not run; same grid |
| Equivalence | proven | equiv 6 of 6, rtl passes; the project's step passes | equiv 6 of 6, rtl passes; the project's step passes | equiv 6 of 6 (against its synthesis-level netlist), rtl passes; the project's step passes in 19 s |
| Window loops | at least 70 ps at SS | debit 174.4 ps, credit 108.3 ps (loop script) | debit 71.4 ps with the clamp, credit 107.4 ps | debit 71.4 ps, credit 107.4 ps |
| Routing and DRC | M1 to M7, no violation | routing, DRC (85 of 425 windows) and LVS pass | pass | routing and LVS pass; DRC passes on its 85 windows and on three further draws (seeds 31 to 33) |
| Placed cells | about 85,000 | 93,709 (flow) | 93,809 | 93,809, the same cells in the same places |
| ECO disturbance | at most 200 added or moved | - | 100 added, 4 moved, 0 removed: 104 (disturbance script) | 0 added, moved or removed against the underflow ECO (frozen check); 11 spare gates and 22 nets rerouted |
| Scan | 16 chains | 16,509 flops; scan shift passes | 16,524 flops, chain 6 of 1,108; scan shift passes | 16,524 flops; scan shift passes |
| Coverage and mutants | 90%; 85% and 70% | 99.3% lines and branches; 28 of 30, control 20 of 20 | 99.3%; 28 of 30, control 20 of 20 | 99.3%; 28 of 30, control 20 of 20; 22 of 22 control mutants of the new clears (`make metal-mutants`) |

## Status

Closed: every specification target above, in all three revisions, in run R25. `signoff/pending` lists only the
derivative's items. The three revisions rebuild byte for byte from a clean checkout of commit 4bd6419, after the
derivative's changes to the shared flow scripts (`make released-check`, all three DEFs OK).

Open and known weaknesses:

- The metal revision's rerouted wiring was only partly inside the windows that sign-off DRC checked: 27.5% of its
  area in S21's 85 windows and 79.0% with seeds 31 to 33 (release 1.2). Twelve more draws (seeds 34 to 45, all
  clean, run R27, CR-16) bring it to 99.8%, with 21 of the 22 touched nets wholly checked. 2.4% of
  `u_regs.u_ahb._037_` was not checked by the kit's deck; the router reported no violation on it.
- The 40 um bump grid misses 2% on both rails (3.27% and 3.35%, release 1.1). It is not a specification limit.
  The worst nodes lie near the die corners, 35 to 44 um from the nearest bump of their net, and the spread
  through M8 and M9 sets the drop. Three grid trials (run R21) reached at best 2.21% and 2.31%.
- Hold at FF keeps 0.36 ps (base) and 1.79 ps (both ECO revisions) on write data pins of a sub-command table
  macro, whose timing is the kit's typical-only estimate. The integration notes give the pins and the rule of 5 ps
  for later bases. The ECO's debit loop keeps 71.4 ps against 70, in both ECO revisions.
- The sign-off DRC runs the kit's deck on a sample of 85 of the die's 425 windows of each run.
- The `clear` run cannot see the core cycle in which a clear lands: it infers the same-cycle race from a sweep
  whose outcome must change exactly once, and times the interrupt's rise from a core edge that it computes
  (header acceptance plus 6). Its rise check allows one edge more than a zero-delay simulation takes, as the
  interface's bound does. The path where an AHB reset cuts a clear so that it does not land was not reached at
  seed 12. The bounds for a synchronizer that resolves late were derived, not simulated.
- Mutant survivors: the default draw leaves two in every revision (`rds_conn_state.sv` take credit term,
  `rds_lookup.sv` line 362), neither in the metal revision's new logic. The seed 5 draw of release 1.1 leaves
  five; the reasons are in the review table, CR-9.
- The rtl check rests about 75 compare points in each revision, the data digest syndrome registers among them,
  on random cycles instead of a proof.
- The SRAMs are the kit's abstract macros with typical-only timing; every figure that involves them is an
  estimate.

CI (`make ci`, through `.ci/run` in a fresh clone with an empty HOME, four threads a lane) passed alone on the
machine at commit 8a01eb9 in 878 s, with all 25 steps of the five lanes, the derivative's among them. At release
1.2 it passed in 924 s (dc2300e) and 659 s (88d8cc7) with 18 steps (CR-15).

## 96-connection derivative (work in progress)

![Derivative, run R32: 41 macros in the two rows, 13 staging macros in the north row after the address RAM and the six sub-command macros](doc/images/rds96_layout.png)

The derivative's RTL is made by `make rds96-rtl` from `rtl/` with the patches of `eco/` and `NUM_CONN` 96. Its
first synthesis gave 80,425 cells and 17,573 registers (run R02 had 80,992 at 96 with the plan's RTL). The outline
was fixed at its first floorplan that placed legally (run R26): die 246.24 x 164.16 um, core 241.92 x 159.84 um,
61.7% by the floorplan script. The RTL was frozen with it. The locked limits do not hold the outline yet. The plan
was reviewed before the floorplan script was written (review rows RV-1 to RV-7).

Figures are from run R32 at commit 8a01eb9 (flow and the clock-tree script) and from the whole sign-off S23 on run
R29 at commit 734a163, the last whole run. Runs R30 to R32 came after S23 and have not been signed off.

| Target | Limit | Derivative |
| --- | --- | --- |
| Core clock | 640 ps | setup +5.01 ps at SS (flow, R32); +15.1 ps in S23 (R29) |
| Hold | at least 0, and 5 ps at FF on the SRAM inputs | +4.99 ps at FF (flow, R32); +6.52 ps in S23; SRAM inputs not measured on R32 (4.70 ps on R26, before the flow's margin) |
| Insertion delay and skew | 380 and 60 ps | 284.4 and 56.7 ps at SS (clock-tree script, R32) |
| SLVT share | 32% | 13.0% (R31) |
| Starting utilization | 62% | 61.68% (floorplan script) |
| Static IR drop, 5 mW a macro | 2% per rail | 2.055% VDD in S23 (R29): missed, pending; R31 and R32 spread the SRAM clock buffers that caused it, not yet measured |
| Static IR drop, 40 um bump grid (not a limit) | aim 2% | 3.74% VDD, 3.90% VSS (R29): missed |
| Slew | 320 ps | 320.3 ps at one clock gate's scan enable in S23: missed, pending; repaired in R30 to R32, not yet measured |
| Window loops | 70 ps at SS | debit 117.5 ps with the clamp, credit 111.3 ps (loop script, R31) |
| Equivalence | proven | equiv passes in S23; the project's step passes on R31 and in CI |
| Routing | M1 to M7, no violation | 0 router violations (R32); routing, LVS and DRC on 85 windows pass in S23 |
| Placed cells | about 85,000 planned at 96 | 102,620 (R32) |
| Spares | clusters over the die | 15 clusters of 20 gates and 2 scan flops (`3_spares.txt`) |
| Function | bench, 90% coverage, mutants | S23: bench 16 items, 99.3% lines, mutants 28 of 30 and 20 of 20; `bench_beats_per_kcycle` 1000 |

Closed: function, coverage and mutants at 96 connections, outline and RTL freeze, layout to GDS with timing met in
the flow, the window loops, equivalence and the project's checks (the clock tree on R32, the rest on R31). Open:
`signoff/pending` lists S23's drop and slew misses, whose fixes (R30 to R32) await a whole sign-off run; hold on the
SRAM inputs and the other project checks are not measured on R32; the outline is not yet in the locked limits; the
40 um grid misses 2%.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs five lanes side
by side: the reference model's unit tests, the sign-off command's function checks (lock, design, bench,
mutants, coverage) and its early checks on the placed base; the same function and early checks for the
underflow ECO; the same for the metal revision, with its control mutants; the base's flow at full size
through detailed routing with the project's flow and floorplan checks and an equivalence check, followed by
the layout stages of both ECOs and the equivalence of each routed netlist with its patched RTL; and the
derivative's function and early checks beside its flow through detailed routing, its flow and floorplan checks
and the equivalence of its routed netlist.

| Command | What it does |
| --- | --- |
| `make ci` | the test command |
| `make synth floorplan place cts grt route final views` | the layout flow, stage by stage, into `build/flow` and `build/views` |
| `make checks`, `make checks-test` | the project's own checks, and each on the bad input that it must fail |
| `make model`, `make model-cex` | the Murphi models, and the counterexample of each fix (outside CI) |
| `make signoff` | all three revisions from a clean checkout to GDS and views, the whole sign-off of each, then the project's checks on each |
| `make eco-layout eco-final eco-views` | the underflow ECO on the base's final database, into `build/flow_eco` and `build/views_eco` |
| `make eco-netlist` | the ECO's synthesis-level netlist (the base's synthesis netlist with the patch), sign-off's equivalence reference for the ECO |
| `make eco-checks`, `make eco-disturbance-test` | the project's checks, disturbance count and equivalence on the ECO, and the count on a bad layout |
| `make metal-layout metal-final metal-views` | the metal revision on the underflow ECO's final database, into `build/flow_metal` and `build/views_metal` |
| `make metal-netlist`, `make metal-checks` | the metal revision's synthesis-level netlist (sign-off's equivalence reference), and the project's checks and equivalence on it |
| `make metal-mutants`, `make metal-mutants-test`, `make metal-plan-test` | the control mutants of the new clears, the mutant script on a mutant that changes nothing, and the plan's own check on a wrong gate |
| `make metal-picture` | the picture of the changed area, and how much of the rerouted wiring given DRC runs checked |
| `make ir-grid` | the drop check of the sign-off command with the feed points of a 40 um bump grid, for the base or, with `IR_GRID_CONFIG=signoff/rds_eco.toml IR_GRID_FLOW=build/flow_eco`, the ECO |
| `make grid-trial TRIAL_PATCH=...` | a patched grid built again on the routed base and judged by the drop check alone, at both feeds |
| `make rds96-rtl rds96-synth rds96-final rds96-views` | the derivative's RTL, synthesis and layout, into `build/rds96`, `build/flow96` and `build/views96` |
| `make rds96-checks`, `make rds96-checks-test`, `make rds96-macro-hold-test` | the project's checks on the derivative (hold at FF on the SRAM inputs with its last sign-off's parasitics among them), and the floorplan and hold checks on bad inputs |
| `make rds96-ir-grid` | the drop check of the derivative with the feed points of a 40 um bump grid |
| `make released-check`, `make released-check-test` | rebuilds the three released revisions and compares their final DEFs with release 1.2's, and the compare on a changed copy |
| `make metal-drc-cover METAL_DRC_RUNS=...` | how much of the metal revision's rerouted wiring given DRC runs checked |
| `make loop-slack`, `make clock-tree` | window loop slack and clock skew and insertion delay on the final layout |

The project needs the installed `signoff` command, which is its sign-off: only its `SIGNOFF PASS` counts
as signed off. Synthesis, place and route, simulation and equivalence use the installed tools that
`tools/README.rst` names with their versions; OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and KLayout
do the rest. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power and budgets
- `doc/interface.rst`: ports, fields, registers and outcomes, the reference for verification
- `doc/integration.rst`: integration notes for the three revisions, with the hand-off views
- `doc/design_review.rst`: the review table
- `runs/runs.rst`: the table of layout runs, with a record of each run that decided something
