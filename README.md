# Bordeaux-RDS

Bordeaux-RDS is the multipath NVMe/TCP read splitter of one 400GbE port of a storage initiator offload
chip. It takes host read commands of up to 2 MiB from the queue engine, cuts them into segments, issues
each segment on the least loaded connection of the command's path group, checks the C2HData PDUs that
come back (digests, window, sub-command lookup, data offset) and writes their payload into host memory
through a 32 KB staging buffer, one 256-bit beat per cycle at 1.5625 GHz. This repository holds the RTL,
its testbench and models, the constraints, the flow that takes it to an ASAP7 layout, and two ECOs.

The block ships in four levels. In the base revision a window underflow is fatal and the count wraps. The
underflow ECO (level `rds_eco`) saturates the count at zero and reports the first offending connection in
`UNDERFLOW_INFO`; it is a script on the base's final database. The metal revision (level `rds_eco_metal`) is
the underflow ECO with `FATAL` bit 0 cleared together with `UNDERFLOW_INFO` bit 31 and `ERR_INFO` bit 31
clearable, so that `ahb_irq` can be lowered without a core reset. It changes only the wiring of the underflow
ECO's final database, with 11 spare gates taken into use, and shares its base layers. The RTL and testbench
changes of both ECOs are patches in `eco/`.

The 96-connection derivative (level `rds96`) is the metal revision's function at `NUM_CONN` 96 with 41 SRAM
macros, on an outline of its own (see 96-connection derivative below).

![Routed layout of the base, release run R25: macro rows along the north and south edges, logic and datapath between them](doc/images/rds_layout.png)

![Metal revision, release run R25: the 21 nets that its stage rerouted besides its spare cluster's tie net, in green, from the spare cluster beside the register block (right) to FATAL's next-state gate (left), over the south macro row](doc/images/rds_metal_area.png)

## Release 1.3

Release 1.3 adds the derivative to the three revisions of release 1.2. Figures are from release run R34
(`runs/r34-release.rst`): `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit 976b869,
in an empty build folder, in 193 minutes. It built all four levels with their views and ran the whole sign-off of
the base (S26), the underflow ECO (S27), the metal revision (S28) and the derivative (S29), with the project's
checks on each.

**All four levels are signed off:** `SIGNOFF PASS rds` (27 passed), `SIGNOFF PASS rds_eco` (28 passed),
`SIGNOFF PASS rds_eco_metal` (29 passed) and `SIGNOFF PASS rds96` (28 passed). The project's checks passed on all
four, the derivative's hold at its SRAM inputs among them. The three released revisions' final DEFs are byte for
byte those of release 1.2, and their figures equal R25's. Excerpts are in `runs/excerpts/s26-s29-signoff.txt`.

The run itself exited 2, on one step alone: the derivative's drop on the 40 um bump grid, which that step judged
against sign-off's 2% although the specification sets no limit there. The release target now reads that step's
figures instead of its verdict (commit 49335d8), which has not yet run in a release run. The lock check of the
base and the underflow ECO had nothing to compare in that checkout and was run alone afterwards, where it passed.

Hand-off for chip integration: `make rds96-views` writes the derivative's GDS, LEF, Liberty and SPEF at SS, TT and
FF, netlist, standalone SDC of each mode and timing reports into `build/views96`, beside the released revisions'
views. `doc/integration.rst` covers all four levels.

### What changed since release 1.2

- The derivative is new: RTL and outline frozen at run R26, laid out in runs R26 to R33, signed off in R34. Its
  sign-off misses of S23 (a drop of 2.055% and one scan-enable slew at 320.3 ps) were fixed at their causes in runs
  R30 and R31 and passed in S25 and S29.
- The derivative's clock tree (CR-18): two tree buffers that the tree builder had sized before the SRAM clock
  buffers were hung on them set the skew at 56.7 ps. A stage of its own sizes them (run R33), and skew is 36.1 ps.
- Hold at FF on the derivative's SRAM inputs is measured with sign-off's parasitics: 15.60 ps (CR-17).
- The cells of both levels are recorded by class and stage (CR-19, `runs/cr19-cell-classes.rst`), the
  integration notes cover the derivative (CR-20), and the specification's estimate of the derivative's drop on
  the 40 um grid is corrected (CR-21).
- The base, the underflow ECO and the metal revision are unchanged.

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

Every figure is from release run R34 at commit 976b869: the sign-off command's reports (S26 to S29) unless the row
names one of the project's scripts, which ran on the same final layouts (`make checks`, `make loop-slack`,
`make eco-checks`, `make metal-checks`, `make rds96-checks`). The three released revisions' figures equal those
of R25. The 40 um bump grid row is from release 1.1 (R22, `make ir-grid`) for the released grid, which is the same
in all three revisions, and from R34 (`make rds96-ir-grid`) for the derivative.

| Target | Limit | Base (S26) | Underflow ECO (S27) | Metal revision (S28) | Derivative (S29) |
| --- | --- | --- | --- | --- | --- |
| Core clock | 640 ps (1.5625 GHz) | setup +21.0 ps at SS | setup +13.1 ps at SS | setup +12.9 ps at SS | setup +6.58 ps at SS |
| Hold at SS, TT and FF | at least 0 | +17.6 ps SS, +9.6 ps TT, +0.36 ps FF | +17.6, +9.6, +1.79 ps | +17.6, +9.6, +1.79 ps | +16.3, +10.9, +5.67 ps |
| Hold at FF on the SRAM inputs | 5 ps for later bases and derivatives (CR-14) | +0.36 ps, released as it is | +1.79 ps | +1.79 ps | 15.60 ps (macro hold script, S29's parasitics) |
| Port budgets | from the mean clock arrival | clocks check passes (core clock port registers within 17.1 ps of the mean, limit 32) | passes (17.4 ps) | passes (17.4 ps) | passes (16.1 ps) |
| Core clock insertion delay | at most 380 ps | 259.4 ps (clock-tree script, SS) | 260.2 ps | 260.2 ps | 259.8 ps |
| Core clock skew | at most 60 ps | 34.1 ps (clock-tree script, SS) | 34.6 ps | 34.6 ps | 36.1 ps |
| SLVT share | at most 32% of cells | 11.9% (SLVT script) | 12.2% | 12.2% | 11.9% |
| Starting utilization | 62% | 61.27% (floorplan script) | 61.32% with the ECO's cells | 61.29% (from its synthesized netlist) | 61.68% |
| Outline | 1.5 to 1 | 241.38 x 160.92 um | the base's | the base's | 246.24 x 164.16 um, 40,423 um2 (goal at most 40,423) |
| Static IR drop, specification's feed, 5 mW a macro | at most 2% per rail | 1.03% VDD (7.18 mV), 1.15% VSS (8.08 mV), 334.9 mW at TT | 1.03% VDD, 1.15% VSS, 335.0 mW | 1.03% VDD, 1.15% VSS, 335.0 mW | 1.49% VDD (10.4 mV), 1.58% VSS (11.0 mV), 340.9 mW |
| Static IR drop, 40 um bump grid (not a limit) | aim 2% | 3.27% VDD, 3.35% VSS (R22): missed | 3.27% VDD, 3.35% VSS (R22): missed | not run; same grid | 3.74% VDD, 3.91% VSS (R34): missed |
| Equivalence | proven | equiv 6 of 6, rtl passes; the project's step passes | equiv 6 of 6, rtl passes; the project's step passes | equiv 6 of 6 (against its synthesis-level netlist), rtl passes; the project's step passes | equiv and rtl pass; the project's step passes in 20 s |
| Window loops | at least 70 ps at SS | debit 174.4 ps, credit 108.3 ps (loop script) | debit 71.4 ps with the clamp, credit 107.4 ps | debit 71.4 ps, credit 107.4 ps | debit 125.6 ps with the clamp, credit 120.8 ps |
| Routing and DRC | M1 to M7, no violation | routing, DRC (85 of 425 windows) and LVS pass | pass | routing and LVS pass; DRC passes on its 85 windows and on 15 further draws (seeds 31 to 45) | routing, DRC (85 windows) and LVS pass; 0 router violations |
| Placed cells | about 85,000 | 93,709 (flow) | 93,809 | 93,809, the same cells in the same places | 102,157 against about 85,000 planned at 96 (CR-19) |
| Spares | - | 60 gates in three clusters | the base's | 11 of the 60 taken into use | 15 clusters of 20 gates and 2 scan flops |
| Scan | 16 chains | 16,509 flops; scan shift passes | 16,524 flops, chain 6 of 1,108; scan shift passes | 16,524 flops; scan shift passes | 17,595 flops; scan shift passes in 1,428 steps |
| Coverage and mutants | 90%; 85% and 70% | 99.3% lines and branches; 28 of 30, control 20 of 20 | 99.3%; 28 of 30, control 20 of 20 | 99.3%; 28 of 30, control 20 of 20; 22 of 22 control mutants of the new clears (`make metal-mutants`) | 99.3%; 28 of 30, control 20 of 20 |
| Throughput | 1,000 beats a thousand cycles | 1,000 | 1,000 | 1,000 | 1,000 |

## Status

Closed: every specification target above, in all four levels, in release run R34. `signoff/pending` is empty.
The three released revisions rebuild byte for byte from a clean checkout (`make released-check`, all three DEFs
OK, at commit 2e397d8 after the derivative's change to the clock tree stage and again in R34).

Open and known weaknesses:

- Release run R34 exited 2, on the derivative's 40 um grid step alone (see Release 1.3). The release target's fix
  (commit 49335d8) was tried on that run's report and on bad reports, not in a release run.
- The derivative's drop on the 40 um bump grid is 3.74% on VDD and 3.91% on VSS (R34), about 14% and 17% over
  the base's. It is not a specification limit. The worst nodes lie on the south edge on VDD (216.6, 5.1 um) and at
  the north-east corner on VSS (239.5, 144.0 um), 42 and 48 um from the centre of the nearest bump of their net,
  against 35 to 44 um on the base, and the derivative draws 1.8% more power (CR-21).
- The derivative places 102,157 cells against about 85,000 planned. Hold buffers are 11,077 of them, two thirds on
  scan chain links (CR-19, `runs/cr19-cell-classes.rst`). This is recorded for a later area and power recovery.
- 436 of the derivative's 5,915 SRAM input pins have no hold check in the macro hold script, which leaves them
  out of its worst figure. They were not listed pin by pin.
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
machine at commit 49335d8 in 1,022 s, with all 25 steps of the five lanes, the derivative's among them, after
release run R34. It passed at 8a01eb9 in 878 s. At release
1.2 it passed in 924 s (dc2300e) and 659 s (88d8cc7) with 18 steps (CR-15).

## 96-connection derivative

![Derivative, release run R34: 41 macros in the two rows, 13 staging macros in the north row after the address RAM and the six sub-command macros](doc/images/rds96_layout.png)

The derivative's RTL is made by `make rds96-rtl` from `rtl/` with the patches of `eco/` and `NUM_CONN` 96. Its
first synthesis gave 80,425 cells and 17,573 registers (run R02 had 80,992 at 96 with the plan's RTL). The outline
was fixed at its first floorplan that placed legally (run R26): die 246.24 x 164.16 um, core 241.92 x 159.84 um,
61.7% by the floorplan script. The RTL was frozen with it, and the outline is in the locked limits. The plan was
reviewed before the floorplan script was written (review rows RV-1 to RV-7), and the part 1 layouts afterwards
(CR-17 to CR-21). Its layout runs are R26 to R33 (`runs/runs.rst`), and R34's final DEF is byte for byte R33's.
Its figures are in the table above.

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
| `make signoff` | all four levels from a clean checkout to GDS and views, the whole sign-off of each, the project's checks on each, the derivative's 40 um grid drop, and the released revisions against release 1.2 |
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
| `make rds96-clock-spread` | every clock sink of the derivative's final layout with the tree above it, the spread by sink group and the slowest tree stages |
| `make cell-classes`, `make rds96-cell-classes` | a level's cells by class at each stage, and the sinks of its hold buffers |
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
- `doc/integration.rst`: integration notes for the four levels, with the hand-off views
- `doc/design_review.rst`: the review table
- `runs/runs.rst`: the table of layout runs, with a record of each run that decided something
