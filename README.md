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
ECO's final database, with 12 spare gates taken into use, and shares its base layers. The RTL and testbench
changes of both ECOs are patches in `eco/`.

The 96-connection derivative (level `rds96`) is the metal revision's function at `NUM_CONN` 96 with 41 SRAM
macros, on an outline of its own (see 96-connection derivative below).

![Routed layout of the base, run R35 and release run R36 (the same DEF): macro rows along the north and south edges, logic and datapath between them](doc/images/rds_layout.png)

![Metal revision, run R35 and release run R36: the nets that its stage rerouted besides its spare clusters' tie nets, in green, from the spare cluster beside the register block (right) to the register block's decode and FATAL's next-state gate (left)](doc/images/rds_metal_area.png)

## Release 1.4

Release 1.4 repairs five defects in the RTL that all four levels share, and lays every level out again from
the repaired RTL. **It is not signed off as a release:** no single release run has yet given `SIGNOFF PASS` at
every level of the repaired RTL.

- Release run R36 (`runs/r36-release.rst`) was `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean
  checkout of commit 5add64b in an empty build folder. It built all four levels with their views, and their final
  DEFs equal run R35's byte for byte. It gave `SIGNOFF PASS rds` (S31, 28 passed; frozen, antenna, rebuilt, levels,
  faults and record not applicable), and the base's project checks passed. The underflow ECO's sign-off (S32)
  failed its rtl check on 8 acknowledge data registers, a fault of the ECO plan, and the run was stopped after the
  ECO's checks, before the metal revision and the derivative.
- After the ECO plan's fix (commit abe4ece), the ECO and the metal revision were laid out again in the working
  build, and whole sign-offs ran there on the layouts of `runs/release-1.4-def.sha256`: `SIGNOFF PASS rds_eco`
  (S35, 29 passed), `SIGNOFF PASS rds_eco_metal` (S36, 29 passed; its frozen check found 0 changes against the
  ECO in ports, pins, outline, clock tree, base layers and M8, V8 and M9). The derivative's S37 passed 27 checks and
  failed only its lock check, on two rows that `signoff/pending` then held for the ECO's loop miss below, since the
  locked pending list is empty. The rows were taken out, the lock check alone passed for every level, and the
  derivative's whole sign-off runs again as S38: `SIGNOFF PASS rds96: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, with the figures of S37.
- The project's loop script misses on both ECO revisions: the debit loop keeps 69.0 ps with the clamp against 70.
  It cannot stand in `signoff/pending`, whose locked list is empty, so it is listed here and in the review table
  (CR-33). Every other project check of the release target passed on each level where it ran: floorplan, SLVT
  share, clock tree, scan shift, four-state reset, flow, equivalence, hold at the SRAM inputs, register block
  reset arrival and first payload byte latency, and the ECO's disturbance count.

The next release run is the release target again, on these commits, which must give the same DEFs.

Hand-off for chip integration: `make views`, `make eco-views`, `make metal-views` and `make rds96-views` write each
level's GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, standalone SDC of each mode and timing reports into
`build/views`, `build/views_eco`, `build/views_metal` and `build/views96`. `doc/integration.rst` covers all four
levels.

### What changed since release 1.3

- RTL (review rows CR-22 to CR-27, each with a test that fails on the RTL before its mend):
  - Tags t and t + 128 share a row of the counter RAMs, whose read of a row being written returns unknown data.
    An update waits a cycle while its partner is in the add stage, a command's parent write waits while the
    pipeline reads its row, and updates to that row wait while the write is pending (`counter_rows`,
    `counter_expect`, `counter_starve`).
  - An abort waits until the aborted connection's sub-commands already chosen have been taken with `sub_ready`,
    so no sub-command leaves after its parent's completion (`abort_send`).
  - The AHB slave samples the core-in-reset flag twice before its state bits and the request see it, the
    acknowledge's read data keeps its value across a core reset, and the request's fields load in every cycle of
    the data phase so that the request flop alone sees the AHB reset (`make regs-reset`, which resolves the
    reset's arrival edge in every way that differs between the slave's flops).
  - A read of `IRQ_ENABLE` behind a write to it returns the written value (`irq_read`).
- Checks: the locked planned size is 85,000 cells again (CR-28). A monitor measures every PDU of every bench run
  from its header beat to the staging write of its first payload byte (`make latency`, requirement 7).
- Layout (run R35, `runs/r35-repair-layouts.rst`): the ECO's repair works the window loops to 80 ps and keeps the
  request registers' crossing paths 40 ps inside their bound for the metal revision's loads, the metal plan joins
  part decodes where no net decodes a field whole, every level repairs the scan enable's slew with case analysis
  lifted, and the base's hold repair works to 10 ps more at the SRAM clock pins (CR-29 to CR-31).
- Documents: the specification's abort rule is corrected, and the interface states eight rules that it left open,
  with the new rules of the repair.
- The release target compares all four final DEFs with run R35's (`runs/release-1.4-def.sha256`). Release 1.2's
  sums stay in `runs/` and hold up to commit e3f4c66. No ECO script or patch became unused: the ECO is again a
  script on the new base's final database and the metal revision a wiring change of the ECO's.

## Earlier releases

- Release 1.3 (release run R34, commit 976b869, `runs/r34-release.rst`) added the derivative and signed off all
  four levels on the RTL before this repair, with the released revisions byte for byte as in release 1.2.
- Release 1.2 (release run R25, commit f2f96c7, `runs/r25-release.rst`) added the metal revision and signed off
  the base, the underflow ECO and the metal revision.

Their layouts are not those of release 1.4, and their figures are in their records.

## Targets and results

The base's figures are from release run R36 at commit 5add64b: sign-off S31 and the project's checks on the same
final layout (`make checks`, `make loop-slack`, `make sram-hold`, `make latency`). The underflow ECO's, the metal
revision's and the derivative's are from whole sign-offs S35, S36 and S37 (which failed its lock check alone, see
Release 1.4) and the same checks in the working build at commit ee15d9b, on layouts whose final DEFs are those of
`runs/release-1.4-def.sha256` (run R35; R36 rebuilt the derivative's byte for byte). The 40 um bump grid rows are `make ir-grid` and `make rds96-ir-grid` on the same
layouts.

| Target | Limit | Base (S31) | Underflow ECO (S35) | Metal revision (S36) | Derivative (S37) |
| --- | --- | --- | --- | --- | --- |
| Core clock | 640 ps (1.5625 GHz) | setup +19.9 ps at SS | setup +19.9 ps at SS | setup +19.9 ps at SS | setup +25.3 ps at SS |
| Hold at SS, TT and FF | at least 0 | +20.4 ps SS, +9.4 ps TT, +2.37 ps FF | +20.4, +9.5, +2.43 ps | +20.5, +9.5, +2.43 ps | +18.2, +11.5, +6.38 ps |
| Hold at FF on the SRAM inputs | at least 5 ps for every base after release 1.3 (CR-14) | 13.84 ps (macro hold script, S31's parasitics) | 13.84 ps (S35's parasitics) | 13.84 ps (S36's parasitics) | 16.85 ps (macro hold script, S37's parasitics) |
| Port budgets | from the mean clock arrival | clocks check passes (core clock port registers within 14.6 ps of the mean, limit 32) | passes (14.5 ps) | passes (14.5 ps) | passes (10.6 ps) |
| Core clock insertion delay | at most 380 ps | 262.7 ps (clock-tree script, SS) | 262.8 ps | 262.8 ps | 264.8 ps |
| Core clock skew | at most 60 ps | 38.6 ps (clock-tree script, SS) | 38.6 ps | 38.1 ps | 35.5 ps |
| SLVT share | at most 32% of cells | 10.3% (SLVT script) | 10.4% | 10.4% | 13.0% |
| Starting utilization | 62% | 61.35% (floorplan script) | 61.32% with the ECO's cells | 61.31% (from its synthesized netlist) | 61.78% |
| Outline | 1.5 to 1 | 241.38 x 160.92 um | the base's | the base's | 246.24 x 164.16 um, 40,423 um2 (goal at most 40,423) |
| Static IR drop, specification's feed, 5 mW a macro | at most 2% per rail | 1.13% VDD (7.91 mV), 1.08% VSS (7.59 mV), 334.6 mW at TT | 1.13% VDD, 1.08% VSS, 334.6 mW | 1.13% VDD, 1.08% VSS, 334.6 mW | 1.24% VDD (8.65 mV), 1.61% VSS (11.3 mV), 340.9 mW |
| Static IR drop, 40 um bump grid (not a limit) | aim 2% | 3.26% VDD (22.8 mV), 3.37% VSS (23.6 mV): missed | 3.26% VDD, 3.37% VSS on the layout of R36, before the ECO plan's fix: missed | not run; the same grid | 3.92% VDD (27.4 mV), 4.13% VSS (28.9 mV): missed |
| Equivalence | proven | equiv 6 of 6, rtl passes (78 of 55,886 points on random cycles); the project's step passes in 14 s | equiv 6 of 6 (against its synthesis-level netlist), rtl passes (75 points on random cycles); the project's step passes in 24 s | equiv 6 of 6 (against its synthesis-level netlist), rtl passes (78 points on random cycles) | equiv 6 of 6, rtl passes (77 points on random cycles); the project's step passes in 23 s |
| Window loops | at least 70 ps at SS | debit 185.4 ps, credit 122.2 ps (loop script) | debit 69.0 ps with the clamp: missed (open), credit 122.6 ps | the ECO's 69.0 ps: missed (open), credit 122.6 ps | debit 120.3 ps with the clamp, credit 123.8 ps |
| Routing and DRC | M1 to M7, no violation | routing, DRC (85 of 425 windows) and LVS pass; 0 router violations | routing, DRC (85 windows) and LVS pass; 124 instances added or moved (limit 200) | routing, DRC (85 windows) and LVS pass; frozen: 0 changes in ports, pins, outline, clock tree, base layers, M8, V8 and M9 | routing, DRC (85 windows) and LVS pass; 0 router violations |
| Placed cells | about 85,000 (sign-off's size check at 1.5 times the locked 85,000) | 95,372 (flow); 75,124 synthesized | 95,469 | 95,469, the same cells in the same places | 101,192 |
| Spares | - | 60 gates in three clusters | the base's | 12 of the 60 taken into use | 15 clusters of 20 gates and 2 scan flops |
| Scan | 16 chains | 16,511 flops; scan shift passes in 1,350 steps | 16,526 flops; scan shift passes in 1,357 steps | 16,526 flops; scan shift passes in 1,357 steps | 17,597 flops; scan shift passes in 1,427 steps |
| Coverage and mutants | 90%; 85% and 70% | 99.3% lines and branches; 28 of 30, control 20 of 20 | 99.3%; 28 of 30, control 20 of 20 | 99.3%; 28 of 30, control 20 of 20 | 99.3%; 28 of 30, control 20 of 20 |
| Throughput | 1,000 beats a thousand cycles | 1,000 | 1,000 | 1,000 | 1,000 |
| First payload byte into staging | within 7 cycles of its header beat, without contention | 6 cycles, worst over 52,114 PDUs of the 10 bench runs (`make latency`) | not run on the ECO's RTL, whose patch leaves the ingress as it is | not run, as for the ECO | 6 cycles, worst over 57,546 PDUs of its 12 bench runs |

## Status

Closed: the five RTL defects of the repair, each with a test; the documents' rules; the four levels laid out from the
repaired RTL and rebuilt byte for byte from a clean checkout (R36, the ECO's and the metal revision's DEFs before
the plan's fix); `SIGNOFF PASS` of the base in R36 (S31) and of the underflow ECO and the metal revision in the
working build (S35, S36); every target of the table above on every level but the ECO revisions' debit loop (below), and
`SIGNOFF PASS` of the derivative in the working build (S38). `signoff/pending` is empty.

Open and known weaknesses:

- No release run has signed off all four levels of the repaired RTL together. The next one is `make signoff` on
  the current commit, which must rebuild the DEFs of `runs/release-1.4-def.sha256` and give `SIGNOFF PASS` at
  every level with the project's checks.
- Both ECO revisions' debit loop keeps 69.0 ps with the clamp against the 70 ps of the loop script (CR-33), since
  placing and routing the ECO repair's changes took back 11 of the 80 ps that it aims at. Setup passes in
  sign-off, so the loop still closes in one cycle. The next ECO layout must aim higher.
- The lookup reads a sub-command table entry while the table may write the same entry at that edge for an issue's
  new segment or an abort's clear, and the macro then returns unknown data for the whole row. This was found by
  reasoning in the review of the repair and was neither traced nor simulated. For an abort's clear the header is
  refused anyway; for the issue's write the slot was free, so the right outcome is a lookup failure, which rests on
  unknown data. The repair's scope was rows shared by different owners, and this case was left as it is.
- An abort that waits for a held sub-command of its connection also holds the aborts of other connections behind
  it, so the capsule builder must not hold `sub_ready` low while it waits for an abort to end (*Bordeaux-RDS
  interface*, Connection abort).
- The bench's model judges a sub-command's connection choice against the last 64 cycles only, so `abort_send`
  raises `sub_ready` about 45 cycles after its `ABORT` write. A longer hold makes the model report a wrong choice on
  the repaired RTL. This is a limit of the model, not of the design.
- A variant of `counter_starve` with a 64 KiB partner segment ended with an output still valid after the bench had
  drained. The test in the bench uses 8 KiB and passes. The cause was not looked into.
- The AHB slave's phase registers still take the AHB reset's asynchronous level as data. Their mixed resolutions
  were simulated in `make regs-reset` and break no rule, because the next edge, also in reset, overwrites them.
- The macro hold script finds no hold check on 371 of the 5,769 SRAM input pins of the base and the ECO revisions:
  39 `wclk` pins, and 320 `wmask_in` and 12 `wdata_in` pins that constants drive. In the derivative 436 of 5,915 have none: 40 `wclk`, 384 `wmask_in` and 12 `wdata_in` pins.
- The metal revision's rerouted wiring lay 40.6% inside the 85 windows that S36's DRC checked, and none of its 24
  touched nets wholly (`make metal-drc-cover`). No further draws ran on this layout; the router reported no
  violation.
- The 40 um bump grid misses 2% on both rails: 3.26% on VDD and 3.37% on VSS on the base (run R35's layout,
  `make ir-grid`) and 3.92% on VDD and 4.13% on VSS on the derivative. It is not a specification limit. The worst nodes lie near
  the die's edges and corners, 35 to 48 um from the nearest bump of their net.
- The derivative places 101,192 cells and the base 95,372, against about 85,000 planned. Hold buffers make most of
  the difference (CR-19); the base's grew by about 900 with the margin at the SRAM clock pins.
- The sign-off DRC runs the kit's deck on a sample of 85 of the die's 425 windows of each run.
- The `clear` run cannot see the core cycle in which a clear lands: it infers the same-cycle race from a sweep
  whose outcome must change exactly once, and times the interrupt's rise from a core edge that it computes
  (header acceptance plus 6). Its rise check allows one edge more than a zero-delay simulation takes, as the
  interface's bound does. The path where an AHB reset cuts a clear so that it does not land was not reached at
  seed 12. The bounds for a synchronizer that resolves late were derived, not simulated.
- Mutant survivors: the default draw leaves two in every level (`rds_conn_state.sv` take credit term,
  `rds_lookup.sv` line 362), as in release 1.3. The seed 5 draw of release 1.1 leaves five; the reasons are in the
  review table, CR-9.
- The rtl check rests 78 of 55,886 compare points of the base, the data digest syndrome registers among them, on
  random cycles instead of a proof (S31), and about as many in the other levels.
- The SRAMs are the kit's abstract macros with typical-only timing; every figure that involves them is an
  estimate.

CI (`make ci`, through `.ci/run` in a fresh clone with an empty HOME) passed at commit ee15d9b with all 27 steps
of the five lanes in 2,302 s. It ran at low priority beside the whole sign-offs S35 and S36, not alone on the
machine, so that time is no measure of CI alone. At release 1.3 it passed alone in 1,022 s (49335d8).

## 96-connection derivative

![Derivative, run R35 and release run R36 (the same DEF): 41 macros in the two rows, 13 staging macros in the north row after the address RAM and the six sub-command macros](doc/images/rds96_layout.png)

The derivative's RTL is made by `make rds96-rtl` from `rtl/` with the patches of `eco/` and `NUM_CONN` 96, so it
carries the repair of release 1.4. The outline was fixed at its first floorplan that placed legally (run R26): die
246.24 x 164.16 um, core 241.92 x 159.84 um, and the outline is in the locked limits. The plan was reviewed before
the floorplan script was written (review rows RV-1 to RV-7), and its first layouts afterwards (CR-17 to CR-21). Its
layout runs are R26 to R33 for release 1.3 and R35 for the repaired RTL, which release run R36 rebuilds byte for
byte. Its figures are in the table above.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs five lanes side
by side: the reference model's unit tests, the sign-off command's function checks (lock, design, bench,
mutants, coverage), the register block's reset-arrival simulation and the first payload byte latency check,
each with its test, and the early checks on the placed base; the same function and early checks for the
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
| `make signoff` | all four levels from a clean checkout to GDS and views, the whole sign-off of each, the project's checks on each (the hold at the SRAM inputs, the register block's reset arrival and the first payload byte latency among them), the derivative's 40 um grid drop, and the four final DEFs against run R35's |
| `make regs-reset`, `make regs-reset-test` | the register block's simulation with every resolution of a reset's arrival edge, and the same on two copies that undo the repair |
| `make latency`, `make latency-test` | every PDU of every bench run from its header beat to the staging write of its first payload byte, at most 7 cycles, and the check on a late and an unwritten copy |
| `make sram-hold`, `make sram-hold-test` | hold at FF on the SRAM inputs of the base (or, with `SRAM_HOLD_LEVEL` and `SRAM_HOLD_RESULTS`, an ECO revision) with its last sign-off's parasitics, at least 5 ps, and the check at a limit that no pin meets |
| `make eco-layout eco-final eco-views` | the underflow ECO on the base's final database, into `build/flow_eco` and `build/views_eco` |
| `make eco-netlist` | the ECO's synthesis-level netlist (the base's synthesis netlist with the patch), sign-off's equivalence reference for the ECO |
| `make eco-checks`, `make eco-disturbance-test` | the project's checks, disturbance count and equivalence on the ECO, and the count on a bad layout |
| `make metal-layout metal-final metal-views` | the metal revision on the underflow ECO's final database, into `build/flow_metal` and `build/views_metal` |
| `make metal-netlist`, `make metal-checks` | the metal revision's synthesis-level netlist (sign-off's equivalence reference), and the project's checks and equivalence on it |
| `make metal-mutants`, `make metal-mutants-test`, `make metal-plan-test` | the control mutants of the new clears, the mutant script on a mutant that changes nothing, and the plan's own check on a wrong gate |
| `make metal-picture` | the picture of the changed area, and how much of the rerouted wiring given DRC runs checked |
| `make ir-grid` | the drop check of the sign-off command with the feed points of a 40 um bump grid, for the base or, with `IR_GRID_CONFIG=signoff/rds_eco.toml IR_GRID_FLOW=build/flow_eco IR_GRID_FEED=build/flow`, the ECO |
| `make grid-trial TRIAL_PATCH=...` | a patched grid built again on the routed base and judged by the drop check alone, at both feeds |
| `make rds96-rtl rds96-synth rds96-final rds96-views` | the derivative's RTL, synthesis and layout, into `build/rds96`, `build/flow96` and `build/views96` |
| `make rds96-checks`, `make rds96-checks-test`, `make rds96-macro-hold-test` | the project's checks on the derivative (hold at FF on the SRAM inputs with its last sign-off's parasitics among them), and the floorplan and hold checks on bad inputs |
| `make rds96-ir-grid` | the drop check of the derivative with the feed points of a 40 um bump grid |
| `make rds96-clock-spread` | every clock sink of the derivative's final layout with the tree above it, the spread by sink group and the slowest tree stages |
| `make cell-classes`, `make rds96-cell-classes` | a level's cells by class at each stage, and the sinks of its hold buffers |
| `make released-check`, `make released-check-test`, `make released-sums` | rebuilds the four levels and compares their final DEFs with run R35's, the compare on a changed copy, and the sums written from a build's DEFs |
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
