R34: release 1.3, four levels signed off
========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 976b869 in an empty build
folder from 16:20 to 19:34 UTC (11,598 s) and exited 2. It built the base, the underflow ECO on the base's final
database, the metal revision on the underflow ECO's final database and the 96-connection derivative on its own
outline, with the views of each, and ran the whole sign-off and the project's checks of each level in turn: S26
(base), S27 (underflow ECO), S28 (metal revision) and S29 (derivative). Excerpts are in
``runs/excerpts/s26-s29-signoff.txt`` and the recorded figures in ``runs/signoff.csv``. ::

   SIGNOFF PASS rds: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rds_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rds_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rds96: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What failed
-----------

- The exit code came from one step alone, the derivative's drop on the 40 um bump grid (``make rds96-ir-grid``).
  That step runs sign-off's drop check with its 2% limit, which the coarser grid misses (3.74% on VDD and 3.91% on
  VSS), though the specification sets no limit there. Commit 49335d8 makes the release target read that step's
  figures instead of its verdict, and fail only when either rail's drop is missing from its report. The changed
  target was tried on this run's report (passes) and on a missing report and one without the VSS item (both
  fail). It has not yet run in a release run.
- The checkout stood outside the folder that holds the locked limits, so the lock check of S26 and S27 had
  nothing to compare and was not applicable. A link to that folder was placed beside the checkout at 17:28,
  while S27 was running, and S28 and S29 compared it and passed. The base's and the underflow ECO's lock checks
  were then run alone in the same checkout (``signoff run ... --only lock``) and passed.

The released revisions
----------------------

The base's, the underflow ECO's and the metal revision's final DEFs are byte for byte those of release 1.2
(``make released-check`` at the end of the run, all three OK), and their figures equal release run R25's:
setup +21.0, +13.1 and +12.9 ps at SS, hold at FF +0.36, +1.79 and +1.79 ps, drop 1.03% on VDD and 1.15% on VSS,
skew 34.1, 34.6 and 34.6 ps by the clock-tree script. Their project checks passed as in R25.

The derivative
--------------

The derivative's final DEF is byte for byte run R33's, so every layout figure of R33 holds for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R34 (S29 and the project's checks)
   * - setup at SS, func
     - +6.58 ps (``hw_ready`` to ``u_drain.accepted_desc_q[1]``)
   * - hold at SS, TT and FF, func
     - +16.3, +10.9 and +5.67 ps
   * - hold at FF on the SRAM inputs (``make rds96-macro-hold``, S29's parasitics)
     - 15.60 ps at ``u_staging.g_bank[4].g_lane[2].u_sram.u_macro/wdata_in[49]``, over 5,479 of 5,915 pins
   * - core clock insertion delay and skew at SS (clock-tree script)
     - 259.8 and 36.1 ps (173.3 and 30.4 ps at FF)
   * - port registers' spread from the mean at SS
     - 16.1 ps (limit 32)
   * - drop at the specification's feed
     - 1.49% on VDD (10.4 mV), 1.58% on VSS (11.0 mV), 340.9 mW at TT
   * - drop on the 40 um bump grid, not a limit
     - 3.74% on VDD (26.2 mV), 3.91% on VSS (27.3 mV)
   * - window loops at SS
     - debit 125.6 ps, credit 120.8 ps
   * - SLVT share, starting utilization
     - 11.9%, 61.68%
   * - die area
     - 40,423 um2 (goal at most 40,423)
   * - cells without taps, fill and macros
     - 102,157
   * - scan shift
     - 16 chains, 1,428 steps
   * - coverage and mutants
     - 99.3% of lines and branches, 28 of 30, control 20 of 20
   * - throughput
     - 1,000 beats a thousand cycles

436 SRAM input pins have no hold check at all in the macro hold script. It counts them and leaves them out of
the worst figure. They were not listed pin by pin in this run.

The derivative's layout picture (``make rds96-picture``) was made from this run's final stage. CI ran alone at
commit 49335d8 after the run and passed all 25 steps in 1,022 s.
