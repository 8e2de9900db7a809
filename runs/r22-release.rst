R22: release 1.1, both revisions signed off
===========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 319e7fe in an empty build
folder and exited 0 after 10,077 s (168 minutes), with a CI run and the two 40 um drop checks beside it. It
built the base, its views, the ECO on the base's final database and the ECO's views, then ran the whole
sign-off of the base (S16), the project's checks on the base, the whole sign-off of the ECO (S17) and the
project's checks on the ECO. Nothing failed. Excerpts are in ``runs/excerpts/s16-s17-signoff.txt`` and the
recorded figures in ``runs/signoff.csv``. ::

   SIGNOFF PASS rds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rds_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's final DEF is byte for byte that of run R20, and its GDS differs from R20's only in the date fields.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, S16
     - ECO, S17
   * - setup at SS (func)
     - +21.0 ps
     - +13.1 ps
   * - hold at SS, TT, FF (func)
     - +17.6, +9.6, +0.36 ps
     - +17.6, +9.6, +1.79 ps
   * - drop VDD, VSS, specification's feed
     - 1.03% (7.18 mV), 1.15% (8.08 mV)
     - 1.03%, 1.15%
   * - drop VDD, VSS, 40 um grid (``make ir-grid``)
     - 3.27% (22.9 mV), 3.35% (23.5 mV)
     - 3.27%, 3.35%
   * - power at TT, with 5 mW a macro
     - 334.9 mW
     - 335.0 mW
   * - core clock port skew at SS (at most 32 ps)
     - 17.1 ps
     - 17.4 ps
   * - coverage, lines and branches
     - 99.3%, 99.3%
     - 99.3%, 99.3%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Project checks on the base: floorplan (61.27%), SLVT share 11.9%, clock tree at SS (insertion 259.4 ps, skew
34.1 ps) and at FF (168.7 ps, 29.3 ps), scan shift through 16 chains, four-state checks on RTL and netlist, flow
check, loop slack (debit 174.4 ps, credit 108.3 ps) and the equivalence step. On the ECO: disturbance 100 added,
4 moved, 0 removed (104 of 200), floorplan (61.32%), SLVT 12.2%, clock tree at SS (260.2 ps, 34.6 ps), scan shift,
four-state checks, loop slack with the clamp (debit 71.4 ps, credit 107.4 ps) and the equivalence step.

Two further DRC draws, ``signoff run signoff/rds.toml --only drc --seed 21`` and ``--seed 22``, each 85 windows,
ran on the R20 layout, which this run repeats, and passed.

CI at 319e7fe passed in 2763 s on two threads a lane beside this run, past the 30-minute aim.
