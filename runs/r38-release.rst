R38: release run of release 1.4
===============================

Release run R38 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit 7715b57 in
an empty build folder, from 12:48 to 15:54. It built all four levels with their views, signed each off in one
whole run, and ran every project check of the release target. CI ran beside it at low priority.

Verdicts
--------

The four final DEFs equal run R37's byte for byte (``released-check``: four times OK).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Verdict
   * - base
     - S40
     - ``SIGNOFF PASS rds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - underflow ECO
     - S41
     - ``SIGNOFF PASS rds_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
   * - metal revision
     - S42
     - ``SIGNOFF PASS rds_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
   * - derivative
     - S43
     - ``SIGNOFF PASS rds96: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``

The record check is not applicable in a run with ``--record``, which wrote the figures into ``runs/signoff.csv``.
The target's last line was ``exit 0``.

Figures against release run R36
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R36 and the sign-offs after it (layouts of R35)
     - R38 (layouts of R37)
   * - base setup at SS, sign-off
     - +19.9 ps
     - +9.6 ps, ``taken_pending`` to ``reserve_tag[3]``
   * - base hold at FF, sign-off
     - +2.37 ps
     - +4.20 ps
   * - ECO revisions' debit loop with the clamp
     - 69.0 ps (missed)
     - 88.6 ps
   * - derivative setup at SS, sign-off
     - +25.3 ps
     - +20.4 ps
   * - drop on the specification's feed, base and derivative
     - 1.13% and 1.61%
     - 0.98% and 1.57%
   * - hold at the SRAM inputs at FF, base and derivative
     - 13.84 and 16.85 ps
     - 15.15 and 14.52 ps
   * - placed cells, base and derivative
     - 95,372 and 101,192
     - 94,883 and 102,328

The base's setup margin fell by 10 ps with the new layout. Its worst path is the intake's tag reservation behind
its clock gate (run R37). Every project check of the target passed on every level: floorplan, SLVT share, clock
tree, scan shift, four-state reset, flow check, window loops, equivalence of each final netlist, the register
block's reset arrival, the first payload byte latency (6 cycles over 52,114 PDUs for the base and 57,546 for the
derivative), hold at the SRAM inputs, the ECO's disturbance (103 instances added or moved) and the derivative's
40 um grid step, whose drop of 4.20% on VDD and 3.90% on VSS misses 2% and is no specification limit.

What was not run
----------------

The 40 um bump grid of the base and the ECO is not part of the release target. It ran in the working build on
layouts with the same DEFs (3.23% and 3.36% for both). The metal revision's rerouted wiring lay 30.4% inside
S42's DRC windows (``make metal-drc-cover`` in the working build, on R38's DRC folder). The sign-off DRC ran on 85
of 425 windows at each level.

CI passed at commit 7715b57 with all 27 steps in 1,391 s, at low priority beside this run.
