R13: wider M8 and M9 straps against the static drop
==================================================

After S7 the static drop was the base's only open layout item: 2.33% on VDD and 2.10% on VSS against 2%, at the
SRAM clock buffers at the die-edge ends of the pin channels, with each macro at its own Liberty power. Run R13
(``build/flowE``, eight threads) tried the top metal. M8 and M9 carried 1.6 um straps at 6.48 um, VDD and VSS
alternating with 1.64 um between them. The technology LEF allows 2.0 um wires on both layers, with 1.0 um of
spacing once a wire is 1.0 um wide or more, so the straps went to 2.0 um with 1.24 um between them. Pitch,
offset and the signal layers stayed as they were, so the change added about a quarter to the top metal's
conductance. The rest of the flow was that of commit 53257e3, on the synthesized netlist of R12.

The drop check of the sign-off command ran alone on R13, with feed points written by the floorplan stage for the
new strap positions (``signoff run --only ir``, 22 minutes with its workload simulation)::

   fail drop/VDD: 2.2261 % (at most 2), 15.6 mV at sram_clock_buffer17391 (35.856, 4.05)
   fail drop/VSS: 2.0723 % (at most 2), 14.5 mV at sram_clock_buffer17395 (39.474, 4.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (S7)
     - R13
   * - drop VDD
     - 2.33% (16.3 mV)
     - 2.23% (15.6 mV)
   * - drop VSS
     - 2.10% (14.7 mV)
     - 2.07% (14.5 mV)
   * - setup at SS, flow report
     - +9.87 ps
     - -11.14 ps (TNS -13.98 ps)
   * - hold at FF, flow report
     - +1.31 ps
     - +2.80 ps
   * - cells, SLVT share
     - 94,587, 10.3%
     - 94,285, 10.5%

A quarter more conductance on M8 and M9 removed 0.7 mV of 16.3, so the top metal carries only a small share of
the drop. The rest lies between M7 and the rails, where the staging macros draw 8.5 mW each through M5 straps
at 1.08 um and M6 and M7 straps of 0.288 um at 5.4 um, which are also signal layers. The new via arrays under
the wider straps moved the placement, and the flow then missed setup at SS by 11.14 ps on a path into
``u_issue.rd_window``. The change was reverted, since it neither closed the drop nor kept timing.

A grid that closes the drop needs more metal on M6 and M7 over the staging macros, which takes signal tracks
from the pin channels that overflowed when M7 went to 2.7 um (R06). That is a change to the floorplan's
channels, and was not tried in this session. The drop stays open at the figures of S7.
