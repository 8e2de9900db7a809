R25: release 1.2, three revisions signed off
============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit f2f96c7 in an empty build
folder and exited 0 after 7,196 s (120 minutes). It built the base, the underflow ECO on the base's final
database and the metal revision on the underflow ECO's final database, with the views of each, then ran the
whole sign-off and the project's checks of each revision in turn: S19 (base), S20 (underflow ECO) and S21
(metal revision). A DRC draw of the sign-off command ran beside it on a copy of the metal layout from 06:42 on.
Nothing failed. Excerpts are in ``runs/excerpts/s19-s21-signoff.txt``, the metal stage's record in
``runs/excerpts/r25-metal-spares.txt`` and the recorded figures in ``runs/signoff.csv``. ::

   SIGNOFF PASS rds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rds_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rds_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's and the underflow ECO's final DEFs are byte for byte those of release run R22, and the metal
revision's that of run R24. No whole sign-off of the base or the underflow ECO ran ahead of this run in release
1.2, since their layouts had not changed; the metal revision's ran only in part, as S18 of run R24.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, S19
     - Underflow ECO, S20
     - Metal revision, S21
   * - setup at SS (func)
     - +21.0 ps
     - +13.1 ps
     - +12.9 ps
   * - hold at SS, TT, FF (func)
     - +17.6, +9.6, +0.36 ps
     - +17.6, +9.6, +1.79 ps
     - +17.6, +9.6, +1.79 ps
   * - drop VDD, VSS, specification's feed
     - 1.03% (7.18 mV), 1.15% (8.08 mV)
     - 1.03%, 1.15%
     - 1.03%, 1.15%
   * - power at TT, with 5 mW a macro
     - 334.9 mW
     - 335.0 mW
     - 335.0 mW
   * - core clock port skew at SS (at most 32 ps)
     - 17.1 ps
     - 17.4 ps
     - 17.4 ps
   * - frozen against the start
     - not applicable
     - 0 changes but the 15 listed flops
     - 0 changes, base layers included
   * - coverage, lines and branches
     - 99.3%, 99.3%
     - 99.3%, 99.3%
     - 99.3%, 99.3%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Project checks on the metal revision: floorplan (61.29% from its synthesized netlist), SLVT share 12.2%, clock tree
at SS (insertion 260.2 ps, skew 34.6 ps) and at FF (169.1 ps, 29.6 ps), scan shift through 16 chains of 16,524
flops, four-state checks on RTL and netlist, loop slack (debit 71.4 ps, credit 107.4 ps) and the equivalence
step (19 s). The base's and the underflow ECO's checks gave release 1.1's figures.

The metal revision's sign-off DRC ran the kit's deck on 85 of the 425 windows, which held 27.5% of the area of
the touched nets' wiring (``make metal-drc-cover``). Further draws with seeds 31, 32 and 33
(``signoff run signoff/rds_eco_metal.toml --only drc --seed N``, on the R24 build of the same layout) passed;
with them 79.0% of that area lay in a checked window, and 11 of the 22 nets wholly: ten of the eleven new nets
and the spare cluster's tie net. The rest, mostly the long wires to ``FATAL``'s next-state gate at x = 94 um
and from the address and strobe registers, was not checked by the kit's deck. The router's own check found no
violation on any of it. ::

   metal_clear_fatal_hold_n             74.7% of its wiring in a checked window
   u_regs._0106_                        65.4% of its wiring in a checked window
   all touched nets: 79.0% of their wiring area checked, 11 of 22 nets wholly

CI ran alone at commit dc2300e, whose code this run builds, and passed in 924 s on four threads a lane (run
R24).
