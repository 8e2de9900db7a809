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
of the routed netlist with the derivative's RTL (eqcheck exit 0 in 18 s). The power grid's feed points equal
those of run R26, since the grid follows the outline alone.
