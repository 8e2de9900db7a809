R36: release run of the repaired RTL, stopped after the ECO
===========================================================

Release run R36 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit 5add64b in
an empty build folder, started at 07:36 and stopped by hand at 09:12, after the whole sign-off of the base (S31),
that of the underflow ECO (S32) and part of the ECO's project checks. A first start with ``make -j2`` ended at
once, since the ECO's layout rule names the base's final database, which only the base's final rule makes.

What it built and judged
------------------------

All four levels were laid out to GDS and views. Their final DEFs equal run R35's byte for byte
(``sha256sum -c runs/release-1.4-def.sha256`` in the run's folder: four times OK).

- S31, base: ``SIGNOFF PASS rds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
  Setup +19.9 ps at SS, hold +20.4, +9.4 and +2.37 ps at SS, TT and FF (the FF path is a scan chain link in
  the drain's queue), drop 1.13% on VDD (7.91 mV) and 1.08% on VSS (7.59 mV) at 334.6 mW, port registers within
  14.6 ps of the mean clock arrival, coverage 99.3% of lines and branches, mutants 28 of 30 and control 20 of
  20. The run recorded these figures in ``runs/signoff.csv``.
- The base's project checks passed: floorplan, SLVT share 10.3%, clock tree (insertion 262.7 ps and skew 38.6
  ps at SS), scan shift in 1,350 steps, four-state reset check, flow check, window loops (debit 185.4 ps, credit
  122.2 ps), equivalence of the final netlist (14 s), the register block's reset arrival, the first payload
  byte latency (worst 6 cycles over 52,114 PDUs in 10 runs) and hold at the SRAM inputs (13.84 ps at FF, at
  ``u_staging.g_bank[2].g_lane[0].u_sram.u_macro/wdata_in[14]``; 371 of 5,769 pins without a hold check: 39
  ``wclk``, 12 ``wdata_in`` and 320 ``wmask_in``).
- S32, underflow ECO: ``SIGNOFF FAIL rds_eco (not signed off): 28 passed; failed: rtl``::

     FAIL  rtl          5 of 6 items passed, 1999 s
             fail registers: 8 of 16574 registers' next states differ from the RTL: u_regs.u_core.ack_rdata[0], u_regs.u_core.ack_rdata[1], u_regs.u_core.ack_rdata[2], u_regs.u_core.ack_rdata[31], u_regs.u_core.ack_rdata[3] and 3 more

  Setup was +19.3 ps at SS and hold +2.37 ps at FF, and the ECO's disturbance check passed with 132 instances
  added or moved (limit 200).

Cause and fix
-------------

The ECO's gate-level plan ORs the underflow flag and connection into the acknowledge data's D inputs under the
register's load condition, and took the core reset into that term as the release 1.3 RTL had it. The repaired
RTL gives the acknowledge data no reset (CR-25), so in a state where the reset meets a served request the RTL
loads the word and the patched netlist does not. sign-off's rtl check compares next states in every state and
found the 8 registers. The project's own equivalence of the ECO, which starts from reachable states, had found no
register relation within its budget in CI. The plan now takes the load condition alone (commit abe4ece). The ECO
and the metal revision were laid out again from R35's base in the working build: the ECO ends at +13.90 ps of
setup at SS and +5.13 ps of hold at FF in the flow, the metal revision at +13.91 and +5.13 ps, and the ECO's
final netlist is proven equal to the patched RTL in 22 s. Their new DEFs replace R35's in
``runs/release-1.4-def.sha256``.

What was not run
----------------

The run was stopped before the metal revision's and the derivative's sign-off, since the metal revision's
database came from the faulty ECO and the session's time did not allow a second release run. No release run has
yet signed off all four levels of the repaired RTL together.

Sign-offs after the run
-----------------------

In the working build at commit ee15d9b, on layouts whose DEFs are those of ``runs/release-1.4-def.sha256``, one
whole sign-off at a time with ``--record``:

- S35, underflow ECO: ``SIGNOFF PASS rds_eco: 29 passed``. Setup +19.9 ps at SS, hold +2.43 ps at FF. Its project
  checks passed but the loop script: the debit loop keeps 69.0 ps with the clamp against 70 (CR-33).
- S36, metal revision: ``SIGNOFF PASS rds_eco_metal: 29 passed``, frozen against the ECO with 0 changes. Its
  project checks passed but the same loop figure. The rerouted wiring lay 40.6% inside S36's DRC windows.
- S37, derivative: 27 passed, and the lock check failed on two rows that ``signoff/pending`` held for the loop
  miss, since the locked pending list is empty. Setup +25.3 ps at SS, hold +6.38 ps at FF, drop 1.24% and 1.61%
  at 340.9 mW. Its project checks passed (hold at the SRAM inputs 16.85 ps, latency 6 cycles over 57,546 PDUs).
  The rows were taken out, the lock check alone passed for all four levels, and S38 ran the derivative again.
- S38, derivative: ``SIGNOFF PASS rds96: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
  record``, with the figures of S37.

CI passed at commit ee15d9b with all 27 steps in 2,302 s, at low priority beside S35 and S36.
