R03: global route overflows across the macro walls
==================================================

The flow of commit c582853 took the 96-connection netlist through placement repair, the clock tree and
global route. Placement met setup at SS (+0.13 ps) and the tree came out within its limits, but global
route overflowed and setup fell to -123.7 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS SS
     - TNS SS
     - Hold SS
     - Hold FF
   * - placement
     - 93,025
     - 68%
     - +0.13
     - 0
     - +7.78
     - -7.57
   * - clock tree
     - 101,753
     - 70%
     - -12.98
     - -403.3
     - +19.33
     - +10.00
   * - global route
     - 103,768
     - 71%
     - -123.71
     - -47,037
     - +14.18
     - -0.37

After the tree, insertion delay at SS was at most 269.7 ps and skew 33.5 ps over 16,856 flops and 81 SRAM
clock pins. The router reported 14,294 tracks over capacity on 12,327 gcell edges, 10,822 of them on M6, and
8.8% of the die over what detailed routing can fill. A second netlist (the RTL a few commits later) failed
global route outright with 21,729 tracks over (GRT-0116).

Cause. The macro stacks are walls across nearly the whole core height: the sub-command pair with the address
RAM covers 154.8 of 159.8 um, and each staging column 134.4 um. The macros block M1 to M4, and of the layers
above only M6 runs west to east. The logic columns were sized at 75% density, so the placer put connection
state, issue and CRC cells into the staging channels, and 2,600 to 3,200 nets crossed each wall. Regions
that followed the plan's columns made it worse (47% of the die over), and a lower layer adjustment only moved
the count.

The worst paths at global route were detours: the issue's read of the path group's outstanding bytes
(-123.7 ps), the issue credit loop (-62.2 ps, 1,308 endpoints) and the debit loop (-44.9 ps).

Next. The floorplan has to change: no full-height walls, logic columns wide enough for their units, and the
staging channels kept for staging and drain logic. Detailed routing was not started.
