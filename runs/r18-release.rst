R18: release 1.0, both revisions signed off
===========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit a420d2d in an empty build
folder, from 08:37 to 10:50 (133 minutes), and exited 0. It built the base (08:37 to 08:49), its views, the ECO on
the base's final database (done 08:54), the ECO's views and the ECO's synthesis-level netlist (08:58), then ran
the whole sign-off of the base (S12, 53 minutes, with a CI run beside it), the project's checks on the base, the
whole sign-off of the ECO (S13, 48 minutes) and the project's checks on the ECO. Nothing failed and nothing was
left out. Short excerpts of S12 and S13 are in ``runs/excerpts/s12-s13-signoff.txt``, and the recorded figures
in ``runs/signoff.csv``.

Base: S12 and the project's checks
----------------------------------

The base's final DEF is byte for byte that of run R17 (commit 34618dd), so the layout is the same as R16's trial
11 and R17: 94,515 placed cells, 0 router violations, setup +6.28 ps at SS and hold +5.59 ps at FF in the flow's
own reports. ::

   SIGNOFF PASS rds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, S12
     - ECO, S13
   * - setup at SS (func)
     - +10.6 ps
     - +10.6 ps
   * - hold at SS, TT, FF (func)
     - +18.8, +10.5, +3.46 ps
     - +18.2, +10.5, +3.32 ps
   * - drop VDD, VSS
     - 1.64% (11.5 mV), 1.08% (7.56 mV)
     - 1.64% (11.5 mV), 1.08% (7.56 mV)
   * - power at TT, bench workload
     - 134.8 mW (87.5 mW in the macros)
     - 134.8 mW
   * - core clock port skew, worst over corners (at most 32 ps)
     - 20.9 ps
     - 20.8 ps
   * - coverage, lines and branches
     - 99.3%, 99.3%
     - 99.3%, 99.3%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - equivalence with the synthesis-level netlist
     - 6 of 6 items
     - 6 of 6 items: 16,572 of 16,572 next states proved
   * - frozen items against the base
     - -
     - 9 of 9, 0 changes
   * - placed cells
     - 94,515
     - 94,613

In both revisions the rtl check rests 75 compare points, the 32 data digest syndrome registers among them, on
20,000 random cycles instead of a proof, and says so in a note; the check passes. The surviving mutants are the
base's known two (``rds_conn_state.sv``, the credit take term; ``rds_lookup.sv`` line 362), in both revisions.

The project's checks on the base all passed: floorplan (61.27% starting utilization), SLVT share 11.5%, clock
tree at SS (insertion 271.3 ps, skew 41.6 ps) and at FF (186.4 ps, 41.0 ps), scan shift through all 16 chains
(16,509 scan flops: chains 0 to 14 of 1,093 or 1,094, chain 15 of 110), four-state check on the RTL and the
netlist, flow check, and loop slack (debit 169.4 ps, credit 105.6 ps, their reads 45.0 and 32.3 ps).

``make signoff`` at a420d2d ran the project's equivalence step on the ECO but not on the base's final netlist.
It was run afterwards in the same checkout (``make equiv EQUIV_NETLIST=build/flow/results/asap7/rds/base/6_final.v``)
and proved that netlist equivalent to the RTL in 25 s. The ``signoff`` target now runs it with the base's checks
(commit after the release).

ECO: the stage, S13 and the project's checks
--------------------------------------------

The ECO stage added 98 cells (the patch; setup repair resized 17 cells and added none, hold repair changed
nothing) and ended with setup +5.96 ps and hold +5.59 ps, worst over SS and FF. ::

   SIGNOFF PASS rds_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks on the ECO all passed: disturbance 98 added, 5 moved, 87 resized, 0 removed, 103 added or
moved against the limit of 200 (fill counted apart: 129 added, 142 removed); floorplan (61.32%); SLVT share
11.6%; clock tree at SS (insertion 271.5 ps, skew 41.6 ps) and at FF (186.5 ps, 40.9 ps); scan shift through all
16 chains traced in the ECO's netlist (16,524 scan flops; the 15 new flops joined chain 6, which holds 1,108);
four-state check on the patched RTL and the ECO's netlist; loop slack with the clamp in place (debit 76.6 ps,
credit 105.7 ps, reads 59.0 and 31.5 ps); and the project's equivalence step, which proved the ECO's final
netlist equivalent to the patched RTL.

Views
-----

``build/views`` and ``build/views_eco`` each hold the GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, the
standalone SDC of each mode and the timing reports of both modes at each corner (12 entries each).

CI
--

``.ci/run`` in a fresh clone of a420d2d with an empty HOME, on two threads a lane while this run used eight,
passed in 2563 s; at 34618dd, on four threads with less beside it, it passed in 1350 s (run R17).
