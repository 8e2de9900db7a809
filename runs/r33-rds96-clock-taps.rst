R33: the derivative's SRAM clock taps
=====================================

The derivative met the 60 ps skew limit only by a thin margin, reached late: 52.2 ps in run R29, 60.1 ps in
R31 once the SRAM clock buffers moved, and 56.7 ps in R32 after post-route balancing had resized 395 leaf
buffers. The base keeps 34.6 ps on a near-equal outline (release run R25). We looked for the sinks that set the
spread before changing anything.

Cause
-----

``scripts/clock_sinks.tcl`` writes every ``core_clk`` sink of a final layout with its late arrival at SS, its
place and the cells of the tree above it, and ``scripts/clock_spread.py`` sorts them (``make rds96-clock-spread``).
On R32's final layout, with its extracted parasitics:

- The latest sinks were the SRAM clock pins of the north row's east half (staging lanes 2 and 3 of banks 1, 2,
  5, 6 and 7, up to 284.4 ps), and behind them the flops under the same tree branch (up to 275.1 ps). The 99th
  percentile of all sinks was 271.1 ps and the median 238.6 ps.
- The earliest sinks were the descriptor flops of staging entry 11, behind a clock gate high in the tree
  (227.7 ps). They were no outliers, since 1% of the sinks arrived before 230.0 ps.
- The slowest stage of the tree was ``clkbuf_leaf_23_core_clk``, a BUFx4f that took 59.9 ps. The tree builder
  had sized it for three loads, and the SRAM clock step then hung six SRAM clock buffers (BUFx12f) on it. A
  BUFx6f (``clkbuf_4_8_0_core_clk``) had taken nine and took 45.5 ps, under the south row's east half.

In the base's release layout every buffer that feeds SRAM clock buffers is a BUFx12f or BUFx16f. Resizing the two taps to BUFx12f on a
copy of R32's final database, with its parasitics unchanged, gave 33.7 ps of skew and 261.4 ps of insertion
delay at SS, so we fixed the tree at that cause.

Fix
---

A stage of its own after the SRAM clocks are hung (``flow/sram_taps.tcl``) swaps every tap that drives SRAM clock
buffers and is weaker than ``SRAM_TAP_CELL`` for that cell. Only the derivative sets it, to BUFx12f::

   sram taps: clkbuf_4_8_0_core_clk BUFx6f_ASAP7_75t_SL with 9 SRAM clock buffers to BUFx12f_ASAP7_75t_SL
   sram taps: clkbuf_leaf_23_core_clk BUFx4f_ASAP7_75t_SL with 6 SRAM clock buffers to BUFx12f_ASAP7_75t_SL

The other four taps were already BUFx12f and were kept. Run R33 (commit 2e397d8) laid the derivative out again
from its floorplan at eight threads. Floorplan and placement came out byte for byte as R31's. The flow's leaf
balancing at the tree stage and after route found nothing to do, so no leaf was resized.

.. list-table:: Skew and insertion delay of ``core_clk`` at SS
   :header-rows: 1

   * - Stage and source
     - R32
     - R33
   * - tree stage, clock-tree script on ``4_cts.odb``, placement estimate
     - 53.2 ps, 276.6 ps
     - 37.1 ps, 260.4 ps
   * - global route, the flow's clock report
     - 57.7 ps, 297.9 ps
     - 36.3 ps, 275.3 ps
   * - final, the flow's balancing before and after
     - 60.1 to 56.9 ps, 395 leaves resized
     - 36.0 ps, no leaf resized
   * - final, clock-tree script with the extracted parasitics
     - 56.7 ps, 284.4 ps
     - 36.1 ps, 259.8 ps
   * - final, clock-tree script at FF
     - not measured
     - 30.4 ps, 173.3 ps

The latest sinks of R33 are the SRAM clock pins of the south row's middle (259.8 ps), and the earliest are still
the descriptor flops behind the gate high in the tree (223.7 ps). The SRAM clock pins now span 217.0 to
259.8 ps against 207.0 to 254.6 ps for the flops. The 23.9 ps left under the limit cover a metal change that
loads a leaf, as the base's 25.4 ps do.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R32
     - R33
   * - setup WNS at SS, flow
     - +5.01 ps
     - +4.98 ps
   * - hold WNS at FF, flow
     - +4.99 ps
     - +6.34 ps
   * - router violations, route and post-route repair
     - 0, 0
     - 0, 0
   * - cells without taps, fill and macros
     - 102,620
     - 102,157
   * - hold buffers (``make rds96-cell-classes``)
     - 11,414
     - 11,077
   * - window loops, debit and credit, at SS
     - 117.5, 111.3 ps (R31)
     - 125.6, 120.8 ps
   * - SLVT share
     - 13.0% (R31)
     - 11.9%

The project checks passed on R33: floorplan, SLVT share, clock tree at SS and FF, scan shift through 16 chains in
1,428 steps, four-state checks on RTL and netlist, the flow check, the window loops and the equivalence step
(20 s). Hold at FF on the SRAM inputs needs sign-off's parasitics of this layout and is taken in the release run.
