R28 and R29: the derivative's reviewed plan, and its last setup miss
===================================================================

After the plan review (*Bordeaux-RDS design review*, RV-1 to RV-7) the derivative's layout ran with the fixes:
staging macros shared out one at a time (north row 13 staging macros, channels of 6.53 and 5.94 um against
5.18 um in run R26), 15 spare clusters with two scan flops each joined into the core chains (``3_spares.txt``),
10 ps more hold uncertainty at the SRAM clock pins in every hold repair, and the outline of run R26 fixed. Both
runs used four to six threads.

R28 (commit 0eef2fd)
--------------------

The layout reached GDS with 0 router violations and hold at +7.82 ps at FF, but the flow check failed on one
endpoint at SS::

   setup        FAIL    worst setup slack SS -0.10 ps (TNS -0.10), FF 116.81 ps (TNS 0.00)
   u_drain.u_out_gate.u_cell/ENA (ICGx2_ASAP7_75t_SL)  678.54  678.64   -0.10 (VIOLATED)

The path starts at ``hw_ready``, whose 320 ps budget counts from the mean clock arrival at the registers
(233 ps), and runs through the port buffer, two repair inverters and an OR2x6 (49 ps) into the enable of the
drain's output-stage clock gate. That gate drives the whole output stage and stands high in the tree, so its
clock arrives at 96.6 ps, 136 ps before the flops, and its 38 ps setup leaves 126 ps for the path. The RTL was
frozen, so the fix is physical: the drain joins the units whose cells on paths under 80 ps may go to SLVT
(commit 52c2329).

R29 (commit 52c2329)
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R28
     - R29
   * - setup WNS at SS, final (flow)
     - -0.10
     - +9.32
   * - hold WNS at FF, final (flow)
     - +7.82
     - +7.21
   * - cells (without fill, taps and macros)
     - 102,608
     - 102,385
   * - SLVT share
     - 9.7%
     - 12.5%
   * - debit and credit loops at SS (``loop-slack``)
     - 121.2 and 110.3 ps
     - 128.8 and 112.3 ps
   * - clock insertion delay and skew at SS (clock-tree script)
     - not taken
     - 276.3 and 52.2 ps
   * - router violations
     - 0
     - 0

The project's checks passed on R29's final layout (``make rds96-checks``): floorplan and scan (41 macros, 17,595
scan flops in 16 chains, the 30 spare flops among them), SLVT share 12.5%, clock tree at SS and FF, scan shift
through every chain, four-state reset check on RTL and netlist, the flow check, both loops, and the equivalence
of the routed netlist with the derivative's RTL (the equivalence step passed in 18 s). The power grid's feed points equal
those of run R26, since the grid follows the outline alone.

Sign-off S23 on R29
-------------------

``signoff run signoff/rds96.toml -j 4 --record`` (commit 734a163) wrote the level's figures into
``runs/signoff.csv`` and failed two checks of 28::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_staging.g_bank[5].g_lane[0].u_sram.u_gate.u_cell/SE 0.3203 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.0553 % (at most 2), 14.4 mV at sram_clock_buffer16375 (83.052, 32.67)
   SIGNOFF FAIL rds96 (not signed off): 26 passed; failed: ir, electrical

Setup was +15.1 ps and hold +6.5 ps at FF, power 341.1 mW, and mutants, coverage, bench, equivalence, DRC on its
85 windows and every other check passed. Both misses stand in ``signoff/pending`` with these figures.

- The slew miss is on a scan enable net. The flow's repair reads the SDC, whose case analysis holds ``scan_en``
  constant in both modes, so the timer gives the net no slew, while sign-off limits it. An INVx1 drove ten loads
  over 104 um, one of them a staging macro's clock gate at the south row.
- The drop miss lies at one channel row end of the south row, where three SRAM clock buffers (BUFx12f) stood at
  the tree buffer that feeds them, beside it. S22 on run R26 had read 1.27% with no such stack. The 40 um bump
  grid gave 3.74% on VDD and 3.90% on VSS on this layout (``make rds96-ir-grid``), against 3.27% and 3.35% for the
  base; that grid is not a limit.

R30, R31 and R32
----------------

- R30 (commit 7571c19) repeated R29's post-route repair on a copy of its database with the held nets repaired
  once more, case analysis lifted: four drivers were resized, the INVx1 above among them (to INVx2), and nothing
  else changed.
- R31 (commit 4bd6419) ran the whole flow again with the SRAM clock buffers moved a third of the way from their
  tap towards their gates. Setup +3.01 ps and hold +5.46 ps at FF (flow), 0 router violations, SLVT 13.0%, loops
  117.5 and 111.3 ps, equivalence proven, and every project check passed but one: the clock-tree script read
  60.1 ps of skew at SS against 60, since the SRAM clocks now arrive later (latest 262.8 ps, 255.2 before). The
  flow's post-route balancing had read 54.9 ps and left the leaves alone at its target of 57.
- R32 (commit 8a01eb9) repeated R31's post-route repair with a balancing target of 50 ps. It resized 395 leaf
  buffers (spread 60.1 to 56.9 ps on its own reading), and the clock-tree script read 56.7 ps of skew and 284.4 ps
  of insertion delay at SS. Setup +5.01 ps and hold +4.99 ps at FF (flow), 0 router violations, 102,620 cells.

No whole sign-off ran on R30, R31 or R32: the first whole run on R31 (S24) was stopped after its LVS step when
the skew miss was found, and the session's time did not allow another before CI had to run alone. So the drop
and slew fixes are not yet confirmed by sign-off, and the pending list keeps S23's misses. The other project
checks were not run on R32.
