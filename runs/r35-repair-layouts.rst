R35: layouts of the repaired RTL
================================

The RTL repair of counter rows, aborts, the AHB slave's reset arrival and the ``IRQ_ENABLE`` read (review rows
CR-22 to CR-27) touches files that every level shares, so all four levels were laid out again from it, at
eight threads in one working build. The underflow ECO is again a script on the base's final database and the
metal revision a wiring change of the ECO's, as in release 1.2.

Trial on the first repair
-------------------------

A first layout of the base and the derivative ran on the repair before its last two changes (the starvation
fix of the parent write and the unreset acknowledge data). Both closed in the flow, the base at +5.23 ps of
setup at SS and +5.53 ps of hold at FF, the derivative at +16.1 and +5.15 ps. The ECO on that base then showed
two faults of the ECO stages themselves:

- The debit loop kept 32.3 ps with the clamp in place, against the 70 ps that ``make loop-slack`` asks of every
  level. The path ran through the clamp's AND2x2 for result bit 14, which drove 19 loads at 86 ps of slew, and
  its launch clock arrived 35 ps after its capture clock. The ECO's repair stops at zero slack and had no loop
  target. With the loop target of the base given to the ECO's setup repair (``flow/eco_apply.tcl``), the loop
  kept 71.5 ps. The target is now 80 ps there, since placing and routing the repair's changes gives some back.
- The metal plan stopped with "no net carries address bits 9:4 clear", since the new netlist decodes those bits
  in two parts (bits 9:8 and 7:4). The plan now joins two part decodes by one more gate, on a spare AND2 or on a
  spare AO22 whose B inputs stay on the tie. With that, the metal stage ended at -23.4 ps, on the crossing path
  from ``req_addr[1]`` to ``ack_rdata[2]``, whose decode nets took the new loads with 19 to 35 ps of slack. The
  ECO's setup repair therefore also keeps the paths from the request registers 40 ps inside the crossing bound,
  and the target is taken off before hold repair. On the trial base both targets left the crossing paths at
  +42.5 ps and the loop at 71.5 ps.

Layouts of the final repair
---------------------------

Commit e108dac (the RTL of dc8bfb3, the ECO stages of 6ef51d9) laid out all four levels. Every router report
listed no violation.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, flow
     - Hold at FF, flow
     - Cells
     - Other
   * - base
     - +15.75 ps
     - +5.79 ps
     - 94,453
     - loops 181.9 and 122.0 ps
   * - underflow ECO
     - +15.76 ps
     - +5.49 ps
     - 94,550
     - 97 cells added, debit loop 77.0 ps with the clamp, credit 121.4 ps
   * - metal revision
     - +15.76 ps
     - +5.76 ps
     - 94,550
     - 12 spare gates, none added, removed, moved or resized
   * - derivative
     - +18.41 ps
     - +7.00 ps
     - 101,192
     - loops 120.3 and 123.8 ps

Whole sign-off S30 of that base (``signoff run signoff/rds.toml -j 6``, without ``--record``) passed 27 checks
and failed two::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_staging.g_bank[5].g_lane[0].u_sram.u_gate.u_cell/SE 0.3446 ns (at most 0.32)
   FAIL  record       16 of 18 items passed
           fail excepted_endpoints: 5123, recorded as 5125 (within 0.02)
           fail wire_length_um: 9.6648e+05, recorded as 1.0135e+06 (within 2.03e+04)

Setup was +20.7 ps at SS and hold +3.68 ps at FF, at ``u_staging.g_bank[4].g_lane[0].u_sram.u_macro/wdata_in[9]``,
with drops of 1.10% and 1.07% and 334.2 mW. The record check compares with the figures of the last recorded
run, which this layout no longer is. The release run records its own.

- The slew miss is the derivative's of run R29 (run R28's record): the scan enable is held constant by case
  analysis, so the flow's repair sees no slew on its nets. The post-route repair that lifts the case analysis now
  runs in every level (``REPAIR_CONSTANT_NETS``). On a copy of the base with only that stage run again, one
  cell changed and the electrical check passed, 13 of 13.
- The hold at the SRAM write data pin lies under the 5 ps that every base after release 1.3 keeps (CR-14). The
  base's hold repair now works to 10 ps more at the SRAM clock pins, as the derivative's does, and the macro hold
  script runs on the base and both ECO revisions in the release target. On S30's parasitics the script read
  4.01 ps at ``u_staging.g_bank[5].g_lane[0].u_sram.u_macro/wdata_in[7]`` and listed the 371 pins without a
  hold check: 39 ``wclk``, 12 ``wdata_in`` and 320 ``wmask_in`` pins.

With both changes (commit 348f1e4) the base was laid out again: +13.97 ps of setup at SS and +5.10 ps of hold at
FF in the flow, 95,372 cells, no router violation. The ECO on it ended at +5.76 ps and +5.09 ps with 97 cells
added and the debit loop at 71.6 ps with the clamp, and the metal revision at the same slacks with 12 spare gates
taken and no cell added, removed, moved or resized (95,469 cells in both). A whole sign-off of the new base was started
and stopped after 18 of its checks had passed, to leave the machine to the release run. With its FF parasitics the
new base kept 13.84 ps of hold at the SRAM inputs (``make sram-hold``). The derivative's layout does not change with them, since its
configuration already set both. The final DEFs of the four levels are in ``runs/release-1.4-def.sha256``, which
the release run must rebuild byte for byte.

Not checked here: the whole sign-off of the ECO levels and of the derivative, and the project's checks other
than the loop script, which the release run makes.
